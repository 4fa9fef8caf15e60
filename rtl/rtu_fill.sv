// Fill port: assembles store entries from beats and writes them between reads.
module rtu_fill
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         seen,           // the fall as the reset's clocked stages have taken it
  input  logic         scan_en,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_addr,
  input  logic [127:0] fill_data,
  input  logic         node_read,
  input  logic         triangle_read,
  output logic         hold_node,
  output logic         hold_triangle,
  output logic         box_write,
  output logic [7:0]   box_write_index,
  output logic [767:0] box_write_data,
  output logic         link_write,
  output logic [7:0]   link_write_index,
  output logic [127:0] link_write_data,
  output logic         triangle_write,
  output logic [7:0]   triangle_write_index,
  output logic [319:0] triangle_write_data,
  output logic         entry_written,
  output logic         bubble
);

  localparam int HOLD_WAIT = 4;
  localparam int QUEUE_SLOTS = 3;
  localparam int FLUSH_CYCLES = 32;

  // BEAT DECODE
  logic       ready;
  logic       accept;
  logic       offered;
  logic [2:0] beat;
  logic [7:0] entry;
  logic       store;
  logic [6:0] load_node;
  logic [2:0] load_triangle;
  logic       complete;
  logic       last_offered;

  // The port and the accept take the reset from its clocked stages alone, never
  // from the asynchronous hold. A fall then changes fill_ready only at an edge,
  // so the L1 and the unit agree on every beat, whenever rst_n falls.
  assign accept = fill_valid && ready && !seen;
  assign offered = fill_valid && ready;
  assign beat = fill_addr[2:0];
  assign entry = fill_addr[10:3];
  assign store = fill_addr[11];

  always_comb begin
    for (int b = 0; b <= NODE_LAST_BEAT; b++)
      load_node[b] = accept && !store && (beat == 3'(b));
    for (int b = 0; b <= TRIANGLE_LAST_BEAT; b++)
      load_triangle[b] = accept && store && (beat == 3'(b));
  end

  assign complete = load_node[NODE_LAST_BEAT] || load_triangle[TRIANGLE_LAST_BEAT];
  assign last_offered = offered && (store ? beat == 3'(TRIANGLE_LAST_BEAT) : beat == 3'(NODE_LAST_BEAT));

  // RESET LENGTH
  // The reset of the last cycles is shifted in rather than counted, so that
  // the history is known once the reset has lasted long enough, whatever the
  // flops held at power-on.
  logic [FLUSH_CYCLES-2:0] reset_history_q;
  logic                    flush;

  always_ff @(posedge clk)
    reset_history_q <= {reset_history_q[FLUSH_CYCLES-3:0], rst};

  assign flush = rst && (&reset_history_q);

  // WRITE SEQUENCER
  // The sequencer outlives a core reset. It takes a last beat through
  // completed_q. The entry's index, kind and wait count are loaded from the
  // beat as offered, which matters only once the entry is pending.
  logic       completed_q;
  logic       pending_q;
  logic       pending;
  logic       pending_triangle_q;
  logic [7:0] pending_index_q;
  logic [2:0] wait_q;
  logic       pending_read;
  logic       write_now;

  always_ff @(posedge clk)
    completed_q <= complete;

  assign pending = pending_q || completed_q;
  assign pending_read = pending_triangle_q ? triangle_read : node_read;
  assign write_now = pending && !pending_read;

  always_ff @(posedge clk) begin
    if (flush)
      pending_q <= 1'b0;
    else
      pending_q <= pending && !write_now;
  end

  always_ff @(posedge clk) begin
    if (flush)
      wait_q <= '0;
    else if (last_offered)
      wait_q <= '0;
    else if (pending && !write_now && wait_q != 3'(HOLD_WAIT))
      wait_q <= wait_q + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (last_offered) begin
      pending_triangle_q <= store;
      pending_index_q <= entry;
    end
  end

  assign hold_node = pending && !pending_triangle_q && node_read && (wait_q == 3'(HOLD_WAIT - 1));
  assign hold_triangle = pending && pending_triangle_q && triangle_read && (wait_q == 3'(HOLD_WAIT - 1));

  assign box_write = write_now && !pending_triangle_q;
  assign box_write_index = pending_index_q;
  assign triangle_write = write_now && pending_triangle_q;
  assign triangle_write_index = pending_index_q;
  assign entry_written = write_now;

  always_ff @(posedge clk) begin
    if (rst)
      bubble <= 1'b0;
    else
      bubble <= hold_node || hold_triangle;
  end

  // BEAT CLEAR
  // The waiting entry is written from the held beats, so a core reset clears them only once that entry has
  // been written. Until then fill_ready is low and no beat can be accepted.
  logic keep_beats;
  logic beat_clear;
  logic clear_q;

  assign keep_beats = pending && !write_now && !flush;
  assign beat_clear = (rst || clear_q) && !keep_beats;

  always_ff @(posedge clk) begin
    clear_q <= (rst || clear_q) && keep_beats;
  end

  // FILL STAGE
  // Beats pass this register before the beat registers, so that no fill port reaches a clock gate enable. Its
  // clock follows the ready flag, which is low from the cycle after a last beat until the entry is written, so the
  // last beat stays here and needs no beat register of its own.
  logic [NODE_LAST_BEAT-1:0]     stage_load_node_q;
  logic [TRIANGLE_LAST_BEAT-1:0] stage_load_triangle_q;
  logic                          clk_stage;
  logic [127:0]                  stage_data_q;

  always_ff @(posedge clk) begin
    stage_load_node_q <= load_node[NODE_LAST_BEAT-1:0];
    stage_load_triangle_q <= load_triangle[TRIANGLE_LAST_BEAT-1:0];
  end

  rtu_clock_gate gate_stage (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage)
    stage_data_q <= fill_data;

  // NODE BEATS
  logic [NODE_LAST_BEAT-1:0][127:0] node_beat;

  for (genvar b = 0; b < NODE_LAST_BEAT; b++) begin : g_node_beat
    logic         clk_beat;
    logic [127:0] beat_q;

    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (stage_load_node_q[b] || beat_clear),
      .test_enable (scan_en),
      .clk_gated   (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      if (beat_clear)
        beat_q <= '0;
      else
        beat_q <= stage_data_q;
    end

    assign node_beat[b] = beat_q;
  end

  assign box_write_data = node_beat;

  // TRIANGLE BEATS
  for (genvar b = 0; b < TRIANGLE_LAST_BEAT; b++) begin : g_triangle_beat
    logic         clk_beat;
    logic [127:0] beat_q;

    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (stage_load_triangle_q[b] || beat_clear),
      .test_enable (scan_en),
      .clk_gated   (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      if (beat_clear)
        beat_q <= '0;
      else
        beat_q <= stage_data_q;
    end

    assign triangle_write_data[128*b +: 128] = beat_q;
  end

  assign triangle_write_data[319:256] = stage_data_q[63:0];

  // LINK QUEUE
  logic [QUEUE_SLOTS-1:0] slot_valid_q;
  logic [3:0]             slot_timer_q [QUEUE_SLOTS];
  logic [7:0]             slot_index [QUEUE_SLOTS];
  logic [127:0]           slot_link [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] slot_free;
  logic [QUEUE_SLOTS-1:0] slot_load;
  logic [QUEUE_SLOTS-1:0] slot_due;

  // Lowest free slot takes the link of a box write.
  always_comb begin
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      slot_free[s] = !slot_valid_q[s];
      for (int t = 0; t < s; t++)
        slot_free[s] = slot_free[s] && slot_valid_q[t];
      slot_load[s] = box_write && slot_free[s];
      slot_due[s] = slot_valid_q[s] && (slot_timer_q[s] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      if (flush) begin
        slot_valid_q[s] <= 1'b0;
      end else if (slot_load[s]) begin
        slot_valid_q[s] <= 1'b1;
        slot_timer_q[s] <= 4'(LINK_DELAY - 1);
      end else if (slot_due[s]) begin
        slot_valid_q[s] <= 1'b0;
      end else if (slot_valid_q[s]) begin
        slot_timer_q[s] <= slot_timer_q[s] - 4'd1;
      end
    end
  end

  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    logic         clk_slot;
    logic [7:0]   index_q;
    logic [127:0] link_q;

    rtu_clock_gate gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .clk_gated   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      index_q <= pending_index_q;
      link_q <= stage_data_q;
    end

    assign slot_index[s] = index_q;
    assign slot_link[s] = link_q;
  end

  always_comb begin
    link_write = 1'b0;
    link_write_index = '0;
    link_write_data = '0;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      link_write = link_write || slot_due[s];
      link_write_index = link_write_index | (slot_due[s] ? slot_index[s] : 8'd0);
      link_write_data = link_write_data | (slot_due[s] ? slot_link[s] : 128'd0);
    end
  end

  // FILL READY
  assign ready = !rst && !pending && !(&slot_valid_q);
  assign fill_ready = ready && !seen;

endmodule
