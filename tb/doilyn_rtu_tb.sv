`timescale 1ns / 1ps

module doilyn_rtu_tb;

  localparam int NODE_LATENCY = 16;
  localparam int TRIANGLE_LATENCY = 36;
  localparam int CASE_WORDS = 8192;
  localparam int EXTRA_BASE = 8192;       // fill_traffic requests follow the case set
  localparam int EXTRA_WORDS = 1024;
  localparam int FILL_LINES = 4096;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] TILE_EN = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] NODE_COUNT = 12'h010;
  localparam logic [11:0] TRIANGLE_COUNT = 12'h014;
  localparam logic [11:0] DROP_COUNT = 12'h018;
  localparam logic [11:0] SLOT_STALL_COUNT = 12'h01C;
  localparam logic [11:0] FILL_COUNT = 12'h020;
  localparam logic [11:0] BUBBLE_COUNT = 12'h024;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [511:0] req_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [287:0] res_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [11:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic axi_clk_en = 1'b0;
  logic axi_rst_n = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  doilyn_rtu dut (.*);

  // CLOCK
  real period_ns = 0.937;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The AXI clock edge follows every cycle in which axi_clk_en is high.
  always @(negedge clk)
    axi_clk_en <= ~axi_clk_en;

  // CASE DATA
  logic [511:0] req_mem [0:CASE_WORDS+EXTRA_WORDS-1];
  logic [287:0] res_mem [0:CASE_WORDS+EXTRA_WORDS-1];
  logic [287:0] old_mem [0:EXTRA_WORDS-1];
  logic [127:0] fill_mem [0:2*FILL_LINES-1];  // address and data tokens alternate
  logic [127:0] extra_fill_mem [0:127];
  int request_total;
  int fill_total;
  int extra_fill_total;

  // BENCH STATE
  string test_name;
  longint cycle = 0;
  longint max_cycles = 60000;
  int errors = 0;
  int error_limit = 25;
  event sampled;

  bit checking = 1'b0;
  longint core_fall = -1;              // last edge before rst_n fell
  longint core_release = 64'h7fff_ffff; // last edge before rst_n rose
  longint axi_fall = -1;
  longint axi_release = 64'h7fff_ffff;
  bit enable_now = 1'b1;               // CTRL.enable as the ready flags see it
  bit enable_next = 1'b1;
  longint enable_edge = 0;

  // sampled at each rising edge
  bit s_req_fire;
  bit s_req_kind;
  bit s_fill_fire;
  bit s_fill_ready;
  bit s_aclk;
  bit s_awready;
  bit s_wready;
  bit s_bvalid;
  logic [1:0] s_bresp;
  bit s_arready;
  bit s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  bit s_res_valid;
  logic [287:0] s_res_data;

  // offered request
  int current_index = -1;

  // scoreboard
  logic [287:0] due_word [longint];
  bit due_optional [longint];
  longint accept_cycle [int];
  int node_latency_max = 0;
  int triangle_latency_max = 0;
  longint fire_cycles [$];
  bit last_fire = 1'b0;
  bit last_fire_kind = 1'b0;

  // counter mirrors
  int node_accepted = 0;
  int triangle_accepted = 0;
  int drops = 0;
  int slot_stalls = 0;
  int entries_written = 0;
  int bubbles = 0;
  int ready_low_cycles = 0;

  // fill ordering
  bit pending = 1'b0;
  bit pending_store;
  int pending_entry;
  longint pending_last;
  bit pending_read [1:4];
  longint write_cycle [2][256];
  bit written [2][256];
  int dependent_old [2][256];
  int dependent_new [2][256];

  // fill_ready rules, checked while fill_watch is set
  bit fill_watch = 1'b0;
  longint last_write = -1;
  longint link_writes [$];             // write cycles of nodes whose link word may still wait
  int fill_rule_cycles [4];            // cycles checked under each rule
  string fill_rule_names [4] = '{"no rule holds it low", "core reset", "entry waiting for its write",
                                 "link queue full"};

  // short reset pulses
  string pulse_name;
  bit core_pulse_watch = 1'b0;
  int core_pulse_edges = 0;            // clk edges with rst_n low
  bit pulse_fill_ready;                // fill_ready just before the fall
  longint core_request_cycle;          // first handshakes after the fall
  longint core_fill_cycle;
  bit axi_pulse_watch = 1'b0;
  int axi_pulse_edges = 0;             // clk edges with axi_rst_n low
  int axi_low_edges;                   // aclk edges with axi_rst_n low
  bit [1:0] axi_reported;               // a response with no transfer open, once a pulse
  longint axi_address_cycle;
  longint axi_data_cycle;
  longint axi_read_cycle;
  int reads_open = 0;
  int write_addresses = 0;
  int write_beats = 0;
  int write_responses = 0;

  // res_ready: 0 high, 1 random, 2 low in a third of the due cycles
  int res_ready_mode = 0;
  int gap_percent = 0;
  bit stream_abort = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // e0 is the last clk edge with rst_n low, so a glitch that holds no edge is released before e1
  function automatic longint core_edge(input longint edge_cycle);
    return edge_cycle - core_fall - core_pulse_edges;
  endfunction

  // a1 is the first aclk edge with axi_rst_n high again
  function automatic longint aclk_edge(input longint edge_cycle);
    longint last_low;
    longint first_high;
    last_low = axi_fall + axi_pulse_edges;
    first_high = (last_low + 1 - edge_cycle) % 2 == 0 ? last_low + 1 : last_low + 2;
    return 1 + (edge_cycle - first_high) / 2;
  endfunction

  function automatic int latency(input bit kind);
    return kind ? TRIANGLE_LATENCY : NODE_LATENCY;
  endfunction

  // The first rule that holds fill_ready low in this cycle, or 0 when it must be high. A core reset holds it
  // from the cycle after e1 to e4 of the release, an entry from the cycle after its last beat through its
  // write cycle w, and the link queue while three node link words wait (each in cycles w + 1 to w + 13).
  function automatic int fill_ready_rule();
    int held = 0;
    if (cycle > core_fall + 1 && cycle <= core_release + 4)
      return 1;
    if ((pending && cycle > pending_last) || cycle == last_write)
      return 2;
    foreach (link_writes[i]) begin
      if (cycle > link_writes[i] && cycle <= link_writes[i] + 13)
        held++;
    end
    return held >= 3 ? 3 : 0;
  endfunction

  function automatic logic [287:0] expected_word(input int index, input longint edge_cycle);
    bit kind;
    int entry;
    if (index < EXTRA_BASE)
      return res_mem[index];
    kind = req_mem[index][422];
    entry = req_mem[index][430:423];
    if (written[kind][entry] && edge_cycle >= write_cycle[kind][entry]) begin
      dependent_new[kind][entry]++;
      return res_mem[index];
    end
    dependent_old[kind][entry]++;
    return old_mem[index - EXTRA_BASE];
  endfunction

  // MONITOR
  always @(posedge clk) begin
    bit kind;
    longint due;
    cycle++;

    if (cycle > max_cycles) begin
      fail("watchdog");
      finish_run();
    end

    // axi_clk_en phase rule
    if (cycle > 2) begin
      assert (axi_clk_en == ~s_aclk)
      else fail("axi_clk_en is not high in exactly every second cycle");
    end
    s_aclk = axi_clk_en;

    s_req_kind = req_data[422];
    s_req_fire = req_valid && req_ready === 1'b1;
    s_fill_fire = fill_valid && fill_ready === 1'b1;
    s_fill_ready = fill_ready === 1'b1;
    s_awready = s_axi_awready === 1'b1;
    s_wready = s_axi_wready === 1'b1;
    s_bvalid = s_axi_bvalid === 1'b1;
    s_bresp = s_axi_bresp;
    s_arready = s_axi_arready === 1'b1;
    s_rvalid = s_axi_rvalid === 1'b1;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
    s_res_valid = res_valid === 1'b1;
    s_res_data = res_data;

    if (checking) begin
      if ($isunknown({req_ready, fill_ready, res_valid}))
        fail($sformatf("unknown ready or valid: req_ready %b fill_ready %b res_valid %b", req_ready, fill_ready, res_valid));
      if (s_aclk && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI ready or valid");

      // core reset holds the readies low
      if (cycle >= core_fall + 4 && cycle <= core_release + 5 && req_ready !== 1'b0)
        fail("req_ready high while the core is in reset");
      if (cycle >= core_fall + 2 && cycle <= core_release + 4 && fill_ready !== 1'b0)
        fail("fill_ready high while the core is in reset");
      if (s_aclk && ((cycle >= core_fall + 4 && cycle <= core_release + 5) || (cycle >= axi_fall + 8 && cycle <= axi_release + 8))
          && (s_awready || s_wready || s_arready))
        fail("AXI ready high while a domain is in reset");

      // store writes: first cycle from a + 1 without a read of the store, at the latest a + 6
      if (pending && cycle >= pending_last + 1) begin
        bit read_now;
        read_now = last_fire && last_fire_kind == pending_store;
        if (cycle <= pending_last + 4)
          pending_read[cycle - pending_last] = read_now;
        if (!read_now) begin
          write_cycle[pending_store][pending_entry] = cycle;
          written[pending_store][pending_entry] = 1'b1;
          last_write = cycle;
          while (link_writes.size() > 0 && link_writes[0] + 13 < cycle)
            void'(link_writes.pop_front());
          if (!pending_store)
            link_writes.push_back(cycle);
          if (cycle >= pending_last + 5 && pending_read[1] && pending_read[2] && pending_read[3] && pending_read[4])
            bubbles++;
          if (cycle > core_release + 4 || cycle < core_fall + 1)
            entries_written++;
          pending = 1'b0;
        end else if (cycle >= pending_last + 6)
          fail($sformatf("store %0d entry %0d not written by a + 6 (a = %0d)", pending_store, pending_entry, pending_last));
      end

      // fill beats, including one taken at e1 of a core reset
      if (s_fill_fire && (cycle <= core_fall + 1 || cycle > core_release + 4)) begin
        bit store;
        int beat;
        store = fill_addr[11];
        beat = fill_addr[2:0];
        if (beat == (store ? 2 : 6)) begin
          if (pending)
            fail("fill beat accepted while a complete entry waits");
          pending = 1'b1;
          pending_store = store;
          pending_entry = fill_addr[10:3];
          pending_last = cycle;
          pending_read = '{default: 1'b0};
        end
      end

      if (fill_watch) begin
        int rule;
        rule = fill_ready_rule();
        fill_rule_cycles[rule]++;
        if (s_fill_ready != (rule == 0))
          fail($sformatf("fill_ready %b at edge %0d after the fall, expected %b (%s)", s_fill_ready,
                         cycle - core_fall, rule == 0, fill_rule_names[rule]));
      end

      // requests
      kind = s_req_kind;
      if (req_valid && !s_req_fire && cycle > core_release + 5) begin
        ready_low_cycles++;
        if (due_word.exists(cycle + latency(kind)))
          slot_stalls++;
      end
      // CTRL.enable acts from the second cycle after the write's handshake
      if (s_aclk && s_axi_wvalid && s_wready && s_axi_awaddr == CTRL && s_axi_wstrb[0]) begin
        enable_next = s_axi_wdata[0];
        enable_edge = cycle + 2;
      end
      if (s_aclk && cycle >= axi_fall + 2 && cycle <= axi_release) begin
        enable_next = 1'b1;
        enable_edge = cycle;
      end
      if (cycle >= enable_edge)
        enable_now = enable_next;
      if (s_req_fire && !enable_now)
        fail("request accepted while CTRL.enable is 0");
      if (s_req_fire && cycle > core_release + 5 && !(cycle > core_fall && cycle <= core_fall + 3)) begin
        due = cycle + latency(kind);
        if (current_index < 0 || req_data !== req_mem[current_index])
          fail("bench lost track of the offered request");
        else if (due_word.exists(due))
          fail($sformatf("request tag %0d accepted with its due cycle %0d taken", req_data[446:431], due));
        else begin
          due_word[due] = expected_word(current_index, cycle);
          due_optional[due] = 1'b0;
        end
        accept_cycle[int'(req_data[446:431])] = cycle;
        fire_cycles.push_back(cycle);
        if (kind)
          triangle_accepted++;
        else
          node_accepted++;
      end
      last_fire = s_req_fire;
      last_fire_kind = kind;

      // results
      if (res_valid === 1'b1) begin
        if (!due_word.exists(cycle))
          fail($sformatf("result in a cycle where none is due: %h", res_data));
        else begin
          if (res_data !== due_word[cycle])
            fail($sformatf("result mismatch\n  got      %h\n  expected %h", res_data, due_word[cycle]));
          if (accept_cycle.exists(int'(res_data[15:0]))) begin
            int measured;
            measured = int'(cycle - accept_cycle[int'(res_data[15:0])]);
            if (res_data[16] && measured > triangle_latency_max)
              triangle_latency_max = measured;
            if (!res_data[16] && measured > node_latency_max)
              node_latency_max = measured;
          end
          if (res_ready !== 1'b1)
            drops++;
          due_word.delete(cycle);
          due_optional.delete(cycle);
        end
      end else if (due_word.exists(cycle)) begin
        if (!due_optional[cycle])
          fail($sformatf("missing result, expected %h", due_word[cycle]));
        due_word.delete(cycle);
        due_optional.delete(cycle);
      end

      // short core reset pulses
      if (core_pulse_watch && cycle > core_fall) begin
        longint index;
        index = core_edge(cycle);
        if (s_req_fire && core_request_cycle < 0)
          core_request_cycle = cycle;
        if (s_fill_fire && core_fill_cycle < 0 && cycle > core_fall + 1)
          core_fill_cycle = cycle;
        if (s_req_fire && index < 6)
          fail($sformatf("%s: request accepted at e%0d (rst_n %b), first allowed at e6", pulse_name, index, rst_n));
        if (index == 6 && !s_req_fire)
          fail($sformatf("%s: no request accepted at e6 (req_valid %b, req_ready %b)", pulse_name, req_valid,
                         req_ready));
        if (cycle == core_fall + 1 && s_fill_fire != pulse_fill_ready)
          fail($sformatf("%s: fill_ready %b at the first edge after the fall, %b before it", pulse_name,
                         s_fill_ready, pulse_fill_ready));
        if (s_fill_fire && index < 5 && cycle > core_fall + 1)
          fail($sformatf("%s: fill beat accepted at e%0d (rst_n %b), first allowed at e5", pulse_name, index, rst_n));
        if (index == 5 && !s_fill_fire)
          fail($sformatf("%s: no fill beat accepted at e5 (fill_valid %b, fill_ready %b)", pulse_name, fill_valid,
                         fill_ready));
        if (res_valid === 1'b1 && index < 6 + NODE_LATENCY)
          fail($sformatf("%s: res_valid high at e%0d (rst_n %b), tag %0d", pulse_name, index, rst_n, res_data[15:0]));
      end

      // short AXI reset pulses
      if (axi_pulse_watch && s_aclk) begin
        longint index;
        string high;
        int written_beats;
        index = aclk_edge(cycle);
        if (cycle > axi_fall) begin
          if (s_awready && s_axi_awvalid && axi_address_cycle < 0)
            axi_address_cycle = cycle;
          if (s_wready && s_axi_wvalid && axi_data_cycle < 0)
            axi_data_cycle = cycle;
          if (s_arready && s_axi_arvalid && axi_read_cycle < 0)
            axi_read_cycle = cycle;
        end

        if (cycle > axi_fall && index <= 4) begin
          if (axi_rst_n === 1'b0)
            axi_low_edges++;
          high = "";
          if (s_awready)
            high = {high, " AWREADY"};
          if (s_wready)
            high = {high, " WREADY"};
          if (s_arready)
            high = {high, " ARREADY"};
          if (s_bvalid)
            high = {high, " BVALID"};
          if (s_rvalid)
            high = {high, " RVALID"};
          if (high != "")
            fail($sformatf("%s:%s high at a%0d (axi_rst_n %b), must be low up to a4", pulse_name, high, index,
                           axi_rst_n));
          reads_open = 0;
          write_addresses = 0;
          write_beats = 0;
          write_responses = 0;
        end else begin
          written_beats = write_addresses < write_beats ? write_addresses : write_beats;
          if (s_rvalid && reads_open == 0 && !axi_reported[0]) begin
            fail($sformatf("%s: RVALID high at a%0d with no read open", pulse_name, index));
            axi_reported[0] = 1'b1;
          end
          if (s_bvalid && write_responses >= written_beats && !axi_reported[1]) begin
            fail($sformatf("%s: BVALID high at a%0d with no write open", pulse_name, index));
            axi_reported[1] = 1'b1;
          end
          if (s_rvalid && s_axi_rready && reads_open > 0)
            reads_open--;
          if (s_bvalid && s_axi_bready)
            write_responses++;
          if (s_arready && s_axi_arvalid)
            reads_open++;
          if (s_awready && s_axi_awvalid)
            write_addresses++;
          if (s_wready && s_axi_wvalid)
            write_beats++;
        end
      end
    end

    -> sampled;
  end

  // res_ready
  always @(negedge clk) begin
    case (res_ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = $urandom_range(99) >= 15;
      default: res_ready = !(due_word.exists(cycle + 1) && $urandom_range(2) == 0);
    endcase
  end

  // CYCLE HELPERS
  task automatic step();
    @(sampled);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic aclk_step();
    do @(sampled); while (!s_aclk);
  endtask

  task automatic drain();
    while (due_word.size() > 0 || pending)
      @(sampled);
    wait_cycles(4);
  endtask

  // LOADING
  task automatic load_case(input string name);
    string path;
    foreach (req_mem[i]) req_mem[i] = '1;
    foreach (fill_mem[i]) fill_mem[i] = '1;
    path = {"tests/cases/", name, ".req.hex"};
    $readmemh(path, req_mem);
    path = {"tests/cases/", name, ".res.hex"};
    $readmemh(path, res_mem);
    path = {"tests/cases/", name, ".fill.hex"};
    $readmemh(path, fill_mem);
    request_total = 0;
    while (request_total < CASE_WORDS && req_mem[request_total] !== '1)
      request_total++;
    fill_total = 0;
    while (fill_total < FILL_LINES && fill_mem[2 * fill_total] !== '1)
      fill_total++;
    if (request_total == 0 || fill_total == 0)
      fail({"case set ", name, " did not load"});
    $display("case set %s: %0d requests, %0d fill beats", name, request_total, fill_total);
  endtask

  task automatic load_extra();
    foreach (extra_fill_mem[i]) extra_fill_mem[i] = '1;
    $readmemh("tests/cases/fill_traffic.req.hex", req_mem, EXTRA_BASE);
    $readmemh("tests/cases/fill_traffic.res.hex", res_mem, EXTRA_BASE);
    $readmemh("tests/cases/fill_traffic.old.hex", old_mem);
    $readmemh("tests/cases/fill_traffic.fill.hex", extra_fill_mem);
    extra_fill_total = 0;
    while (extra_fill_total < 64 && extra_fill_mem[2 * extra_fill_total] !== '1)
      extra_fill_total++;
    if (extra_fill_total != 45 || req_mem[EXTRA_BASE + 519] === '1)
      fail("fill_traffic case files did not load");
  endtask

  // FILL DRIVER
  task automatic fill_beat(input logic [11:0] address, input logic [127:0] data);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = address;
    fill_data = data;
    do @(sampled); while (!s_fill_fire);
  endtask

  task automatic fill_end();
    @(negedge clk);
    fill_valid = 1'b0;
    fill_addr = $urandom;
    fill_data = {4{$urandom}};
  endtask

  // Fills the entries that the listed requests read, or the whole file when the list is empty.
  task automatic fill_case(input int order[$]);
    bit needed [2][256];
    int count = 0;
    foreach (order[i]) needed[req_mem[order[i]][422]][req_mem[order[i]][430:423]] = 1'b1;
    for (int line = 0; line < fill_total; line++) begin
      logic [11:0] address;
      address = fill_mem[2 * line][11:0];
      if (order.size() == 0 || needed[address[11]][address[10:3]]) begin
        fill_beat(address, fill_mem[2 * line + 1]);
        count++;
      end
    end
    fill_end();
    drain();
    $display("filled %0d beats", count);
  endtask

  function automatic void forget_writes();
    foreach (written[store, entry]) written[store][entry] = 1'b0;
  endfunction

  task automatic fill_extra(input int first, input int count);
    for (int line = first; line < first + count; line++)
      fill_beat(extra_fill_mem[2 * line][11:0], extra_fill_mem[2 * line + 1]);
  endtask

  // REQUEST DRIVER
  task automatic offer(input int index);
    req_valid = 1'b1;
    req_data = req_mem[index];
    current_index = index;
  endtask

  task automatic offer_nothing();
    req_valid = 1'b0;
    req_data = {16{$urandom}};
    current_index = -1;
  endtask

  task automatic run_stream(input int order[$]);
    int position = 0;
    while (position < order.size() && !stream_abort) begin
      @(negedge clk);
      if (stream_abort)
        break;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        offer_nothing();
      else
        offer(order[position]);
      @(sampled);
      if (s_req_fire)
        position++;
    end
    if (!stream_abort) begin
      @(negedge clk);
      offer_nothing();
    end
  endtask

  function automatic void make_order(ref int order[$], input int first, input int count, input bit skip_extra);
    order = {};
    for (int i = first; i < request_total && order.size() < count; i++) begin
      int entry;
      entry = req_mem[i][430:423];
      if (!skip_extra || entry < 17 || entry > 27)
        order.push_back(i);
    end
  endfunction

  // Accepted requests a cycle between the skip-th and the last but skip-th handshake.
  // A stream known to miss one request a cycle is listed with its rate, and the run fails if that rate changes.
  task automatic report_rate(input string name, input int skip, input real listed = 1.0);
    int count;
    real rate;
    count = fire_cycles.size();
    if (count < 2 * skip + 10) begin
      fail($sformatf("%s: only %0d handshakes", name, count));
      return;
    end
    rate = real'(count - 1 - 2 * skip) / real'(fire_cycles[count - 1 - skip] - fire_cycles[skip]);
    $display("FIGURE %s %.3f", name, rate);
    if (listed < 1.0) begin
      $display("MISS %s %.3f, requirement 1 (listed at %.3f)", name, rate, listed);
      if (rate < listed - 0.0005 || rate > listed + 0.0005)
        fail($sformatf("%s %.3f, listed at %.3f", name, rate, listed));
    end
    else if (rate < 0.9995)
      fail($sformatf("%s %.3f below the specification's 1.000", name, rate));
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output longint handshake);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int timeout = 0;
    aclk_step();
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done) && timeout < 400) begin
      aclk_step();
      timeout++;
      if (s_awready && s_axi_awvalid)
        address_done = 1'b1;
      if (s_wready && s_axi_wvalid) begin
        data_done = 1'b1;
        handshake = cycle;
      end
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    while (timeout < 400) begin
      if (s_bvalid && s_axi_bready) begin
        if (s_bresp !== 2'b00)
          fail($sformatf("write response %b at %h", s_bresp, address));
        break;
      end
      aclk_step();
      timeout++;
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    s_axi_awaddr = $urandom;
    s_axi_wdata = $urandom;
    if (timeout >= 400)
      fail($sformatf("AXI write to %h timed out", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int timeout = 0;
    aclk_step();
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do begin
      aclk_step();
      timeout++;
    end while (!s_arready && timeout < 400);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = $urandom;
    while (!s_rvalid && timeout < 400) begin
      aclk_step();
      timeout++;
    end
    data = s_rdata;
    if (s_rresp !== 2'b00)
      fail($sformatf("read response %b at %h", s_rresp, address));
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (timeout >= 400)
      fail($sformatf("AXI read of %h timed out", address));
  endtask

  // single channels, for writes whose address and data phases are apart
  task automatic axi_send_address(input logic [11:0] address);
    int timeout = 0;
    aclk_step();
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    do begin
      aclk_step();
      timeout++;
    end while (!s_awready && timeout < 400);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'hffc;
    if (timeout >= 400)
      fail($sformatf("write address %h not accepted", address));
  endtask

  task automatic axi_send_data(input logic [31:0] data, input logic [3:0] strobe);
    int timeout = 0;
    aclk_step();
    @(negedge clk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      aclk_step();
      timeout++;
    end while (!s_wready && timeout < 400);
    @(negedge clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = ~data;
    s_axi_wstrb = ~strobe;
    if (timeout >= 400)
      fail($sformatf("write data %h not accepted", data));
  endtask

  task automatic axi_take_response();
    int timeout = 0;
    @(negedge clk);
    s_axi_bready = 1'b1;
    do begin
      aclk_step();
      timeout++;
    end while (!s_bvalid && timeout < 400);
    if (s_bresp !== 2'b00)
      fail($sformatf("write response %b", s_bresp));
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (timeout >= 400)
      fail("write response timed out");
  endtask

  // The second phase follows the first by lag AXI clock cycles, data first for a negative lag. Each channel
  // changes its payload after its handshake, so the write must use what was held. The address is on awaddr
  // from the start, so that the enable mirror never reads a stale CTRL address at the data handshake.
  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int lag);
    s_axi_awaddr = address;
    if (lag > 0)
      axi_send_address(address);
    else
      axi_send_data(data, strobe);
    repeat (lag > 0 ? lag : -lag)
      aclk_step();
    if (s_bvalid)
      fail($sformatf("write response to %h before its %s phase", address, lag > 0 ? "data" : "address"));
    if (lag > 0)
      axi_send_data(data, strobe);
    else
      axi_send_address(address);
    axi_take_response();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    longint handshake;
    axi_write(address, data, 4'hf, handshake);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic expect_counters();
    $display("counters expected: %0d nodes, %0d triangles, %0d dropped, %0d entries, %0d bubbles", node_accepted,
             triangle_accepted, drops, entries_written, bubbles);
    expect_register(NODE_COUNT, node_accepted, "NODE_COUNT");
    expect_register(TRIANGLE_COUNT, triangle_accepted, "TRIANGLE_COUNT");
    expect_register(DROP_COUNT, drops, "DROP_COUNT");
    expect_register(FILL_COUNT, entries_written, "FILL_COUNT");
    expect_register(BUBBLE_COUNT, bubbles, "BUBBLE_COUNT");
  endtask

  function automatic void clear_mirrors();
    node_accepted = 0;
    triangle_accepted = 0;
    drops = 0;
    slot_stalls = 0;
    entries_written = 0;
    bubbles = 0;
  endfunction

  // RESETS
  task automatic power_on();
    #0.2 rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall = 0;
    axi_fall = 0;
    wait_cycles(48);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release = cycle;
    axi_release = cycle;
    checking = 1'b1;
    wait_cycles(12);
  endtask

  // Asserts rst_n a quarter cycle after an edge and drops what the reset discards.
  task automatic core_reset_assert();
    longint dropped[$];
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_fall = cycle;
    core_release = 64'h7fff_ffff;
    foreach (due_word[due]) begin
      if (due <= core_fall + 3)
        due_optional[due] = 1'b1;
      else
        dropped.push_back(due);
    end
    foreach (dropped[i]) begin
      due_word.delete(dropped[i]);
      due_optional.delete(dropped[i]);
    end
  endtask

  // Pulses rst_n low across low_edges clk edges, from a quarter cycle after the current edge. Every result due
  // from the next edge on is dropped, and the counter mirrors are cleared with the counters.
  task automatic core_pulse(input int low_edges, input string name);
    longint dropped[$];
    pulse_name = name;
    core_pulse_edges = low_edges;
    core_request_cycle = -1;
    core_fill_cycle = -1;

    // The AXI readies may rise with fill_ready after e4, but the monitor holds them low up to e5, so the pulse is
    // placed where e5 is not an aclk edge.
    if (s_aclk == (low_edges % 2 == 1))
      step();
    #(period_ns / 4.0);
    pulse_fill_ready = fill_ready === 1'b1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_release = 64'h7fff_ffff;
    core_pulse_watch = 1'b1;
    foreach (due_word[due])
      dropped.push_back(due);
    foreach (dropped[i]) begin
      due_word.delete(dropped[i]);
      due_optional.delete(dropped[i]);
    end
    if (dropped.size() == 0)
      fail($sformatf("%s: no request in flight at the fall", name));
    clear_mirrors();

    if (low_edges == 0)
      #(period_ns / 8.0);
    else begin
      wait_cycles(low_edges);
      #(period_ns / 4.0);
    end
    rst_n = 1'b1;
    core_release = cycle;

    while (core_edge(cycle) < 6 + NODE_LATENCY + 4)
      step();
    core_pulse_watch = 1'b0;
    $display("%s: %0d results dropped, first request accepted at e%0d, first fill beat at e%0d", name,
             dropped.size(), core_request_cycle < 0 ? -99 : core_edge(core_request_cycle),
             core_fill_cycle < 0 ? -99 : core_edge(core_fill_cycle));
  endtask

  // Pulses axi_rst_n low in the same way and returns right after the rise.
  task automatic axi_pulse(input int low_edges, input string name);
    pulse_name = name;
    axi_pulse_edges = low_edges;
    axi_low_edges = 0;
    axi_reported = '0;
    axi_address_cycle = -1;
    axi_data_cycle = -1;
    axi_read_cycle = -1;
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    axi_fall = cycle;
    axi_release = 64'h7fff_ffff;
    if (low_edges == 0)
      #(period_ns / 8.0);
    else begin
      wait_cycles(low_edges);
      #(period_ns / 4.0);
    end
    axi_rst_n = 1'b1;
    axi_release = cycle;
  endtask

  // TESTS
  task automatic test_workload();
    int order[$];
    int count = 1000;
    load_case("workload");
    fill_case(order);

    make_order(order, 0, count, 1'b0);
    fire_cycles = {};
    run_stream(order);
    drain();
    report_rate("node_rate", 50);

    order = {};
    for (int i = 0; i < count; i++)
      order.push_back(4096 + i);
    fire_cycles = {};
    run_stream(order);
    drain();
    report_rate("triangle_rate", 50);

    // three nodes then one triangle, so triangles repeat every four cycles
    order = {};
    for (int i = 0; i < count / 4; i++) begin
      for (int j = 0; j < 3; j++)
        order.push_back(count + 3 * i + j);
      order.push_back(4096 + count + i);
    end
    fire_cycles = {};
    run_stream(order);
    drain();
    report_rate("mixed_rate", 50);

    $display("FIGURE node_latency %0d", node_latency_max);
    $display("FIGURE triangle_latency %0d", triangle_latency_max);
    if (node_latency_max != NODE_LATENCY || triangle_latency_max != TRIANGLE_LATENCY)
      fail("latency differs from 16 and 36 cycles");
    expect_counters();
  endtask

  // Triangle positions repeat every 20 requests: every s-th request, or a burst at the start.
  task automatic test_spacing();
    int order[$];
    int node = 0;
    int triangle = 4096;
    int patterns[$] = '{2, 5, 10, 20, -2, -4, -8};
    load_case("workload");
    fill_case(order);
    foreach (patterns[k]) begin
      int pattern;
      pattern = patterns[k];
      order = {};
      for (int position = 0; position < 400; position++) begin
        if (pattern > 0 ? position % pattern == 0 : position % 20 < -pattern)
          order.push_back(triangle++);
        else
          order.push_back(node++);
      end
      fire_cycles = {};
      run_stream(order);
      drain();
      if (pattern > 0)
        report_rate($sformatf("spacing%0d_rate", pattern), 30);
      else
        report_rate($sformatf("burst%0d_rate", -pattern), 30, pattern == -8 ? 0.589 : 1.0);
    end
    expect_counters();
  endtask

  task automatic test_case_set(input string name, input int count);
    int order[$];
    load_case(name);
    make_order(order, 0, count, 1'b0);
    if (name == "corners")
      order = {};
    fill_case(order);
    make_order(order, 0, count, 1'b0);

    gap_percent = 30;
    res_ready_mode = 1;
    run_stream(order);
    drain();
    res_ready_mode = 0;
    $display("%0d nodes, %0d triangles, %0d results dropped at res_ready low", node_accepted, triangle_accepted, drops);
    expect_counters();
  endtask

  task automatic test_fill_traffic();
    int order[$];
    int ready_low_before;
    int node_count = 300;
    load_case("random");
    load_extra();
    for (int i = 0; i < 520; i++)
      order.push_back(EXTRA_BASE + i);
    fill_case(order);
    forget_writes();

    order = {};
    for (int i = 0; i < node_count; i++)
      order.push_back(EXTRA_BASE + i);
    ready_low_before = ready_low_cycles;
    fork
      run_stream(order);
      begin
        wait (node_accepted >= 40);
        // beats of the two stores interleaved, each store holding its own
        fill_extra(21, 2);
        fill_extra(0, 6);
        fill_extra(23, 1);
        fill_extra(6, 15);
        fill_end();
      end
    join
    drain();

    // one forced bubble for each node entry, none for the triangle entry
    if (ready_low_cycles - ready_low_before != 3)
      fail($sformatf("node stream held off in %0d cycles, expected 3", ready_low_cycles - ready_low_before));
    if (bubbles != 3)
      fail($sformatf("%0d node entries waited for a+6, expected 3", bubbles));
    for (int entry = 17; entry <= 19; entry++) begin
      $display("node %0d: written in cycle %0d, %0d requests saw the old entry and %0d the new", entry,
               write_cycle[0][entry], dependent_old[0][entry], dependent_new[0][entry]);
      if (dependent_old[0][entry] == 0 || dependent_new[0][entry] == 0)
        fail($sformatf("node %0d was not read both before and after its fill", entry));
    end
    $display("triangle 21: written in cycle %0d", write_cycle[1][21]);

    order = {};
    for (int i = 300; i < 340; i++)
      order.push_back(EXTRA_BASE + i);
    gap_percent = 20;
    run_stream(order);
    drain();

    fill_extra(34, 7);

    // beats above the last of their store are dropped and leave the held beats alone
    for (int beat = 3; beat < 8; beat++)
      fill_beat({1'b1, 8'd24, 3'(beat)}, {4{$urandom}});
    fill_beat({1'b0, 8'd24, 3'd7}, {4{$urandom}});

    // last beats alone, so that link words queue up behind each other
    fill_extra(41, 4);
    fill_end();
    drain();
    order = {};
    for (int i = 420; i < 520; i++)
      order.push_back(EXTRA_BASE + i);
    gap_percent = 10;
    run_stream(order);
    drain();
    expect_counters();
  endtask

  task automatic test_reset_core();
    int order[$];
    logic [31:0] data;
    longint release_edge;
    longint fill_edge = -1;
    longint request_edge = -1;
    load_case("random");
    load_extra();
    make_order(order, 0, 600, 1'b1);
    for (int i = 300; i < 420; i++)
      order.push_back(EXTRA_BASE + i);
    fill_case(order);
    forget_writes();

    // traffic with a complete node entry waiting and a partial triangle entry at reset
    make_order(order, 0, 400, 1'b1);
    fork
      run_stream(order);
      begin
        wait (node_accepted + triangle_accepted >= 150);
        fill_extra(31, 2);
        fill_extra(24, 7);
        core_reset_assert();
        stream_abort = 1'b1;
        @(negedge clk);
        fill_valid = 1'b0;
      end
    join

    // an AXI read waits for the end of the reset
    fork
      begin
        wait_cycles(10);
        axi_read(NODE_COUNT, data);
        if (cycle <= core_release + 5)
          fail("AXI read completed during core reset");
      end
      begin
        wait_cycles(44);
        @(negedge clk);
        offer(EXTRA_BASE + 340);
        fill_valid = 1'b1;
        fill_addr = extra_fill_mem[66][11:0];
        fill_data = extra_fill_mem[67];
        rst_n = 1'b1;
        core_release = cycle;
        release_edge = cycle;
        clear_mirrors();
        while (fill_edge < 0 || request_edge < 0) begin
          @(sampled);
          if (s_fill_fire && fill_edge < 0) begin
            fill_edge = cycle;
            @(negedge clk);
            fill_valid = 1'b0;
          end
          if (s_req_fire && request_edge < 0) begin
            request_edge = cycle;
            @(negedge clk);
            offer_nothing();
          end
          if (cycle > release_edge + 20)
            break;
        end
        $display("rst_n released before edge %0d: fill accepted at %0d, request at %0d", release_edge + 1,
                 fill_edge, request_edge);
        if (fill_edge != release_edge + 5)
          fail("first fill beat not accepted at edge e5");
        if (request_edge != release_edge + 6)
          fail("first request not accepted at edge e6");
      end
    join
    drain();

    // partial triangle and the node written through the reset, then normal traffic
    stream_abort = 1'b0;
    gap_percent = 10;
    order = {};
    for (int i = 341; i < 420; i++)
      order.push_back(EXTRA_BASE + i);
    run_stream(order);
    make_order(order, 400, 200, 1'b1);
    gap_percent = 20;
    res_ready_mode = 1;
    run_stream(order);
    drain();
    res_ready_mode = 0;
    expect_counters();
  endtask

  // LAST FILL BEAT AT A CORE RESET
  // Node 20 (lines 24 to 30 of the fill_traffic beats, requests 340 to 379), triangle 21 (lines 21 to 23,
  // requests 300 to 339) and triangle 22 (lines 31 to 33, requests 380 to 419) are rewritten with rst_n falling
  // in the cycle of their last beat. The new triangle 22 has beats 0 and 1 cleared, as a core reset leaves them,
  // so it is the entry whose last beat alone is sent again after the release.
  localparam int ENTRY_REQUESTS = 40;
  localparam real OFFER_NS = 0.050;
  localparam real LATE_FALL_NS = 0.300;
  localparam real EARLY_FALL_NS = 0.100;
  localparam int OLD_ENTRY = 0;
  localparam int NEW_ENTRY = 1;
  localparam int EITHER_ENTRY = 2;        // the scoreboard picks the version from the write cycle
  localparam int SEND_NONE = 0;
  localparam int SEND_ENTRY = 1;
  localparam int SEND_LAST = 2;

  // Reads the entry with its 40 requests from the fill_traffic set and counts the results of each version.
  task automatic read_entry(input int first, input int version, input string name);
    int order[$];
    int new_results = 0;
    int old_results = 0;
    int other_results = 0;
    longint start;
    for (int i = first; i < first + ENTRY_REQUESTS; i++)
      order.push_back(EXTRA_BASE + i);
    start = cycle;
    fork
      run_stream(order);
      while (new_results + old_results + other_results < ENTRY_REQUESTS && cycle < start + 300) begin
        int tag;
        @(sampled);
        tag = int'(s_res_data[15:0]);
        if (!s_res_valid)
          continue;
        if (tag < first || tag >= first + ENTRY_REQUESTS)
          other_results++;
        else if (s_res_data === res_mem[EXTRA_BASE + tag])
          new_results++;
        else if (s_res_data === old_mem[tag])
          old_results++;
        else
          other_results++;
      end
    join
    drain();
    $display("%s: %0d results of the new entry, %0d of the old, %0d other", name, new_results, old_results,
             other_results);
    if (version == EITHER_ENTRY) begin
      if (new_results + old_results != ENTRY_REQUESTS)
        fail($sformatf("%s: %0d of %0d results from the old or the new entry", name, new_results + old_results,
                       ENTRY_REQUESTS));
    end else if ((version == NEW_ENTRY ? new_results : old_results) != ENTRY_REQUESTS)
      fail($sformatf("%s: %0d of %0d results from the %s entry", name,
                     version == NEW_ENTRY ? new_results : old_results, ENTRY_REQUESTS,
                     version == NEW_ENTRY ? "new" : "old"));
  endtask

  task automatic reset_at_last_beat(input int entry, input bit late, input int low_edges, input int send);
    string name;
    string kind_name;
    string send_name;
    bit store;
    int first_line;
    int last_line;
    int first_request;
    bit ready_before_fall;
    bit ready_after_fall;
    bit accepted;
    longint release_edge;
    longint fill_edge = -1;
    store = entry != 20;
    first_line = entry == 20 ? 24 : (entry == 21 ? 21 : 31);
    last_line = first_line + (store ? 2 : 6);
    first_request = entry == 20 ? 340 : (entry == 21 ? 300 : 380);
    kind_name = store ? "triangle" : "node";
    send_name = "";
    if (send == SEND_ENTRY)
      send_name = ", entry sent again";
    if (send == SEND_LAST)
      send_name = ", last beat sent again";
    name = $sformatf("%s %0d, rst_n falling %0d ps after e0 and low at %0d edges%s", kind_name, entry,
                     late ? 300 : 100, low_edges, send_name);

    // old entry back from the random stores
    for (int line = 0; line < fill_total; line++) begin
      if (fill_mem[2 * line][11] == store && fill_mem[2 * line][10:3] == 8'(entry))
        fill_beat(fill_mem[2 * line][11:0], fill_mem[2 * line + 1]);
    end
    fill_end();
    drain();
    written[store][entry] = 1'b0;
    read_entry(first_request, OLD_ENTRY, {name, ", before"});

    // Beats before the last, the last of them accepted at e0. It is sent twice where needed, so that e5 after the
    // release is not an AXI clock edge, because the monitor holds the AXI readies low up to e5.
    fill_extra(first_line, last_line - first_line);
    if (s_aclk == (low_edges % 2 == 1))
      fill_extra(last_line - 1, 1);

    // The last beat is offered right after e0 with no entry waiting and the link queue empty, so the fill flag is
    // high. fill_ready must keep that value through e1 for either fall time, and the stores must follow the
    // handshake that the port shows at e1.
    #(OFFER_NS);
    fill_addr = extra_fill_mem[2 * last_line][11:0];
    fill_data = extra_fill_mem[2 * last_line + 1];
    ready_before_fall = fill_ready === 1'b1;
    #((late ? LATE_FALL_NS : EARLY_FALL_NS) - OFFER_NS);
    foreach (fill_rule_cycles[i])
      fill_rule_cycles[i] = 0;
    fill_watch = 1'b1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_release = 64'h7fff_ffff;
    #(OFFER_NS);
    ready_after_fall = fill_ready === 1'b1;
    step();
    accepted = s_fill_fire;
    if (accepted)
      $display("%s: last beat accepted at e1", name);
    else
      $display("%s: last beat refused at e1", name);
    if (!ready_before_fall)
      fail($sformatf("%s: fill_ready low before the fall with no entry waiting", name));
    if (ready_after_fall != ready_before_fall)
      fail($sformatf("%s: fill_ready changed within the cycle of the fall", name));
    fill_end();

    // release, then a dropped beat and the requests offered from the release on
    if (low_edges > 1) begin
      wait_cycles(low_edges - 1);
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_release = cycle;
    release_edge = cycle;
    clear_mirrors();
    fire_cycles = {};
    fill_valid = 1'b1;
    fill_addr = {store, 8'(entry), 3'd7};
    fill_data = {4{$urandom}};
    fork
      begin
        while (fill_edge < 0 && cycle < release_edge + 20) begin
          @(sampled);
          if (s_fill_fire)
            fill_edge = cycle;
        end
        if (send == SEND_ENTRY)
          fill_extra(first_line, last_line - first_line + 1);
        // A node gets its last beat alone twice, so that three link words wait with the one from e1, and then
        // the whole entry, because the reset cleared the beats before the last.
        if (send == SEND_LAST) begin
          fill_extra(last_line, 1);
          if (!store) begin
            fill_extra(last_line, 1);
            fill_extra(first_line, last_line - first_line + 1);
          end
        end
        fill_end();
      end
      // Triangle 21 is read while the last beats are sent, so that the write of triangle 22 waits too.
      if (send == SEND_LAST)
        read_entry(300, NEW_ENTRY, {name, ", triangle 21 read during the fill"});
      else if (send == SEND_ENTRY)
        read_entry(first_request, EITHER_ENTRY, {name, ", read during the fill"});
      else
        read_entry(first_request, accepted ? NEW_ENTRY : OLD_ENTRY, {name, ", after"});
    join
    $display("%s: first fill beat accepted at e%0d, first request at e%0d after the release", name,
             fill_edge < 0 ? -99 : fill_edge - release_edge,
             fire_cycles.size() == 0 ? -99 : fire_cycles[0] - release_edge);
    if (fill_edge != release_edge + 5)
      fail($sformatf("%s: first fill beat not accepted at e5 after the release", name));
    if (fire_cycles.size() == 0 || fire_cycles[0] != release_edge + 6)
      fail($sformatf("%s: first request not accepted at e6 after the release", name));

    // Node 23 and the last beats of nodes 24 to 27 alone, so that three link words wait.
    if (send == SEND_ENTRY && !store) begin
      fill_extra(34, 11);
      fill_end();
    end
    while (pending)
      step();
    wait_cycles(20);
    fill_watch = 1'b0;
    $display("%s: fill_ready checked in %0d cycles: %0d high, %0d in reset, %0d for an entry, %0d for the link queue",
             name, fill_rule_cycles.sum(), fill_rule_cycles[0], fill_rule_cycles[1], fill_rule_cycles[2],
             fill_rule_cycles[3]);
    if (send != SEND_NONE && !store && fill_rule_cycles[3] == 0)
      fail($sformatf("%s: the link queue never filled", name));

    if (send != SEND_NONE)
      read_entry(first_request, NEW_ENTRY, {name, ", after the fill"});
    if (send == SEND_ENTRY && !store) begin
      int order[$];
      for (int i = 420; i < 520; i++)
        order.push_back(EXTRA_BASE + i);
      run_stream(order);
      drain();
    end
  endtask

  task automatic test_reset_fill();
    load_case("random");
    load_extra();
    forget_writes();
    for (int late = 1; late >= 0; late--) begin
      reset_at_last_beat(20, late == 1, 1, SEND_NONE);
      reset_at_last_beat(20, late == 1, 44, SEND_NONE);
      reset_at_last_beat(21, late == 1, 1, SEND_NONE);
      reset_at_last_beat(21, late == 1, 44, SEND_NONE);
    end
    reset_at_last_beat(20, 1'b0, 2, SEND_ENTRY);
    reset_at_last_beat(21, 1'b0, 1, SEND_ENTRY);
    reset_at_last_beat(20, 1'b0, 2, SEND_LAST);
    reset_at_last_beat(22, 1'b0, 1, SEND_LAST);
    expect_counters();
  endtask

  task automatic test_reset_axi();
    int order[$];
    int accepted_before;
    logic [31:0] data;
    longint handshake;
    load_case("random");
    make_order(order, 0, 500, 1'b0);
    fill_case(order);
    gap_percent = 10;

    fork
      run_stream(order);
      begin
        wait_cycles(30);
        write_register(TILE_EN, 32'h924);
        write_register(CTRL, 32'h1);
        expect_register(TILE_EN, 32'h924, "TILE_EN");

        // assert in the middle of a cycle, release after an AXI clock edge
        aclk_step();
        #(period_ns / 3.0);
        axi_rst_n = 1'b0;
        axi_fall = cycle;
        accepted_before = node_accepted + triangle_accepted;
        wait_cycles(20);
        if (node_accepted + triangle_accepted - accepted_before < 10)
          fail("request traffic stalled during the AXI reset");
        aclk_step();
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_release = cycle;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = TILE_EN;
        s_axi_rready = 1'b1;
        handshake = -1;
        while (handshake < 0 && cycle < axi_release + 20) begin
          aclk_step();
          if (s_arready)
            handshake = cycle;
        end
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        while (!s_rvalid && cycle < axi_release + 40)
          aclk_step();
        @(negedge clk);
        s_axi_rready = 1'b0;
        $display("axi_rst_n released before edge %0d: read accepted at edge %0d, data %h", axi_release + 1, handshake,
                 s_rdata);
        // the AXI clock edges e1 to e5 are clk edges 2 to 10 after the release
        if (handshake != axi_release + 10)
          fail("first AXI read not accepted at aclk edge e5");
        if (s_rdata !== 32'hfff)
          fail("TILE_EN not back at its reset value");
        expect_register(CTRL, 32'h1, "CTRL");
      end
    join
    drain();
    expect_counters();
  endtask

  // A node request and beat 0 of a node entry are offered in every cycle across each pulse. The beat never
  // completes an entry, so the stores stay as filled.
  task automatic test_reset_pulse_core();
    int order[$];
    int line = 0;
    load_case("random");
    for (int i = 0; i < request_total && order.size() < 400; i++) begin
      if (req_mem[i][422] == 1'b0)
        order.push_back(i);
    end
    fill_case(order);
    while (line < fill_total && !(fill_mem[2 * line][11] == 1'b0 && fill_mem[2 * line][2:0] == 3'd0))
      line++;

    fork
      run_stream(order);
      begin
        @(negedge clk);
        fill_valid = 1'b1;
        fill_addr = fill_mem[2 * line][11:0];
        fill_data = fill_mem[2 * line + 1];
        wait_cycles(30);
        core_pulse(1, "rst_n low at one edge");
        wait_cycles(10);
        core_pulse(0, "rst_n low between two edges");
        wait_cycles(10);
        core_pulse(2, "rst_n low at two edges");
        wait_cycles(10);
        core_pulse(3, "rst_n low at three edges");
        wait_cycles(30);
        stream_abort = 1'b1;
        fill_end();
        offer_nothing();
      end
    join
    stream_abort = 1'b0;
    drain();
    if (node_accepted < 40)
      fail($sformatf("only %0d requests accepted after the last pulse", node_accepted));
    expect_counters();
  endtask

  // AW and W are offered together right after each pulse, and the write must land. CTRL is cleared before the
  // pulse to show that the pulse reset the AXI domain.
  task automatic test_reset_pulse_axi();
    string names [3] = '{"axi_rst_n low between two clk edges", "axi_rst_n low at one clk edge between aclk edges",
                         "axi_rst_n low at one aclk edge"};
    int low_edges [3] = '{0, 1, 1};
    logic [31:0] values [3] = '{32'h5a5, 32'ha5a, 32'h3c3};
    axi_pulse_watch = 1'b1;

    for (int k = 0; k < 3; k++) begin
      bit response_done = 1'b0;
      longint response_cycle = -1;
      logic [1:0] response = 2'bxx;
      int edges = 0;
      write_register(CTRL, 32'h0);
      aclk_step();
      if (k == 2)
        step();
      axi_pulse(low_edges[k], names[k]);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = TILE_EN;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = values[k];
      s_axi_wstrb = 4'hf;
      s_axi_bready = 1'b1;
      while (!response_done && edges < 40) begin
        aclk_step();
        edges++;
        if (s_bvalid) begin
          response_done = 1'b1;
          response_cycle = cycle;
          response = s_bresp;
        end
        @(negedge clk);
        if (axi_address_cycle >= 0)
          s_axi_awvalid = 1'b0;
        if (axi_data_cycle >= 0)
          s_axi_wvalid = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;

      $display("%s: %0d aclk edges low, AW accepted at a%0d, W at a%0d, B at a%0d", names[k], axi_low_edges,
               axi_address_cycle < 0 ? -99 : aclk_edge(axi_address_cycle),
               axi_data_cycle < 0 ? -99 : aclk_edge(axi_data_cycle),
               response_cycle < 0 ? -99 : aclk_edge(response_cycle));
      if (axi_low_edges != (k == 2))
        fail($sformatf("%s: pulse held %0d aclk edges", names[k], axi_low_edges));
      if (axi_address_cycle < 0 || aclk_edge(axi_address_cycle) != 5)
        fail($sformatf("%s: AW not first accepted at a5", names[k]));
      if (axi_data_cycle < 0 || aclk_edge(axi_data_cycle) != 5)
        fail($sformatf("%s: W not first accepted at a5", names[k]));
      if (!response_done)
        fail($sformatf("%s: no write response", names[k]));
      else if (response !== 2'b00)
        fail($sformatf("%s: write response %b", names[k], response));
      expect_register(TILE_EN, values[k], {names[k], ": TILE_EN"});
      expect_register(CTRL, 32'h1, {names[k], ": CTRL"});
    end
    axi_pulse_watch = 1'b0;
  endtask

  // A read or write is answered and held with rready or bready low across a pulse of two to four cycles that falls
  // after an aclk edge or after the clk edge between two. A new transfer is offered right after the rise, and
  // the read of CTRL shows the reset value that the pulse restored.
  task automatic test_reset_pulse_response();
    string channel_names [2] = '{"read", "write"};
    string phase_names [2] = '{"an aclk edge", "the clk edge after an aclk edge"};
    axi_pulse_watch = 1'b1;
    for (int write = 0; write < 2; write++) begin
      for (int width = 2; width <= 4; width++) begin
        for (int phase = 0; phase < 2; phase++) begin
          string name;
          int edges = 0;
          bit accepted = 1'b0;
          bit done = 1'b0;
          logic [31:0] data = 'x;
          logic [1:0] response = 2'bxx;
          name = $sformatf("%s response held, axi_rst_n low for %0d cycles from %s", channel_names[write], width,
                           phase_names[phase]);

          // answered transfer left waiting
          write_register(CTRL, 32'h0);
          aclk_step();
          @(negedge clk);
          if (write) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = TILE_EN;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h5a5;
            s_axi_wstrb = 4'hf;
          end else begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = ID;
          end
          while (edges < 20 && !(accepted && (write ? s_bvalid : s_rvalid))) begin
            aclk_step();
            edges++;
            @(negedge clk);
            if (s_awready)
              s_axi_awvalid = 1'b0;
            if (s_wready)
              s_axi_wvalid = 1'b0;
            if (s_arready)
              s_axi_arvalid = 1'b0;
            accepted = !(s_axi_awvalid || s_axi_wvalid || s_axi_arvalid);
          end
          aclk_step();
          accepted = 1'b0;
          if (!(write ? s_bvalid : s_rvalid)) begin
            fail($sformatf("%s: no response before the pulse", name));
            continue;
          end

          if (phase)
            step();
          axi_pulse(width, name);
          edges = 0;
          if (write) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = TILE_EN;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h924;
          end else begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = CTRL;
          end

          // the ready of the response rises only when the new transfer is accepted
          while (!done && edges < 40) begin
            aclk_step();
            edges++;
            if (accepted && (write ? s_bvalid && s_axi_bready : s_rvalid && s_axi_rready)) begin
              done = 1'b1;
              data = s_rdata;
              response = write ? s_bresp : s_rresp;
            end
            @(negedge clk);
            if (axi_address_cycle >= 0)
              s_axi_awvalid = 1'b0;
            if (axi_data_cycle >= 0)
              s_axi_wvalid = 1'b0;
            if (axi_read_cycle >= 0)
              s_axi_arvalid = 1'b0;
            accepted = write ? axi_address_cycle >= 0 && axi_data_cycle >= 0 : axi_read_cycle >= 0;
            if (accepted || edges >= 16) begin
              s_axi_bready = write;
              s_axi_rready = !write;
            end
          end
          @(negedge clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;

          $display("%s: %0d aclk edges low, new transfer accepted at a%0d", name, axi_low_edges,
                   !accepted ? -99 : aclk_edge(write ? axi_data_cycle : axi_read_cycle));
          if (axi_low_edges == 0)
            fail($sformatf("%s: pulse held no aclk edge", name));
          if (write && (axi_address_cycle < 0 || aclk_edge(axi_address_cycle) != 5
                        || axi_data_cycle < 0 || aclk_edge(axi_data_cycle) != 5))
            fail($sformatf("%s: AW and W not first accepted at a5", name));
          if (!write && (axi_read_cycle < 0 || aclk_edge(axi_read_cycle) != 5))
            fail($sformatf("%s: AR not first accepted at a5", name));
          if (!done)
            fail($sformatf("%s: no response to the new transfer", name));
          else if (response !== 2'b00)
            fail($sformatf("%s: response %b to the new transfer", name, response));
          else if (!write && data !== 32'h1)
            fail($sformatf("%s: CTRL reads %h, expected 00000001", name, data));
          if (write) begin
            expect_register(TILE_EN, 32'h924, {name, ": TILE_EN"});
            expect_register(CTRL, 32'h1, {name, ": CTRL"});
          end
        end
      end
    end
    axi_pulse_watch = 1'b0;
  endtask

  task automatic test_res_ready_low();
    int order[$];
    logic [31:0] data;
    longint handshake;
    load_case("random");
    make_order(order, 0, 300, 1'b0);
    fill_case(order);
    expect_register(STATUS, 32'h0, "STATUS");

    gap_percent = 20;
    res_ready_mode = 2;
    run_stream(order);
    drain();
    res_ready_mode = 0;
    $display("%0d results dropped", drops);
    if (drops == 0)
      fail("no result met res_ready low");
    expect_register(DROP_COUNT, drops, "DROP_COUNT");

    axi_read(STATUS, data);
    if (data[1] !== 1'b1)
      fail("STATUS bit 1 not set after dropped results");
    axi_write(STATUS, 32'h0, 4'hf, handshake);
    axi_read(STATUS, data);
    if (data[1] !== 1'b1)
      fail("STATUS bit 1 cleared by writing 0");
    axi_write(STATUS, 32'h2, 4'h0, handshake);
    axi_read(STATUS, data);
    if (data[1] !== 1'b1)
      fail("STATUS bit 1 cleared by a write without strobes");
    axi_write(STATUS, 32'h2, 4'h1, handshake);
    axi_read(STATUS, data);
    if (data[1] !== 1'b0)
      fail("STATUS bit 1 not cleared by writing 1");
    expect_register(DROP_COUNT, drops, "DROP_COUNT");
    expect_counters();
  endtask

  task automatic test_slot();
    int nodes[$];
    int triangles[$];
    logic [31:0] data;
    longint triangle_edge;
    int expected_stalls = 0;
    load_case("random");
    for (int i = 0; i < 400; i++) begin
      if (req_mem[i][422])
        triangles.push_back(i);
      else
        nodes.push_back(i);
    end
    begin
      int both[$];
      make_order(both, 0, 400, 1'b0);
      fill_case(both);
    end

    for (int round = 0; round < 8; round++) begin
      // single triangle
      @(negedge clk);
      offer(triangles.pop_front());
      do @(sampled); while (!s_req_fire);
      triangle_edge = cycle;
      @(negedge clk);
      offer_nothing();

      // nodes around the triangle's return slot
      while (cycle < triangle_edge + 19 - (round % 2) * 4)
        step();
      while (cycle < triangle_edge + 25) begin
        @(negedge clk);
        offer(nodes[0]);
        if (cycle + 1 == triangle_edge + 20) begin
          // the ready flag follows the kind bit within the cycle
          #(period_ns / 8.0);
          if (req_ready !== 1'b0)
            fail("req_ready high for a node whose return slot is taken");
          req_data[422] = 1'b1;
          #(period_ns / 8.0);
          if (req_ready !== 1'b1)
            fail("req_ready low for a triangle when only the node slot is taken");
          req_data[422] = 1'b0;
          #(period_ns / 8.0);
        end
        @(sampled);
        if (cycle == triangle_edge + 20) begin
          expected_stalls++;
          if (s_req_fire)
            fail("node accepted 20 cycles after a triangle");
        end else if (!s_req_fire)
          fail($sformatf("node held off %0d cycles after a triangle", cycle - triangle_edge));
        if (s_req_fire)
          void'(nodes.pop_front());
      end
      @(negedge clk);
      offer_nothing();
      drain();
    end

    $display("%0d slot stalls seen", slot_stalls);
    if (slot_stalls != expected_stalls)
      fail("bench stall count differs from the held-off cycles");
    axi_read(STATUS, data);
    if (data[2:1] !== 2'b10)
      fail($sformatf("STATUS %h, expected bit 2 only", data));
    expect_register(SLOT_STALL_COUNT, expected_stalls, "SLOT_STALL_COUNT");
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h0, "STATUS");
    expect_register(SLOT_STALL_COUNT, expected_stalls, "SLOT_STALL_COUNT");
    expect_counters();
  endtask

  task automatic test_axi();
    int order[$];
    logic [31:0] data;
    longint handshake;
    longint first_fire;
    load_case("random");

    // reset values
    expect_register(ID, 32'h52545501, "ID");
    expect_register(CTRL, 32'h1, "CTRL");
    expect_register(TILE_EN, 32'hfff, "TILE_EN");
    expect_register(STATUS, 32'h0, "STATUS");
    for (logic [11:0] address = NODE_COUNT; address <= BUBBLE_COUNT; address += 4)
      expect_register(address, 32'h0, "counter");
    expect_register(12'h028, 32'h0, "unmapped");
    expect_register(12'h100, 32'h0, "unmapped");
    expect_register(12'hffc, 32'h0, "unmapped");

    // read-only and unmapped writes
    write_register(ID, 32'h0);
    expect_register(ID, 32'h52545501, "ID");
    write_register(12'h040, 32'hffffffff);
    expect_register(12'h040, 32'h0, "unmapped");
    write_register(NODE_COUNT, 32'h1234);
    expect_register(NODE_COUNT, 32'h0, "NODE_COUNT");

    // byte strobes
    axi_write(TILE_EN, 32'h00000a5a, 4'b0001, handshake);
    expect_register(TILE_EN, 32'hf5a, "TILE_EN");
    axi_write(TILE_EN, 32'h00000300, 4'b0010, handshake);
    expect_register(TILE_EN, 32'h35a, "TILE_EN");
    axi_write(TILE_EN, 32'hffffffff, 4'b1100, handshake);
    expect_register(TILE_EN, 32'h35a, "TILE_EN");
    axi_write(TILE_EN, 32'hffffffff, 4'b1111, handshake);
    expect_register(TILE_EN, 32'hfff, "TILE_EN");
    axi_write(CTRL, 32'h0, 4'b0000, handshake);
    expect_register(CTRL, 32'h1, "CTRL");
    axi_write(CTRL, 32'hfffffffd, 4'b1111, handshake);
    expect_register(CTRL, 32'h1, "CTRL");

    make_order(order, 0, 700, 1'b0);
    fill_case(order);
    expect_register(FILL_COUNT, entries_written, "FILL_COUNT");

    // CTRL.enable holds requests off from the second cycle after the write
    make_order(order, 0, 150, 1'b0);
    fork
      run_stream(order);
      begin
        wait (node_accepted + triangle_accepted >= 40);
        axi_write(CTRL, 32'h0, 4'hf, handshake);
        wait_cycles(60);
        if (due_word.size() != 0)
          fail("results outstanding after 60 cycles");
        expect_register(CTRL, 32'h0, "CTRL");
        first_fire = fire_cycles.size();
        axi_write(CTRL, 32'h1, 4'hf, handshake);
        wait_cycles(4);
        if (fire_cycles.size() == first_fire || fire_cycles[first_fire] != handshake + 2)
          fail("request not accepted in the second cycle after CTRL.enable was set");
      end
    join
    drain();

    // tile subsets, switched during traffic
    make_order(order, 150, 550, 1'b0);
    write_register(TILE_EN, 32'h924);
    gap_percent = 10;
    res_ready_mode = 1;
    fork
      run_stream(order);
      begin
        wait (node_accepted + triangle_accepted >= 300);
        write_register(TILE_EN, 32'h00f);
        wait (node_accepted + triangle_accepted >= 450);
        write_register(TILE_EN, 32'hff0);
        wait (node_accepted + triangle_accepted >= 600);
        write_register(TILE_EN, 32'hfff);
      end
    join
    drain();
    res_ready_mode = 0;
    expect_register(TILE_EN, 32'hfff, "TILE_EN");
    expect_counters();

    // counter clear
    write_register(CTRL, 32'h3);
    wait_cycles(4);
    expect_register(CTRL, 32'h1, "CTRL");
    clear_mirrors();
    expect_counters();
    expect_register(SLOT_STALL_COUNT, 32'h0, "SLOT_STALL_COUNT");

    test_tile_subsets();
    test_write_phases();
  endtask

  // WRITE PHASES
  // Address and data of a write may come in either order, and a response may wait for bready.
  task automatic test_write_phases();
    int responses = 0;

    axi_write_split(TILE_EN, 32'h5a5, 4'b0011, 3);
    expect_register(TILE_EN, 32'h5a5, "TILE_EN after an address-first write");
    axi_write_split(TILE_EN, 32'hfffff0f0, 4'b0001, -3);
    expect_register(TILE_EN, 32'h5f0, "TILE_EN after a data-first write");
    axi_write_split(TILE_EN, 32'h00000a0f, 4'b0010, -1);
    expect_register(TILE_EN, 32'haf0, "TILE_EN after a data-first write of the upper byte");

    // second write waits behind an unanswered response, then each write gets its own response
    s_axi_awaddr = TILE_EN;
    fork
      axi_send_address(TILE_EN);
      axi_send_data(32'h0f0, 4'hf);
    join
    fork
      axi_send_address(TILE_EN);
      axi_send_data(32'hf0f, 4'hf);
    join
    repeat (3)
      aclk_step();
    for (int wait_count = 0; wait_count < 12; wait_count++) begin
      aclk_step();
      if (wait_count == 0 && !s_bvalid)
        fail("no write response while bready is low");
      @(negedge clk);
      s_axi_bready = 1'b1;
      aclk_step();
      if (s_bvalid) begin
        responses++;
        if (s_bresp !== 2'b00)
          fail($sformatf("write response %b", s_bresp));
      end
      @(negedge clk);
      s_axi_bready = 1'b0;
    end
    if (responses != 2)
      fail($sformatf("%0d write responses for two writes", responses));
    expect_register(TILE_EN, 32'hf0f, "TILE_EN after two writes behind one response");
    write_register(TILE_EN, 32'hfff);

    // counter clear with the data phase first
    if (node_accepted == 0 || triangle_accepted == 0)
      fail("no traffic counted before the clear");
    axi_write_split(CTRL, 32'h3, 4'b0001, -2);
    clear_mirrors();
    expect_counters();
    expect_register(CTRL, 32'h1, "CTRL");
  endtask

  // TILE SUBSETS
  // The arith set holds 1200 nodes and then 600 triangles.
  localparam int ARITH_NODES = 1200;
  localparam int ARITH_TRIANGLES = 600;

  function automatic int arith_node(input int number);
    return number % ARITH_NODES;
  endfunction

  function automatic int arith_triangle(input int number);
    return ARITH_NODES + number % ARITH_TRIANGLES;
  endfunction

  // A first triangle on tile (row, column) while it is the only tile on, then every tile on except the rest of
  // that column. A second triangle 15 cycles later goes to another tile, and a node follows it, or with
  // second = 0 comes alone 16 cycles after the first. The node's box for that column must go to the busy tile.
  task automatic busy_column_node(input int row, input int column, input bit second, inout int number);
    longint first;
    longint handshake;
    int tile;
    tile = 4 * row + column;
    write_register(TILE_EN, 32'h1 << tile);
    wait_cycles(2);

    @(negedge clk);
    offer(arith_triangle(number++));
    do @(sampled); while (!s_req_fire);
    first = cycle;
    @(negedge clk);
    offer_nothing();
    axi_write(TILE_EN, (32'hfff & ~(32'h111 << column)) | (32'h1 << tile), 4'hf, handshake);
    if (handshake + 2 > first + 14)
      fail("TILE_EN write too slow for the busy-column case");
    while (cycle < first + 14)
      step();

    if (second) begin
      @(negedge clk);
      offer(arith_triangle(number++));
      @(sampled);
      if (!s_req_fire)
        fail($sformatf("tile %0d: second triangle not accepted 15 cycles after the first", tile));
    end else
      step();
    @(negedge clk);
    offer(arith_node(number++));
    @(sampled);
    if (!s_req_fire)
      fail($sformatf("tile %0d: node not accepted 16 cycles after a triangle on its column's only tile", tile));
    @(negedge clk);
    offer_nothing();
    drain();
  endtask

  task automatic test_tile_subsets();
    int order[$];
    int number = 0;
    int patterns[$] = '{'h8e1, 'h4d2, 'h2b4, 'h178, 'h1e8, 'hf0f, 'h0ff, 'hff0};
    load_case("arith");
    fill_case(order);
    write_register(STATUS, 32'h6);

    // node with one column fully busy, alone and right after a triangle
    for (int tile = 0; tile < 12; tile++) begin
      busy_column_node(tile / 4, tile % 4, 1'b0, number);
      busy_column_node(tile / 4, tile % 4, 1'b1, number);
    end

    // mixed traffic on sparse tile sets
    gap_percent = 30;
    foreach (patterns[k]) begin
      write_register(TILE_EN, patterns[k]);
      order = {};
      for (int i = 0; i < 120; i++) begin
        if ($urandom_range(2) == 0)
          order.push_back(arith_triangle(number));
        else
          order.push_back(arith_node(number));
        number++;
      end
      run_stream(order);
      drain();
    end
    gap_percent = 0;

    // every case through every row at full rate, boxes first
    for (int row = 0; row < 3; row++) begin
      write_register(TILE_EN, 32'h00f << (4 * row));
      order = {};
      for (int i = 0; i < ARITH_NODES + ARITH_TRIANGLES; i++)
        order.push_back(i);
      run_stream(order);
      drain();
    end
    write_register(TILE_EN, 32'hfff);
    expect_counters();

    // triangles held off by busy tiles are no slot stalls
    $display("%0d slot stalls seen on tile subsets", slot_stalls);
    expect_register(SLOT_STALL_COUNT, slot_stalls, "SLOT_STALL_COUNT");
    expect_register(STATUS, slot_stalls > 0 ? 32'h4 : 32'h0, "STATUS");
  endtask

  // MAIN
  initial begin
    forget_writes();
    foreach (dependent_old[store, entry]) begin
      dependent_old[store][entry] = 0;
      dependent_new[store][entry] = 0;
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clock %.3f ns", test_name, period_ns);
    if (test_name == "workload")
      max_cycles = 30000;
    power_on();

    case (test_name)
      "workload": test_workload();
      "random": test_case_set("random", 2048);
      "corners": test_case_set("corners", 200);
      "grazing": test_case_set("grazing", 1100);
      "fill_traffic": test_fill_traffic();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_fill": test_reset_fill();
      "reset_pulse": begin
        test_reset_fill();
        test_reset_pulse_core();
        test_reset_pulse_axi();
        test_reset_pulse_response();
      end
      "res_ready_low": test_res_ready_low();
      "slot": test_slot();
      "axi": test_axi();
      "spacing": test_spacing();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    finish_run();
  end

endmodule
