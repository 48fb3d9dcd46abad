// Scan chain flush and capture check

`timescale 1ns/1ps

module wre_net_chain_check #(
  parameter int    CHAIN = 0,
  parameter int    LENGTH = 0,
  parameter bit    INVERTS = 1'b0,
  parameter int    CHECKED_BITS = 200,
  parameter string CLOCK_NAME = "scan_clk"
) (
  input  logic scan_clock,
  input  logic scan_en,
  input  logic finished,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  bit [30:0] lfsr;
  bit rose;
  bit shifting;

  // Chain content from the scan_out end: the bit shifted in, or x where it is not known. Captured bits are marked,
  // with the bit that a shift would have left in their place.
  logic expected [$];
  bit captured [$];
  logic unshifted [$];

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

  // Return the next bit of a 31-bit maximal-length sequence
  function automatic bit next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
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
    lfsr = 31'h5a5a_0001 ^ 31'(CHAIN * 7919);
    scan_in = next_bit();
    for (int position = 0; position < LENGTH; position++) begin
      expected.push_back(1'bx);
      captured.push_back(1'b0);
      unshifted.push_back(1'bx);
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
        expected.push_back(scan_in);
        captured.push_back(1'b0);
        unshifted.push_back(1'bx);
        observe();
        scan_in = next_bit();
      end else begin
        captures++;
        for (int position = 0; position < LENGTH; position++) begin
          unshifted[position] = position + 1 < LENGTH ? expected[position + 1] : scan_in;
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
      passed = wrong_before == 0 && wrong_after == 0 && checked_before >= CHECKED_BITS
          && checked_after >= CHECKED_BITS && captures == 1 && response_bits == LENGTH && response_changed > 0;
      if (passed) begin
        $display("chain %0d: PASS, %0d bits returned before the capture and %0d after it", CHAIN, checked_before,
                 checked_after);
        $display("chain %0d: the capture changed %0d of %0d known bits, %0d bits unknown", CHAIN, response_changed,
                 response_compared, response_unknown);
      end else begin
        $error("chain %0d: FAIL, %0d of %0d bits wrong before the capture and %0d of %0d after it", CHAIN,
               wrong_before, checked_before, wrong_after, checked_after);
        $display("chain %0d: %0d captures, %0d of %0d response bits seen, %0d of %0d known bits changed", CHAIN,
                 captures, response_bits, LENGTH, response_changed, response_compared);
      end
      done = 1'b1;
    end
  end

endmodule
