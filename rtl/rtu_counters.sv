// Event counters and sticky error flags in the core clock domain.
module rtu_counters
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [COUNTERS-1:0] count_event,
  input  logic                clear_toggle,
  input  logic                drop_clear_toggle,
  input  logic                stall_clear_toggle,
  output logic [31:0]         count [COUNTERS],
  output logic                drop_flag,
  output logic                stall_flag
);

  localparam int DROP = 2;
  localparam int SLOT_STALL = 3;

  logic clear_seen;
  logic drop_clear_seen;
  logic stall_clear_seen;
  logic clear;
  logic drop_clear;
  logic stall_clear;

  // CLEAR PULSES
  // Each request from the AXI side flips a toggle, which gives a pulse of exactly one clk cycle here even
  // though the AXI registers hold their value for two clk cycles.
  assign clear = clear_toggle ^ clear_seen;
  assign drop_clear = drop_clear_toggle ^ drop_clear_seen;
  assign stall_clear = stall_clear_toggle ^ stall_clear_seen;

  // STICKY FLAGS
  // An event in the cycle of a clear sets the flag again, so it is never lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
      drop_clear_seen <= 1'b0;
      stall_clear_seen <= 1'b0;
      drop_flag <= 1'b0;
      stall_flag <= 1'b0;
    end
    else begin
      clear_seen <= clear_toggle;
      drop_clear_seen <= drop_clear_toggle;
      stall_clear_seen <= stall_clear_toggle;
      drop_flag <= (drop_flag & !drop_clear) | count_event[DROP];
      stall_flag <= (stall_flag & !stall_clear) | count_event[SLOT_STALL];
    end
  end

  // COUNTERS
  // An event in the cycle of a clear is counted after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clk_count;
    logic [31:0] value;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[i] | clear | rst),
      .test_enable (scan_en),
      .clk_gated   (clk_count)
    );

    always_ff @(posedge clk_count) begin
      if (rst)
        value <= '0;
      else
        value <= (clear ? 32'd0 : value) + {31'd0, count_event[i]};
    end

    assign count[i] = value;
  end

endmodule
