// Triangle store: vertices in a 256x256 macro, the last vertex word and the ID in a 256x64 macro.
module rtu_triangle_store (
  input  logic         clk,
  input  logic         triangle_read,
  input  logic [7:0]   triangle_read_index,
  output logic [319:0] triangle_read_data,
  input  logic         triangle_write,
  input  logic [7:0]   triangle_write_index,
  input  logic [319:0] triangle_write_data
);

  logic [7:0] address;

  assign address = triangle_write ? triangle_write_index : triangle_read_index;

  // VERTICES
  rtu_sram_256x256 vertex_sram (
    .clk        (clk),
    .enable     (triangle_read | triangle_write),
    .write      (triangle_write),
    .address    (address),
    .write_data (triangle_write_data[255:0]),
    .read_data  (triangle_read_data[255:0])
  );

  // LAST WORD AND ID
  rtu_sram_256x64 id_sram (
    .clk        (clk),
    .enable     (triangle_read | triangle_write),
    .write      (triangle_write),
    .address    (address),
    .write_data (triangle_write_data[319:256]),
    .read_data  (triangle_read_data[319:256])
  );

endmodule
