`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 4096;
  localparam int WINDOW = 256;             // shortest stretch that fixes a chain's length

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  // PATTERNS
  // Each chain gets its own xorshift stream, so a crossed chain cannot match.
  // A bit flips with probability 1/4, which keeps the toggling of the
  // functional logic, and with it the run time, down.
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (32'(k + 1) * 32'h85ebca6b);
      for (int j = 0; j < CYCLES; j++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[k][j] = (j == 0) ? state[0] : sent[k][j - 1] ^ (state[1:0] == 2'd0);
      end
    end
  end

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_parity [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int parity;
    int listed;
    listed = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=<file>");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "chain %d %d %d\n", chain, length, parity) == 3) begin
      if (chain >= CHAINS)
        $fatal(1, "chain %0d listed, netlist has %0d", chain, CHAINS);
      expected_length[chain] = length;
      expected_parity[chain] = parity;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS)
      $fatal(1, "%0d chains listed, netlist has %0d", listed, CHAINS);
  end

  // SHIFT
  // After the rising edge j, scan_out of a chain of L flops shows the bit
  // sent before edge j - L + 1.
  int failures = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = sent[k][0];
    for (int j = 0; j < CYCLES; j++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][j] = scan_out[k];
        if (j + 1 < CYCLES)
          scan_in[k] = sent[k][j + 1];
      end
    end

    for (int k = 0; k < CHAINS; k++)
      check_chain(k);

    if (failures != 0) begin
      $display("FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS: %0d chains shifted %0d cycles", CHAINS, CYCLES);
    $finish;
  end

  // Smallest delay at which scan_out repeats scan_in to the end of the run.
  function automatic bit repeats(int k, int length, logic polarity);
    for (int j = length - 1; j < CYCLES; j++)
      if (seen[k][j] !== (sent[k][j - length + 1] ^ polarity))
        return 0;
    return 1;
  endfunction

  task automatic check_chain(int k);
    int measured;
    logic polarity;
    int first_unknown;
    measured = 0;
    polarity = 1'b0;
    for (int length = 1; length <= CYCLES - WINDOW && measured == 0; length++) begin
      if (repeats(k, length, 1'b0))
        measured = length;
      else if (repeats(k, length, 1'b1)) begin
        measured = length;
        polarity = 1'b1;
      end
    end

    if (measured == 0) begin
      first_unknown = -1;
      for (int j = expected_length[k] - 1; j < CYCLES && first_unknown < 0; j++)
        if ($isunknown(seen[k][j]))
          first_unknown = j;
      if (first_unknown >= 0)
        $display("chain %0d: scan_out is %b at cycle %0d, expected %0d flops", k, seen[k][first_unknown],
                 first_unknown + 1, expected_length[k]);
      else
        $display("chain %0d: scan_out never repeats scan_in, expected %0d flops", k, expected_length[k]);
      failures++;
    end else if (measured != expected_length[k] || polarity != expected_parity[k]) begin
      $display("chain %0d: measured %0d flops with polarity %0d, expected %0d with polarity %0d", k, measured,
               polarity, expected_length[k], expected_parity[k]);
      failures++;
    end else begin
      $display("chain %0d: %0d flops, polarity %0d", k, measured, polarity);
    end
  endtask

endmodule
