// Request register, store read, ray and lane selection and the broadcast registers to the tiles.
module rtu_broadcast
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                accept,
  input  logic [TILES-1:0]    place,
  input  logic [446:0]        req_data,
  output logic                read_node,          // cycle 1
  output logic                read_triangle,      // cycle 1
  output logic [7:0]          read_index,         // cycle 1
  output logic [15:0]         read_tag,           // cycle 1
  output logic [TILES-1:0]    read_place,         // cycle 1
  input  logic [767:0]        box_data,           // cycle 2
  input  logic [287:0]        vertex_data,        // cycle 2
  output logic [TILES-1:0]    bc_issue,
  output logic [TILES-1:0]    bc_kind,
  output logic [223:0]        bc_ray,
  output logic [COLUMNS*288-1:0] bc_lane
);

  // REQUEST REGISTER (CYCLE 1)
  logic              valid_c1;
  logic              kind_c1;
  logic [TILES-1:0]  place_c1;
  logic [95:0]       origin_c1;
  logic [95:0]       inverse_c1;
  logic [95:0]       shear_c1;
  logic [31:0]       tmax_c1;
  logic [1:0]        axis_x_c1;
  logic [1:0]        axis_y_c1;
  logic [1:0]        axis_z_c1;
  logic [7:0]        index_c1;
  logic [15:0]       tag_c1;
  logic              clk_c1;

  rtu_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (clk_c1)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_c1 <= 1'b0;
    else
      valid_c1 <= accept;
  end

  always_ff @(posedge clk_c1) begin
    kind_c1 <= req_data[REQ_KIND];
    place_c1 <= place;
    origin_c1 <= req_data[REQ_ORIGIN +: 96];
    inverse_c1 <= req_data[REQ_INVDIR +: 96];
    shear_c1 <= req_data[REQ_SHEAR +: 96];
    tmax_c1 <= req_data[REQ_TMAX +: 32];
    axis_x_c1 <= req_data[REQ_KX +: 2];
    axis_y_c1 <= req_data[REQ_KY +: 2];
    axis_z_c1 <= req_data[REQ_KZ +: 2];
    index_c1 <= req_data[REQ_INDEX +: 8];
    tag_c1 <= req_data[REQ_TAG +: 16];
  end

  assign read_node = valid_c1 && !kind_c1;
  assign read_triangle = valid_c1 && kind_c1;
  assign read_index = index_c1;
  assign read_tag = tag_c1;
  assign read_place = place_c1;

  // RAY SELECT (CYCLE 1)
  // A triangle's ray is permuted here, so the tile sees x, y and z in the
  // order kx, ky, kz. An axis value of 3 reads as 2.
  function automatic logic [31:0] component(input logic [95:0] vector, input logic [1:0] axis);
    case (axis)
      2'd0: return vector[31:0];
      2'd1: return vector[63:32];
      default: return vector[95:64];
    endcase
  endfunction

  logic [223:0] ray_next;

  always_comb begin
    if (kind_c1)
      ray_next = {tmax_c1, shear_c1, component(origin_c1, axis_z_c1), component(origin_c1, axis_y_c1), component(origin_c1, axis_x_c1)};
    else
      ray_next = {tmax_c1, inverse_c1, origin_c1};
  end

  // SELECT REGISTER (CYCLE 2)
  logic              valid_c2;
  logic              kind_c2;
  logic [TILES-1:0]  place_c2;
  logic [223:0]      ray_c2;
  logic [1:0]        axis_x_c2;
  logic [1:0]        axis_y_c2;
  logic [1:0]        axis_z_c2;
  logic              clk_c2;

  rtu_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (valid_c1),
    .test_enable (scan_en),
    .clk_gated   (clk_c2)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_c2 <= 1'b0;
    else
      valid_c2 <= valid_c1;
  end

  always_ff @(posedge clk_c2) begin
    kind_c2 <= kind_c1;
    place_c2 <= place_c1;
    ray_c2 <= ray_next;
    axis_x_c2 <= axis_x_c1;
    axis_y_c2 <= axis_y_c1;
    axis_z_c2 <= axis_z_c1;
  end

  // LANE SELECT (CYCLE 2)
  logic [287:0] triangle_lane;
  logic [95:0]  vertex_a;
  logic [95:0]  vertex_b;
  logic [95:0]  vertex_c;

  assign vertex_a = vertex_data[95:0];
  assign vertex_b = vertex_data[191:96];
  assign vertex_c = vertex_data[287:192];

  always_comb begin
    triangle_lane[95:0] = {component(vertex_a, axis_z_c2), component(vertex_a, axis_y_c2), component(vertex_a, axis_x_c2)};
    triangle_lane[191:96] = {component(vertex_b, axis_z_c2), component(vertex_b, axis_y_c2), component(vertex_b, axis_x_c2)};
    triangle_lane[287:192] = {component(vertex_c, axis_z_c2), component(vertex_c, axis_y_c2), component(vertex_c, axis_x_c2)};
  end

  // BROADCAST REGISTERS (CYCLE 3)
  logic clk_ray;

  rtu_clock_gate u_gate_ray (
    .clk         (clk),
    .enable      (valid_c2),
    .test_enable (scan_en),
    .clk_gated   (clk_ray)
  );

  always_ff @(posedge clk) begin
    if (rst)
      bc_issue <= '0;
    else
      bc_issue <= valid_c2 ? place_c2 : '0;
  end

  // One kind register for each tile, each in a process of its own, so that
  // synthesis keeps the copies apart.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_kind
    always_ff @(posedge clk) begin
      if (rst)
        bc_kind[tile] <= 1'b0;
      else
        bc_kind[tile] <= kind_c2;
    end
  end

  always_ff @(posedge clk_ray)
    bc_ray <= ray_c2;

  // A column's lane loads only when one of its tiles is issued.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_lane
    logic column_used;
    logic clk_lane;

    assign column_used = valid_c2 && (place_c2[column] || place_c2[COLUMNS + column] || place_c2[2 * COLUMNS + column]);

    rtu_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (column_used),
      .test_enable (scan_en),
      .clk_gated   (clk_lane)
    );

    logic [287:0] lane;

    always_ff @(posedge clk_lane) begin
      if (kind_c2)
        lane <= triangle_lane;
      else
        lane <= {96'd0, box_data[column * 192 +: 192]};
    end

    assign bc_lane[column * 288 +: 288] = lane;
  end

endmodule
