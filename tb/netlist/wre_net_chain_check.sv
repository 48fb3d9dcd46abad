// Scan chain flush check

`timescale 1ns/1ps

module wre_net_chain_check #(
  parameter int    CHAIN = 0,
  parameter int    LENGTH = 0,
  parameter bit    INVERTS = 1'b0,
  parameter int    CHECKED_BITS = 200,
  parameter string CLOCK_NAME = "scan_clk"
) (
  input  logic scan_clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  bit [30:0] lfsr;
  bit sent [$];
  bit expected;
  int mismatches;
  int checked;

  // Return the next bit of a 31-bit maximal-length sequence
  function automatic bit next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  initial begin
    done = 1'b0;
    passed = 1'b0;
    mismatches = 0;
    checked = 0;
    lfsr = 31'h5a5a_0001 ^ 31'(CHAIN * 7919);

    if (LENGTH == 0) begin
      scan_in = 1'b0;
      $error("chain %0d: FAIL, not traced from scan_in[%0d] to scan_out[%0d]", CHAIN, CHAIN, CHAIN);
      done = 1'b1;
    end else begin
      $display("chain %0d: %0d flip-flops, output %s, shifted on %s", CHAIN, LENGTH,
               INVERTS ? "inverted" : "not inverted", CLOCK_NAME);
      scan_in = next_bit();
      sent.push_back(scan_in);

      // Check scan_out after each edge, then present the next bit
      for (int shift = 1; shift < LENGTH + CHECKED_BITS; shift++) begin
        @(negedge scan_clock);
        if (sent.size() == LENGTH) begin
          expected = sent.pop_front() ^ INVERTS;
          checked++;
          if (scan_out !== expected) begin
            if (mismatches < 3) begin
              $display("chain %0d: shift %0d gives %b on scan_out, expected %b", CHAIN, shift, scan_out, expected);
            end
            mismatches++;
          end
        end
        scan_in = next_bit();
        sent.push_back(scan_in);
      end

      passed = (mismatches == 0) && (checked == CHECKED_BITS);
      if (passed) begin
        $display("chain %0d: PASS, %0d bits returned after %0d shifts", CHAIN, checked, LENGTH);
      end else begin
        $error("chain %0d: FAIL, %0d of %0d bits wrong after %0d shifts", CHAIN, mismatches, checked, LENGTH);
      end
      done = 1'b1;
    end
  end

endmodule
