# Release 1.5's reset entry: rst_n sets the hclk input synchronizer at once, and two stages take it into clk
/^  logic rst_n_synced_h;$/d
/^  wre_sync #($/{
  N
  N
  N
  s/\.STAGES (11),/.STAGES (2),/
  s/^  wre_sync #(\n[^\n]*\n[^\n]*\n  ) u_reset_core_input_sync ($/  wre_reset_sync u_reset_core_input_sync (/
}
/^  wre_reset_sync u_reset_core_input_sync ($/,/^  );$/{
  s/^    \.clk      (ahb_clock),$/    .clk        (ahb_clock),/
  s/^    \.data_in  (rst_n),$/    .reset_in_n (rst_n),/
  s/^    \.data_out (rst_n_synced_h)$/    .reset_out  (core_input_reset_h)/
}
/^  assign core_input_reset_h = !rst_n_synced_h;$/{
  N
  d
}
