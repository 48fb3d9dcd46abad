// Scan chain flush and capture check

`timescale 1ns/1ps

module wre_net_chain_check #(
  parameter int    CHAIN = 0,
  parameter int    LENGTH = 0,
  parameter bit    INVERTS = 1'b0,
  parameter int    CHECKED_BITS = 200,
  parameter string CLOCK_NAME = "scan_clk",
  parameter int    CAPTURES = 1,
  parameter int    SHIFTS = 0,
  parameter int    GATED_WIDTH = 1,
  parameter bit [GATED_WIDTH-1:0] GATED = '0,
  parameter bit [CAPTURES-1:0]    GATE_OPEN = '1,
  parameter int    ENABLE_POSITION = -1,
  parameter bit    ENABLE_OPEN = 1'b1
) (
  input  logic scan_clock,
  input  logic scan_en,
  input  logic finished,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed,
  output logic gate_passed
);

  bit [30:0] lfsr;
  bit rose;
  bit shifting;

  // Chain content from the scan_out end: the bit shifted in, or x where it is not known. Captured bits are marked,
  // with the bit that a shift would have left in their place, the bit held before the capture and whether the
  // flip-flop is clocked through the root gate.
  logic expected [$];
  bit captured [$];
  logic unshifted [$];
  logic held [$];
  bit gated [$];

  int shifts;
  int captures;
  int checked_before;
  int checked_after;
  int wrong_before;
  int wrong_after;
  int response_bits;
  int response_unknown;
  int response_compared;
  int response_changed;
  int gated_known [CAPTURES];
  int gated_changed [CAPTURES];
  int gated_unknown [CAPTURES];
  int enable_wrong;
  bit shifted;
  string capture_name;

  // Return the next bit of a 31-bit maximal-length sequence
  function automatic bit next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  // Return the bit for the next shift. The enable register's bit is set for the capture it will reach, which
  // follows the tester's SHIFTS shifts.
  function automatic bit next_input();
    bit value;
    int capture;
    value = next_bit();
    capture = SHIFTS > 0 ? shifts / SHIFTS : CAPTURES;
    if (ENABLE_POSITION >= 0 && capture < CAPTURES && LENGTH - (capture + 1) * SHIFTS + shifts == ENABLE_POSITION) begin
      value = GATE_OPEN[capture] ? ENABLE_OPEN : !ENABLE_OPEN;
    end
    return value;
  endfunction

  // Compare scan_out with the bit at the chain's end
  function automatic void observe();
    if (captured[0]) begin
      response_bits++;
      if ($isunknown(scan_out)) begin
        response_unknown++;
      end else if (!$isunknown(unshifted[0])) begin
        response_compared++;
        if (scan_out !== (unshifted[0] ^ INVERTS)) begin
          response_changed++;
        end
      end

      // A gated flip-flop changes only if its clock passed the root gate
      if (gated[0] && captures <= CAPTURES) begin
        if ($isunknown(scan_out)) begin
          gated_unknown[captures - 1]++;
        end else if (!$isunknown(held[0])) begin
          gated_known[captures - 1]++;
          if (scan_out !== (held[0] ^ INVERTS)) begin
            gated_changed[captures - 1]++;
          end
        end
      end
    end else if (!$isunknown(expected[0])) begin
      if (captures == 0) begin
        checked_before++;
      end else begin
        checked_after++;
      end
      if (scan_out !== (expected[0] ^ INVERTS)) begin
        if (wrong_before + wrong_after < 3) begin
          $display("chain %0d: shift %0d gives %b on scan_out, expected %b", CHAIN, shifts, scan_out,
                   expected[0] ^ INVERTS);
        end
        if (captures == 0) begin
          wrong_before++;
        end else begin
          wrong_after++;
        end
      end
    end
  endfunction

  initial begin
    done = 1'b0;
    passed = 1'b0;
    gate_passed = 1'b0;
    lfsr = 31'h5a5a_0001 ^ 31'(CHAIN * 7919);
    scan_in = next_input();
    for (int position = 0; position < LENGTH; position++) begin
      expected.push_back(1'bx);
      captured.push_back(1'b0);
      unshifted.push_back(1'bx);
      held.push_back(1'bx);
      gated.push_back(1'b0);
    end
    if (LENGTH == 0) begin
      scan_in = 1'b0;
      $error("chain %0d: FAIL, not traced from scan_in[%0d] to scan_out[%0d]", CHAIN, CHAIN, CHAIN);
      done = 1'b1;
    end else begin
      $display("chain %0d: %0d flip-flops, output %s, shifted on %s", CHAIN, LENGTH,
               INVERTS ? "inverted" : "not inverted", CLOCK_NAME);
    end
  end

  // Take scan_en as the flip-flops do, at the edge
  always @(posedge scan_clock) begin
    rose = 1'b1;
    shifting = scan_en;
  end

  // Follow the edge in the model, check scan_out, then present the next bit
  always @(negedge scan_clock) begin
    if (LENGTH > 0 && !done && rose) begin
      rose = 1'b0;
      if (shifting) begin
        shifts++;
        void'(expected.pop_front());
        void'(captured.pop_front());
        void'(unshifted.pop_front());
        void'(held.pop_front());
        void'(gated.pop_front());
        expected.push_back(scan_in);
        captured.push_back(1'b0);
        unshifted.push_back(1'bx);
        held.push_back(1'bx);
        gated.push_back(1'b0);
        observe();
        scan_in = next_input();
      end else begin
        captures++;

        // Confirm the enable register's bit before the capture takes it
        if (ENABLE_POSITION >= 0 && ENABLE_POSITION < LENGTH && captures <= CAPTURES) begin
          if (expected[ENABLE_POSITION] !== (GATE_OPEN[captures - 1] ? ENABLE_OPEN : !ENABLE_OPEN)) begin
            enable_wrong++;
            $display("chain %0d: the enable register holds %b at capture %0d, not the bit that %s the root gate",
                     CHAIN, expected[ENABLE_POSITION], captures, GATE_OPEN[captures - 1] ? "opens" : "closes");
          end
        end

        for (int position = 0; position < LENGTH; position++) begin
          unshifted[position] = position + 1 < LENGTH ? expected[position + 1] : scan_in;
          held[position] = expected[position];
          gated[position] = position < GATED_WIDTH ? GATED[position] : 1'b0;
          expected[position] = 1'bx;
          captured[position] = 1'b1;
        end
        observe();
      end
    end
  end

  // Verdict after the tester's last period
  always @(posedge finished) begin
    if (LENGTH > 0) begin
      // Judge the gated flip-flops of each capture
      gate_passed = enable_wrong == 0;
      if (GATED != '0) begin
        for (int capture = 0; capture < CAPTURES; capture++) begin
          $display("chain %0d: capture %0d, root gate %s: %0d of %0d known gated flip-flops changed, %0d unknown",
                   CHAIN, capture + 1, GATE_OPEN[capture] ? "enabled" : "disabled", gated_changed[capture],
                   gated_known[capture], gated_unknown[capture]);
          if (GATE_OPEN[capture] && gated_changed[capture] == 0) begin
            gate_passed = 1'b0;
            $error("chain %0d: FAIL, no flip-flop behind the root gate captured in capture %0d", CHAIN, capture + 1);
          end
          if (!GATE_OPEN[capture] && gated_changed[capture] + gated_unknown[capture] > 0) begin
            gate_passed = 1'b0;
            $error("chain %0d: FAIL, %0d flip-flops behind the disabled root gate changed in capture %0d", CHAIN,
                   gated_changed[capture] + gated_unknown[capture], capture + 1);
          end
        end
      end

      // Judge the flush and the responses
      shifted = wrong_before == 0 && wrong_after == 0 && checked_before >= CHECKED_BITS
          && checked_after >= CHECKED_BITS && captures == CAPTURES && response_bits == LENGTH * CAPTURES
          && response_changed > 0;
      passed = shifted && gate_passed;
      capture_name = CAPTURES == 1 ? "the capture" : "the first capture";
      if (passed) begin
        $display("chain %0d: PASS, %0d bits returned before %s and %0d after it", CHAIN, checked_before,
                 capture_name, checked_after);
        $display("chain %0d: %s changed %0d of %0d known bits, %0d bits unknown", CHAIN,
                 CAPTURES == 1 ? "the capture" : "the captures", response_changed, response_compared,
                 response_unknown);
      end else if (shifted) begin
        $display("chain %0d: %0d bits returned before %s and %0d after it, and the root gate check failed", CHAIN,
                 checked_before, capture_name, checked_after);
      end else begin
        $error("chain %0d: FAIL, %0d of %0d bits wrong before %s and %0d of %0d after it", CHAIN,
               wrong_before, checked_before, capture_name, wrong_after, checked_after);
        $display("chain %0d: %0d captures, %0d of %0d response bits seen, %0d of %0d known bits changed", CHAIN,
                 captures, response_bits, LENGTH * CAPTURES, response_changed, response_compared);
      end
      done = 1'b1;
    end
  end

endmodule
