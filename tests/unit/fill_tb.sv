// Testbench of rtu_fill with both stores, checked cycle by cycle against a reference kept here.
`timescale 1ns/1ps
module fill_tb;

  localparam int ENTRIES = 16;
  localparam int HISTORY = 64;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         seen;
  logic         scan_en = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [11:0]  fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         node_read = 1'b0;
  logic         triangle_read = 1'b0;
  logic [7:0]   node_read_index = '0;
  logic [7:0]   triangle_read_index = '0;
  logic         link_read = 1'b0;
  logic [7:0]   link_read_index = '0;
  logic         hold_node;
  logic         hold_triangle;
  logic         box_write;
  logic [7:0]   box_write_index;
  logic [767:0] box_write_data;
  logic         link_write;
  logic [7:0]   link_write_index;
  logic [127:0] link_write_data;
  logic         triangle_write;
  logic [7:0]   triangle_write_index;
  logic [319:0] triangle_write_data;
  logic         entry_written;
  logic         bubble;
  logic [767:0] box_read_data;
  logic [127:0] link_read_data;
  logic [319:0] triangle_read_data;

  assign seen = rst;

  rtu_fill dut (.*);

  rtu_node_store node_store (
    .clk              (clk),
    .box_read         (node_read),
    .box_read_index   (node_read_index),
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

  rtu_triangle_store triangle_store (
    .clk                  (clk),
    .triangle_read        (triangle_read),
    .triangle_read_index  (triangle_read_index),
    .triangle_read_data   (triangle_read_data),
    .triangle_write       (triangle_write),
    .triangle_write_index (triangle_write_index),
    .triangle_write_data  (triangle_write_data)
  );

  always #5 clk = ~clk;

  // ERROR COUNT
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // BEAT SOURCE
  logic [11:0]  beat_addr [$];
  logic [127:0] beat_data [$];

  task automatic push_beat(input int store, input int entry, input int beat);
    beat_addr.push_back({store[0], entry[7:0], beat[2:0]});
    beat_data.push_back(random_word());
  endtask

  task automatic new_episode();
    int entry;
    int kind;
    int order [6];
    entry = $urandom_range(ENTRIES - 1);
    kind = $urandom_range(9);
    case (kind)
      0, 1, 2: begin
        for (int b = 0; b < 7; b++)
          push_beat(0, entry, b);
      end
      3, 4: begin
        for (int b = 0; b < 3; b++)
          push_beat(1, entry, b);
      end
      5: begin
        for (int b = 0; b < 6; b++)
          order[b] = b;
        order.shuffle();
        for (int b = 0; b < $urandom_range(5); b++)
          push_beat(0, entry, order[b]);
        push_beat(0, entry, 6);
      end
      6: begin
        for (int n = 0; n < 4; n++) begin
          if ($urandom_range(1))
            push_beat(0, $urandom_range(ENTRIES - 1), 7);
          else
            push_beat(1, $urandom_range(ENTRIES - 1), $urandom_range(7, 3));
        end
      end
      7: begin
        for (int n = 0; n < $urandom_range(6, 3); n++)
          push_beat(0, $urandom_range(ENTRIES - 1), 6);
      end
      8: begin
        for (int b = 0; b < 7; b++) begin
          push_beat(0, entry, b);
          if (b < 3)
            push_beat(1, (entry + 1) % ENTRIES, b);
        end
      end
      default: begin
        for (int n = 0; n < 2; n++) begin
          for (int b = 0; b < 3; b++)
            push_beat(1, entry, b);
        end
      end
    endcase
  endtask

  // REFERENCE
  logic [127:0] ref_node_beat [7];
  logic [127:0] ref_triangle_beat [3];
  logic [767:0] ref_box [256];
  logic [127:0] ref_link [256];
  logic [319:0] ref_triangle [256];
  logic         ref_pending = 1'b0;
  logic         ref_pending_triangle;
  logic [7:0]   ref_pending_index;
  logic [895:0] ref_pending_record;
  int           ref_complete_cycle;
  int           ref_waited;
  logic         ref_stressed = 1'b0;
  int           reset_length = 0;

  logic         link_due_valid [8];
  int           link_due_cycle [8];
  logic [7:0]   link_due_index [8];
  logic [127:0] link_due_data [8];

  // HISTORY
  logic         hold_node_seen [HISTORY];
  logic         hold_triangle_seen [HISTORY];
  logic         rst_seen [HISTORY];
  logic         node_read_seen [HISTORY];
  logic [7:0]   node_index_seen [HISTORY];
  logic [767:0] box_expect [HISTORY];
  logic [127:0] link_expect [HISTORY];
  logic         link_read_seen [HISTORY];
  logic         triangle_read_seen [HISTORY];
  logic [319:0] triangle_expect [HISTORY];

  // READ PATTERNS
  int node_mode = 0;
  int node_left = 0;
  int triangle_mode = 0;
  int triangle_left = 0;

  function automatic logic pattern_read(input int mode);
    case (mode)
      0: return 1'b1;
      1: return $urandom_range(99) < 50;
      2: return $urandom_range(99) < 90;
      3: return $urandom_range(99) < 10;
      default: return 1'b0;
    endcase
  endfunction

  // STATISTICS
  int written_nodes = 0;
  int written_triangles = 0;
  int links_written = 0;
  int holds = 0;
  int dropped_beats = 0;
  int resets = 0;
  int resets_pending = 0;
  int flushed = 0;
  int queue_full_cycles = 0;
  int reads_checked = 0;
  int longest_wait = 0;

  // CYCLE LOOP
  int cycles = 200000;
  int seed = 1;
  int reset_left = 40;
  int stress_low = -1;
  logic stress = 1'b0;
  logic checking = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 7; i++)
      ref_node_beat[i] = '0;
    for (int i = 0; i < 3; i++)
      ref_triangle_beat[i] = '0;
    for (int i = 0; i < 256; i++) begin
      ref_box[i] = '0;
      ref_link[i] = '0;
      ref_triangle[i] = '0;
    end
    for (int i = 0; i < 8; i++)
      link_due_valid[i] = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      hold_node_seen[i] = 1'b0;
      hold_triangle_seen[i] = 1'b0;
      rst_seen[i] = 1'b1;
      node_read_seen[i] = 1'b0;
      link_read_seen[i] = 1'b0;
      triangle_read_seen[i] = 1'b0;
    end

    for (cycle = 0; cycle < cycles; cycle++) begin
      int now;
      int previous;
      int occupied;
      logic expect_ready;
      logic expect_write;
      logic expect_hold;
      logic accepted;
      logic read_pending;
      logic [7:0] last_beat;

      @(negedge clk);
      now = cycle % HISTORY;
      previous = (cycle + HISTORY - 1) % HISTORY;

      // RESET SCHEDULE
      if (reset_left == 0 && cycle > 100) begin
        if ($urandom_range(1999) == 0 || (ref_pending && $urandom_range(29) == 0)) begin
          reset_left = ($urandom_range(3) == 0) ? $urandom_range(45, 30) : $urandom_range(8, 1);
          stress = reset_left >= 36 && $urandom_range(1) == 1;
          stress_low = $urandom_range(31, 20);
          resets++;
          if (ref_pending)
            resets_pending++;
        end
      end
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;
      reset_length = rst ? reset_length + 1 : 0;
      if (!rst)
        stress = 1'b0;

      // READS
      if (node_left == 0) begin
        node_mode = $urandom_range(4);
        node_left = $urandom_range(300, 1);
      end
      node_left--;
      if (triangle_left == 0) begin
        triangle_mode = $urandom_range(4);
        triangle_left = $urandom_range(300, 1);
      end
      triangle_left--;

      // A read needs an accept in the cycle previous, and the grant takes no request while in
      // reset or in the cycle after a hold.
      node_read = pattern_read(node_mode) && !rst_seen[previous]
                  && !hold_node_seen[(cycle + HISTORY - 2) % HISTORY];
      triangle_read = pattern_read(triangle_mode) && !rst_seen[previous]
                      && !hold_triangle_seen[(cycle + HISTORY - 2) % HISTORY];
      if (stress) begin
        node_read = reset_length != stress_low;
        triangle_read = reset_length != stress_low + 1;
        ref_stressed = ref_stressed || ref_pending;
      end
      node_read_index = 8'($urandom_range(ENTRIES - 1));
      triangle_read_index = 8'($urandom_range(ENTRIES - 1));
      link_read = node_read_seen[(cycle + HISTORY - 13) % HISTORY];
      link_read_index = node_index_seen[(cycle + HISTORY - 13) % HISTORY];

      // FILL BEATS
      if (beat_addr.size() == 0)
        new_episode();
      fill_addr = beat_addr[0];
      fill_data = beat_data[0];
      fill_valid = $urandom_range(9) != 0;

      #1;

      // READ DATA
      if (checking && node_read_seen[previous]) begin
        reads_checked++;
        if (box_read_data !== box_expect[previous])
          fail($sformatf("box read of entry %0d returned a stale or wrong word", node_index_seen[previous]));
      end
      if (checking && link_read_seen[previous] && link_read_data !== link_expect[previous])
        fail("link read returned a wrong word");
      if (checking && triangle_read_seen[previous] && triangle_read_data !== triangle_expect[previous])
        fail("triangle read returned a wrong word");

      // EXPECTED CONTROL
      occupied = 0;
      for (int i = 0; i < 8; i++)
        if (link_due_valid[i])
          occupied++;
      if (occupied == 3)
        queue_full_cycles++;
      if (occupied > 3)
        fail("reference link queue above three entries");
      expect_ready = !rst && !ref_pending && occupied < 3;
      read_pending = ref_pending_triangle ? triangle_read : node_read;
      expect_write = ref_pending && !read_pending;
      expect_hold = ref_pending && read_pending && ref_waited == 3;

      if (checking) begin
        if (fill_ready !== expect_ready)
          fail($sformatf("fill_ready %b, expected %b", fill_ready, expect_ready));
        if (box_write !== (expect_write && !ref_pending_triangle))
          fail($sformatf("box_write %b, expected %b", box_write, expect_write && !ref_pending_triangle));
        if (triangle_write !== (expect_write && ref_pending_triangle))
          fail($sformatf("triangle_write %b, expected %b", triangle_write, expect_write && ref_pending_triangle));
        if (entry_written !== expect_write)
          fail("entry_written differs from the write");
        if (hold_node !== (expect_hold && !ref_pending_triangle))
          fail($sformatf("hold_node %b, expected %b", hold_node, expect_hold && !ref_pending_triangle));
        if (hold_triangle !== (expect_hold && ref_pending_triangle))
          fail($sformatf("hold_triangle %b, expected %b", hold_triangle, expect_hold && ref_pending_triangle));
        if (bubble !== (!rst_seen[previous] && (hold_node_seen[previous] || hold_triangle_seen[previous])))
          fail("bubble is not the cycle after a hold");
        if (expect_write && box_write && (box_write_index !== ref_pending_index || box_write_data !== ref_pending_record[767:0]))
          fail($sformatf("box write of entry %0d carries wrong index or data", ref_pending_index));
        if (expect_write && triangle_write && (triangle_write_index !== ref_pending_index || triangle_write_data !== ref_pending_record[319:0]))
          fail($sformatf("triangle write of entry %0d carries wrong index or data", ref_pending_index));
        if (expect_write && !ref_stressed && cycle - ref_complete_cycle > 6)
          fail($sformatf("write %0d cycles after the last beat", cycle - ref_complete_cycle));
      end

      // LINK WRITES
      begin
        logic due;
        due = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (link_due_valid[i] && link_due_cycle[i] == cycle) begin
            due = 1'b1;
            if (checking && (!link_write || link_write_index !== link_due_index[i] || link_write_data !== link_due_data[i]))
              fail($sformatf("link write of entry %0d missing or wrong", link_due_index[i]));
            ref_link[link_due_index[i]] = link_due_data[i];
            link_due_valid[i] = 1'b0;
            links_written++;
          end
        end
        if (checking && !due && link_write)
          fail("link write with none due");
      end

      // READ EXPECTATIONS
      node_read_seen[now] = node_read;
      node_index_seen[now] = node_read_index;
      box_expect[now] = ref_box[node_read_index];
      link_read_seen[now] = link_read;
      link_expect[now] = ref_link[link_read_index];
      triangle_read_seen[now] = triangle_read;
      triangle_expect[now] = ref_triangle[triangle_read_index];
      hold_node_seen[now] = hold_node;
      hold_triangle_seen[now] = hold_triangle;
      rst_seen[now] = rst;

      // REFERENCE UPDATE
      if (expect_write) begin
        if (ref_pending_triangle) begin
          ref_triangle[ref_pending_index] = ref_pending_record[319:0];
          written_triangles++;
        end else begin
          ref_box[ref_pending_index] = ref_pending_record[767:0];
          for (int i = 0; i < 8; i++) begin
            if (!link_due_valid[i]) begin
              link_due_valid[i] = 1'b1;
              link_due_cycle[i] = cycle + 13;
              link_due_index[i] = ref_pending_index;
              link_due_data[i] = ref_pending_record[895:768];
              break;
            end
          end
          written_nodes++;
        end
        if (cycle - ref_complete_cycle > longest_wait)
          longest_wait = cycle - ref_complete_cycle;
        ref_pending = 1'b0;
      end else if (ref_pending) begin
        if (ref_waited == 3)
          holds++;
        if (ref_waited < 4)
          ref_waited++;
      end

      accepted = fill_valid && fill_ready;
      if (accepted) begin
        logic [2:0] beat;
        logic store;
        beat = fill_addr[2:0];
        store = fill_addr[11];
        last_beat = store ? 8'd2 : 8'd6;
        void'(beat_addr.pop_front());
        void'(beat_data.pop_front());
        if ({5'd0, beat} > last_beat) begin
          dropped_beats++;
        end else if (store) begin
          ref_triangle_beat[beat] = fill_data;
        end else begin
          ref_node_beat[beat] = fill_data;
        end
        if ({5'd0, beat} == last_beat) begin
          ref_pending = 1'b1;
          ref_pending_triangle = store;
          ref_pending_index = fill_addr[10:3];
          ref_complete_cycle = cycle;
          ref_waited = 0;
          ref_stressed = 1'b0;
          if (store)
            ref_pending_record = {576'd0, ref_triangle_beat[2][63:0], ref_triangle_beat[1], ref_triangle_beat[0]};
          else
            ref_pending_record = {ref_node_beat[6], ref_node_beat[5], ref_node_beat[4], ref_node_beat[3],
                                  ref_node_beat[2], ref_node_beat[1], ref_node_beat[0]};
        end
      end

      if (rst) begin
        for (int i = 0; i < 7; i++)
          ref_node_beat[i] = '0;
        for (int i = 0; i < 3; i++)
          ref_triangle_beat[i] = '0;
      end

      // A reset of 32 cycles clears the waiting entry and the link queue.
      if (rst && reset_length >= 32) begin
        if (ref_pending)
          flushed++;
        ref_pending = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (link_due_valid[i])
            flushed++;
          link_due_valid[i] = 1'b0;
        end
      end

      if (cycle == 40)
        checking = 1'b1;
    end

    $display("node entries %0d, triangle entries %0d, links %0d, holds %0d, dropped beats %0d",
             written_nodes, written_triangles, links_written, holds, dropped_beats);
    $display("resets %0d (%0d with an entry waiting), flushed %0d, queue full cycles %0d, reads checked %0d, longest wait %0d",
             resets, resets_pending, flushed, queue_full_cycles, reads_checked, longest_wait);
    if (errors == 0 && written_nodes > 100 && written_triangles > 100 && holds > 10 && flushed > 0 && queue_full_cycles > 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
