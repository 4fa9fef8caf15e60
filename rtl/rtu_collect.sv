// Result path: tile beat collection, node child sort and the result register.
module rtu_collect
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    issue_node,
  input  logic                    issue_triangle,
  input  logic [15:0]             issue_tag,
  input  logic [7:0]              issue_index,
  input  logic [TILES-1:0]        issue_place,
  input  logic [31:0]             triangle_id,
  input  logic [TILES-1:0]        tr_valid,
  input  logic [65*TILES-1:0]     tr_data,
  output logic                    link_read,
  output logic [7:0]              link_read_index,
  input  logic [127:0]            link_read_data,
  output logic                    res_valid,
  output logic [287:0]            res_data,
  input  logic                    res_ready,
  output logic                    dropped
);

  localparam int BEAT_WIDTH = 65;
  localparam int LINK_CYCLE = BOX_BEAT + 1;
  localparam int NODE_OUT = NODE_LATENCY - 1;
  localparam int TRIANGLE_OUT = TRIANGLE_LATENCY - 1;
  localparam int TRIANGLE_BITS = 129;   // hit, T, det, U, V

  // VALID CHAINS
  // Bit n is set in cycle n of a request in flight.
  logic [NODE_OUT:2]     node_valid;
  logic [TRIANGLE_OUT:2] triangle_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= '0;
      triangle_valid <= '0;
      res_valid <= 1'b0;
    end else begin
      node_valid <= {node_valid[NODE_OUT-1:2], issue_node};
      triangle_valid <= {triangle_valid[TRIANGLE_OUT-1:2], issue_triangle};
      res_valid <= node_valid[NODE_OUT] || triangle_valid[TRIANGLE_OUT];
    end
  end

  assign dropped = res_valid && !res_ready;

  // TAG, INDEX AND PLACE LINE
  // Stage n holds the tag in cycle n. Nodes leave the line at their output register load,
  // so the later stages clock for triangles only. The index rides along up to the link read
  // and the placement up to the box beat, where it is the row select of each column.
  logic [TRIANGLE_OUT-1:1] tag_moves;

  assign tag_moves[1] = issue_node || issue_triangle;

  for (genvar n = 2; n < TRIANGLE_OUT; n++) begin : g_tag_moves
    if (n < NODE_OUT) begin : g_both
      assign tag_moves[n] = node_valid[n] || triangle_valid[n];
    end else begin : g_triangle
      assign tag_moves[n] = triangle_valid[n];
    end
  end

  for (genvar n = 2; n <= TRIANGLE_OUT; n++) begin : g_tag
    logic        clk_stage;
    logic [15:0] tag;
    logic [15:0] tag_in;

    if (n == 2) begin : g_first
      assign tag_in = issue_tag;
    end else begin : g_next
      assign tag_in = g_tag[n-1].tag;
    end

    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (tag_moves[n-1]),
      .test_enable (scan_en),
      .clk_gated   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      tag <= tag_in;
    end

    if (n <= LINK_CYCLE) begin : g_index
      logic [7:0] index;
      logic [7:0] index_in;

      if (n == 2) begin : g_first
        assign index_in = issue_index;
      end else begin : g_next
        assign index_in = g_tag[n-1].g_index.index;
      end

      always_ff @(posedge clk_stage) begin
        index <= index_in;
      end
    end

    if (n <= BOX_BEAT) begin : g_place
      logic [TILES-1:0] place;
      logic [TILES-1:0] place_in;

      if (n == 2) begin : g_first
        assign place_in = issue_place;
      end else begin : g_next
        assign place_in = g_tag[n-1].g_place.place;
      end

      always_ff @(posedge clk_stage) begin
        place <= place_in;
      end
    end
  end

  // TRIANGLE ID AND TILE LINE
  // The tile of a triangle travels as a row one-hot up to its second beat and as a column
  // one-hot up to the pick of that beat.
  logic [ROWS-1:0]    triangle_row;
  logic [COLUMNS-1:0] triangle_column;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      triangle_row[r] = |g_tag[2].g_place.place[r*COLUMNS +: COLUMNS];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      triangle_column[c] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        triangle_column[c] = triangle_column[c] | g_tag[2].g_place.place[r*COLUMNS+c];
      end
    end
  end

  for (genvar n = 3; n <= TRIANGLE_OUT; n++) begin : g_id
    logic        clk_stage;
    logic [31:0] id;
    logic [31:0] id_in;

    if (n == 3) begin : g_first
      assign id_in = triangle_id;
    end else begin : g_next
      assign id_in = g_id[n-1].id;
    end

    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (triangle_valid[n-1]),
      .test_enable (scan_en),
      .clk_gated   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      id <= id_in;
    end
  end

  for (genvar n = 3; n <= TRIANGLE_BEAT + 1; n++) begin : g_row
    logic [ROWS-1:0] row;
    logic [ROWS-1:0] row_in;

    if (n == 3) begin : g_first
      assign row_in = triangle_row;
    end else begin : g_next
      assign row_in = g_row[n-1].row;
    end

    always_ff @(posedge g_id[n].clk_stage) begin
      row <= row_in;
    end
  end

  for (genvar n = 3; n <= TRIANGLE_BEAT + 2; n++) begin : g_column
    logic [COLUMNS-1:0] column;
    logic [COLUMNS-1:0] column_in;

    if (n == 3) begin : g_first
      assign column_in = triangle_column;
    end else begin : g_next
      assign column_in = g_column[n-1].column;
    end

    always_ff @(posedge g_id[n].clk_stage) begin
      column <= column_in;
    end
  end

  // COLLECT
  // The tile beats arrive late in the cycle, so only a three-row AND-OR per column, with
  // registered row selects, sits in front of these registers. Box beats, first triangle beats
  // and second triangle beats can meet in one cycle, so each has its own set of registers.
  logic [TILES-1:0]      box_select;
  logic [TILES-1:0]      first_select;
  logic [TILES-1:0]      second_select;
  logic [32:0]           box_beat [COLUMNS];
  logic [63:0]           first_beat [COLUMNS];
  logic [BEAT_WIDTH-1:0] second_beat [COLUMNS];
  logic [32:0]           box_q [COLUMNS];      // distance, hit
  logic [63:0]           first_q [COLUMNS];    // V, U
  logic [BEAT_WIDTH-1:0] second_q [COLUMNS];   // det, T, hit
  logic                  clk_box;
  logic                  clk_first;
  logic                  clk_second;

  // A selected tile without tr_valid gives a zero beat.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        box_select[r*COLUMNS+c] = g_tag[BOX_BEAT].g_place.place[r*COLUMNS+c] && tr_valid[r*COLUMNS+c];
        first_select[r*COLUMNS+c] = g_row[TRIANGLE_BEAT].row[r] && tr_valid[r*COLUMNS+c];
        second_select[r*COLUMNS+c] = g_row[TRIANGLE_BEAT+1].row[r] && tr_valid[r*COLUMNS+c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      box_beat[c] = '0;
      first_beat[c] = '0;
      second_beat[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        box_beat[c] = box_beat[c] | (tr_data[BEAT_WIDTH*(r*COLUMNS+c) +: 33] & {33{box_select[r*COLUMNS+c]}});
        first_beat[c] = first_beat[c] | (tr_data[BEAT_WIDTH*(r*COLUMNS+c) +: 64] & {64{first_select[r*COLUMNS+c]}});
        second_beat[c] = second_beat[c] | (tr_data[BEAT_WIDTH*(r*COLUMNS+c) +: BEAT_WIDTH] & {BEAT_WIDTH{second_select[r*COLUMNS+c]}});
      end
    end
  end

  rtu_clock_gate gate_box (
    .clk         (clk),
    .enable      (node_valid[BOX_BEAT]),
    .test_enable (scan_en),
    .clk_gated   (clk_box)
  );

  rtu_clock_gate gate_first (
    .clk         (clk),
    .enable      (triangle_valid[TRIANGLE_BEAT]),
    .test_enable (scan_en),
    .clk_gated   (clk_first)
  );

  rtu_clock_gate gate_second (
    .clk         (clk),
    .enable      (triangle_valid[TRIANGLE_BEAT+1]),
    .test_enable (scan_en),
    .clk_gated   (clk_second)
  );

  always_ff @(posedge clk_box) begin
    box_q <= box_beat;
  end

  always_ff @(posedge clk_first) begin
    first_q <= first_beat;
  end

  always_ff @(posedge clk_second) begin
    second_q <= second_beat;
  end

  // SORT RANKS
  logic [COLUMNS-1:0] child_hit;
  logic [30:0]        child_distance [COLUMNS];
  logic [COLUMNS-1:0] slot_select [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      child_hit[c] = box_q[c][0];
      child_distance[c] = box_q[c][31:1];
    end
  end

  rtu_sort sort (
    .hit      (child_hit),
    .distance (child_distance),
    .select   (slot_select)
  );

  // SORT REGISTERS
  // A miss reports distance zero.
  logic [COLUMNS-1:0] select_q [COLUMNS];
  logic [32:0]        child_q [COLUMNS];   // distance, hit
  logic               clk_sort;

  rtu_clock_gate gate_sort (
    .clk         (clk),
    .enable      (node_valid[LINK_CYCLE]),
    .test_enable (scan_en),
    .clk_gated   (clk_sort)
  );

  always_ff @(posedge clk_sort) begin
    for (int c = 0; c < COLUMNS; c++) begin
      select_q[c] <= slot_select[c];
      child_q[c] <= box_q[c] & {33{box_q[c][0]}};
    end
  end

  // LINK READ
  assign link_read = node_valid[LINK_CYCLE];
  assign link_read_index = g_tag[LINK_CYCLE].g_index.index;

  // SORT SELECT
  logic [287:0] node_word;

  always_comb begin
    node_word = '0;
    node_word[RES_TAG +: 16] = g_tag[NODE_OUT].tag;
    node_word[RES_KIND] = 1'b0;
    for (int slot = 0; slot < COLUMNS; slot++) begin
      for (int child = 0; child < COLUMNS; child++) begin
        node_word[RES_CHILD + CHILD_WIDTH*slot +: CHILD_WIDTH] = node_word[RES_CHILD + CHILD_WIDTH*slot +: CHILD_WIDTH]
          | ({link_read_data[32*child +: 32], child_q[child]} & {CHILD_WIDTH{select_q[slot][child]}});
      end
    end
  end

  // TRIANGLE COLUMN PICK
  // The column one-hot of the triangle picks each beat in the cycle after it was collected.
  logic [63:0]              first_pick;
  logic [BEAT_WIDTH-1:0]    second_pick;
  logic [63:0]              uv_q;
  logic [TRIANGLE_BITS-1:0] triangle_c34;
  logic [TRIANGLE_BITS-1:0] triangle_c35;
  logic                     clk_uv;
  logic                     clk_c34;
  logic                     clk_c35;

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      first_pick = first_pick | (first_q[c] & {64{g_column[TRIANGLE_BEAT+1].column[c]}});
      second_pick = second_pick | (second_q[c] & {BEAT_WIDTH{g_column[TRIANGLE_BEAT+2].column[c]}});
    end
  end

  rtu_clock_gate gate_uv (
    .clk         (clk),
    .enable      (triangle_valid[TRIANGLE_BEAT+1]),
    .test_enable (scan_en),
    .clk_gated   (clk_uv)
  );

  rtu_clock_gate gate_c34 (
    .clk         (clk),
    .enable      (triangle_valid[TRIANGLE_BEAT+2]),
    .test_enable (scan_en),
    .clk_gated   (clk_c34)
  );

  rtu_clock_gate gate_c35 (
    .clk         (clk),
    .enable      (triangle_valid[TRIANGLE_BEAT+3]),
    .test_enable (scan_en),
    .clk_gated   (clk_c35)
  );

  always_ff @(posedge clk_uv) begin
    uv_q <= first_pick;
  end

  always_ff @(posedge clk_c34) begin
    triangle_c34 <= {uv_q, second_pick};
  end

  always_ff @(posedge clk_c35) begin
    triangle_c35 <= triangle_c34;
  end

  // RESULT REGISTER
  logic [287:0] triangle_word;
  logic         result_load;
  logic         clk_result;

  always_comb begin
    triangle_word = '0;
    triangle_word[RES_TAG +: 16] = g_tag[TRIANGLE_OUT].tag;
    triangle_word[RES_KIND] = 1'b1;
    triangle_word[RES_HIT +: TRIANGLE_BITS] = triangle_c35;
    triangle_word[RES_ID +: 32] = g_id[TRIANGLE_OUT].id;
  end

  assign result_load = node_valid[NODE_OUT] || triangle_valid[TRIANGLE_OUT];

  rtu_clock_gate gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .clk_gated   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    res_data <= node_valid[NODE_OUT] ? node_word : triangle_word;
  end

endmodule
