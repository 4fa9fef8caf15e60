// Ray tile: box and triangle tests on three shared multipliers and four shared adders.
module rtu_tile #(
  parameter int MULTS_PER_TILE = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         bc_issue,
  input  logic         bc_kind,      // 0 box, 1 triangle
  input  logic [223:0] bc_ray,
  input  logic [287:0] bc_lane,
  output logic         tr_valid,
  output logic [64:0]  tr_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LAST_STAGE = 27;
  localparam logic [31:0] POS_INF = 32'h7F800000;

  assign scan_out = 4'b0;

  // COMPARE HELPERS
  function automatic logic is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // Subnormals and both zeros map to one key so that -0 equals +0.
  function automatic logic [31:0] order_key(input logic [31:0] x);
    if (is_zero(x))
      return 32'h80000000;
    else if (x[31])
      return ~x;
    else
      return x | 32'h80000000;
  endfunction

  function automatic logic fp_lt(input logic [31:0] x, input logic [31:0] y);
    return !is_nan(x) && !is_nan(y) && (order_key(x) < order_key(y));
  endfunction

  function automatic logic fp_le(input logic [31:0] x, input logic [31:0] y);
    return !is_nan(x) && !is_nan(y) && (order_key(x) <= order_key(y));
  endfunction

  function automatic logic [31:0] pick(input logic enable, input logic [31:0] value);
    return {32{enable}} & value;
  endfunction

  // TOKENS
  logic [LAST_STAGE:0] valid_s;
  logic [8:0]          kind_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= '0;
      kind_s <= '0;
    end else begin
      valid_s[0] <= bc_issue;
      kind_s[0] <= bc_kind;
      for (int n = 1; n <= LAST_STAGE; n++)
        valid_s[n] <= valid_s[n - 1] && (n <= 8 || n > 9 || kind_s[8]);
      for (int n = 1; n <= 8; n++)
        kind_s[n] <= kind_s[n - 1];
    end
  end

  logic [LAST_STAGE:0] box_s;
  logic [LAST_STAGE:0] tri_s;
  logic                box_next;
  logic                tri_next;

  assign box_next = bc_issue && !bc_kind;
  assign tri_next = bc_issue && bc_kind;

  always_comb begin
    for (int n = 0; n <= LAST_STAGE; n++) begin
      box_s[n] = (n <= 8) ? valid_s[n] && !kind_s[n] : 1'b0;
      tri_s[n] = (n <= 8) ? valid_s[n] && kind_s[n] : valid_s[n];
    end
  end

  // STAGE CLOCK GATES
  logic [LAST_STAGE:0] clk_s;

  for (genvar n = 0; n <= LAST_STAGE; n++) begin : g_stage_gate
    logic stage_enable;
    if (n == 0) begin : g_first
      assign stage_enable = bc_issue;
    end else begin : g_next
      assign stage_enable = valid_s[n - 1];
    end
    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .clk_gated   (clk_s[n])
    );
  end

  // OPERAND SELECTS
  logic [1:0] sel_add0_s0;  // unused triangle bit stays low
  logic sel_add0_s1, sel_add0_s6, sel_add0_s9, sel_add0_s15, sel_add0_s18, sel_add0_s21, sel_add0_s24;
  logic [1:0] sel_add1_s0;  // box, triangle
  logic sel_add1_s1, sel_add1_s2, sel_add1_s3, sel_add1_s6, sel_add1_s15;
  logic sel_add2_s0, sel_add2_s3, sel_add2_s4, sel_add2_s6, sel_add2_s8, sel_add2_s9, sel_add2_s21;
  logic [1:0] sel_add3_s0;  // box, triangle
  logic sel_add3_s3, sel_add3_s5, sel_add3_s9, sel_add3_s18;
  logic [1:0] sel_mul0_s3;  // box, triangle
  logic sel_mul0_s4, sel_mul0_s6, sel_mul0_s9, sel_mul0_s12, sel_mul0_s15, sel_mul0_s18, sel_mul0_s21;
  logic [1:0] sel_mul1_s3;  // box, triangle
  logic sel_mul1_s4, sel_mul1_s5, sel_mul1_s6, sel_mul1_s7, sel_mul1_s9, sel_mul1_s18;
  logic sel_mul2_s3, sel_mul2_s4, sel_mul2_s6, sel_mul2_s9, sel_mul2_s11, sel_mul2_s12, sel_mul2_s15, sel_mul2_s24;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_add0_s0 <= '0;
      sel_add0_s1 <= 1'b0;
      sel_add0_s6 <= 1'b0;
      sel_add0_s9 <= 1'b0;
      sel_add0_s15 <= 1'b0;
      sel_add0_s18 <= 1'b0;
      sel_add0_s21 <= 1'b0;
      sel_add0_s24 <= 1'b0;
      sel_add1_s0 <= '0;
      sel_add1_s1 <= 1'b0;
      sel_add1_s2 <= 1'b0;
      sel_add1_s3 <= 1'b0;
      sel_add1_s6 <= 1'b0;
      sel_add1_s15 <= 1'b0;
      sel_add2_s0 <= 1'b0;
      sel_add2_s3 <= 1'b0;
      sel_add2_s4 <= 1'b0;
      sel_add2_s6 <= 1'b0;
      sel_add2_s8 <= 1'b0;
      sel_add2_s9 <= 1'b0;
      sel_add2_s21 <= 1'b0;
      sel_add3_s0 <= '0;
      sel_add3_s3 <= 1'b0;
      sel_add3_s5 <= 1'b0;
      sel_add3_s9 <= 1'b0;
      sel_add3_s18 <= 1'b0;
      sel_mul0_s3 <= '0;
      sel_mul0_s4 <= 1'b0;
      sel_mul0_s6 <= 1'b0;
      sel_mul0_s9 <= 1'b0;
      sel_mul0_s12 <= 1'b0;
      sel_mul0_s15 <= 1'b0;
      sel_mul0_s18 <= 1'b0;
      sel_mul0_s21 <= 1'b0;
      sel_mul1_s3 <= '0;
      sel_mul1_s4 <= 1'b0;
      sel_mul1_s5 <= 1'b0;
      sel_mul1_s6 <= 1'b0;
      sel_mul1_s7 <= 1'b0;
      sel_mul1_s9 <= 1'b0;
      sel_mul1_s18 <= 1'b0;
      sel_mul2_s3 <= 1'b0;
      sel_mul2_s4 <= 1'b0;
      sel_mul2_s6 <= 1'b0;
      sel_mul2_s9 <= 1'b0;
      sel_mul2_s11 <= 1'b0;
      sel_mul2_s12 <= 1'b0;
      sel_mul2_s15 <= 1'b0;
      sel_mul2_s24 <= 1'b0;
    end else begin
      sel_add0_s0 <= {1'b0, box_next};
      sel_add0_s1 <= box_s[0];
      sel_add0_s6 <= tri_s[5];
      sel_add0_s9 <= tri_s[8];
      sel_add0_s15 <= tri_s[14];
      sel_add0_s18 <= tri_s[17];
      sel_add0_s21 <= tri_s[20];
      sel_add0_s24 <= tri_s[23];
      sel_add1_s0 <= {tri_next, box_next};
      sel_add1_s1 <= box_s[0];
      sel_add1_s2 <= tri_s[1];
      sel_add1_s3 <= tri_s[2];
      sel_add1_s6 <= tri_s[5];
      sel_add1_s15 <= tri_s[14];
      sel_add2_s0 <= box_next;
      sel_add2_s3 <= tri_s[2];
      sel_add2_s4 <= tri_s[3];
      sel_add2_s6 <= tri_s[5];
      sel_add2_s8 <= tri_s[7];
      sel_add2_s9 <= tri_s[8];
      sel_add2_s21 <= tri_s[20];
      sel_add3_s0 <= {tri_next, box_next};
      sel_add3_s3 <= tri_s[2];
      sel_add3_s5 <= tri_s[4];
      sel_add3_s9 <= tri_s[8];
      sel_add3_s18 <= tri_s[17];
      sel_mul0_s3 <= {tri_s[2], box_s[2]};
      sel_mul0_s4 <= box_s[3];
      sel_mul0_s6 <= tri_s[5];
      sel_mul0_s9 <= tri_s[8];
      sel_mul0_s12 <= tri_s[11];
      sel_mul0_s15 <= tri_s[14];
      sel_mul0_s18 <= tri_s[17];
      sel_mul0_s21 <= tri_s[20];
      sel_mul1_s3 <= {tri_s[2], box_s[2]};
      sel_mul1_s4 <= box_s[3];
      sel_mul1_s5 <= tri_s[4];
      sel_mul1_s6 <= tri_s[5];
      sel_mul1_s7 <= tri_s[6];
      sel_mul1_s9 <= tri_s[8];
      sel_mul1_s18 <= tri_s[17];
      sel_mul2_s3 <= box_s[2];
      sel_mul2_s4 <= box_s[3];
      sel_mul2_s6 <= tri_s[5];
      sel_mul2_s9 <= tri_s[8];
      sel_mul2_s11 <= tri_s[10];
      sel_mul2_s12 <= tri_s[11];
      sel_mul2_s15 <= tri_s[14];
      sel_mul2_s24 <= tri_s[23];
    end
  end

  // UNITS
  logic [31:0] add_a [4];
  logic [31:0] add_b [4];
  logic [3:0]  add_subtract;
  logic [3:0]  add_valid;
  logic [31:0] add_out [4];
  logic [31:0] mul_a [MULTS_PER_TILE];
  logic [31:0] mul_b [MULTS_PER_TILE];
  logic [MULTS_PER_TILE-1:0] mul_valid;
  logic [31:0] mul_out [MULTS_PER_TILE];

  for (genvar i = 0; i < 4; i++) begin : g_adder
    logic unused_valid;
    rtu_fadd adder (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (add_valid[i]),
      .subtract  (add_subtract[i]),
      .a         (add_a[i]),
      .b         (add_b[i]),
      .out_valid (unused_valid),
      .result    (add_out[i])
    );
  end

  for (genvar i = 0; i < MULTS_PER_TILE; i++) begin : g_multiplier
    logic unused_valid;
    rtu_fmul multiplier (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (mul_valid[i]),
      .a         (mul_a[i]),
      .b         (mul_b[i]),
      .out_valid (unused_valid),
      .result    (mul_out[i])
    );
  end

  // VALUE PIPELINE DECLARATIONS
  logic [31:0] origin_x_s0, origin_x_s1, origin_x_s2, origin_x_s3, origin_x_s4, origin_x_s5, origin_x_s6;
  logic [31:0] origin_y_s0, origin_y_s1, origin_y_s2, origin_y_s3, origin_y_s4, origin_y_s5;
  logic [31:0] origin_z_s0, origin_z_s1, origin_z_s2;
  logic [31:0] dir_x_s0, dir_x_s1, dir_x_s2, dir_x_s3, dir_x_s4, dir_x_s5, dir_x_s6;
  logic [31:0] dir_y_s0, dir_y_s1, dir_y_s2, dir_y_s3, dir_y_s4, dir_y_s5, dir_y_s6;
  logic [31:0] dir_z_s0, dir_z_s1, dir_z_s2, dir_z_s3, dir_z_s4, dir_z_s5, dir_z_s6, dir_z_s7, dir_z_s8, dir_z_s9;
  logic [31:0] tmax_s0, tmax_s1, tmax_s2, tmax_s3, tmax_s4, tmax_s5, tmax_s6, tmax_s7, tmax_s8, tmax_s9, tmax_s10, tmax_s11, tmax_s12, tmax_s13, tmax_s14, tmax_s15, tmax_s16, tmax_s17, tmax_s18, tmax_s19, tmax_s20, tmax_s21, tmax_s22, tmax_s23, tmax_s24;
  logic [31:0] lane0_s0, lane0_s1, lane0_s2, lane0_s3, lane0_s4, lane0_s5, lane0_s6;
  logic [31:0] lane1_s0, lane1_s1, lane1_s2, lane1_s3, lane1_s4, lane1_s5;
  logic [31:0] lane2_s0, lane2_s1, lane2_s2;
  logic [31:0] lane3_s0, lane3_s1, lane3_s2, lane3_s3, lane3_s4;
  logic [31:0] lane4_s0, lane4_s1, lane4_s2, lane4_s3;
  logic [31:0] lane5_s0, lane5_s1;
  logic [31:0] lane6_s0, lane6_s1, lane6_s2, lane6_s3;
  logic [31:0] lane7_s0, lane7_s1, lane7_s2, lane7_s3;
  logic [31:0] lane8_s0;
  logic [31:0] dhi_x_s4;
  logic [31:0] t_bz_s4, t_bz_s5, t_bz_s6, t_bz_s7;
  logic [31:0] t_cz_s4, t_cz_s5, t_cz_s6, t_cz_s7, t_cz_s8, t_cz_s9;
  logic [31:0] t_az_s6, t_az_s7, t_az_s8, t_az_s9;
  logic [31:0] t_cy_s7, t_cy_s8, t_cy_s9;
  logic [31:0] t_bx_s8, t_bx_s9;
  logic [31:0] tlo_x_s7, tlo_y_s7, tlo_z_s7;
  logic [2:0]  invsign_s7;
  logic [31:0] near_x_s8, near_y_s8, near_z_s8, far_x_s8, far_y_s8, far_z_s8, exit_start_s8;
  logic        x_below_y_s8, x_below_z_s8, y_below_z_s8;
  logic [31:0] s_cx_s10, s_cx_s11;
  logic [31:0] s_by_s10, s_by_s11, s_by_s12, s_by_s13, s_by_s14, s_by_s15;
  logic [31:0] m_szb_s11, m_szb_s12, m_szb_s13, m_szb_s14, m_szb_s15, m_szb_s16, m_szb_s17, m_szb_s18;
  logic [31:0] s_ay_s12, s_ay_s13, s_ay_s14, s_ay_s15;
  logic [31:0] e1_s13, e1_s14, e1_s15;
  logic [31:0] s_bx_s13, s_bx_s14, s_bx_s15;
  logic [31:0] s_ax_s13, s_ax_s14, s_ax_s15;
  logic [31:0] m_sza_s13, m_sza_s14, m_sza_s15, m_sza_s16, m_sza_s17, m_sza_s18;
  logic [31:0] m_szc_s13, m_szc_s14, m_szc_s15, m_szc_s16, m_szc_s17, m_szc_s18, m_szc_s19, m_szc_s20, m_szc_s21;
  logic [31:0] e4_s15;
  logic [31:0] u_s19, u_s20, u_s21, u_s22, u_s23, u_s24, u_s25, u_s26;
  logic [31:0] v_s19, v_s20, v_s21, v_s22, v_s23, v_s24, v_s25, v_s26;
  logic        uv_pos_s19, uv_pos_s20, uv_pos_s21;
  logic        uv_neg_s19, uv_neg_s20, uv_neg_s21;
  logic        inside_s22, inside_s23, inside_s24, inside_s25, inside_s26, inside_s27;
  logic [31:0] det_s25, det_s26, det_s27;
  logic        det_pos_s25, det_pos_s26, det_pos_s27;
  logic        det_neg_s25, det_neg_s26, det_neg_s27;

  // STAGE 0
  always_ff @(posedge clk_s[0]) begin
    origin_x_s0 <= bc_ray[31:0];
    origin_y_s0 <= bc_ray[63:32];
    origin_z_s0 <= bc_ray[95:64];
    dir_x_s0 <= bc_ray[127:96];
    dir_y_s0 <= bc_ray[159:128];
    dir_z_s0 <= bc_ray[191:160];
    tmax_s0 <= bc_ray[223:192];
    lane0_s0 <= bc_lane[31:0];
    lane1_s0 <= bc_lane[63:32];
    lane2_s0 <= bc_lane[95:64];
    lane3_s0 <= bc_lane[127:96];
    lane4_s0 <= bc_lane[159:128];
    lane5_s0 <= bc_lane[191:160];
    lane6_s0 <= bc_lane[223:192];
    lane7_s0 <= bc_lane[255:224];
    lane8_s0 <= bc_lane[287:256];
  end

  // STAGE 1
  always_ff @(posedge clk_s[1]) begin
    origin_x_s1 <= origin_x_s0;
    origin_y_s1 <= origin_y_s0;
    origin_z_s1 <= origin_z_s0;
    dir_x_s1 <= dir_x_s0;
    dir_y_s1 <= dir_y_s0;
    dir_z_s1 <= dir_z_s0;
    lane0_s1 <= lane0_s0;
    lane1_s1 <= lane1_s0;
    lane2_s1 <= lane2_s0;
    lane3_s1 <= lane3_s0;
    lane4_s1 <= lane4_s0;
    lane5_s1 <= lane5_s0;
    lane6_s1 <= lane6_s0;
    lane7_s1 <= lane7_s0;
  end

  // STAGE 2
  always_ff @(posedge clk_s[2]) begin
    origin_x_s2 <= origin_x_s1;
    origin_y_s2 <= origin_y_s1;
    origin_z_s2 <= origin_z_s1;
    dir_x_s2 <= dir_x_s1;
    dir_y_s2 <= dir_y_s1;
    dir_z_s2 <= dir_z_s1;
    lane0_s2 <= lane0_s1;
    lane1_s2 <= lane1_s1;
    lane2_s2 <= lane2_s1;
    lane3_s2 <= lane3_s1;
    lane4_s2 <= lane4_s1;
    lane6_s2 <= lane6_s1;
    lane7_s2 <= lane7_s1;
  end

  // STAGE 3
  always_ff @(posedge clk_s[3]) begin
    origin_x_s3 <= origin_x_s2;
    origin_y_s3 <= origin_y_s2;
    dir_x_s3 <= dir_x_s2;
    dir_y_s3 <= dir_y_s2;
    dir_z_s3 <= dir_z_s2;
    lane0_s3 <= lane0_s2;
    lane1_s3 <= lane1_s2;
    lane3_s3 <= lane3_s2;
    lane4_s3 <= lane4_s2;
    lane6_s3 <= lane6_s2;
    lane7_s3 <= lane7_s2;
  end

  // STAGE 4
  always_ff @(posedge clk_s[4]) begin
    origin_x_s4 <= origin_x_s3;
    origin_y_s4 <= origin_y_s3;
    dir_x_s4 <= dir_x_s3;
    dir_y_s4 <= dir_y_s3;
    dir_z_s4 <= dir_z_s3;
    lane0_s4 <= lane0_s3;
    lane1_s4 <= lane1_s3;
    lane3_s4 <= lane3_s3;
    dhi_x_s4 <= add_out[3];
    t_bz_s4 <= add_out[1];
    t_cz_s4 <= add_out[3];
  end

  // STAGE 5
  always_ff @(posedge clk_s[5]) begin
    origin_x_s5 <= origin_x_s4;
    origin_y_s5 <= origin_y_s4;
    dir_x_s5 <= dir_x_s4;
    dir_y_s5 <= dir_y_s4;
    dir_z_s5 <= dir_z_s4;
    lane0_s5 <= lane0_s4;
    lane1_s5 <= lane1_s4;
    t_bz_s5 <= t_bz_s4;
    t_cz_s5 <= t_cz_s4;
  end

  // STAGE 6
  always_ff @(posedge clk_s[6]) begin
    origin_x_s6 <= origin_x_s5;
    dir_x_s6 <= dir_x_s5;
    dir_y_s6 <= dir_y_s5;
    dir_z_s6 <= dir_z_s5;
    lane0_s6 <= lane0_s5;
    t_bz_s6 <= t_bz_s5;
    t_cz_s6 <= t_cz_s5;
    t_az_s6 <= add_out[1];
  end

  // STAGE 7
  always_ff @(posedge clk_s[7]) begin
    dir_z_s7 <= dir_z_s6;
    invsign_s7 <= {dir_z_s6[31], dir_y_s6[31], dir_x_s6[31]};
    t_bz_s7 <= t_bz_s6;
    t_cz_s7 <= t_cz_s6;
    t_az_s7 <= t_az_s6;
    t_cy_s7 <= add_out[3];
    tlo_x_s7 <= mul_out[0];
    tlo_y_s7 <= mul_out[1];
    tlo_z_s7 <= mul_out[2];
  end

  // BOX NEAR AND FAR
  // Two steps toward +infinity in one add, with the same special cases as
  // two calls of next_up.
  function automatic logic [31:0] next_up_twice(input logic [31:0] x);
    if (is_nan(x))
      return x;
    else if (is_zero(x))
      return 32'h00800001;
    else if (x == 32'h80800001)
      return 32'h00000000;
    else if (x == 32'h80800000)
      return 32'h00800000;
    else if (x[31])
      return x - 32'd2;
    else if (x[30:0] >= 31'h7F7FFFFE)
      return POS_INF;
    else
      return x + 32'd2;
  endfunction

  logic [31:0] near_x, near_y, near_z;
  logic [31:0] far_x, far_y, far_z;

  always_comb begin
    near_x = invsign_s7[0] ? mul_out[0] : tlo_x_s7;
    near_y = invsign_s7[1] ? mul_out[1] : tlo_y_s7;
    near_z = invsign_s7[2] ? mul_out[2] : tlo_z_s7;
    far_x = next_up_twice(invsign_s7[0] ? tlo_x_s7 : mul_out[0]);
    far_y = next_up_twice(invsign_s7[1] ? tlo_y_s7 : mul_out[1]);
    far_z = next_up_twice(invsign_s7[2] ? tlo_z_s7 : mul_out[2]);
  end

  // STAGE 8
  // The nears are ranked against each other here, so that stage 8 only
  // compares nears with fars.
  always_ff @(posedge clk_s[8]) begin
    dir_z_s8 <= dir_z_s7;
    t_cz_s8 <= t_cz_s7;
    t_az_s8 <= t_az_s7;
    t_cy_s8 <= t_cy_s7;
    t_bx_s8 <= add_out[2];
    near_x_s8 <= near_x;
    near_y_s8 <= near_y;
    near_z_s8 <= near_z;
    far_x_s8 <= far_x;
    far_y_s8 <= far_y;
    far_z_s8 <= far_z;
    exit_start_s8 <= is_nan(tmax_s7) ? POS_INF : tmax_s7;
    x_below_y_s8 <= fp_lt(near_x, near_y);
    x_below_z_s8 <= fp_lt(near_x, near_z);
    y_below_z_s8 <= fp_lt(near_y, near_z);
  end

  // BOX HIT
  // The entry is the first of +0 and the nears that holds the largest value,
  // and the exit the smallest of t-max and the fars, NaNs left out. The box is
  // hit when no near or +0 lies above t-max or a far, which is the same as
  // entry <= exit without the two selects in series.
  function automatic logic not_above(input logic [31:0] low, input logic [31:0] high);
    return is_nan(low) || is_nan(high) || fp_le(low, high);
  endfunction

  logic [31:0] entry;
  logic        box_hit;
  logic        x_wins;
  logic        y_wins;
  logic        z_wins;
  logic        zero_fits;

  always_comb begin
    zero_fits = not_above(32'h00000000, far_x_s8) && not_above(32'h00000000, far_y_s8)
             && not_above(32'h00000000, far_z_s8) && not_above(32'h00000000, exit_start_s8);
    box_hit = zero_fits
           && not_above(near_x_s8, far_x_s8) && not_above(near_x_s8, far_y_s8) && not_above(near_x_s8, far_z_s8)
           && not_above(near_y_s8, far_x_s8) && not_above(near_y_s8, far_y_s8) && not_above(near_y_s8, far_z_s8)
           && not_above(near_z_s8, far_x_s8) && not_above(near_z_s8, far_y_s8) && not_above(near_z_s8, far_z_s8)
           && not_above(near_x_s8, exit_start_s8) && not_above(near_y_s8, exit_start_s8)
           && not_above(near_z_s8, exit_start_s8);

    x_wins = fp_lt(32'h00000000, near_x_s8) && !x_below_y_s8 && !x_below_z_s8;
    y_wins = fp_lt(32'h00000000, near_y_s8) && (x_below_y_s8 || is_nan(near_x_s8)) && !y_below_z_s8;
    z_wins = fp_lt(32'h00000000, near_z_s8) && (x_below_z_s8 || is_nan(near_x_s8))
          && (y_below_z_s8 || is_nan(near_y_s8));
    entry = pick(x_wins, near_x_s8) | pick(y_wins, near_y_s8) | pick(z_wins, near_z_s8);
  end

  // STAGE 9
  always_ff @(posedge clk_s[9]) begin
    dir_z_s9 <= dir_z_s8;
    t_cz_s9 <= t_cz_s8;
    t_az_s9 <= t_az_s8;
    t_cy_s9 <= t_cy_s8;
    t_bx_s9 <= t_bx_s8;
  end

  // STAGES 10 TO 15
  always_ff @(posedge clk_s[10]) begin
    s_cx_s10 <= add_out[1];
    s_by_s10 <= add_out[2];
  end

  always_ff @(posedge clk_s[11]) begin
    s_cx_s11 <= s_cx_s10;
    s_by_s11 <= s_by_s10;
    m_szb_s11 <= mul_out[1];
  end

  always_ff @(posedge clk_s[12]) begin
    s_by_s12 <= s_by_s11;
    m_szb_s12 <= m_szb_s11;
    s_ay_s12 <= add_out[2];
  end

  always_ff @(posedge clk_s[13]) begin
    s_by_s13 <= s_by_s12;
    m_szb_s13 <= m_szb_s12;
    s_ay_s13 <= s_ay_s12;
    e1_s13 <= mul_out[2];
    s_bx_s13 <= add_out[2];
    s_ax_s13 <= add_out[3];
    m_sza_s13 <= mul_out[0];
    m_szc_s13 <= mul_out[1];
  end

  always_ff @(posedge clk_s[14]) begin
    s_by_s14 <= s_by_s13;
    m_szb_s14 <= m_szb_s13;
    s_ay_s14 <= s_ay_s13;
    e1_s14 <= e1_s13;
    s_bx_s14 <= s_bx_s13;
    s_ax_s14 <= s_ax_s13;
    m_sza_s14 <= m_sza_s13;
    m_szc_s14 <= m_szc_s13;
  end

  always_ff @(posedge clk_s[15]) begin
    s_by_s15 <= s_by_s14;
    m_szb_s15 <= m_szb_s14;
    s_ay_s15 <= s_ay_s14;
    e1_s15 <= e1_s14;
    s_bx_s15 <= s_bx_s14;
    s_ax_s15 <= s_ax_s14;
    m_sza_s15 <= m_sza_s14;
    m_szc_s15 <= m_szc_s14;
    e4_s15 <= mul_out[2];
  end

  // STAGES 16 TO 18
  always_ff @(posedge clk_s[16]) begin
    m_szb_s16 <= m_szb_s15;
    m_sza_s16 <= m_sza_s15;
    m_szc_s16 <= m_szc_s15;
  end

  always_ff @(posedge clk_s[17]) begin
    m_szb_s17 <= m_szb_s16;
    m_sza_s17 <= m_sza_s16;
    m_szc_s17 <= m_szc_s16;
  end

  always_ff @(posedge clk_s[18]) begin
    m_szb_s18 <= m_szb_s17;
    m_sza_s18 <= m_sza_s17;
    m_szc_s18 <= m_szc_s17;
  end

  // EDGE FLAGS
  logic u_ge_zero, u_le_zero, v_ge_zero, v_le_zero, w_ge_zero, w_le_zero;

  assign u_ge_zero = !is_nan(add_out[0]) && (is_zero(add_out[0]) || !add_out[0][31]);
  assign u_le_zero = !is_nan(add_out[0]) && (is_zero(add_out[0]) || add_out[0][31]);
  assign v_ge_zero = !is_nan(add_out[1]) && (is_zero(add_out[1]) || !add_out[1][31]);
  assign v_le_zero = !is_nan(add_out[1]) && (is_zero(add_out[1]) || add_out[1][31]);
  assign w_ge_zero = u_ge_zero;
  assign w_le_zero = u_le_zero;

  // STAGES 19 TO 27
  always_ff @(posedge clk_s[19]) begin
    u_s19 <= add_out[0];
    v_s19 <= add_out[1];
    uv_pos_s19 <= u_ge_zero && v_ge_zero;
    uv_neg_s19 <= u_le_zero && v_le_zero;
    m_szc_s19 <= m_szc_s18;
  end

  always_ff @(posedge clk_s[20]) begin
    u_s20 <= u_s19;
    v_s20 <= v_s19;
    uv_pos_s20 <= uv_pos_s19;
    uv_neg_s20 <= uv_neg_s19;
    m_szc_s20 <= m_szc_s19;
  end

  always_ff @(posedge clk_s[21]) begin
    u_s21 <= u_s20;
    v_s21 <= v_s20;
    uv_pos_s21 <= uv_pos_s20;
    uv_neg_s21 <= uv_neg_s20;
    m_szc_s21 <= m_szc_s20;
  end

  always_ff @(posedge clk_s[22]) begin
    u_s22 <= u_s21;
    v_s22 <= v_s21;
    inside_s22 <= (uv_pos_s21 && w_ge_zero) || (uv_neg_s21 && w_le_zero);
  end

  // DELAY LINES
  always_ff @(posedge clk_s[1]) begin
    tmax_s1 <= tmax_s0;
  end

  always_ff @(posedge clk_s[2]) begin
    tmax_s2 <= tmax_s1;
  end

  always_ff @(posedge clk_s[3]) begin
    tmax_s3 <= tmax_s2;
  end

  always_ff @(posedge clk_s[4]) begin
    tmax_s4 <= tmax_s3;
  end

  always_ff @(posedge clk_s[5]) begin
    tmax_s5 <= tmax_s4;
  end

  always_ff @(posedge clk_s[6]) begin
    tmax_s6 <= tmax_s5;
  end

  always_ff @(posedge clk_s[7]) begin
    tmax_s7 <= tmax_s6;
  end

  always_ff @(posedge clk_s[8]) begin
    tmax_s8 <= tmax_s7;
  end

  always_ff @(posedge clk_s[9]) begin
    tmax_s9 <= tmax_s8;
  end

  always_ff @(posedge clk_s[10]) begin
    tmax_s10 <= tmax_s9;
  end

  always_ff @(posedge clk_s[11]) begin
    tmax_s11 <= tmax_s10;
  end

  always_ff @(posedge clk_s[12]) begin
    tmax_s12 <= tmax_s11;
  end

  always_ff @(posedge clk_s[13]) begin
    tmax_s13 <= tmax_s12;
  end

  always_ff @(posedge clk_s[14]) begin
    tmax_s14 <= tmax_s13;
  end

  always_ff @(posedge clk_s[15]) begin
    tmax_s15 <= tmax_s14;
  end

  always_ff @(posedge clk_s[16]) begin
    tmax_s16 <= tmax_s15;
  end

  always_ff @(posedge clk_s[17]) begin
    tmax_s17 <= tmax_s16;
  end

  always_ff @(posedge clk_s[18]) begin
    tmax_s18 <= tmax_s17;
  end

  always_ff @(posedge clk_s[19]) begin
    tmax_s19 <= tmax_s18;
  end

  always_ff @(posedge clk_s[20]) begin
    tmax_s20 <= tmax_s19;
  end

  always_ff @(posedge clk_s[21]) begin
    tmax_s21 <= tmax_s20;
  end

  always_ff @(posedge clk_s[22]) begin
    tmax_s22 <= tmax_s21;
  end

  always_ff @(posedge clk_s[23]) begin
    tmax_s23 <= tmax_s22;
    u_s23 <= u_s22;
    v_s23 <= v_s22;
    inside_s23 <= inside_s22;
  end

  always_ff @(posedge clk_s[24]) begin
    tmax_s24 <= tmax_s23;
    u_s24 <= u_s23;
    v_s24 <= v_s23;
    inside_s24 <= inside_s23;
  end

  always_ff @(posedge clk_s[25]) begin
    u_s25 <= u_s24;
    v_s25 <= v_s24;
    inside_s25 <= inside_s24;
  end

  always_ff @(posedge clk_s[26]) begin
    u_s26 <= u_s25;
    v_s26 <= v_s25;
    inside_s26 <= inside_s25;
  end

  always_ff @(posedge clk_s[27]) begin
    inside_s27 <= inside_s26;
  end

  always_ff @(posedge clk_s[25]) begin
    det_s25 <= add_out[2];
    det_pos_s25 <= !is_nan(add_out[2]) && !is_zero(add_out[2]) && !add_out[2][31];
    det_neg_s25 <= !is_nan(add_out[2]) && !is_zero(add_out[2]) && add_out[2][31];
  end

  always_ff @(posedge clk_s[26]) begin
    det_s26 <= det_s25;
    det_pos_s26 <= det_pos_s25;
    det_neg_s26 <= det_neg_s25;
  end

  always_ff @(posedge clk_s[27]) begin
    det_s27 <= det_s26;
    det_pos_s27 <= det_pos_s26;
    det_neg_s27 <= det_neg_s26;
  end

  // TRIANGLE HIT
  logic [31:0] distance;
  logic [31:0] limit;
  logic        triangle_hit;

  assign distance = add_out[0];
  assign limit = mul_out[2];

  always_comb begin
    triangle_hit = 1'b0;
    if (inside_s27 && det_pos_s27)
      triangle_hit = fp_le(32'h00000000, distance) && fp_le(distance, limit);
    else if (inside_s27 && det_neg_s27)
      triangle_hit = fp_le(distance, 32'h00000000) && fp_le(limit, distance);
  end

  // OPERAND MUXES

  always_comb begin
    add_a[0] = pick(sel_add0_s0[0], lane0_s0) | pick(sel_add0_s1, lane4_s1) | pick(sel_add0_s6, lane0_s6)
             | pick(sel_add0_s9, t_cy_s9) | pick(sel_add0_s15, e1_s15) | pick(sel_add0_s18, mul_out[2])
             | pick(sel_add0_s21, mul_out[1]) | pick(sel_add0_s24, add_out[0]);
    add_b[0] = pick(sel_add0_s0[0], origin_x_s0) | pick(sel_add0_s1, origin_y_s1) | pick(sel_add0_s6, origin_x_s6)
             | pick(sel_add0_s9, mul_out[1]) | pick(sel_add0_s15, mul_out[0]) | pick(sel_add0_s18, mul_out[0])
             | pick(sel_add0_s21, mul_out[0]) | pick(sel_add0_s24, mul_out[0]);
    add_subtract[0] = !(sel_add0_s21 || sel_add0_s24);
    add_valid[0] = sel_add0_s0[0] || sel_add0_s1 || sel_add0_s6 || sel_add0_s9 || sel_add0_s15 || sel_add0_s18
                 || sel_add0_s21 || sel_add0_s24;

    add_a[1] = pick(sel_add1_s0[0], lane1_s0) | pick(sel_add1_s0[1], lane5_s0) | pick(sel_add1_s1, lane5_s1)
             | pick(sel_add1_s2, lane2_s2) | pick(sel_add1_s3, lane4_s3) | pick(sel_add1_s6, add_out[2])
             | pick(sel_add1_s15, mul_out[2]);
    add_b[1] = pick(sel_add1_s0[0], origin_y_s0) | pick(sel_add1_s0[1], origin_z_s0) | pick(sel_add1_s1, origin_z_s1)
             | pick(sel_add1_s2, origin_z_s2) | pick(sel_add1_s3, origin_y_s3) | pick(sel_add1_s6, mul_out[1])
             | pick(sel_add1_s15, e4_s15);
    add_subtract[1] = 1'b1;
    add_valid[1] = |sel_add1_s0 || sel_add1_s1 || sel_add1_s2 || sel_add1_s3 || sel_add1_s6 || sel_add1_s15;

    add_a[2] = pick(sel_add2_s0, lane2_s0) | pick(sel_add2_s3, lane6_s3) | pick(sel_add2_s4, lane3_s4)
             | pick(sel_add2_s6, add_out[1]) | pick(sel_add2_s8, add_out[3]) | pick(sel_add2_s9, t_bx_s9)
             | pick(sel_add2_s21, add_out[3]);
    add_b[2] = pick(sel_add2_s0, origin_z_s0) | pick(sel_add2_s3, origin_x_s3) | pick(sel_add2_s4, origin_x_s4)
             | pick(sel_add2_s6, mul_out[0]) | pick(sel_add2_s8, mul_out[1]) | pick(sel_add2_s9, mul_out[2])
             | pick(sel_add2_s21, add_out[0]);
    add_subtract[2] = !sel_add2_s21;
    add_valid[2] = sel_add2_s0 || sel_add2_s3 || sel_add2_s4 || sel_add2_s6 || sel_add2_s8 || sel_add2_s9 || sel_add2_s21;

    add_a[3] = pick(sel_add3_s0[0], lane3_s0) | pick(sel_add3_s0[1], lane8_s0) | pick(sel_add3_s3, lane7_s3)
             | pick(sel_add3_s5, lane1_s5) | pick(sel_add3_s9, add_out[0]) | pick(sel_add3_s18, add_out[0]);
    add_b[3] = pick(sel_add3_s0[0], origin_x_s0) | pick(sel_add3_s0[1], origin_z_s0) | pick(sel_add3_s3, origin_y_s3)
             | pick(sel_add3_s5, origin_y_s5) | pick(sel_add3_s9, mul_out[0]) | pick(sel_add3_s18, add_out[1]);
    add_subtract[3] = !sel_add3_s18;
    add_valid[3] = |sel_add3_s0 || sel_add3_s3 || sel_add3_s5 || sel_add3_s9 || sel_add3_s18;

    mul_a[0] = pick(sel_mul0_s3[0], add_out[0]) | pick(sel_mul0_s3[1], dir_y_s3) | pick(sel_mul0_s4, dhi_x_s4)
             | pick(sel_mul0_s6, dir_x_s6) | pick(sel_mul0_s9, dir_z_s9) | pick(sel_mul0_s12, add_out[0])
             | pick(sel_mul0_s15, s_by_s15) | pick(sel_mul0_s18, add_out[1]) | pick(sel_mul0_s21, add_out[0]);
    mul_b[0] = pick(sel_mul0_s3[0], dir_x_s3) | pick(sel_mul0_s3[1], add_out[1]) | pick(sel_mul0_s4, dir_x_s4)
             | pick(sel_mul0_s6, t_az_s6) | pick(sel_mul0_s9, t_az_s9) | pick(sel_mul0_s12, add_out[2])
             | pick(sel_mul0_s15, s_ax_s15) | pick(sel_mul0_s18, m_szb_s18) | pick(sel_mul0_s21, m_szc_s21);
    mul_valid[0] = |sel_mul0_s3 || sel_mul0_s4 || sel_mul0_s6 || sel_mul0_s9 || sel_mul0_s12 || sel_mul0_s15
                 || sel_mul0_s18 || sel_mul0_s21;

    mul_a[1] = pick(sel_mul1_s3[0], add_out[1]) | pick(sel_mul1_s3[1], dir_x_s3) | pick(sel_mul1_s4, add_out[0])
             | pick(sel_mul1_s5, dir_y_s5) | pick(sel_mul1_s6, dir_y_s6) | pick(sel_mul1_s7, dir_z_s7)
             | pick(sel_mul1_s9, dir_z_s9) | pick(sel_mul1_s18, add_out[0]);
    mul_b[1] = pick(sel_mul1_s3[0], dir_y_s3) | pick(sel_mul1_s3[1], add_out[3]) | pick(sel_mul1_s4, dir_y_s4)
             | pick(sel_mul1_s5, add_out[1]) | pick(sel_mul1_s6, t_cz_s6) | pick(sel_mul1_s7, t_bz_s7)
             | pick(sel_mul1_s9, t_cz_s9) | pick(sel_mul1_s18, m_sza_s18);
    mul_valid[1] = |sel_mul1_s3 || sel_mul1_s4 || sel_mul1_s5 || sel_mul1_s6 || sel_mul1_s7 || sel_mul1_s9
                 || sel_mul1_s18;

    mul_a[2] = pick(sel_mul2_s3, add_out[2]) | pick(sel_mul2_s4, add_out[1]) | pick(sel_mul2_s6, dir_x_s6)
             | pick(sel_mul2_s9, add_out[1]) | pick(sel_mul2_s11, add_out[2]) | pick(sel_mul2_s12, add_out[3])
             | pick(sel_mul2_s15, s_bx_s15) | pick(sel_mul2_s24, tmax_s24);
    mul_b[2] = pick(sel_mul2_s3, dir_z_s3) | pick(sel_mul2_s4, dir_z_s4) | pick(sel_mul2_s6, t_bz_s6)
             | pick(sel_mul2_s9, add_out[2]) | pick(sel_mul2_s11, s_cx_s11) | pick(sel_mul2_s12, add_out[0])
             | pick(sel_mul2_s15, s_ay_s15) | pick(sel_mul2_s24, add_out[2]);
    mul_valid[2] = sel_mul2_s3 || sel_mul2_s4 || sel_mul2_s6 || sel_mul2_s9 || sel_mul2_s11 || sel_mul2_s12
                 || sel_mul2_s15 || sel_mul2_s24;
  end

  // RESULT PORT
  logic port_load;
  logic clk_port;

  assign port_load = box_s[8] || tri_s[26] || tri_s[27];

  rtu_clock_gate gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .clk_gated   (clk_port)
  );

  always_ff @(posedge clk) begin
    if (rst)
      tr_valid <= 1'b0;
    else
      tr_valid <= port_load;
  end

  always_ff @(posedge clk_port) begin
    if (box_s[8])
      tr_data <= {32'd0, entry, box_hit};
    else if (tri_s[26])
      tr_data <= {1'b0, v_s26, u_s26};
    else
      tr_data <= {det_s27, distance, triangle_hit};
  end

endmodule
