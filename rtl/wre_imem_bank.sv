// Instruction bank wrapper

module wre_imem_bank (
  input  logic         clk,
  input  logic         bist_clk,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [255:0] write_data,
  input  logic         bist_active,
  input  logic         bist_data,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_error
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [3:0]   group_error;

  // Select the port: BIST, then load write, then read
  always_comb begin
    if (bist_active) begin
      macro_enable = bist_read | bist_write;
      macro_write = bist_write;
      macro_address = bist_address;
    end else begin
      macro_enable = load_write | read;
      macro_write = load_write;
      macro_address = load_write ? load_address : read_address;
    end
  end

  assign macro_write_data = bist_active ? {256{bist_data}} : write_data;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // Compare BIST reads in 64-bit groups, as wide as a vector bank
  // The groups are reduced first and the expected value picks the result, so that it drives 4 gates, not 256. The
  // flags run on the BIST stage clock, because they change only after a bist_check strobe.
  always_ff @(posedge bist_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_error[group] <= bist_check & (bist_expect ? !(&read_data[64*group +: 64]) : (|read_data[64*group +: 64]));
    end
  end

  // Merge the group flags
  always_ff @(posedge bist_clk) begin
    bist_error <= |group_error;
  end

endmodule
