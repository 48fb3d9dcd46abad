module wre_tile (clk,
    clk_en,
    d,
    q);
 input clk;
 input clk_en;
 input d;
 output q;

 wire _001_;
 wire _002_;
 wire _003_;
 wire clknet_0__001_;
 wire net1;

 ICGx1_ASAP7_75t_R \u_clock_gate.u_cell  (.ENA(clk_en),
    .GCLK(_001_),
    .SE(_003_),
    .CLK(clk));
 TIELOx1_ASAP7_75t_R _004_ (.L(_003_));
 BUFx4_ASAP7_75t_SL clkbuf_0__001_ (.A(_001_),
    .Y(clknet_0__001_));
 BUFx2_ASAP7_75t_R input1 (.A(d),
    .Y(net1));
 INVx1_ASAP7_75t_L _005_ (.A(net1),
    .Y(_002_));
 DFFHQNx1_ASAP7_75t_R \u_window.entry[0]$_DFF_P_  (.CLK(clknet_0__001_),
    .QN(q),
    .D(_002_));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
