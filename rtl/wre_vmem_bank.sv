// Vector bank wrapper

module wre_vmem_bank (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        fetch_read,
  input  logic [6:0]  fetch_word,
  input  logic        readback_read,
  input  logic [6:0]  readback_word,
  output logic [63:0] read_data,
  input  logic        result_write,
  input  logic [6:0]  result_word,
  input  logic        result_half,
  input  logic [31:0] result_data,
  input  logic        load_write,
  input  logic [6:0]  load_word,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_data,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        macro_read;
  logic [6:0]  macro_read_word;
  logic        macro_write;
  logic [6:0]  macro_write_word;
  logic [63:0] macro_write_data;
  logic        result_select;
  logic        mask_high;
  logic        mask_low;
  logic [1:0]  half_error;

  // Select the read port: BIST, then readback, then fetch
  always_comb begin
    if (bist_active) begin
      macro_read = bist_read;
      macro_read_word = bist_address;
    end else begin
      macro_read = readback_read | fetch_read;
      macro_read_word = readback_read ? readback_word : fetch_word;
    end
  end

  // Select the write port: BIST, then tile result, then load
  assign result_select = result_write & !bist_active;

  always_comb begin
    if (bist_active) begin
      macro_write = bist_write;
      macro_write_word = bist_address;
    end else begin
      macro_write = result_write | load_write;
      macro_write_word = result_write ? result_word : load_word;
    end
  end

  always_comb begin
    if (bist_active) begin
      macro_write_data = {64{bist_data}};
    end else if (result_write) begin
      macro_write_data = {result_data, result_data};
    end else begin
      macro_write_data = write_data;
    end
  end

  // Restrict the mask to one half only for a tile result
  assign mask_high = !result_select | result_half;
  assign mask_low = !result_select | !result_half;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_word),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_word),
    .wdata_in  (macro_write_data),
    .wmask_in  ({{32{mask_high}}, {32{mask_low}}})
  );

  // Compare a BIST read with its background, by halves
  // The halves are reduced first and the expected value picks the result. The half flags keep the compare next to
  // the SRAM; the merged flag, a cycle later, is as late as an instruction bank's.
  // The flags run on the BIST stage clock, because they change only after a bist_check strobe.
  always_ff @(posedge bist_clk) begin
    for (int half = 0; half < 2; half++) begin
      half_error[half] <= bist_check & (bist_expect ? !(&read_data[32*half +: 32]) : (|read_data[32*half +: 32]));
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_error <= |half_error;
  end

endmodule
