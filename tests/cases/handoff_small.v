// Small level for the hand-off constraint check
module handoff_small (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire q_n;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(data_in), .QN(q_n));
 INVx1_ASAP7_75t_R drive (.A(q_n), .Y(data_out));
endmodule
