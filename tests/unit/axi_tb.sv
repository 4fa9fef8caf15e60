`timescale 1ns/10ps

module axi_tb;
  import rtu_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] TILE_EN = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] COUNT_BASE = 12'h010;
  localparam int NODE = 0;
  localparam int TRIANGLE = 1;
  localparam int DROP = 2;
  localparam int SLOT_STALL = 3;
  localparam int FILL = 4;
  localparam int BUBBLE = 5;

  logic        clk = 1'b0;
  logic        axi_clk_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        aclk;
  logic        rst;
  logic        axi_rst;
  logic        axi_hold;
  logic        axi_seen;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [COUNTERS-1:0] events = '0;
  logic        enable;
  logic [TILES-1:0] tile_enable;

  // CLOCKS AND RESETS
  // axi_clk_en is high in every second clk cycle, so aclk rises on every second clk edge.
  always #0.5 clk = ~clk;

  always @(posedge clk)
    axi_clk_en <= !axi_clk_en;

  rtu_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (1'b0),
    .clk_gated   (aclk)
  );

  rtu_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst),
    .hold   (),
    .seen   ()
  );

  rtu_reset_sync u_axi_reset (
    .clk    (aclk),
    .arst_n (axi_rst_n),
    .rst    (axi_rst),
    .hold   (axi_hold),
    .seen   (axi_seen)
  );

  rtu_axi dut (
    .clk              (clk),
    .aclk             (aclk),
    .rst              (rst),
    .axi_rst          (axi_rst),
    .axi_hold         (axi_hold),
    .axi_seen         (axi_seen),
    .scan_en          (1'b0),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_awaddr     (awaddr),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_bresp      (bresp),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_araddr     (araddr),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .count_node       (events[NODE]),
    .count_triangle   (events[TRIANGLE]),
    .count_drop       (events[DROP]),
    .count_slot_stall (events[SLOT_STALL]),
    .count_fill       (events[FILL]),
    .count_bubble     (events[BUBBLE]),
    .enable           (enable),
    .tile_enable      (tile_enable)
  );

  // CHECK BOOKKEEPING
  int checks = 0;
  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] want);
    checks++;
    if (seen !== want) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s is %h, expected %h", $time, what, seen, want);
    end
  endtask

  // EDGE COUNT
  int edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // HANDSHAKE MONITOR
  // Everything is sampled at the falling clk edge just before an aclk edge, where inputs and outputs are settled,
  // and the result is read by the master at the falling edge just after the aclk edge.
  logic        aw_done = 1'b0;
  logic        w_done = 1'b0;
  logic        b_done = 1'b0;
  logic        ar_done = 1'b0;
  logic        r_done = 1'b0;
  logic [31:0] read_data;
  int          ar_edge;
  int          writes_seen = 0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic        last_axi_hold = 1'b0;

  always @(negedge clk) begin
    if (axi_clk_en) begin
      aw_done = awvalid & awready;
      w_done = wvalid & wready;
      b_done = bvalid & bready;
      ar_done = arvalid & arready;
      r_done = rvalid & rready;
      if (ar_done)
        ar_edge = edges + 1;
      if (r_done) begin
        read_data = rdata;
        check("rresp", {30'd0, rresp}, 32'd0);
      end
      if (b_done) begin
        writes_seen++;
        check("bresp", {30'd0, bresp}, 32'd0);
      end
      if ((rst || axi_hold) && (awready || wready || arready))
        check("readies in reset", {29'd0, awready, wready, arready}, 32'd0);
      if (last_bvalid && !last_bready && !last_axi_hold && !axi_hold)
        check("bvalid held", {31'd0, bvalid}, 32'd1);
      if (last_rvalid && !last_rready && !last_axi_hold && !axi_hold) begin
        check("rvalid held", {31'd0, rvalid}, 32'd1);
        check("rdata held", rdata, last_rdata);
      end
      last_bvalid = bvalid;
      last_bready = bready;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rdata = rdata;
      last_axi_hold = axi_hold;
    end
  end

  // RESET RELEASE EDGES
  int   rst_release_edge;
  int   axi_rst_release_edge;
  int   ready_rise_edge;
  logic rst_aclk_edge;
  logic last_rst = 1'b1;
  logic last_axi_rst_any = 1'b1;
  logic last_ready = 1'b0;

  always @(negedge clk) begin
    if (last_rst && !rst) begin
      rst_release_edge = edges;
      rst_aclk_edge = !axi_clk_en;
    end
    if (last_axi_rst_any && !axi_rst)
      axi_rst_release_edge = edges;
    if (!last_ready && (awready || wready || arready))
      ready_rise_edge = edges;
    last_rst = rst;
    last_axi_rst_any = axi_rst;
    last_ready = awready | wready | arready;
  end

  task automatic report_release(input string what);
    string kind;
    kind = rst_aclk_edge ? "an aclk edge" : "between aclk edges";
    $display("%s: released at edge %0d (%s), readies high from edge +%0d, read accepted at edge +%0d",
             what, rst_release_edge, kind, ready_rise_edge - rst_release_edge, ar_edge - rst_release_edge);
  endtask

  // MASTER
  // Every task starts and ends at a falling clk edge just after an aclk edge.
  task automatic tick();
    do
      @(negedge clk);
    while (axi_clk_en);
  endtask

  task automatic align();
    @(negedge clk);
    while (axi_clk_en)
      @(negedge clk);
  endtask

  task automatic send_aw(input logic [11:0] addr, input int delay);
    repeat (delay)
      tick();
    awvalid = 1'b1;
    awaddr = addr;
    do
      tick();
    while (!aw_done);
    awvalid = 1'b0;
    awaddr = 12'hFFC;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay)
      tick();
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    do
      tick();
    while (!w_done);
    wvalid = 1'b0;
    wdata = 32'hFFFF_FFFF;
    wstrb = 4'hF;
  endtask

  // A negative delay keeps bready high throughout.
  task automatic take_b(input int delay);
    if (delay >= 0) begin
      while (!bvalid)
        tick();
      repeat (delay)
        tick();
    end
    bready = 1'b1;
    do
      tick();
    while (!b_done);
    bready = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr, input int delay);
    repeat (delay)
      tick();
    arvalid = 1'b1;
    araddr = addr;
    do
      tick();
    while (!ar_done);
    arvalid = 1'b0;
    araddr = 12'hFFC;
  endtask

  task automatic take_r(input int delay);
    if (delay >= 0) begin
      while (!rvalid)
        tick();
      repeat (delay)
        tick();
    end
    rready = 1'b1;
    do
      tick();
    while (!r_done);
    rready = 1'b0;
  endtask

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order = 0, input int gap = 0, input int b_delay = -1);
    fork
      send_aw(addr, order == 2 ? gap : 0);
      send_w(data, strb, order == 1 ? gap : 0);
      take_b(b_delay);
    join
  endtask

  task automatic expect_reg(input string what, input logic [11:0] addr, input logic [31:0] want,
                            input int r_delay = -1);
    fork
      send_ar(addr, 0);
      take_r(r_delay);
    join
    check(what, read_data, want);
  endtask

  // EVENTS AND EXPECTED COUNTS
  logic [31:0] expected [COUNTERS] = '{default: 32'd0};

  task automatic pulse(input logic [COUNTERS-1:0] mask, input int cycles);
    events = mask;
    repeat (cycles)
      @(negedge clk);
    events = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (mask[i])
        expected[i] += cycles;
    end
  endtask

  task automatic expect_counts(input string what);
    for (int i = 0; i < COUNTERS; i++)
      expect_reg($sformatf("%s count %0d", what, i), COUNT_BASE + 12'(4 * i), expected[i]);
  endtask

  task automatic clear_expected();
    for (int i = 0; i < COUNTERS; i++)
      expected[i] = '0;
  endtask

  // TEST STATE
  int start;
  int first_write;

  // POWER-ON RESET
  task automatic power_on();
    // The AXI reset ends first, and a read waits through the rest of the core reset.
    repeat (20)
      @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (10)
      @(negedge clk);
    align();
    arvalid = 1'b1;
    araddr = ID;
    repeat (10)
      tick();
    check("arready in core reset", {31'd0, arready}, 32'd0);
    #0.2 rst_n = 1'b1;
    fork
      send_ar(ID, 0);
      take_r(-1);
    join
    check("ID read after power-on", read_data, 32'h5254_5501);
    check("power-on: readies rise at core reset release", ready_rise_edge - rst_release_edge, 0);
    check("power-on: read accepted at first aclk edge", ar_edge - rst_release_edge, rst_aclk_edge ? 2 : 1);
    report_release("power-on core reset");
  endtask

  // RESET VALUES
  task automatic reset_values();
    check("enable after reset", {31'd0, enable}, 32'd1);
    check("tile_enable after reset", {20'd0, tile_enable}, 32'hFFF);
    expect_reg("ID", ID, 32'h5254_5501);
    expect_reg("CTRL reset", CTRL, 32'h1);
    expect_reg("TILE_EN reset", TILE_EN, 32'hFFF);
    expect_reg("STATUS reset", STATUS, 32'h0);
    expect_counts("reset");
    expect_reg("unmapped 0x028", 12'h028, 32'h0);
    expect_reg("unmapped 0x100", 12'h100, 32'h0);
    expect_reg("unmapped 0xFFC", 12'hFFC, 32'h0);
  endtask

  // BYTE STROBES
  task automatic byte_strobes();
    write_reg(TILE_EN, 32'h0000_0A5A, 4'b0001);
    check("tile_enable byte 0", {20'd0, tile_enable}, 32'hF5A);
    expect_reg("TILE_EN byte 0", TILE_EN, 32'hF5A);
    write_reg(TILE_EN, 32'h0000_0300, 4'b0010);
    check("tile_enable byte 1", {20'd0, tile_enable}, 32'h35A);
    write_reg(TILE_EN, 32'hFFFF_FFFF, 4'b1100);
    check("tile_enable upper bytes", {20'd0, tile_enable}, 32'h35A);
    write_reg(TILE_EN, 32'hFFFF_F0F0, 4'b0011);
    expect_reg("TILE_EN two bytes", TILE_EN, 32'h0F0);
    check("tile_enable two bytes", {20'd0, tile_enable}, 32'h0F0);
    write_reg(CTRL, 32'h0, 4'b1110);
    check("enable kept by strobe", {31'd0, enable}, 32'd1);
    write_reg(CTRL, 32'hFFFF_FFFE, 4'b1111);
    check("enable written 0", {31'd0, enable}, 32'd0);
    expect_reg("CTRL 0", CTRL, 32'h0);
    write_reg(CTRL, 32'h1, 4'b0001);
    check("enable written 1", {31'd0, enable}, 32'd1);
    write_reg(ID, 32'h0, 4'b1111);
    write_reg(12'h040, 32'hFFFF_FFFF, 4'b1111);
    expect_reg("ID after write", ID, 32'h5254_5501);
    expect_reg("TILE_EN after unmapped write", TILE_EN, 32'h0F0);
    expect_reg("unmapped after write", 12'h040, 32'h0);

    // The register changes at the aclk edge of the write handshake.
    awvalid = 1'b1;
    awaddr = TILE_EN;
    wvalid = 1'b1;
    wdata = 32'h0000_0ABC;
    wstrb = 4'b0011;
    bready = 1'b1;
    check("tile_enable before handshake", {20'd0, tile_enable}, 32'h0F0);
    tick();
    check("write handshake in one cycle", {30'd0, aw_done, w_done}, 32'h3);
    check("tile_enable at handshake edge", {20'd0, tile_enable}, 32'hABC);
    awvalid = 1'b0;
    wvalid = 1'b0;
    tick();
    check("response after one cycle", {31'd0, b_done}, 32'd1);
    bready = 1'b0;
  endtask

  // COUNTERS
  task automatic counters();
    pulse(6'b000001, 5);
    align();
    pulse(6'b000011, 3);
    pulse(6'b111111, 2);
    repeat (3)
      @(negedge clk);
    pulse(6'b000100, 1);
    @(negedge clk);
    pulse(6'b001000, 1);
    pulse(6'b010000, 1);
    pulse(6'b100000, 1);
    pulse(6'b100000, 1);
    for (int i = 0; i < 4; i++) begin
      pulse(6'b010010, 1);
      @(negedge clk);
    end
    align();
    check("node count", expected[NODE], 32'd10);
    expect_counts("events");
    write_reg(COUNT_BASE, 32'h0, 4'b1111);
    expect_reg("counter read only", COUNT_BASE, expected[NODE]);
  endtask

  // STICKY FLAGS
  task automatic sticky_flags();
    expect_reg("STATUS both set", STATUS, 32'h6);
    write_reg(STATUS, 32'h2, 4'b1111);
    expect_reg("STATUS drop cleared", STATUS, 32'h4);
    write_reg(STATUS, 32'h0, 4'b1111);
    expect_reg("STATUS zero write", STATUS, 32'h4);
    write_reg(STATUS, 32'h4, 4'b1110);
    expect_reg("STATUS without strobe", STATUS, 32'h4);
    write_reg(STATUS, 32'h4, 4'b0001);
    expect_reg("STATUS stall cleared", STATUS, 32'h0);
    pulse(6'b000100, 1);
    align();
    expect_reg("STATUS drop again", STATUS, 32'h2);
    write_reg(STATUS, 32'hFFFF_FFFF, 4'b1111);
    expect_reg("STATUS all ones", STATUS, 32'h0);
  endtask

  // COUNTER CLEAR
  task automatic counter_clear();
    write_reg(CTRL, 32'h2, 4'b1110);
    expect_counts("clear without strobe");
    write_reg(CTRL, 32'h3, 4'b0001);
    clear_expected();
    expect_counts("cleared");
    expect_reg("CTRL clear reads 0", CTRL, 32'h1);
    check("enable kept by clear", {31'd0, enable}, 32'd1);
    pulse(6'b001001, 2);
    align();
    expect_counts("after clear");

    // An event in the cycle before the clear is cleared, and one in the cycle of the clear is counted.
    // The sticky flag cleared in the same cycle as a new event stays set.
    pulse(6'b001000, 1);
    align();
    write_reg(STATUS, 32'h4, 4'b0001);
    awvalid = 1'b1;
    awaddr = CTRL;
    wvalid = 1'b1;
    wdata = 32'h3;
    wstrb = 4'b0001;
    bready = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check("clear handshake", {30'd0, aw_done, w_done}, 32'h3);
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge clk);
    events = 6'b000001;
    @(negedge clk);
    events = 6'b000001;
    @(negedge clk);
    events = '0;
    tick();
    bready = 1'b0;
    expect_reg("count in clear cycle", COUNT_BASE, 32'd1);
    awvalid = 1'b1;
    awaddr = STATUS;
    wvalid = 1'b1;
    wdata = 32'h4;
    wstrb = 4'b0001;
    bready = 1'b1;
    tick();
    check("status clear handshake", {30'd0, aw_done, w_done}, 32'h3);
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    events = 6'b001000;
    @(negedge clk);
    events = '0;
    tick();
    bready = 1'b0;
    expect_reg("stall flag set in clear cycle", STATUS, 32'h4);
    write_reg(STATUS, 32'h4, 4'b0001);
    write_reg(CTRL, 32'h3, 4'b0001);
    clear_expected();
  endtask

  // CHANNEL ORDER AND RESPONSE STALLS
  task automatic channel_order();
    write_reg(TILE_EN, 32'h111, 4'b0011, 1, 3, -1);
    expect_reg("address first", TILE_EN, 32'h111);
    write_reg(TILE_EN, 32'h222, 4'b0011, 2, 3, -1);
    expect_reg("data first", TILE_EN, 32'h222);
    write_reg(TILE_EN, 32'h333, 4'b0011, 1, 1, 4);
    expect_reg("address first, bready low", TILE_EN, 32'h333);
    write_reg(TILE_EN, 32'h444, 4'b0011, 2, 2, 5);
    expect_reg("data first, bready low", TILE_EN, 32'h444, 5);
    write_reg(TILE_EN, 32'h555, 4'b0011, 0, 0, 6);
    expect_reg("together, rready low", TILE_EN, 32'h555, 3);

    // A second write is taken in while the first response is stalled.
    first_write = writes_seen;
    fork
      begin
        send_aw(TILE_EN, 0);
        send_aw(CTRL, 0);
      end
      begin
        send_w(32'h666, 4'b0011, 0);
        send_w(32'h0, 4'b0001, 2);
      end
      begin
        while (!bvalid)
          tick();
        repeat (6)
          tick();
        check("first write done", {20'd0, tile_enable}, 32'h666);
        check("second write held", {31'd0, enable}, 32'd1);
        check("second write taken in", {30'd0, awready, wready}, 32'd0);
        take_b(0);
        take_b(0);
      end
    join
    check("two responses", writes_seen - first_write, 2);
    check("enable after second write", {31'd0, enable}, 32'd0);
    write_reg(CTRL, 32'h1, 4'b0001);

    // The read data is taken at the address handshake and held while rready is low.
    pulse(6'b000001, 4);
    align();
    fork
      send_ar(COUNT_BASE, 0);
      take_r(6);
      begin
        tick();
        pulse(6'b000001, 3);
      end
    join
    check("read data held", read_data, expected[NODE] - 3);
    expect_reg("count after held read", COUNT_BASE, expected[NODE]);
  endtask

  // BACK-TO-BACK TRANSFERS
  task automatic back_to_back();
    start = edges;
    first_write = writes_seen;
    fork
      begin
        send_aw(TILE_EN, 0);
        send_aw(CTRL, 0);
        send_aw(TILE_EN, 0);
        send_aw(STATUS, 0);
        send_aw(TILE_EN, 0);
      end
      begin
        send_w(32'h0AA, 4'b0011, 0);
        send_w(32'h0, 4'b0001, 0);
        send_w(32'h0BB, 4'b0011, 0);
        send_w(32'h6, 4'b0001, 0);
        send_w(32'h7CC, 4'b0011, 0);
      end
      begin
        bready = 1'b1;
        while (writes_seen - first_write < 5) begin
          tick();
        end
      end
    join
    bready = 1'b0;
    check("five writes in six aclk cycles", (edges - start) / 2, 6);
    check("tile_enable after write burst", {20'd0, tile_enable}, 32'h7CC);
    check("enable after write burst", {31'd0, enable}, 32'd0);
    write_reg(CTRL, 32'h1, 4'b0001);
    start = edges;
    fork
      begin
        send_ar(TILE_EN, 0);
        send_ar(ID, 0);
        send_ar(COUNT_BASE, 0);
        send_ar(CTRL, 0);
      end
      begin
        take_r(-1);
        check("burst read 0", read_data, 32'h7CC);
        take_r(-1);
        check("burst read 1", read_data, 32'h5254_5501);
        take_r(-1);
        check("burst read 2", read_data, expected[NODE]);
        take_r(-1);
        check("burst read 3", read_data, 32'h1);
      end
    join
    check("four reads in eight aclk cycles", (edges - start) / 2, 8);
  endtask

  // CORE RESET IN MID TRAFFIC
  task automatic core_reset();
    // Run twice so that the reset ends once on an aclk edge and once between aclk edges.
    for (int phase = 0; phase < 2; phase++) begin
      write_reg(CTRL, 32'h0, 4'b0001);
      write_reg(TILE_EN, 32'h0F0, 4'b0011);
      pulse(6'b111111, 3);
      align();
      expect_reg("STATUS before core reset", STATUS, 32'h6);
      awvalid = 1'b1;
      awaddr = TILE_EN;
      tick();
      check("address taken before core reset", {31'd0, aw_done}, 32'd1);
      awvalid = 1'b0;
      #0.2 rst_n = 1'b0;
      align();
      while (!rst)
        tick();
      wvalid = 1'b1;
      wdata = 32'h00F;
      wstrb = 4'b0011;
      arvalid = 1'b1;
      araddr = TILE_EN;
      pulse(6'b111111, 4);
      repeat (8)
        tick();
      check("enable kept in core reset", {31'd0, enable}, 32'd0);
      check("tile_enable kept in core reset", {20'd0, tile_enable}, 32'h0F0);
      check("wready in core reset", {31'd0, wready}, 32'd0);
      check("arready in core reset", {31'd0, arready}, 32'd0);
      if (phase == 1)
        @(negedge clk);
      #0.2 rst_n = 1'b1;
      fork
        begin
          do
            tick();
          while (!w_done);
          wvalid = 1'b0;
        end
        send_ar(TILE_EN, 0);
        take_r(-1);
        take_b(-1);
      join
      check("read in first cycle after core reset", read_data, 32'h0F0);
      check("core reset: readies rise at release", ready_rise_edge - rst_release_edge, 0);
      check("core reset: read accepted at first aclk edge", ar_edge - rst_release_edge, rst_aclk_edge ? 2 : 1);
      report_release($sformatf("core reset %0d", phase));
      clear_expected();
      expect_reg("write held over core reset", TILE_EN, 32'h00F);
      expect_reg("CTRL kept by core reset", CTRL, 32'h0);
      expect_reg("STATUS after core reset", STATUS, 32'h0);
      expect_counts("core reset");
      write_reg(CTRL, 32'h1, 4'b0001);
    end
  endtask

  // AXI RESET IN MID TRAFFIC
  task automatic axi_reset();
    // Counters keep counting through it, and an open write and an unanswered read are dropped.
    // The counter and flag clears written first must not be repeated by the reset.
    write_reg(CTRL, 32'h2, 4'b0001);
    write_reg(STATUS, 32'h6, 4'b0001);
    write_reg(TILE_EN, 32'h0F0, 4'b0011);
    pulse(6'b001111, 2);
    align();
    awvalid = 1'b1;
    awaddr = TILE_EN;
    arvalid = 1'b1;
    araddr = ID;
    tick();
    check("open write and read", {30'd0, aw_done, ar_done}, 32'h3);
    awvalid = 1'b0;
    arvalid = 1'b0;
    tick();
    check("rvalid before AXI reset", {31'd0, rvalid}, 32'd1);
    #0.3 axi_rst_n = 1'b0;
    @(negedge clk);
    fork
      for (int i = 0; i < 8; i++) begin
        pulse(6'b110001, 1);
        repeat (2)
          @(negedge clk);
      end
      begin
        align();
        while (!axi_rst)
          tick();
        arvalid = 1'b1;
        araddr = COUNT_BASE + 12'h010;
        repeat (16)
          tick();
      end
    join
    align();
    check("enable restored in AXI reset", {31'd0, enable}, 32'd1);
    check("tile_enable restored in AXI reset", {20'd0, tile_enable}, 32'hFFF);
    check("valids dropped in AXI reset", {30'd0, bvalid, rvalid}, 32'd0);
    check("arready in AXI reset", {31'd0, arready}, 32'd0);
    #0.3 axi_rst_n = 1'b1;
    check("fill events during AXI reset", expected[FILL], 32'd8);
    fork
      send_ar(COUNT_BASE + 12'h010, 0);
      take_r(-1);
    join
    check("read in first cycle after AXI reset", read_data, expected[FILL]);
    check("AXI reset: readies rise at release", ready_rise_edge - axi_rst_release_edge, 0);
    check("AXI reset: read accepted at first aclk edge", ar_edge - axi_rst_release_edge, 2);
    $display("AXI reset: released at aclk edge %0d, readies high from edge +%0d, read accepted at edge +%0d",
             axi_rst_release_edge, ready_rise_edge - axi_rst_release_edge, ar_edge - axi_rst_release_edge);
    expect_reg("CTRL after AXI reset", CTRL, 32'h1);
    expect_reg("TILE_EN after AXI reset", TILE_EN, 32'hFFF);
    expect_reg("STATUS kept by AXI reset", STATUS, 32'h6);
    expect_counts("AXI reset");
    check("no response for the open write", {31'd0, bvalid}, 32'd0);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    power_on();
    reset_values();
    byte_strobes();
    counters();
    sticky_flags();
    counter_clear();
    channel_order();
    back_to_back();
    core_reset();
    axi_reset();

    $display("rtu_axi: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 100)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("rtu_axi: time-out after %0d checks, %0d errors", checks, errors);
    $display("FAIL");
    $finish;
  end

endmodule
