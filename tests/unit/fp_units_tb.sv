`timescale 1ns/10ps

module fp_units_tb;

  localparam int UNITS = 2;           // 0 adder, 1 multiplier
  localparam int DEPTH = 3;
  localparam int RESET_EVERY = 40000;
  localparam int SCAN_AT = 25000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // UNITS UNDER TEST
  logic        in_valid [UNITS];
  logic [31:0] operand_a [UNITS];
  logic [31:0] operand_b [UNITS];
  logic        subtract;
  logic        out_valid [UNITS];
  logic [31:0] result [UNITS];

  rtu_fadd adder (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid[0]),
    .subtract  (subtract),
    .a         (operand_a[0]),
    .b         (operand_b[0]),
    .out_valid (out_valid[0]),
    .result    (result[0])
  );

  rtu_fmul multiplier (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid[1]),
    .a         (operand_a[1]),
    .b         (operand_b[1]),
    .out_valid (out_valid[1]),
    .result    (result[1])
  );

  // EXPECTED RESULTS IN FLIGHT
  logic        expect_valid [UNITS][DEPTH];
  logic        expect_check [UNITS][DEPTH];
  logic [31:0] expect_result [UNITS][DEPTH];
  logic [31:0] expect_a [UNITS][DEPTH];
  logic [31:0] expect_b [UNITS][DEPTH];
  logic        expect_subtract [UNITS][DEPTH];
  int          expect_line [UNITS][DEPTH];

  string       unit_name [UNITS];
  int          file [UNITS];
  bit          file_done [UNITS];
  int          lines [UNITS];
  int          checked [UNITS];
  int          mismatches [UNITS];
  int          valid_errors [UNITS];
  int          hold_errors [UNITS];
  int          dropped [UNITS];
  logic [31:0] previous_result [UNITS];
  bit          scan_changed [UNITS];
  bit          reset_before;
  bit          scan_before;
  int          cycle;

  function automatic logic [31:0] junk_operand();
    return {1'($urandom_range(1, 0)), 8'($urandom_range(140, 115)), 23'($urandom)};
  endfunction

  task automatic report_mismatch(input int u, input string what);
    if (mismatches[u] + valid_errors[u] + hold_errors[u] <= 10) begin
      $display("%s %s line %0d: a %08x b %08x sub %0d expected %08x got %08x valid %0d",
               unit_name[u], what, expect_line[u][DEPTH - 1], expect_a[u][DEPTH - 1], expect_b[u][DEPTH - 1],
               expect_subtract[u][DEPTH - 1], expect_result[u][DEPTH - 1], result[u], out_valid[u]);
    end
  endtask

  // STIMULUS AND CHECK
  // Inputs change and outputs are sampled on the falling edge, so a vector applied before rising edge n is due after rising edge n + 3.
  initial begin
    string path;
    bit    busy;
    int    code;
    logic [3:0]  vector_subtract;
    logic [31:0] vector_a;
    logic [31:0] vector_b;
    logic [31:0] vector_result;

    unit_name[0] = "rtu_fadd";
    unit_name[1] = "rtu_fmul";
    if (!$value$plusargs("fadd=%s", path)) begin
      $fatal(1, "missing +fadd=<vector file>");
    end
    file[0] = $fopen(path, "r");
    if (!$value$plusargs("fmul=%s", path)) begin
      $fatal(1, "missing +fmul=<vector file>");
    end
    file[1] = $fopen(path, "r");
    for (int u = 0; u < UNITS; u++) begin
      if (file[u] == 0) begin
        $fatal(1, "%s: cannot open vector file", unit_name[u]);
      end
      in_valid[u] = 1'b0;
      operand_a[u] = 32'd0;
      operand_b[u] = 32'd0;
      for (int d = 0; d < DEPTH; d++) begin
        expect_valid[u][d] = 1'b0;
        expect_check[u][d] = 1'b0;
      end
    end
    subtract = 1'b0;
    reset_before = 1'b1;
    scan_before = 1'b0;

    // Inputs are driven during reset, and nothing may come out of it.
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        in_valid[u] = 1'b1;
        operand_a[u] = junk_operand();
        operand_b[u] = junk_operand();
      end
    end
    @(negedge clk);
    rst = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      in_valid[u] = 1'b0;
      previous_result[u] = result[u];
    end

    cycle = 0;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      cycle++;

      // CHECK OUTPUTS
      for (int u = 0; u < UNITS; u++) begin
        if (out_valid[u] !== expect_valid[u][DEPTH - 1]) begin
          valid_errors[u]++;
          report_mismatch(u, "valid mismatch");
        end else if (expect_check[u][DEPTH - 1]) begin
          checked[u]++;
          if (result[u] !== expect_result[u][DEPTH - 1]) begin
            mismatches[u]++;
            report_mismatch(u, "result mismatch");
          end
        end
        if (!out_valid[u] && !reset_before && !scan_before && result[u] !== previous_result[u]) begin
          hold_errors[u]++;
          report_mismatch(u, "result changed without out_valid");
        end
        if (scan_before && result[u] !== previous_result[u]) begin
          scan_changed[u] = 1'b1;
        end
        previous_result[u] = result[u];
        for (int d = DEPTH - 1; d > 0; d--) begin
          expect_valid[u][d] = expect_valid[u][d - 1];
          expect_check[u][d] = expect_check[u][d - 1];
          expect_result[u][d] = expect_result[u][d - 1];
          expect_a[u][d] = expect_a[u][d - 1];
          expect_b[u][d] = expect_b[u][d - 1];
          expect_subtract[u][d] = expect_subtract[u][d - 1];
          expect_line[u][d] = expect_line[u][d - 1];
        end
      end

      // DRIVE INPUTS
      rst = 1'b0;
      scan_en = 1'b0;
      reset_before = 1'b0;
      scan_before = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        expect_valid[u][0] = 1'b0;
        expect_check[u][0] = 1'b0;
        in_valid[u] = 1'b0;
        operand_a[u] = junk_operand();
        operand_b[u] = junk_operand();
      end
      subtract = 1'($urandom);

      if (cycle % RESET_EVERY >= RESET_EVERY - 6) begin
        // Reset in mid-traffic: four operations enter back to back with reset in the fourth cycle, which drops that one and the two still in stages 1 and 2.
        if (cycle % RESET_EVERY < RESET_EVERY - 2) begin
          for (int u = 0; u < UNITS; u++) begin
            in_valid[u] = 1'b1;
            expect_valid[u][0] = 1'b1;
          end
        end
        if (cycle % RESET_EVERY == RESET_EVERY - 3) begin
          rst = 1'b1;
          reset_before = 1'b1;
          for (int u = 0; u < UNITS; u++) begin
            for (int d = 0; d < DEPTH; d++) begin
              if (expect_valid[u][d]) begin
                dropped[u]++;
              end
              expect_valid[u][d] = 1'b0;
            end
          end
        end
      end else if (cycle >= SCAN_AT && cycle < SCAN_AT + 10) begin
        // Scan enable alone must open every stage gate: the junk operands reach the result register with out_valid low.
        if (cycle >= SCAN_AT + 3 && cycle < SCAN_AT + 7) begin
          scan_en = 1'b1;
          scan_before = 1'b1;
        end
        if (cycle >= SCAN_AT + 7) begin
          scan_before = 1'b1;
        end
      end else begin
        for (int u = 0; u < UNITS; u++) begin
          if (!file_done[u] && $urandom_range(9, 0) < 8) begin
            code = $fscanf(file[u], "%h %h %h %h", vector_subtract, vector_a, vector_b, vector_result);
            if (code == 4) begin
              lines[u]++;
              in_valid[u] = 1'b1;
              operand_a[u] = vector_a;
              operand_b[u] = vector_b;
              if (u == 0) begin
                subtract = vector_subtract[0];
              end
              expect_valid[u][0] = 1'b1;
              expect_check[u][0] = 1'b1;
              expect_result[u][0] = vector_result;
              expect_a[u][0] = vector_a;
              expect_b[u][0] = vector_b;
              expect_line[u][0] = lines[u];
            end else begin
              file_done[u] = 1'b1;
            end
          end
        end
      end
      for (int u = 0; u < UNITS; u++) begin
        expect_subtract[u][0] = (u == 0) ? subtract : 1'b0;
        if (!expect_check[u][0]) begin
          expect_a[u][0] = operand_a[u];
          expect_b[u][0] = operand_b[u];
          expect_line[u][0] = 0;
        end
      end

      busy = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (!file_done[u]) begin
          busy = 1'b1;
        end
        for (int d = 0; d < DEPTH; d++) begin
          if (expect_valid[u][d]) begin
            busy = 1'b1;
          end
        end
      end
      if (cycle > 4000000) begin
        $fatal(1, "time-out after %0d cycles", cycle);
      end
    end

    // SUMMARY
    code = 0;
    for (int u = 0; u < UNITS; u++) begin
      $display("%s: %0d vectors read, %0d checked, %0d result mismatches, %0d valid errors, %0d hold errors, %0d dropped by reset, scan gate %0s",
               unit_name[u], lines[u], checked[u], mismatches[u], valid_errors[u], hold_errors[u], dropped[u],
               scan_changed[u] ? "opened" : "stayed closed");
      if (lines[u] == 0 || checked[u] != lines[u] || mismatches[u] != 0 || valid_errors[u] != 0 || hold_errors[u] != 0 || !scan_changed[u] || dropped[u] == 0) begin
        code = 1;
      end
    end
    if (code != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
