// Stitched tile with one spare cluster, a register left off the chains under a spare name, and a spare name on a
// flip-flop of another master
module wre_tile (clk_en, scan_clk, scan_en, scan_in, scan_out);
 input clk_en;
 input scan_clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire scan_enable;
 wire gated_clock;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;
 wire spare_c001_tie_hi0;
 wire spare_c001_tie_lo0;
 wire spare_c001_tie_lo1;
 wire spare_c002_tie_lo0;
 wire held;

 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_enable));
 ICGx1_ASAP7_75t_R \u_clock_gate.u_cell  (.CLK(scan_clk),
    .ENA(clk_en),
    .SE(scan_enable),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R \chain0_reg[0]  (.CLK(gated_clock),
    .D(q_0_2),
    .QN(q_0_0),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_reg[1]  (.CLK(gated_clock),
    .D(q_0_0),
    .QN(q_0_1),
    .SE(scan_enable),
    .SI(q_0_0));
 SDFHx1_ASAP7_75t_R \chain0_reg[2]  (.CLK(gated_clock),
    .D(q_0_1),
    .QN(q_0_2),
    .SE(scan_enable),
    .SI(q_0_1));
 assign scan_out[0] = q_0_2;
 SDFHx1_ASAP7_75t_R \chain1_reg[0]  (.CLK(gated_clock),
    .D(q_1_2),
    .QN(q_1_0),
    .SE(scan_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_reg[1]  (.CLK(gated_clock),
    .D(q_1_0),
    .QN(q_1_1),
    .SE(scan_enable),
    .SI(q_1_0));
 SDFHx1_ASAP7_75t_R \chain1_reg[2]  (.CLK(gated_clock),
    .D(q_1_1),
    .QN(q_1_2),
    .SE(scan_enable),
    .SI(q_1_1));
 assign scan_out[1] = q_1_2;
 SDFHx1_ASAP7_75t_R \chain2_reg[0]  (.CLK(gated_clock),
    .D(q_2_2),
    .QN(q_2_0),
    .SE(scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_reg[1]  (.CLK(gated_clock),
    .D(q_2_0),
    .QN(q_2_1),
    .SE(scan_enable),
    .SI(q_2_0));
 SDFHx1_ASAP7_75t_R \chain2_reg[2]  (.CLK(gated_clock),
    .D(q_2_1),
    .QN(q_2_2),
    .SE(scan_enable),
    .SI(q_2_1));
 assign scan_out[2] = q_2_2;
 SDFHx1_ASAP7_75t_R \chain3_reg[0]  (.CLK(gated_clock),
    .D(q_3_2),
    .QN(q_3_0),
    .SE(scan_enable),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_reg[1]  (.CLK(gated_clock),
    .D(q_3_0),
    .QN(q_3_1),
    .SE(scan_enable),
    .SI(q_3_0));
 SDFHx1_ASAP7_75t_R \chain3_reg[2]  (.CLK(gated_clock),
    .D(q_3_1),
    .QN(q_3_2),
    .SE(scan_enable),
    .SI(q_3_1));
 assign scan_out[3] = q_3_2;
 TIEHIx1_ASAP7_75t_R spare_c001_tiehi0 (.H(spare_c001_tie_hi0));
 TIELOx1_ASAP7_75t_R spare_c001_tielo0 (.L(spare_c001_tie_lo0));
 TIELOx1_ASAP7_75t_R spare_c001_tielo1 (.L(spare_c001_tie_lo1));
 SDFHx1_ASAP7_75t_R spare_c001_sdff0 (.CLK(spare_c001_tie_lo0),
    .D(spare_c001_tie_lo1),
    .SE(spare_c001_tie_lo0),
    .SI(spare_c001_tie_lo1));
 DFFHQNx1_ASAP7_75t_R spare_c001_dff0 (.CLK(spare_c001_tie_lo1),
    .D(spare_c001_tie_lo0));
 SDFHx1_ASAP7_75t_R spare_c001_sdff1 (.CLK(spare_c001_tie_lo0),
    .D(spare_c001_tie_lo1),
    .SE(spare_c001_tie_lo0),
    .SI(spare_c001_tie_lo1));
 DFFHQNx1_ASAP7_75t_R spare_c001_dff1 (.CLK(spare_c001_tie_lo1),
    .D(spare_c001_tie_lo0));
 NAND2x1_ASAP7_75t_R spare_c001_nand0 (.A(spare_c001_tie_hi0),
    .B(spare_c001_tie_lo0));
 NOR2x1_ASAP7_75t_R spare_c001_nor0 (.A(spare_c001_tie_lo0),
    .B(spare_c001_tie_lo1));
 INVx1_ASAP7_75t_R spare_c001_inv0 (.A(spare_c001_tie_lo1));
 NAND2x1_ASAP7_75t_R spare_c001_nand1 (.A(spare_c001_tie_hi0),
    .B(spare_c001_tie_lo0));
 NOR2x1_ASAP7_75t_R spare_c001_nor1 (.A(spare_c001_tie_lo0),
    .B(spare_c001_tie_lo1));
 INVx1_ASAP7_75t_R spare_c001_inv1 (.A(spare_c001_tie_lo1));
 NAND2x1_ASAP7_75t_R spare_c001_nand2 (.A(spare_c001_tie_hi0),
    .B(spare_c001_tie_lo0));
 NOR2x1_ASAP7_75t_R spare_c001_nor2 (.A(spare_c001_tie_lo0),
    .B(spare_c001_tie_lo1));
 INVx1_ASAP7_75t_R spare_c001_inv2 (.A(spare_c001_tie_lo1));
 AO21x1_ASAP7_75t_R spare_c001_ao0 (.A1(spare_c001_tie_lo0),
    .A2(spare_c001_tie_lo1),
    .B(spare_c001_tie_lo0));
 OA21x2_ASAP7_75t_R spare_c001_oa0 (.A1(spare_c001_tie_hi0),
    .A2(spare_c001_tie_hi0),
    .B(spare_c001_tie_lo1));
 XOR2x1_ASAP7_75t_R spare_c001_xor0 (.A(spare_c001_tie_lo0),
    .B(spare_c001_tie_lo1));
 BUFx2_ASAP7_75t_R spare_c001_buf0 (.A(spare_c001_tie_lo0));
 SDFHx1_ASAP7_75t_R spare_c001_sdff2 (.CLK(gated_clock),
    .D(q_0_2),
    .QN(held),
    .SE(spare_c001_tie_lo0),
    .SI(spare_c001_tie_lo1));
 TIELOx1_ASAP7_75t_R spare_c002_tielo0 (.L(spare_c002_tie_lo0));
 DFFHQNx2_ASAP7_75t_R spare_c002_dff0 (.CLK(spare_c002_tie_lo0),
    .D(spare_c002_tie_lo0));
endmodule
