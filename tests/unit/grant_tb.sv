`timescale 1ns/10ps

module grant_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        enable;
  logic [11:0] tile_enable;
  logic        req_valid;
  logic        req_kind;
  logic        hold_node;
  logic        hold_triangle;
  logic        req_ready;
  logic        accept;
  logic [11:0] place;
  logic        slot_stall;

  always #0.5 clk = ~clk;

  rtu_grant dut (
    .clk           (clk),
    .rst           (rst),
    .hold          (rst),
    .scan_en       (1'b0),
    .enable        (enable),
    .tile_enable   (tile_enable),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .hold_node     (hold_node),
    .hold_triangle (hold_triangle),
    .req_ready     (req_ready),
    .accept        (accept),
    .place         (place),
    .slot_stall    (slot_stall)
  );

  // STIMULUS AND CHECK
  int          stimulus_file;
  int          expect_file;
  int          cycle = 0;
  int          errors = 0;
  int          accepts = 0;
  int          places = 0;
  logic        next_reset;
  logic        next_enable;
  logic [11:0] next_tile_enable;
  logic        next_hold_node;
  logic        next_hold_triangle;
  logic        next_valid;
  logic        next_kind;
  logic        want_ready;
  logic        want_accept;
  logic        place_known;
  logic [11:0] want_place;
  logic        want_slot_stall;
  string       path;

  initial begin
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    stimulus_file = $fopen(path, "r");
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect");
    expect_file = $fopen(path, "r");
    if (stimulus_file == 0 || expect_file == 0) $fatal(1, "cannot open vectors");

    // Inputs change half a period after the rising edge and outputs are sampled before the next one.
    while ($fscanf(stimulus_file, "%h %h %h %h %h %h %h\n", next_reset, next_enable, next_tile_enable,
                   next_hold_node, next_hold_triangle, next_valid, next_kind) == 7) begin
      if ($fscanf(expect_file, "%h %h %h %h %h\n", want_ready, want_accept, place_known, want_place,
                  want_slot_stall) != 5) begin
        $display("expect file ends at cycle %0d", cycle);
        errors++;
        break;
      end
      rst = next_reset;
      enable = next_enable;
      tile_enable = next_tile_enable;
      hold_node = next_hold_node;
      hold_triangle = next_hold_triangle;
      req_valid = next_valid;
      req_kind = next_kind;
      #0.25;
      if (req_ready !== want_ready || accept !== want_accept || slot_stall !== want_slot_stall
          || (place_known && place !== want_place)) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d: ready %b accept %b place %h slot_stall %b, expected %b %b %h %b (place checked %b)",
                   cycle, req_ready, accept, place, slot_stall, want_ready, want_accept, want_place, want_slot_stall,
                   place_known);
      end
      accepts += int'(want_accept);
      places += int'(place_known);
      @(negedge clk);
      cycle++;
    end
    $display("rtu_grant: %0d cycles, %0d accepts, %0d placements checked, %0d mismatches", cycle, accepts, places,
             errors);
    if (errors == 0 && accepts > 0 && cycle > 0) begin
      $display("PASS");
      $finish;
    end
    else begin
      $display("FAIL");
      $fatal(1, "rtu_grant: test failed");
    end
  end

endmodule
