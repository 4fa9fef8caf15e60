`timescale 1ns/10ps

module tile_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         bc_issue;
  logic         bc_kind;
  logic [223:0] bc_ray;
  logic [287:0] bc_lane;
  logic         tr_valid;
  logic [64:0]  tr_data;
  logic [3:0]   scan_out;

  always #0.5 clk = ~clk;

  rtu_tile dut (
    .clk      (clk),
    .rst      (rst),
    .bc_issue (bc_issue),
    .bc_kind  (bc_kind),
    .bc_ray   (bc_ray),
    .bc_lane  (bc_lane),
    .tr_valid (tr_valid),
    .tr_data  (tr_data),
    .scan_en  (1'b0),
    .scan_in  (4'b0),
    .scan_out (scan_out)
  );

  // STIMULUS AND CHECK
  int stimulus_file;
  int expect_file;
  int cycle = 0;
  int beats = 0;
  int errors = 0;
  logic         next_reset;
  logic         next_issue;
  logic         next_kind;
  logic [223:0] next_ray;
  logic [287:0] next_lane;
  logic         want_valid;
  logic [64:0]  want_data;
  string        path;

  initial begin
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    stimulus_file = $fopen(path, "r");
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect");
    expect_file = $fopen(path, "r");
    if (stimulus_file == 0 || expect_file == 0) $fatal(1, "cannot open vectors");
    rst = 1'b1;
    bc_issue = 1'b0;
    bc_kind = 1'b0;
    bc_ray = '0;
    bc_lane = '0;
    while ($fscanf(expect_file, "%h %h\n", want_valid, want_data) == 2) begin
      @(negedge clk);
      if (tr_valid !== want_valid || (want_valid && tr_data !== want_data)) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d: tr_valid %b tr_data %h, expected %b %h", cycle, tr_valid, tr_data, want_valid, want_data);
      end
      if (want_valid)
        beats++;
      if ($fscanf(stimulus_file, "%h %h %h %h %h\n", next_reset, next_issue, next_kind, next_ray, next_lane) == 5) begin
        rst = next_reset;
        bc_issue = next_issue;
        bc_kind = next_kind;
        bc_ray = next_ray;
        bc_lane = next_lane;
      end else begin
        rst = 1'b0;
        bc_issue = 1'b0;
      end
      cycle++;
    end
    $display("rtu_tile: %0d cycles, %0d beats expected, %0d mismatches", cycle, beats, errors);
    if (errors == 0 && beats > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
