// Binary32 adder in three stages, flushing subnormals and rounding to nearest even.
module rtu_fadd (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        subtract,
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
  function automatic logic [31:0] prefix_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] half_sum;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    half_sum = x ^ y;
    carry_generate = x & y;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    carry_propagate = half_sum;
    for (int level = 0; level < 5; level++) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = 1 << level; i < 32; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return half_sum ^ {carry_generate[30:0], carry_in};
  endfunction

  // STAGE 1: CLASSIFY
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        top_a;                 // exponent field all ones
  logic        top_b;
  logic        nan_in;
  logic        inf_in;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign_a = a[31];
  assign sign_b = b[31] ^ subtract;
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign top_a = exponent_a == 8'hff;
  assign top_b = exponent_b == 8'hff;
  assign nan_in = (top_a & (a[22:0] != 23'd0)) | (top_b & (b[22:0] != 23'd0)) | (top_a & top_b & (sign_a ^ sign_b));
  assign inf_in = top_a | top_b;

  // Subnormal fractions are cleared, so a flushed operand enters the datapath as a true zero.
  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // STAGE 1: ORDER BY EXPONENT
  logic [31:0] difference_ab;
  logic [31:0] difference_ba;
  logic        exponent_a_larger;     // a has the larger or equal exponent
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [23:0] significand_shifted;

  // The shifter is steered by the exponents alone. Equal exponents give a zero shift, so the
  // magnitude order is needed only at the end and its comparator runs beside the shifter.
  assign difference_ab = prefix_add({24'd0, exponent_a}, {24'hff_ffff, ~exponent_b}, 1'b1);
  assign difference_ba = prefix_add({24'd0, exponent_b}, {24'hff_ffff, ~exponent_a}, 1'b1);
  assign exponent_a_larger = ~difference_ab[8];
  assign difference = exponent_a_larger ? difference_ab[7:0] : difference_ba[7:0];
  assign shift = difference > 8'd26 ? 5'd26 : difference[4:0];
  assign significand_shifted = exponent_a_larger ? significand_b : significand_a;

  // STAGE 1: ALIGN
  logic [49:0] aligned_full;
  logic [23:0] sticky_mask;
  logic        align_sticky;

  // Bits shifted below the round position collapse into one sticky bit under it.
  assign aligned_full = {significand_shifted, 26'd0} >> shift;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      sticky_mask[j] = shift > 5'(j + 2);
    end
  end

  assign align_sticky = (significand_shifted & sticky_mask) != 24'd0;

  // STAGE 1: ORDER BY MAGNITUDE
  logic [31:0] fraction_difference;
  logic        exponent_equal;
  logic        a_larger;
  logic [23:0] significand_large;
  logic [26:0] aligned;

  assign fraction_difference = prefix_add({9'd0, a[22:0]}, {9'h1ff, ~b[22:0]}, 1'b1);
  assign exponent_equal = exponent_a == exponent_b;
  assign a_larger = exponent_equal ? ~fraction_difference[23] : exponent_a_larger;
  assign significand_large = a_larger ? significand_a : significand_b;
  assign aligned = exponent_equal ? {a_larger ? significand_b : significand_a, 3'd0} : {aligned_full[49:24], align_sticky};

  // STAGE 1 REGISTERS
  logic        nan_s1;
  logic        inf_s1;
  logic        sign_s1;
  logic        zero_sign_s1;
  logic        effective_subtract_s1;
  logic [7:0]  exponent_s1;
  logic [23:0] large_s1;
  logic [26:0] aligned_s1;

  always_ff @(posedge clk_s1) begin
    nan_s1 <= nan_in;
    inf_s1 <= inf_in;
    sign_s1 <= a_larger ? sign_a : sign_b;
    zero_sign_s1 <= sign_a & sign_b;
    effective_subtract_s1 <= sign_a ^ sign_b;
    exponent_s1 <= exponent_a_larger ? exponent_a : exponent_b;
    large_s1 <= significand_large;
    aligned_s1 <= aligned;
  end

  // STAGE 2: ADD
  logic [31:0] addend;
  logic [31:0] sum;
  logic [31:0] exponent_next;

  assign addend = {5'd0, aligned_s1} ^ {32{effective_subtract_s1}};
  assign sum = prefix_add({5'd0, large_s1, 3'd0}, addend, effective_subtract_s1);
  assign exponent_next = prefix_add({24'd0, exponent_s1}, 32'd1, 1'b0);

  // STAGE 2: LEADING ZEROS
  logic [31:0] count_input;
  logic [4:0]  count [5][16];
  logic [15:0] empty [5];
  logic [4:0]  leading_zeros;

  // The padding under the sum ends in a one, so a zero sum counts 28 and needs no special case here.
  assign count_input = {sum[27:0], 4'b1000};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      empty[0][k] = ~(count_input[2 * k + 1] | count_input[2 * k]);
      count[0][k] = {4'd0, ~count_input[2 * k + 1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int k = 0; k < 16; k++) begin
        empty[level][k] = 1'b0;
        count[level][k] = 5'd0;
        if (k < (16 >> level)) begin
          empty[level][k] = empty[level - 1][2 * k + 1] & empty[level - 1][2 * k];
          count[level][k] = empty[level - 1][2 * k + 1] ? (5'(1 << level) | count[level - 1][2 * k]) : count[level - 1][2 * k + 1];
        end
      end
    end
  end

  assign leading_zeros = count[4][0];

  // STAGE 2 REGISTERS
  logic        nan_s2;
  logic        inf_s2;
  logic        sign_s2;
  logic        zero_sign_s2;
  logic        sum_zero_s2;
  logic [8:0]  exponent_s2;           // larger exponent plus one
  logic [4:0]  leading_zeros_s2;
  logic [27:0] sum_s2;

  always_ff @(posedge clk_s2) begin
    nan_s2 <= nan_s1;
    inf_s2 <= inf_s1;
    sign_s2 <= sign_s1;
    zero_sign_s2 <= zero_sign_s1;
    sum_zero_s2 <= sum[27:0] == 28'd0;
    exponent_s2 <= exponent_next[8:0];
    leading_zeros_s2 <= leading_zeros;
    sum_s2 <= sum[27:0];
  end

  // STAGE 3: NORMALIZE, ROUND, PACK
  logic [27:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [31:0] exponent_result;
  logic [31:0] rounded;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign normalized = sum_s2 << leading_zeros_s2;
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (normalized[4] | sticky);
  assign exponent_result = prefix_add({23'd0, exponent_s2}, {27'h7ff_ffff, ~leading_zeros_s2}, 1'b1);
  assign rounded = prefix_add({1'b0, exponent_result[7:0], normalized[26:4]}, 32'd0, round_up);

  assign overflow = ~exponent_result[9] & (exponent_result[8] | (exponent_result[7:0] == 8'hff));
  assign underflow = exponent_result[9] | (rounded[30:23] == 8'd0);

  always_comb begin
    if (nan_s2) begin
      packed_result = 32'h7fc0_0000;
    end else if (inf_s2 | overflow) begin
      packed_result = {sign_s2, 31'h7f80_0000};
    end else if (sum_zero_s2) begin
      packed_result = {zero_sign_s2, 31'd0};
    end else if (underflow) begin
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
