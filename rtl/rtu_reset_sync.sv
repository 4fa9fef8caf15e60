// Reset synchronizer with synchronous assertion and release of an active-high reset.
module rtu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta;
  logic sync;
  logic stage;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b1;
      sync <= 1'b1;
    end
    else begin
      meta <= 1'b0;
      sync <= meta;
    end
  end

  // ORDINARY STAGES
  always_ff @(posedge clk) begin
    stage <= sync;
    rst <= stage;
  end

endmodule
