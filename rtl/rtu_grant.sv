// Tile placement, return slots and request ready flags.
module rtu_grant
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,           // pin reset, ahead of rst
  input  logic              scan_en,
  input  logic              enable,
  input  logic [TILES-1:0]  tile_enable,
  input  logic              req_valid,
  input  logic              req_kind,       // 0 node, 1 triangle
  input  logic              hold_node,
  input  logic              hold_triangle,
  output logic              req_ready,
  output logic              accept,
  output logic [TILES-1:0]  place,
  output logic              slot_stall
);

  localparam int HISTORY = TRIANGLE_SPAN - 1;

  // Bit d is set when an operation may not start d cycles after a triangle on the same tile.
  // Distance 1 after any operation is excluded separately by the placement of the cycle before.
  localparam logic [HISTORY:1] TRIANGLE_TO_BOX = 27'b000_1101_1111_0110_1101_1111_1111;
  localparam logic [HISTORY:1] TRIANGLE_TO_TRIANGLE = 27'b000_0000_0011_0101_1101_0011_1111;

  // The grant state changes in nearly every cycle, so its flops are not clock gated.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // STATE
  // The flags look one cycle ahead, so a triangle older than HISTORY - 1 cycles is never needed.
  logic [HISTORY-1:1]        triangle_q [TILES];  // triangle issued d cycles ago
  logic [TRIANGLE_LATENCY:1] slot_q;              // result due k cycles from now
  logic                      rdy_node_q;
  logic                      rdy_tri_q;
  logic [TILES-1:0]          node_place_q;
  logic [TILES-1:0]          tri_place_q;

  // PLACEMENT POLICY
  function automatic logic [TILES-1:0] node_choice(input logic [TILES-1:0] allowed, input logic [TILES-1:0] busy);
    logic [TILES-1:0] choice;
    logic             found;
    choice = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      found = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        if (!found && allowed[r*COLUMNS+c] && !busy[r*COLUMNS+c]) begin
          choice[r*COLUMNS+c] = 1'b1;
          found = 1'b1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (!found && allowed[r*COLUMNS+c]) begin
          choice[r*COLUMNS+c] = 1'b1;
          found = 1'b1;
        end
      end
    end
    return choice;
  endfunction

  function automatic logic node_possible(input logic [TILES-1:0] allowed);
    logic possible;
    possible = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      possible = possible & (allowed[c] | allowed[COLUMNS+c] | allowed[2*COLUMNS+c]);
    end
    return possible;
  endfunction

  function automatic logic [TILES-1:0] triangle_choice(input logic [TILES-1:0] allowed, input logic [TILES-1:0] busy);
    logic [TILES-1:0] choice;
    logic             found;
    choice = '0;
    found = 1'b0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (!found && allowed[r*COLUMNS+c] && busy[r*COLUMNS+c]) begin
          choice[r*COLUMNS+c] = 1'b1;
          found = 1'b1;
        end
      end
    end
    for (int r = ROWS - 1; r >= 0; r--) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (!found && allowed[r*COLUMNS+c]) begin
          choice[r*COLUMNS+c] = 1'b1;
          found = 1'b1;
        end
      end
    end
    return choice;
  endfunction

  // HANDSHAKE
  logic ready_node;
  logic ready_tri;
  logic ready;
  logic accept_node;
  logic accept_tri;

  // The port refuses requests from the fall of rst_n, but the grant takes its
  // own accept from the flops alone, so that the asynchronous hold reaches no
  // register. A request taken inside while the port refused it is dropped
  // with the rest by the core reset, which follows within two edges.
  assign ready_node = rdy_node_q & !rst;
  assign ready_tri = rdy_tri_q & !rst;
  assign ready = req_kind ? ready_tri : ready_node;
  assign req_ready = ready & !hold;
  assign accept = req_valid & ready;
  assign accept_node = accept & !req_kind;
  assign accept_tri = accept & req_kind;
  assign place = req_kind ? tri_place_q : node_place_q;
  assign slot_stall = req_valid & !ready & (req_kind ? slot_q[TRIANGLE_LATENCY] : slot_q[NODE_LATENCY]);

  // NEXT CYCLE WITHOUT A NEW ISSUE
  logic [HISTORY:1]          triangle_shift [TILES];
  logic [TILES-1:0]          box_free;
  logic [TILES-1:0]          tri_free;
  logic [TILES-1:0]          busy;
  logic [TRIANGLE_LATENCY:1] slot_shift;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      triangle_shift[t] = {triangle_q[t], 1'b0};
      box_free[t] = tile_enable[t] & !(|(triangle_shift[t] & TRIANGLE_TO_BOX));
      tri_free[t] = tile_enable[t] & !(|(triangle_shift[t] & TRIANGLE_TO_TRIANGLE));
      busy[t] = |triangle_shift[t];
    end
  end

  assign slot_shift = {1'b0, slot_q[TRIANGLE_LATENCY:2]};

  // OUTCOMES
  // Each outcome blocks the tiles it issued on for one cycle, which covers every distance-1 conflict.
  logic [TILES-1:0] node_place_idle;
  logic [TILES-1:0] node_place_after_node;
  logic [TILES-1:0] node_place_after_tri;
  logic [TILES-1:0] tri_place_idle;
  logic [TILES-1:0] tri_place_after_node;
  logic [TILES-1:0] tri_place_after_tri;
  logic             node_ok_idle;
  logic             node_ok_after_node;
  logic             node_ok_after_tri;
  logic             tri_ok_idle;
  logic             tri_ok_after_node;
  logic             tri_ok_after_tri;

  assign node_place_idle = node_choice(box_free, busy);
  assign node_place_after_node = node_choice(box_free & ~node_place_q, busy);
  assign node_place_after_tri = node_choice(box_free & ~tri_place_q, busy | tri_place_q);
  assign node_ok_idle = node_possible(box_free);
  assign node_ok_after_node = node_possible(box_free & ~node_place_q);
  assign node_ok_after_tri = node_possible(box_free & ~tri_place_q);

  assign tri_place_idle = triangle_choice(tri_free, busy);
  assign tri_place_after_node = triangle_choice(tri_free & ~node_place_q, busy);
  assign tri_place_after_tri = triangle_choice(tri_free & ~tri_place_q, busy | tri_place_q);
  assign tri_ok_idle = |tri_free;
  assign tri_ok_after_node = |(tri_free & ~node_place_q);
  assign tri_ok_after_tri = |(tri_free & ~tri_place_q);

  // SELECT
  logic [TILES-1:0] node_place_d;
  logic [TILES-1:0] tri_place_d;
  logic             node_ok_d;
  logic             tri_ok_d;
  logic             node_open;
  logic             tri_open;

  always_comb begin
    if (accept_node) begin
      node_place_d = node_place_after_node;
      tri_place_d = tri_place_after_node;
      node_ok_d = node_ok_after_node;
      tri_ok_d = tri_ok_after_node;
    end
    else if (accept_tri) begin
      node_place_d = node_place_after_tri;
      tri_place_d = tri_place_after_tri;
      node_ok_d = node_ok_after_tri;
      tri_ok_d = tri_ok_after_tri;
    end
    else begin
      node_place_d = node_place_idle;
      tri_place_d = tri_place_idle;
      node_ok_d = node_ok_idle;
      tri_ok_d = tri_ok_idle;
    end
  end

  assign node_open = enable & !hold_node & !slot_shift[NODE_LATENCY];
  assign tri_open = enable & !hold_triangle & !slot_shift[TRIANGLE_LATENCY];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TILES; t++) begin
        triangle_q[t] <= '0;
      end
      slot_q <= '0;
      rdy_node_q <= 1'b0;
      rdy_tri_q <= 1'b0;
    end
    else begin
      for (int t = 0; t < TILES; t++) begin
        triangle_q[t] <= triangle_shift[t][HISTORY-1:1] | {{(HISTORY-2){1'b0}}, accept_tri & tri_place_q[t]};
      end
      slot_q <= slot_shift;
      slot_q[NODE_LATENCY-1] <= slot_shift[NODE_LATENCY-1] | accept_node;
      slot_q[TRIANGLE_LATENCY-1] <= slot_shift[TRIANGLE_LATENCY-1] | accept_tri;
      rdy_node_q <= node_open & node_ok_d;
      rdy_tri_q <= tri_open & tri_ok_d;
    end
  end

  always_ff @(posedge clk) begin
    node_place_q <= node_place_d;
    tri_place_q <= tri_place_d;
  end

endmodule
