// Scan tester: shift, capture and shift again

`timescale 1ns/1ps

// Period 0 has no edge; group g rises 2g ns after the start of each period with pulses. scan_en changes
// ENABLE_DELAY_NS after the start of a period, in the first of QUIET_PERIODS periods without pulses. With
// QUIET_PERIODS = 0 it changes in the next period with pulses, which breaks the scan protocol.
module wre_net_scan_tester #(
  parameter int  GROUPS = 5,
  parameter real PERIOD_NS = 10.0,
  parameter real STAGGER_NS = 2.0,
  parameter real ENABLE_DELAY_NS = 0.5,
  parameter int  QUIET_PERIODS = 1,
  parameter int  SHIFTS = 1,
  parameter int  CAPTURES = 1
) (
  output logic [GROUPS-1:0] scan_clock,
  output logic              scan_en,
  output logic              finished
);

  bit change_pending;
  bit pending_value;

  // Run periods without pulses, scan_en changing in the first
  task automatic change_enable(bit value);
    if (QUIET_PERIODS == 0) begin
      change_pending = 1'b1;
      pending_value = value;
    end else begin
      #(ENABLE_DELAY_NS);
      scan_en = value;
      #(QUIET_PERIODS * PERIOD_NS - ENABLE_DELAY_NS);
    end
  endtask

  // Run periods in which every group pulses once
  task automatic pulse_groups(int periods);
    repeat (periods) begin
      for (int group = 0; group < GROUPS; group++) begin
        fork
          automatic int pulsed = group;
          begin
            #(pulsed * STAGGER_NS);
            scan_clock[pulsed] = 1'b1;
            #(PERIOD_NS / 2);
            scan_clock[pulsed] = 1'b0;
          end
        join_none
      end
      if (change_pending) begin
        #(ENABLE_DELAY_NS);
        scan_en = pending_value;
        change_pending = 1'b0;
        #(PERIOD_NS - ENABLE_DELAY_NS);
      end else begin
        #(PERIOD_NS);
      end
    end
  endtask

  initial begin
    scan_clock = '0;
    scan_en = 1'b1;
    finished = 1'b0;
    change_pending = 1'b0;
    #(PERIOD_NS);

    // Announce the sequence
    if (CAPTURES == 1) begin
      $display("scan tester: %0d shifts, then a capture, then %0d shifts", SHIFTS, SHIFTS);
    end else begin
      $display("scan tester: %0d times %0d shifts and a capture, then %0d shifts", CAPTURES, SHIFTS, SHIFTS);
    end

    for (int capture = 0; capture < CAPTURES; capture++) begin
      // Load every chain
      pulse_groups(SHIFTS);

      // Capture once in each group
      change_enable(1'b0);
      $display("scan tester: capture at %0.3f ns", $realtime);
      pulse_groups(1);
      change_enable(1'b1);
    end

    // Unload the response and load again
    pulse_groups(SHIFTS);
    #(PERIOD_NS);
    finished = 1'b1;
  end

endmodule
