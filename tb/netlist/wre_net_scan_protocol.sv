// Scan protocol check

`timescale 1ns/1ps

// Tester periods start at multiples of PERIOD_NS, at the time of group 0's edge. scan_en may change only in a
// period in which no group's shift clock rises, and at most WINDOW_NS after the period's start, because the
// shift-mode constraints time it from there to each group's edge in the next period.
module wre_net_scan_protocol #(
  parameter int    GROUPS = 5,
  parameter real   PERIOD_NS = 10.0,
  parameter real   WINDOW_NS = 1.0,
  parameter int    REPORTED = 5,
  parameter string LEVEL = "wre_top"
) (
  input  logic [GROUPS-1:0] scan_clock,
  input  logic              scan_en,
  output int                violations,
  output int                changes,
  output int                edges
);

  longint change_period = -1;
  longint edge_period = -1;
  int edge_group;
  realtime edge_time;
  realtime change_time;

  function automatic string clock_name(int group);
    return GROUPS == 1 ? "scan_clk" : $sformatf("scan_clk_g%0d", group);
  endfunction

  function automatic longint period_of(realtime moment);
    return longint'($floor(moment / PERIOD_NS));
  endfunction

  // Print one violation, up to REPORTED of them
  function automatic void violation(string text);
    violations++;
    if (violations <= REPORTED) begin
      $display("scan protocol %s: %s", LEVEL, text);
    end
  endfunction

  initial begin
    violations = 0;
    changes = 0;
    edges = 0;
  end

  // Check each change of scan_en against the edges of its period
  always @(scan_en) begin
    longint period;
    realtime offset;
    period = period_of($realtime);
    offset = $realtime - period * PERIOD_NS;
    changes++;
    if ($isunknown(scan_en) && $realtime > 0) begin
      violation($sformatf("scan_en unknown at %0.3f ns", $realtime));
    end
    if (edge_period == period) begin
      violation($sformatf("scan_en changed to %b at %0.3f ns, in the period of %s's edge at %0.3f ns",
                          scan_en, $realtime, clock_name(edge_group), edge_time));
    end
    if (offset > WINDOW_NS) begin
      violation($sformatf("scan_en changed to %b at %0.3f ns, %0.3f ns into its period, over %0.1f ns",
                          scan_en, $realtime, offset, WINDOW_NS));
    end
    change_period = period;
    change_time = $realtime;
  end

  // Check each shift edge against the last change of scan_en
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge scan_clock[group]) begin
      longint period;
      period = period_of($realtime);
      edges++;
      if ($isunknown(scan_en)) begin
        violation($sformatf("%s rose at %0.3f ns with scan_en unknown", clock_name(group), $realtime));
      end
      if (change_period == period) begin
        violation($sformatf("%s rose at %0.3f ns, in the period in which scan_en changed at %0.3f ns",
                            clock_name(group), $realtime, change_time));
      end
      edge_period = period;
      edge_group = group;
      edge_time = $realtime;
    end
  end

endmodule
