// Node store: child boxes in three 256x256 macros and links in one 256x128 macro.
module rtu_node_store (
  input  logic         clk,
  input  logic         box_read,
  input  logic [7:0]   box_read_index,
  output logic [767:0] box_read_data,
  input  logic         box_write,
  input  logic [7:0]   box_write_index,
  input  logic [767:0] box_write_data,
  input  logic         link_read,
  input  logic [7:0]   link_read_index,
  output logic [127:0] link_read_data,
  input  logic         link_write,
  input  logic [7:0]   link_write_index,
  input  logic [127:0] link_write_data
);

  // BOX WORDS
  logic [7:0] box_address;

  assign box_address = box_write ? box_write_index : box_read_index;

  for (genvar j = 0; j < 3; j++) begin : g_box
    rtu_sram_256x256 sram (
      .clk        (clk),
      .enable     (box_read | box_write),
      .write      (box_write),
      .address    (box_address),
      .write_data (box_write_data[256*j +: 256]),
      .read_data  (box_read_data[256*j +: 256])
    );
  end

  // LINKS
  logic [7:0] link_address;

  assign link_address = link_write ? link_write_index : link_read_index;

  rtu_sram_256x128 link_sram (
    .clk        (clk),
    .enable     (link_read | link_write),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

endmodule
