# Top chain bench whose tester changes scan_en in a period in which the shift clocks pulse, as for a capture without
# a quiet period before and after it; the scan protocol check must reject it.
s/^\(  localparam int QUIET_PERIODS = \)1;/\10;/
