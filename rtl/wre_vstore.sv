// Vector store

module wre_vstore (
  input  logic          clk,
  input  logic          bist_clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic [31:0]   fetch_read,
  input  logic [223:0]  fetch_read_word,
  output logic [2047:0] bank_read_data,
  input  logic [31:0]   tile_res_we,
  input  logic [223:0]  tile_res_addr,
  input  logic [31:0]   tile_res_half,
  input  logic [1023:0] tile_res_data,
  input  logic          load_vmem_write,
  input  logic [2:0]    load_vmem_tile,
  input  logic [6:0]    load_vmem_word,
  input  logic [2047:0] load_vmem_data,
  input  logic          rb_read,
  input  logic [2:0]    rb_read_tile,
  input  logic [6:0]    rb_read_word,
  output logic [255:0]  rb_read_data,
  output logic          rb_read_data_valid,
  input  logic [7:0]    bist_active,
  input  logic [7:0]    bist_vmem_read,
  input  logic [7:0]    bist_vmem_write,
  input  logic [55:0]   bist_address,
  input  logic [7:0]    bist_data,
  input  logic [7:0]    bist_vmem_check,
  input  logic [7:0]    bist_expect,
  output logic [31:0]   bist_vmem_error
);

  logic [7:0]        load_tile_write;
  logic [7:0]        readback_tile;
  logic [6:0]        readback_word;
  logic [7:0]        readback_select;
  logic              readback_enable;
  logic              readback_clock;
  logic [255:0]      readback_word_data;
  logic              request_enable;
  logic              request_clock;

  // Decode the load beat's tile
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      load_tile_write[tile] = load_vmem_write && (load_vmem_tile == 3'(tile));
    end
  end

  // Clock the readback request stages only while a read is asked or on its way
  assign request_enable = core_rst | rb_read | (|readback_tile) | (|readback_select) | rb_read_data_valid;

  wre_clock_gate u_request_gate (
    .clock       (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  // Readback request register
  always_ff @(posedge request_clock) begin
    if (core_rst) begin
      readback_tile <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        readback_tile[tile] <= rb_read && (rb_read_tile == 3'(tile));
      end
    end
  end

  always_ff @(posedge request_clock) begin
    if (rb_read) begin
      readback_word <= rb_read_word;
    end
  end

  // Readback select for the data stage
  always_ff @(posedge request_clock) begin
    if (core_rst) begin
      readback_select <= '0;
    end else begin
      readback_select <= readback_tile;
    end
  end

  // Select the tile's four banks
  always_comb begin
    readback_word_data = '0;
    for (int tile = 0; tile < 8; tile++) begin
      readback_word_data = readback_word_data | (bank_read_data[256*tile +: 256] & {256{readback_select[tile]}});
    end
  end

  // Readback data register
  assign readback_enable = |readback_select;

  wre_clock_gate u_readback_gate (
    .clock       (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clock (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    rb_read_data <= readback_word_data;
  end

  always_ff @(posedge request_clock) begin
    if (core_rst) begin
      rb_read_data_valid <= 1'b0;
    end else begin
      rb_read_data_valid <= readback_enable;
    end
  end

  // The tile result registers drive the write ports through the wrapper's select only, so a result is written at the
  // end of the cycle in which it leaves the tile. The banks sit right below their tile, which keeps the path short.

  // Banks of tile 0
  wre_vmem_bank u_bank0 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[0]),
    .fetch_word    (fetch_read_word[6:0]),
    .readback_read (readback_tile[0]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[63:0]),
    .result_write  (tile_res_we[0]),
    .result_word   (tile_res_addr[6:0]),
    .result_half   (tile_res_half[0]),
    .result_data   (tile_res_data[31:0]),
    .load_write    (load_tile_write[0]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[63:0]),
    .bist_active   (bist_active[0]),
    .bist_data     (bist_data[0]),
    .bist_read     (bist_vmem_read[0]),
    .bist_write    (bist_vmem_write[0]),
    .bist_address  (bist_address[6:0]),
    .bist_check    (bist_vmem_check[0]),
    .bist_expect   (bist_expect[0]),
    .bist_error    (bist_vmem_error[0])
  );

  wre_vmem_bank u_bank1 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[1]),
    .fetch_word    (fetch_read_word[13:7]),
    .readback_read (readback_tile[0]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[127:64]),
    .result_write  (tile_res_we[1]),
    .result_word   (tile_res_addr[13:7]),
    .result_half   (tile_res_half[1]),
    .result_data   (tile_res_data[63:32]),
    .load_write    (load_tile_write[0]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[127:64]),
    .bist_active   (bist_active[0]),
    .bist_data     (bist_data[0]),
    .bist_read     (bist_vmem_read[0]),
    .bist_write    (bist_vmem_write[0]),
    .bist_address  (bist_address[6:0]),
    .bist_check    (bist_vmem_check[0]),
    .bist_expect   (bist_expect[0]),
    .bist_error    (bist_vmem_error[1])
  );

  wre_vmem_bank u_bank2 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[2]),
    .fetch_word    (fetch_read_word[20:14]),
    .readback_read (readback_tile[0]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[191:128]),
    .result_write  (tile_res_we[2]),
    .result_word   (tile_res_addr[20:14]),
    .result_half   (tile_res_half[2]),
    .result_data   (tile_res_data[95:64]),
    .load_write    (load_tile_write[0]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[191:128]),
    .bist_active   (bist_active[0]),
    .bist_data     (bist_data[0]),
    .bist_read     (bist_vmem_read[0]),
    .bist_write    (bist_vmem_write[0]),
    .bist_address  (bist_address[6:0]),
    .bist_check    (bist_vmem_check[0]),
    .bist_expect   (bist_expect[0]),
    .bist_error    (bist_vmem_error[2])
  );

  wre_vmem_bank u_bank3 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[3]),
    .fetch_word    (fetch_read_word[27:21]),
    .readback_read (readback_tile[0]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[255:192]),
    .result_write  (tile_res_we[3]),
    .result_word   (tile_res_addr[27:21]),
    .result_half   (tile_res_half[3]),
    .result_data   (tile_res_data[127:96]),
    .load_write    (load_tile_write[0]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[255:192]),
    .bist_active   (bist_active[0]),
    .bist_data     (bist_data[0]),
    .bist_read     (bist_vmem_read[0]),
    .bist_write    (bist_vmem_write[0]),
    .bist_address  (bist_address[6:0]),
    .bist_check    (bist_vmem_check[0]),
    .bist_expect   (bist_expect[0]),
    .bist_error    (bist_vmem_error[3])
  );

  // Banks of tile 1
  wre_vmem_bank u_bank4 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[4]),
    .fetch_word    (fetch_read_word[34:28]),
    .readback_read (readback_tile[1]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[319:256]),
    .result_write  (tile_res_we[4]),
    .result_word   (tile_res_addr[34:28]),
    .result_half   (tile_res_half[4]),
    .result_data   (tile_res_data[159:128]),
    .load_write    (load_tile_write[1]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[319:256]),
    .bist_active   (bist_active[1]),
    .bist_data     (bist_data[1]),
    .bist_read     (bist_vmem_read[1]),
    .bist_write    (bist_vmem_write[1]),
    .bist_address  (bist_address[13:7]),
    .bist_check    (bist_vmem_check[1]),
    .bist_expect   (bist_expect[1]),
    .bist_error    (bist_vmem_error[4])
  );

  wre_vmem_bank u_bank5 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[5]),
    .fetch_word    (fetch_read_word[41:35]),
    .readback_read (readback_tile[1]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[383:320]),
    .result_write  (tile_res_we[5]),
    .result_word   (tile_res_addr[41:35]),
    .result_half   (tile_res_half[5]),
    .result_data   (tile_res_data[191:160]),
    .load_write    (load_tile_write[1]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[383:320]),
    .bist_active   (bist_active[1]),
    .bist_data     (bist_data[1]),
    .bist_read     (bist_vmem_read[1]),
    .bist_write    (bist_vmem_write[1]),
    .bist_address  (bist_address[13:7]),
    .bist_check    (bist_vmem_check[1]),
    .bist_expect   (bist_expect[1]),
    .bist_error    (bist_vmem_error[5])
  );

  wre_vmem_bank u_bank6 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[6]),
    .fetch_word    (fetch_read_word[48:42]),
    .readback_read (readback_tile[1]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[447:384]),
    .result_write  (tile_res_we[6]),
    .result_word   (tile_res_addr[48:42]),
    .result_half   (tile_res_half[6]),
    .result_data   (tile_res_data[223:192]),
    .load_write    (load_tile_write[1]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[447:384]),
    .bist_active   (bist_active[1]),
    .bist_data     (bist_data[1]),
    .bist_read     (bist_vmem_read[1]),
    .bist_write    (bist_vmem_write[1]),
    .bist_address  (bist_address[13:7]),
    .bist_check    (bist_vmem_check[1]),
    .bist_expect   (bist_expect[1]),
    .bist_error    (bist_vmem_error[6])
  );

  wre_vmem_bank u_bank7 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[7]),
    .fetch_word    (fetch_read_word[55:49]),
    .readback_read (readback_tile[1]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[511:448]),
    .result_write  (tile_res_we[7]),
    .result_word   (tile_res_addr[55:49]),
    .result_half   (tile_res_half[7]),
    .result_data   (tile_res_data[255:224]),
    .load_write    (load_tile_write[1]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[511:448]),
    .bist_active   (bist_active[1]),
    .bist_data     (bist_data[1]),
    .bist_read     (bist_vmem_read[1]),
    .bist_write    (bist_vmem_write[1]),
    .bist_address  (bist_address[13:7]),
    .bist_check    (bist_vmem_check[1]),
    .bist_expect   (bist_expect[1]),
    .bist_error    (bist_vmem_error[7])
  );

  // Banks of tile 2
  wre_vmem_bank u_bank8 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[8]),
    .fetch_word    (fetch_read_word[62:56]),
    .readback_read (readback_tile[2]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[575:512]),
    .result_write  (tile_res_we[8]),
    .result_word   (tile_res_addr[62:56]),
    .result_half   (tile_res_half[8]),
    .result_data   (tile_res_data[287:256]),
    .load_write    (load_tile_write[2]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[575:512]),
    .bist_active   (bist_active[2]),
    .bist_data     (bist_data[2]),
    .bist_read     (bist_vmem_read[2]),
    .bist_write    (bist_vmem_write[2]),
    .bist_address  (bist_address[20:14]),
    .bist_check    (bist_vmem_check[2]),
    .bist_expect   (bist_expect[2]),
    .bist_error    (bist_vmem_error[8])
  );

  wre_vmem_bank u_bank9 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[9]),
    .fetch_word    (fetch_read_word[69:63]),
    .readback_read (readback_tile[2]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[639:576]),
    .result_write  (tile_res_we[9]),
    .result_word   (tile_res_addr[69:63]),
    .result_half   (tile_res_half[9]),
    .result_data   (tile_res_data[319:288]),
    .load_write    (load_tile_write[2]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[639:576]),
    .bist_active   (bist_active[2]),
    .bist_data     (bist_data[2]),
    .bist_read     (bist_vmem_read[2]),
    .bist_write    (bist_vmem_write[2]),
    .bist_address  (bist_address[20:14]),
    .bist_check    (bist_vmem_check[2]),
    .bist_expect   (bist_expect[2]),
    .bist_error    (bist_vmem_error[9])
  );

  wre_vmem_bank u_bank10 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[10]),
    .fetch_word    (fetch_read_word[76:70]),
    .readback_read (readback_tile[2]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[703:640]),
    .result_write  (tile_res_we[10]),
    .result_word   (tile_res_addr[76:70]),
    .result_half   (tile_res_half[10]),
    .result_data   (tile_res_data[351:320]),
    .load_write    (load_tile_write[2]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[703:640]),
    .bist_active   (bist_active[2]),
    .bist_data     (bist_data[2]),
    .bist_read     (bist_vmem_read[2]),
    .bist_write    (bist_vmem_write[2]),
    .bist_address  (bist_address[20:14]),
    .bist_check    (bist_vmem_check[2]),
    .bist_expect   (bist_expect[2]),
    .bist_error    (bist_vmem_error[10])
  );

  wre_vmem_bank u_bank11 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[11]),
    .fetch_word    (fetch_read_word[83:77]),
    .readback_read (readback_tile[2]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[767:704]),
    .result_write  (tile_res_we[11]),
    .result_word   (tile_res_addr[83:77]),
    .result_half   (tile_res_half[11]),
    .result_data   (tile_res_data[383:352]),
    .load_write    (load_tile_write[2]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[767:704]),
    .bist_active   (bist_active[2]),
    .bist_data     (bist_data[2]),
    .bist_read     (bist_vmem_read[2]),
    .bist_write    (bist_vmem_write[2]),
    .bist_address  (bist_address[20:14]),
    .bist_check    (bist_vmem_check[2]),
    .bist_expect   (bist_expect[2]),
    .bist_error    (bist_vmem_error[11])
  );

  // Banks of tile 3
  wre_vmem_bank u_bank12 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[12]),
    .fetch_word    (fetch_read_word[90:84]),
    .readback_read (readback_tile[3]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[831:768]),
    .result_write  (tile_res_we[12]),
    .result_word   (tile_res_addr[90:84]),
    .result_half   (tile_res_half[12]),
    .result_data   (tile_res_data[415:384]),
    .load_write    (load_tile_write[3]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[831:768]),
    .bist_active   (bist_active[3]),
    .bist_data     (bist_data[3]),
    .bist_read     (bist_vmem_read[3]),
    .bist_write    (bist_vmem_write[3]),
    .bist_address  (bist_address[27:21]),
    .bist_check    (bist_vmem_check[3]),
    .bist_expect   (bist_expect[3]),
    .bist_error    (bist_vmem_error[12])
  );

  wre_vmem_bank u_bank13 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[13]),
    .fetch_word    (fetch_read_word[97:91]),
    .readback_read (readback_tile[3]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[895:832]),
    .result_write  (tile_res_we[13]),
    .result_word   (tile_res_addr[97:91]),
    .result_half   (tile_res_half[13]),
    .result_data   (tile_res_data[447:416]),
    .load_write    (load_tile_write[3]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[895:832]),
    .bist_active   (bist_active[3]),
    .bist_data     (bist_data[3]),
    .bist_read     (bist_vmem_read[3]),
    .bist_write    (bist_vmem_write[3]),
    .bist_address  (bist_address[27:21]),
    .bist_check    (bist_vmem_check[3]),
    .bist_expect   (bist_expect[3]),
    .bist_error    (bist_vmem_error[13])
  );

  wre_vmem_bank u_bank14 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[14]),
    .fetch_word    (fetch_read_word[104:98]),
    .readback_read (readback_tile[3]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[959:896]),
    .result_write  (tile_res_we[14]),
    .result_word   (tile_res_addr[104:98]),
    .result_half   (tile_res_half[14]),
    .result_data   (tile_res_data[479:448]),
    .load_write    (load_tile_write[3]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[959:896]),
    .bist_active   (bist_active[3]),
    .bist_data     (bist_data[3]),
    .bist_read     (bist_vmem_read[3]),
    .bist_write    (bist_vmem_write[3]),
    .bist_address  (bist_address[27:21]),
    .bist_check    (bist_vmem_check[3]),
    .bist_expect   (bist_expect[3]),
    .bist_error    (bist_vmem_error[14])
  );

  wre_vmem_bank u_bank15 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[15]),
    .fetch_word    (fetch_read_word[111:105]),
    .readback_read (readback_tile[3]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1023:960]),
    .result_write  (tile_res_we[15]),
    .result_word   (tile_res_addr[111:105]),
    .result_half   (tile_res_half[15]),
    .result_data   (tile_res_data[511:480]),
    .load_write    (load_tile_write[3]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1023:960]),
    .bist_active   (bist_active[3]),
    .bist_data     (bist_data[3]),
    .bist_read     (bist_vmem_read[3]),
    .bist_write    (bist_vmem_write[3]),
    .bist_address  (bist_address[27:21]),
    .bist_check    (bist_vmem_check[3]),
    .bist_expect   (bist_expect[3]),
    .bist_error    (bist_vmem_error[15])
  );

  // Banks of tile 4
  wre_vmem_bank u_bank16 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[16]),
    .fetch_word    (fetch_read_word[118:112]),
    .readback_read (readback_tile[4]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1087:1024]),
    .result_write  (tile_res_we[16]),
    .result_word   (tile_res_addr[118:112]),
    .result_half   (tile_res_half[16]),
    .result_data   (tile_res_data[543:512]),
    .load_write    (load_tile_write[4]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1087:1024]),
    .bist_active   (bist_active[4]),
    .bist_data     (bist_data[4]),
    .bist_read     (bist_vmem_read[4]),
    .bist_write    (bist_vmem_write[4]),
    .bist_address  (bist_address[34:28]),
    .bist_check    (bist_vmem_check[4]),
    .bist_expect   (bist_expect[4]),
    .bist_error    (bist_vmem_error[16])
  );

  wre_vmem_bank u_bank17 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[17]),
    .fetch_word    (fetch_read_word[125:119]),
    .readback_read (readback_tile[4]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1151:1088]),
    .result_write  (tile_res_we[17]),
    .result_word   (tile_res_addr[125:119]),
    .result_half   (tile_res_half[17]),
    .result_data   (tile_res_data[575:544]),
    .load_write    (load_tile_write[4]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1151:1088]),
    .bist_active   (bist_active[4]),
    .bist_data     (bist_data[4]),
    .bist_read     (bist_vmem_read[4]),
    .bist_write    (bist_vmem_write[4]),
    .bist_address  (bist_address[34:28]),
    .bist_check    (bist_vmem_check[4]),
    .bist_expect   (bist_expect[4]),
    .bist_error    (bist_vmem_error[17])
  );

  wre_vmem_bank u_bank18 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[18]),
    .fetch_word    (fetch_read_word[132:126]),
    .readback_read (readback_tile[4]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1215:1152]),
    .result_write  (tile_res_we[18]),
    .result_word   (tile_res_addr[132:126]),
    .result_half   (tile_res_half[18]),
    .result_data   (tile_res_data[607:576]),
    .load_write    (load_tile_write[4]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1215:1152]),
    .bist_active   (bist_active[4]),
    .bist_data     (bist_data[4]),
    .bist_read     (bist_vmem_read[4]),
    .bist_write    (bist_vmem_write[4]),
    .bist_address  (bist_address[34:28]),
    .bist_check    (bist_vmem_check[4]),
    .bist_expect   (bist_expect[4]),
    .bist_error    (bist_vmem_error[18])
  );

  wre_vmem_bank u_bank19 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[19]),
    .fetch_word    (fetch_read_word[139:133]),
    .readback_read (readback_tile[4]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1279:1216]),
    .result_write  (tile_res_we[19]),
    .result_word   (tile_res_addr[139:133]),
    .result_half   (tile_res_half[19]),
    .result_data   (tile_res_data[639:608]),
    .load_write    (load_tile_write[4]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1279:1216]),
    .bist_active   (bist_active[4]),
    .bist_data     (bist_data[4]),
    .bist_read     (bist_vmem_read[4]),
    .bist_write    (bist_vmem_write[4]),
    .bist_address  (bist_address[34:28]),
    .bist_check    (bist_vmem_check[4]),
    .bist_expect   (bist_expect[4]),
    .bist_error    (bist_vmem_error[19])
  );

  // Banks of tile 5
  wre_vmem_bank u_bank20 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[20]),
    .fetch_word    (fetch_read_word[146:140]),
    .readback_read (readback_tile[5]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1343:1280]),
    .result_write  (tile_res_we[20]),
    .result_word   (tile_res_addr[146:140]),
    .result_half   (tile_res_half[20]),
    .result_data   (tile_res_data[671:640]),
    .load_write    (load_tile_write[5]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1343:1280]),
    .bist_active   (bist_active[5]),
    .bist_data     (bist_data[5]),
    .bist_read     (bist_vmem_read[5]),
    .bist_write    (bist_vmem_write[5]),
    .bist_address  (bist_address[41:35]),
    .bist_check    (bist_vmem_check[5]),
    .bist_expect   (bist_expect[5]),
    .bist_error    (bist_vmem_error[20])
  );

  wre_vmem_bank u_bank21 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[21]),
    .fetch_word    (fetch_read_word[153:147]),
    .readback_read (readback_tile[5]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1407:1344]),
    .result_write  (tile_res_we[21]),
    .result_word   (tile_res_addr[153:147]),
    .result_half   (tile_res_half[21]),
    .result_data   (tile_res_data[703:672]),
    .load_write    (load_tile_write[5]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1407:1344]),
    .bist_active   (bist_active[5]),
    .bist_data     (bist_data[5]),
    .bist_read     (bist_vmem_read[5]),
    .bist_write    (bist_vmem_write[5]),
    .bist_address  (bist_address[41:35]),
    .bist_check    (bist_vmem_check[5]),
    .bist_expect   (bist_expect[5]),
    .bist_error    (bist_vmem_error[21])
  );

  wre_vmem_bank u_bank22 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[22]),
    .fetch_word    (fetch_read_word[160:154]),
    .readback_read (readback_tile[5]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1471:1408]),
    .result_write  (tile_res_we[22]),
    .result_word   (tile_res_addr[160:154]),
    .result_half   (tile_res_half[22]),
    .result_data   (tile_res_data[735:704]),
    .load_write    (load_tile_write[5]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1471:1408]),
    .bist_active   (bist_active[5]),
    .bist_data     (bist_data[5]),
    .bist_read     (bist_vmem_read[5]),
    .bist_write    (bist_vmem_write[5]),
    .bist_address  (bist_address[41:35]),
    .bist_check    (bist_vmem_check[5]),
    .bist_expect   (bist_expect[5]),
    .bist_error    (bist_vmem_error[22])
  );

  wre_vmem_bank u_bank23 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[23]),
    .fetch_word    (fetch_read_word[167:161]),
    .readback_read (readback_tile[5]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1535:1472]),
    .result_write  (tile_res_we[23]),
    .result_word   (tile_res_addr[167:161]),
    .result_half   (tile_res_half[23]),
    .result_data   (tile_res_data[767:736]),
    .load_write    (load_tile_write[5]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1535:1472]),
    .bist_active   (bist_active[5]),
    .bist_data     (bist_data[5]),
    .bist_read     (bist_vmem_read[5]),
    .bist_write    (bist_vmem_write[5]),
    .bist_address  (bist_address[41:35]),
    .bist_check    (bist_vmem_check[5]),
    .bist_expect   (bist_expect[5]),
    .bist_error    (bist_vmem_error[23])
  );

  // Banks of tile 6
  wre_vmem_bank u_bank24 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[24]),
    .fetch_word    (fetch_read_word[174:168]),
    .readback_read (readback_tile[6]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1599:1536]),
    .result_write  (tile_res_we[24]),
    .result_word   (tile_res_addr[174:168]),
    .result_half   (tile_res_half[24]),
    .result_data   (tile_res_data[799:768]),
    .load_write    (load_tile_write[6]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1599:1536]),
    .bist_active   (bist_active[6]),
    .bist_data     (bist_data[6]),
    .bist_read     (bist_vmem_read[6]),
    .bist_write    (bist_vmem_write[6]),
    .bist_address  (bist_address[48:42]),
    .bist_check    (bist_vmem_check[6]),
    .bist_expect   (bist_expect[6]),
    .bist_error    (bist_vmem_error[24])
  );

  wre_vmem_bank u_bank25 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[25]),
    .fetch_word    (fetch_read_word[181:175]),
    .readback_read (readback_tile[6]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1663:1600]),
    .result_write  (tile_res_we[25]),
    .result_word   (tile_res_addr[181:175]),
    .result_half   (tile_res_half[25]),
    .result_data   (tile_res_data[831:800]),
    .load_write    (load_tile_write[6]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1663:1600]),
    .bist_active   (bist_active[6]),
    .bist_data     (bist_data[6]),
    .bist_read     (bist_vmem_read[6]),
    .bist_write    (bist_vmem_write[6]),
    .bist_address  (bist_address[48:42]),
    .bist_check    (bist_vmem_check[6]),
    .bist_expect   (bist_expect[6]),
    .bist_error    (bist_vmem_error[25])
  );

  wre_vmem_bank u_bank26 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[26]),
    .fetch_word    (fetch_read_word[188:182]),
    .readback_read (readback_tile[6]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1727:1664]),
    .result_write  (tile_res_we[26]),
    .result_word   (tile_res_addr[188:182]),
    .result_half   (tile_res_half[26]),
    .result_data   (tile_res_data[863:832]),
    .load_write    (load_tile_write[6]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1727:1664]),
    .bist_active   (bist_active[6]),
    .bist_data     (bist_data[6]),
    .bist_read     (bist_vmem_read[6]),
    .bist_write    (bist_vmem_write[6]),
    .bist_address  (bist_address[48:42]),
    .bist_check    (bist_vmem_check[6]),
    .bist_expect   (bist_expect[6]),
    .bist_error    (bist_vmem_error[26])
  );

  wre_vmem_bank u_bank27 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[27]),
    .fetch_word    (fetch_read_word[195:189]),
    .readback_read (readback_tile[6]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1791:1728]),
    .result_write  (tile_res_we[27]),
    .result_word   (tile_res_addr[195:189]),
    .result_half   (tile_res_half[27]),
    .result_data   (tile_res_data[895:864]),
    .load_write    (load_tile_write[6]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1791:1728]),
    .bist_active   (bist_active[6]),
    .bist_data     (bist_data[6]),
    .bist_read     (bist_vmem_read[6]),
    .bist_write    (bist_vmem_write[6]),
    .bist_address  (bist_address[48:42]),
    .bist_check    (bist_vmem_check[6]),
    .bist_expect   (bist_expect[6]),
    .bist_error    (bist_vmem_error[27])
  );

  // Banks of tile 7
  wre_vmem_bank u_bank28 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[28]),
    .fetch_word    (fetch_read_word[202:196]),
    .readback_read (readback_tile[7]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1855:1792]),
    .result_write  (tile_res_we[28]),
    .result_word   (tile_res_addr[202:196]),
    .result_half   (tile_res_half[28]),
    .result_data   (tile_res_data[927:896]),
    .load_write    (load_tile_write[7]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1855:1792]),
    .bist_active   (bist_active[7]),
    .bist_data     (bist_data[7]),
    .bist_read     (bist_vmem_read[7]),
    .bist_write    (bist_vmem_write[7]),
    .bist_address  (bist_address[55:49]),
    .bist_check    (bist_vmem_check[7]),
    .bist_expect   (bist_expect[7]),
    .bist_error    (bist_vmem_error[28])
  );

  wre_vmem_bank u_bank29 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[29]),
    .fetch_word    (fetch_read_word[209:203]),
    .readback_read (readback_tile[7]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1919:1856]),
    .result_write  (tile_res_we[29]),
    .result_word   (tile_res_addr[209:203]),
    .result_half   (tile_res_half[29]),
    .result_data   (tile_res_data[959:928]),
    .load_write    (load_tile_write[7]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1919:1856]),
    .bist_active   (bist_active[7]),
    .bist_data     (bist_data[7]),
    .bist_read     (bist_vmem_read[7]),
    .bist_write    (bist_vmem_write[7]),
    .bist_address  (bist_address[55:49]),
    .bist_check    (bist_vmem_check[7]),
    .bist_expect   (bist_expect[7]),
    .bist_error    (bist_vmem_error[29])
  );

  wre_vmem_bank u_bank30 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[30]),
    .fetch_word    (fetch_read_word[216:210]),
    .readback_read (readback_tile[7]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[1983:1920]),
    .result_write  (tile_res_we[30]),
    .result_word   (tile_res_addr[216:210]),
    .result_half   (tile_res_half[30]),
    .result_data   (tile_res_data[991:960]),
    .load_write    (load_tile_write[7]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[1983:1920]),
    .bist_active   (bist_active[7]),
    .bist_data     (bist_data[7]),
    .bist_read     (bist_vmem_read[7]),
    .bist_write    (bist_vmem_write[7]),
    .bist_address  (bist_address[55:49]),
    .bist_check    (bist_vmem_check[7]),
    .bist_expect   (bist_expect[7]),
    .bist_error    (bist_vmem_error[30])
  );

  wre_vmem_bank u_bank31 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .fetch_read    (fetch_read[31]),
    .fetch_word    (fetch_read_word[223:217]),
    .readback_read (readback_tile[7]),
    .readback_word (readback_word),
    .read_data     (bank_read_data[2047:1984]),
    .result_write  (tile_res_we[31]),
    .result_word   (tile_res_addr[223:217]),
    .result_half   (tile_res_half[31]),
    .result_data   (tile_res_data[1023:992]),
    .load_write    (load_tile_write[7]),
    .load_word     (load_vmem_word),
    .write_data    (load_vmem_data[2047:1984]),
    .bist_active   (bist_active[7]),
    .bist_data     (bist_data[7]),
    .bist_read     (bist_vmem_read[7]),
    .bist_write    (bist_vmem_write[7]),
    .bist_address  (bist_address[55:49]),
    .bist_check    (bist_vmem_check[7]),
    .bist_expect   (bist_expect[7]),
    .bist_error    (bist_vmem_error[31])
  );

endmodule
