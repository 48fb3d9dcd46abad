// Data isolation cells

module wre_isolate #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] isolated
);

  // One AND cell a bit, so that the layout can place the cells where the bus branches
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_cell (
      .A(data[bit_index]),
      .B(enable),
      .Y(isolated[bit_index])
    );
  end

endmodule
