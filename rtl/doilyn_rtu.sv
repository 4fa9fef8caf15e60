// Ray-box and ray-triangle test unit: grant, stores, broadcast, twelve tiles, result path and configuration.
module doilyn_rtu
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [287:0] res_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_addr,
  input  logic [127:0] fill_data,

  input  logic         axi_clk_en,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic aclk;
  logic core_rst;
  logic core_hold;
  logic core_seen;
  logic axi_rst;
  logic axi_hold;
  logic axi_seen;

  rtu_clock_gate u_axi_clock (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .clk_gated   (aclk)
  );

  rtu_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (core_rst),
    .hold   (core_hold),
    .seen   (core_seen)
  );

  rtu_reset_sync u_axi_reset (
    .clk    (aclk),
    .arst_n (axi_rst_n),
    .rst    (axi_rst),
    .hold   (axi_hold),
    .seen   (axi_seen)
  );

  // Each tile gets its own registered reset, placed near its clock pin.
  logic [TILES-1:0] tile_rst;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_rst
    always_ff @(posedge clk)
      tile_rst[tile] <= core_rst;
  end

  // GRANT
  logic             enable;
  logic [TILES-1:0] tile_enable;
  logic             hold_node;
  logic             hold_triangle;
  logic             accept;
  logic [TILES-1:0] place;
  logic             slot_stall;

  rtu_grant u_grant (
    .clk           (clk),
    .rst           (core_rst),
    .hold          (core_hold),
    .scan_en       (scan_en),
    .enable        (enable),
    .tile_enable   (tile_enable),
    .req_valid     (req_valid),
    .req_kind      (req_data[REQ_KIND]),
    .hold_node     (hold_node),
    .hold_triangle (hold_triangle),
    .req_ready     (req_ready),
    .accept        (accept),
    .place         (place),
    .slot_stall    (slot_stall)
  );

  // REQUEST AND BROADCAST
  logic                     read_node;
  logic                     read_triangle;
  logic [7:0]               read_index;
  logic [15:0]              read_tag;
  logic [TILES-1:0]         read_place;
  logic [767:0]             box_read_data;
  logic [319:0]             triangle_read_data;
  logic [TILES-1:0]         bc_issue;
  logic [TILES-1:0]         bc_kind;
  logic [223:0]             bc_ray;
  logic [COLUMNS*288-1:0]   bc_lane;

  rtu_broadcast u_broadcast (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .accept      (accept),
    .place       (place),
    .req_data    (req_data[446:0]),
    .read_node     (read_node),
    .read_triangle (read_triangle),
    .read_index  (read_index),
    .read_tag    (read_tag),
    .read_place  (read_place),
    .box_data    (box_read_data),
    .vertex_data (triangle_read_data[287:0]),
    .bc_issue    (bc_issue),
    .bc_kind     (bc_kind),
    .bc_ray      (bc_ray),
    .bc_lane     (bc_lane)
  );

  // FILL AND STORES
  logic         box_write;
  logic [7:0]   box_write_index;
  logic [767:0] box_write_data;
  logic         link_read;
  logic [7:0]   link_read_index;
  logic [127:0] link_read_data;
  logic         link_write;
  logic [7:0]   link_write_index;
  logic [127:0] link_write_data;
  logic         triangle_write;
  logic [7:0]   triangle_write_index;
  logic [319:0] triangle_write_data;
  logic         entry_written;
  logic         bubble;

  rtu_fill u_fill (
    .clk                  (clk),
    .rst                  (core_rst),
    .seen                 (core_seen),
    .scan_en              (scan_en),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_addr            (fill_addr),
    .fill_data            (fill_data),
    .node_read            (read_node),
    .triangle_read        (read_triangle),
    .hold_node            (hold_node),
    .hold_triangle        (hold_triangle),
    .box_write            (box_write),
    .box_write_index      (box_write_index),
    .box_write_data       (box_write_data),
    .link_write           (link_write),
    .link_write_index     (link_write_index),
    .link_write_data      (link_write_data),
    .triangle_write       (triangle_write),
    .triangle_write_index (triangle_write_index),
    .triangle_write_data  (triangle_write_data),
    .entry_written        (entry_written),
    .bubble               (bubble)
  );

  rtu_node_store u_node_store (
    .clk              (clk),
    .box_read         (read_node),
    .box_read_index   (read_index),
    .box_read_data    (box_read_data),
    .box_write        (box_write),
    .box_write_index  (box_write_index),
    .box_write_data   (box_write_data),
    .link_read        (link_read),
    .link_read_index  (link_read_index),
    .link_read_data   (link_read_data),
    .link_write       (link_write),
    .link_write_index (link_write_index),
    .link_write_data  (link_write_data)
  );

  rtu_triangle_store u_triangle_store (
    .clk                  (clk),
    .triangle_read        (read_triangle),
    .triangle_read_index  (read_index),
    .triangle_read_data   (triangle_read_data),
    .triangle_write       (triangle_write),
    .triangle_write_index (triangle_write_index),
    .triangle_write_data  (triangle_write_data)
  );

  // TILE ARRAY
  logic [TILES-1:0]      tr_valid;
  logic [TILES*65-1:0]   tr_data;
  logic [TILES*4-1:0]    tile_scan_in;
  logic [TILES*4-1:0]    tile_scan_out;

  rtu_tile u_tile_0_0 (
    .clk      (clk),
    .rst      (tile_rst[0]),
    .bc_issue (bc_issue[0]),
    .bc_kind  (bc_kind[0]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[0 +: 288]),
    .tr_valid (tr_valid[0]),
    .tr_data  (tr_data[0 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0 +: 4]),
    .scan_out (tile_scan_out[0 +: 4])
  );

  rtu_tile u_tile_0_1 (
    .clk      (clk),
    .rst      (tile_rst[1]),
    .bc_issue (bc_issue[1]),
    .bc_kind  (bc_kind[1]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[288 +: 288]),
    .tr_valid (tr_valid[1]),
    .tr_data  (tr_data[65 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[4 +: 4]),
    .scan_out (tile_scan_out[4 +: 4])
  );

  rtu_tile u_tile_0_2 (
    .clk      (clk),
    .rst      (tile_rst[2]),
    .bc_issue (bc_issue[2]),
    .bc_kind  (bc_kind[2]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[576 +: 288]),
    .tr_valid (tr_valid[2]),
    .tr_data  (tr_data[130 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[8 +: 4]),
    .scan_out (tile_scan_out[8 +: 4])
  );

  rtu_tile u_tile_0_3 (
    .clk      (clk),
    .rst      (tile_rst[3]),
    .bc_issue (bc_issue[3]),
    .bc_kind  (bc_kind[3]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[864 +: 288]),
    .tr_valid (tr_valid[3]),
    .tr_data  (tr_data[195 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[12 +: 4]),
    .scan_out (tile_scan_out[12 +: 4])
  );

  rtu_tile u_tile_1_0 (
    .clk      (clk),
    .rst      (tile_rst[4]),
    .bc_issue (bc_issue[4]),
    .bc_kind  (bc_kind[4]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[0 +: 288]),
    .tr_valid (tr_valid[4]),
    .tr_data  (tr_data[260 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[16 +: 4]),
    .scan_out (tile_scan_out[16 +: 4])
  );

  rtu_tile u_tile_1_1 (
    .clk      (clk),
    .rst      (tile_rst[5]),
    .bc_issue (bc_issue[5]),
    .bc_kind  (bc_kind[5]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[288 +: 288]),
    .tr_valid (tr_valid[5]),
    .tr_data  (tr_data[325 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[20 +: 4]),
    .scan_out (tile_scan_out[20 +: 4])
  );

  rtu_tile u_tile_1_2 (
    .clk      (clk),
    .rst      (tile_rst[6]),
    .bc_issue (bc_issue[6]),
    .bc_kind  (bc_kind[6]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[576 +: 288]),
    .tr_valid (tr_valid[6]),
    .tr_data  (tr_data[390 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[24 +: 4]),
    .scan_out (tile_scan_out[24 +: 4])
  );

  rtu_tile u_tile_1_3 (
    .clk      (clk),
    .rst      (tile_rst[7]),
    .bc_issue (bc_issue[7]),
    .bc_kind  (bc_kind[7]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[864 +: 288]),
    .tr_valid (tr_valid[7]),
    .tr_data  (tr_data[455 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[28 +: 4]),
    .scan_out (tile_scan_out[28 +: 4])
  );

  rtu_tile u_tile_2_0 (
    .clk      (clk),
    .rst      (tile_rst[8]),
    .bc_issue (bc_issue[8]),
    .bc_kind  (bc_kind[8]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[0 +: 288]),
    .tr_valid (tr_valid[8]),
    .tr_data  (tr_data[520 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[32 +: 4]),
    .scan_out (tile_scan_out[32 +: 4])
  );

  rtu_tile u_tile_2_1 (
    .clk      (clk),
    .rst      (tile_rst[9]),
    .bc_issue (bc_issue[9]),
    .bc_kind  (bc_kind[9]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[288 +: 288]),
    .tr_valid (tr_valid[9]),
    .tr_data  (tr_data[585 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[36 +: 4]),
    .scan_out (tile_scan_out[36 +: 4])
  );

  rtu_tile u_tile_2_2 (
    .clk      (clk),
    .rst      (tile_rst[10]),
    .bc_issue (bc_issue[10]),
    .bc_kind  (bc_kind[10]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[576 +: 288]),
    .tr_valid (tr_valid[10]),
    .tr_data  (tr_data[650 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[40 +: 4]),
    .scan_out (tile_scan_out[40 +: 4])
  );

  rtu_tile u_tile_2_3 (
    .clk      (clk),
    .rst      (tile_rst[11]),
    .bc_issue (bc_issue[11]),
    .bc_kind  (bc_kind[11]),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane[864 +: 288]),
    .tr_valid (tr_valid[11]),
    .tr_data  (tr_data[715 +: 65]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[44 +: 4]),
    .scan_out (tile_scan_out[44 +: 4])
  );

  // SCAN CHAINS
  // Top chain k passes tile chains 3k, 3k + 1 and 3k + 2, where tile chain n
  // is chain n mod 4 of tile n div 4. The flow adds the top's own flops.
  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    assign tile_scan_in[3 * chain] = scan_in[chain];
    assign tile_scan_in[3 * chain + 1] = tile_scan_out[3 * chain];
    assign tile_scan_in[3 * chain + 2] = tile_scan_out[3 * chain + 1];
    assign scan_out[chain] = tile_scan_out[3 * chain + 2];
  end

  // RESULTS
  // Results stop at the port from the fall of rst_n. The collector still takes
  // res_ready as it comes, since every result in flight is dropped by the core
  // reset that follows.
  logic result_valid;
  logic dropped;

  assign res_valid = result_valid & !core_hold;

  rtu_collect u_collect (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .issue_node      (read_node),
    .issue_triangle  (read_triangle),
    .issue_tag       (read_tag),
    .issue_index     (read_index),
    .issue_place     (read_place),
    .triangle_id     (triangle_read_data[319:288]),
    .tr_valid        (tr_valid),
    .tr_data         (tr_data),
    .link_read       (link_read),
    .link_read_index (link_read_index),
    .link_read_data  (link_read_data),
    .res_valid       (result_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .dropped         (dropped)
  );

  // CONFIGURATION AND COUNTERS
  // The slot stall and the drop come from req_valid and res_ready late in the
  // cycle, so they are registered before they reach the counters.
  logic slot_stall_q;
  logic dropped_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_stall_q <= 1'b0;
      dropped_q <= 1'b0;
    end
    else begin
      slot_stall_q <= slot_stall;
      dropped_q <= dropped;
    end
  end

  rtu_axi u_axi (
    .clk              (clk),
    .aclk             (aclk),
    .rst              (core_rst),
    .axi_rst          (axi_rst),
    .axi_hold         (axi_hold),
    .axi_seen         (axi_seen),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .count_node       (read_node),
    .count_triangle   (read_triangle),
    .count_drop       (dropped_q),
    .count_slot_stall (slot_stall_q),
    .count_fill       (entry_written),
    .count_bubble     (bubble),
    .enable           (enable),
    .tile_enable      (tile_enable)
  );

endmodule
