// Binary32 multiplier in three stages, flushing subnormals and rounding to nearest even.
module rtu_fmul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  // VALID CHAIN
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  assign out_valid = valid_s3;

  // STAGE CLOCK GATES
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;

  rtu_clock_gate gate_s1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_s1)
  );

  rtu_clock_gate gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .clk_gated   (clk_s2)
  );

  rtu_clock_gate gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .clk_gated   (clk_s3)
  );

  // KOGGE-STONE ADDER
  function automatic logic [47:0] prefix_add(input logic [47:0] x, input logic [47:0] y, input logic carry_in);
    logic [47:0] half_sum;
    logic [47:0] carry_generate;
    logic [47:0] carry_propagate;
    logic [47:0] next_generate;
    logic [47:0] next_propagate;
    half_sum = x ^ y;
    carry_generate = x & y;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    carry_propagate = half_sum;
    for (int level = 0; level < 6; level++) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = 1 << level; i < 48; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return half_sum ^ {carry_generate[46:0], carry_in};
  endfunction

  // CARRY-SAVE MAJORITY
  function automatic logic [47:0] majority(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // STAGE 1: CLASSIFY
  logic        zero_a;
  logic        zero_b;
  logic        top_a;                 // exponent field all ones
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic        nan_in;
  logic        inf_in;
  logic        zero_in;
  logic [47:0] exponent_sum;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign top_a = a[30:23] == 8'hff;
  assign top_b = b[30:23] == 8'hff;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign nan_in = nan_a | nan_b | (top_a & zero_b) | (top_b & zero_a);
  assign inf_in = top_a | top_b;
  assign zero_in = zero_a | zero_b;
  assign exponent_sum = prefix_add({40'd0, a[30:23]}, {40'd0, b[30:23]}, 1'b0);

  // STAGE 1: PARTIAL PRODUCTS
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [47:0] partial [24];

  // The hidden bit is always set, because zero and subnormal operands are resolved by the flags.
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      partial[i] = {24'd0, significand_a & {24{significand_b[i]}}} << i;
    end
  end

  // STAGE 1: CARRY-SAVE TREE
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[2 * i] = partial[3 * i] ^ partial[3 * i + 1] ^ partial[3 * i + 2];
      level1[2 * i + 1] = majority(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]) << 1;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level2[2 * i] = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = majority(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]) << 1;
    end
    level2[10] = level1[15];
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level3[2 * i] = level2[3 * i] ^ level2[3 * i + 1] ^ level2[3 * i + 2];
      level3[2 * i + 1] = majority(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]) << 1;
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = level3[3 * i] ^ level3[3 * i + 1] ^ level3[3 * i + 2];
      level4[2 * i + 1] = majority(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]) << 1;
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level5[2 * i] = level4[3 * i] ^ level4[3 * i + 1] ^ level4[3 * i + 2];
      level5[2 * i + 1] = majority(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]) << 1;
    end
  end

  always_comb begin
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
    level6[2] = level5[3];
  end

  // STAGE 1 REGISTERS
  logic        nan_s1;
  logic        inf_s1;
  logic        zero_s1;
  logic        sign_s1;
  logic [8:0]  exponent_s1;           // biased exponents added, bias not yet removed
  logic [47:0] rows_s1 [3];

  always_ff @(posedge clk_s1) begin
    nan_s1 <= nan_in;
    inf_s1 <= inf_in;
    zero_s1 <= zero_in;
    sign_s1 <= a[31] ^ b[31];
    exponent_s1 <= exponent_sum[8:0];
    for (int i = 0; i < 3; i++) begin
      rows_s1[i] <= level6[i];
    end
  end

  // STAGE 2: CARRY-SAVE TREE, LAST LEVEL
  logic [47:0] level7 [2];

  always_comb begin
    level7[0] = rows_s1[0] ^ rows_s1[1] ^ rows_s1[2];
    level7[1] = majority(rows_s1[0], rows_s1[1], rows_s1[2]) << 1;
  end

  // STAGE 2: PRODUCT
  logic [47:0] product;
  logic        low_zero;
  logic [47:0] exponent_low;
  logic [47:0] exponent_high;

  // The low product bits are tested for zero on the carry-save rows, beside the carry chain instead of after it.
  // Two rows sum to zero in k bits exactly when their XOR equals their OR shifted up by one.
  assign product = prefix_add(level7[0], level7[1], 1'b0);
  assign low_zero = (level7[0][21:0] ^ level7[1][21:0]) == {level7[0][20:0] | level7[1][20:0], 1'b0};
  assign exponent_low = prefix_add({39'd0, exponent_s1}, 48'hffff_ffff_ff81, 1'b0);
  assign exponent_high = prefix_add({39'd0, exponent_s1}, 48'hffff_ffff_ff82, 1'b0);

  // STAGE 2 REGISTERS
  logic        nan_s2;
  logic        inf_s2;
  logic        zero_s2;
  logic        sign_s2;
  logic        low_zero_s2;
  logic [9:0]  exponent_low_s2;       // product below 2
  logic [9:0]  exponent_high_s2;      // product at 2 or above
  logic [25:0] product_s2;

  always_ff @(posedge clk_s2) begin
    nan_s2 <= nan_s1;
    inf_s2 <= inf_s1;
    zero_s2 <= zero_s1;
    sign_s2 <= sign_s1;
    low_zero_s2 <= low_zero;
    exponent_low_s2 <= exponent_low[9:0];
    exponent_high_s2 <= exponent_high[9:0];
    product_s2 <= product[47:22];
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic        product_high;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [9:0]  exponent;
  logic [47:0] rounded;

  assign product_high = product_s2[25];
  assign fraction = product_high ? product_s2[24:2] : product_s2[23:1];
  assign guard = product_high ? product_s2[1] : product_s2[0];
  assign sticky = ~low_zero_s2 | (product_high & product_s2[0]);
  assign round_up = guard & (fraction[0] | sticky);
  assign exponent = product_high ? exponent_high_s2 : exponent_low_s2;

  // A carry out of the fraction moves into the exponent field, so a product just below 2^-126 that rounds up becomes the smallest normal.
  // Each carry is its own AND over the bits below, because the shared prefix form was mapped as a long chain.
  logic [30:0] increment_input;
  logic [30:0] increment_carry;

  assign increment_input = {exponent[7:0], fraction};

  always_comb begin
    increment_carry[0] = round_up;
    for (int i = 1; i < 31; i++) begin
      increment_carry[i] = round_up & ((increment_input | ~((31'd1 << i) - 31'd1)) == {31{1'b1}});
    end
  end

  assign rounded = {17'd0, increment_input ^ increment_carry};

  // STAGE 3: PACK
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign overflow = ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hff));
  assign underflow = exponent[9] | (rounded[30:23] == 8'd0);

  always_comb begin
    if (nan_s2) begin
      packed_result = 32'h7fc0_0000;
    end else if (inf_s2 | (overflow & ~zero_s2)) begin
      packed_result = {sign_s2, 31'h7f80_0000};
    end else if (zero_s2 | underflow) begin
      packed_result = {sign_s2, 31'd0};
    end else begin
      packed_result = {sign_s2, rounded[30:0]};
    end
  end

  // STAGE 3 REGISTER
  logic [31:0] result_s3;

  always_ff @(posedge clk_s3) begin
    result_s3 <= packed_result;
  end

  assign result = result_s3;

endmodule
