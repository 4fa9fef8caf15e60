// Reset synchronizer with synchronous assertion and release of an active-high reset.
module rtu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic hold,   // from the pin's fall to the release of rst
  output logic seen    // the fall as the clocked stages have taken it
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

  // PORT HOLD
  // The ports must refuse transfers from the moment the pin falls, two edges
  // before rst asserts, so hold follows the asynchronous stage. It may only
  // reach port handshakes and one-cycle flags, never state that outlives a
  // reset, which takes seen instead.
  assign hold = sync | stage | rst;
  assign seen = stage | rst;

endmodule
