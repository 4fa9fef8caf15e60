// AXI4-Lite slave for the configuration, status and counter registers.
module rtu_axi
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst,
  input  logic             axi_rst,
  input  logic             axi_hold,          // pin reset, ahead of axi_rst
  input  logic             axi_seen,          // pin reset seen by a clocked stage
  input  logic             scan_en,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  input  logic             count_node,
  input  logic             count_triangle,
  input  logic             count_drop,
  input  logic             count_slot_stall,
  input  logic             count_fill,
  input  logic             count_bubble,
  output logic             enable,
  output logic [TILES-1:0] tile_enable
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TILE_EN = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_COUNT = 10'h004;

  logic [9:0]          aw_addr;     // held write address
  logic                aw_full;
  logic [TILES-1:0]    w_data;      // held write data, writable bits only
  logic [1:0]          w_strb;
  logic                w_full;
  logic                bvalid;
  logic                rvalid;
  logic [31:0]         rdata;
  logic                clear_toggle;
  logic                drop_clear_toggle;
  logic                stall_clear_toggle;

  logic                in_reset;
  logic                b_taken;
  logic                r_taken;
  logic                aw_accept;
  logic                w_accept;
  logic                ar_accept;
  logic                write;
  logic [9:0]          write_addr;
  logic [TILES-1:0]    write_data;
  logic [1:0]          write_strb;
  logic                write_ctrl;
  logic                write_tile_en;
  logic                write_q;
  logic [2:0]          clear_request_q;
  logic [9:0]          read_addr;
  logic [31:0]         read_value;
  logic [31:0]         count [COUNTERS];
  logic                drop_flag;
  logic                stall_flag;

  // HANDSHAKES
  // The readies see the core reset directly because it can rise in the middle of an aclk cycle. The AXI reset's
  // hold takes the readies and both valids low from the pin's fall, two aclk edges before axi_rst asserts.
  assign in_reset = rst | axi_hold;
  assign s_axi_awready = !aw_full & !in_reset;
  assign s_axi_wready = !w_full & !in_reset;
  assign s_axi_arready = !rvalid & !in_reset;
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;
  assign b_taken = s_axi_bvalid & s_axi_bready;
  assign r_taken = s_axi_rvalid & s_axi_rready;

  // WRITE
  // Address and data are taken in either order, and the write is done once both are in and the response slot is free.
  assign write_addr = aw_full ? aw_addr : s_axi_awaddr[11:2];
  assign write_data = w_full ? w_data : s_axi_wdata[TILES-1:0];
  assign write_strb = w_full ? w_strb : s_axi_wstrb[1:0];
  assign write = (aw_full | aw_accept) & (w_full | w_accept) & (!bvalid | b_taken) & !axi_rst;
  assign write_ctrl = write & (write_addr == ADDR_CTRL) & write_strb[0];
  assign write_tile_en = write & (write_addr == ADDR_TILE_EN);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid <= 1'b0;
      enable <= 1'b1;
      tile_enable <= '1;
    end
    else begin
      aw_full <= (aw_full | aw_accept) & !write;
      w_full <= (w_full | w_accept) & !write;
      bvalid <= write | (bvalid & !b_taken);
      if (write_ctrl)
        enable <= write_data[0];
      if (write_tile_en && write_strb[0])
        tile_enable[7:0] <= write_data[7:0];
      if (write_tile_en && write_strb[1])
        tile_enable[TILES-1:8] <= write_data[TILES-1:8];
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_accept)
      aw_addr <= s_axi_awaddr[11:2];
    if (w_accept) begin
      w_data <= s_axi_wdata[TILES-1:0];
      w_strb <= s_axi_wstrb[1:0];
    end
  end

  // CLEAR REQUESTS
  // The toggles are reset by the core reset only, so that an AXI reset never clears a counter. Because the
  // write can follow the AXI reset's asynchronous hold, it reaches the toggles through write_q, one cycle
  // later, and its register decode through flops loaded every cycle. A write that the synchronizer's
  // clocked stage has seen the reset ahead of clears nothing, since its phases may have been taken torn.
  always_ff @(posedge aclk) begin
    write_q <= write;
    clear_request_q <= {(write_addr == ADDR_STATUS) & write_strb[0] & write_data[2],
                        (write_addr == ADDR_STATUS) & write_strb[0] & write_data[1],
                        (write_addr == ADDR_CTRL) & write_strb[0] & write_data[1]};
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      clear_toggle <= 1'b0;
      drop_clear_toggle <= 1'b0;
      stall_clear_toggle <= 1'b0;
    end
    else if (write_q && !axi_seen) begin
      clear_toggle <= clear_toggle ^ clear_request_q[0];
      drop_clear_toggle <= drop_clear_toggle ^ clear_request_q[1];
      stall_clear_toggle <= stall_clear_toggle ^ clear_request_q[2];
    end
  end

  // READ
  assign read_addr = s_axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CTRL:
        read_value[0] = enable;
      ADDR_TILE_EN:
        read_value[TILES-1:0] = tile_enable;
      ADDR_STATUS:
        read_value[2:1] = {stall_flag, drop_flag};
      default:
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_addr == ADDR_COUNT + 10'(i))
            read_value = count[i];
        end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (axi_rst)
      rvalid <= 1'b0;
    else
      rvalid <= ar_accept | (rvalid & !r_taken);
  end

  always_ff @(posedge aclk) begin
    if (ar_accept)
      rdata <= read_value;
  end

  // RESPONSES
  assign s_axi_bvalid = bvalid & !axi_hold;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rvalid = rvalid & !axi_hold;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = 2'b00;

  // COUNTERS
  rtu_counters u_counters (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .count_event        ({count_bubble, count_fill, count_slot_stall, count_drop, count_triangle, count_node}),
    .clear_toggle       (clear_toggle),
    .drop_clear_toggle  (drop_clear_toggle),
    .stall_clear_toggle (stall_clear_toggle),
    .count              (count),
    .drop_flag          (drop_flag),
    .stall_flag         (stall_flag)
  );

endmodule
