// Cell models for the formal checks

// The clock gate stays a box, so that its flip-flops can be read with its enable.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
