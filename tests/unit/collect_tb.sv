`timescale 1ns/10ps

module collect_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         issue_node;
  logic         issue_triangle;
  logic [15:0]  issue_tag;
  logic [7:0]   issue_index;
  logic [11:0]  issue_place;
  logic [31:0]  triangle_id;
  logic [11:0]  tr_valid;
  logic [779:0] tr_data;
  logic         link_read;
  logic [7:0]   link_read_index;
  logic [127:0] link_read_data;
  logic         res_valid;
  logic [287:0] res_data;
  logic         res_ready;
  logic         dropped;

  always #0.5 clk = ~clk;

  rtu_collect dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .issue_node      (issue_node),
    .issue_triangle  (issue_triangle),
    .issue_tag       (issue_tag),
    .issue_index     (issue_index),
    .issue_place     (issue_place),
    .triangle_id     (triangle_id),
    .tr_valid        (tr_valid),
    .tr_data         (tr_data),
    .link_read       (link_read),
    .link_read_index (link_read_index),
    .link_read_data  (link_read_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .dropped         (dropped)
  );

  // LINK SRAM
  // Read data is valid the cycle after link_read and is noise otherwise.
  logic [127:0] links [256];
  logic         link_pending = 1'b0;
  logic [7:0]   link_address;

  always @(posedge clk) begin
    link_pending <= link_read;
    link_address <= link_read_index;
  end

  // STIMULUS AND CHECK
  int stimulus_file;
  int expect_file;
  int cycle = 0;
  int results = 0;
  int drops = 0;
  int reads = 0;
  int errors = 0;
  logic         next_reset;
  logic         next_node;
  logic         next_triangle;
  logic [15:0]  next_tag;
  logic [7:0]   next_index;
  logic [11:0]  next_place;
  logic [31:0]  next_id;
  logic [11:0]  next_valid;
  logic [779:0] next_data;
  logic         next_ready;
  logic         want_valid;
  logic [287:0] want_data;
  logic         want_dropped;
  logic         want_read;
  logic [7:0]   want_index;
  string        path;

  task automatic report(input string what);
    errors++;
    if (errors <= 10)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    stimulus_file = $fopen(path, "r");
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect");
    expect_file = $fopen(path, "r");
    if (!$value$plusargs("links=%s", path)) $fatal(1, "no +links");
    $readmemh(path, links);
    if (stimulus_file == 0 || expect_file == 0) $fatal(1, "cannot open vectors");
    rst = 1'b1;
    issue_node = 1'b0;
    issue_triangle = 1'b0;
    issue_tag = '0;
    issue_index = '0;
    issue_place = '0;
    triangle_id = '0;
    tr_valid = '0;
    tr_data = '0;
    res_ready = 1'b1;
    link_read_data = '0;

    while ($fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h\n", next_reset, next_node, next_triangle, next_tag,
                   next_index, next_place, next_id, next_valid, next_data, next_ready) == 10) begin
      if ($fscanf(expect_file, "%h %h %h %h %h\n", want_valid, want_data, want_dropped, want_read, want_index) != 5)
        $fatal(1, "expect file short at cycle %0d", cycle);
      @(negedge clk);
      rst = next_reset;
      issue_node = next_node;
      issue_triangle = next_triangle;
      issue_tag = next_tag;
      issue_index = next_index;
      issue_place = next_place;
      triangle_id = next_id;
      tr_valid = next_valid;
      tr_data = next_data;
      res_ready = next_ready;
      link_read_data = link_pending ? links[link_address] : {$urandom, $urandom, $urandom, $urandom};
      #0.1;

      if (res_valid !== want_valid)
        report($sformatf("res_valid %b, expected %b", res_valid, want_valid));
      else if (want_valid && res_data !== want_data)
        report($sformatf("res_data\n  got      %h\n  expected %h", res_data, want_data));
      if (dropped !== want_dropped)
        report($sformatf("dropped %b, expected %b", dropped, want_dropped));
      if (link_read !== want_read)
        report($sformatf("link_read %b, expected %b", link_read, want_read));
      else if (want_read && link_read_index !== want_index)
        report($sformatf("link_read_index %h, expected %h", link_read_index, want_index));

      results += int'(want_valid);
      drops += int'(want_dropped);
      reads += int'(want_read);
      cycle++;
    end

    $display("rtu_collect: %0d cycles, %0d results, %0d dropped, %0d link reads, %0d mismatches",
             cycle, results, drops, reads, errors);
    if (errors == 0 && results > 0 && drops > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
