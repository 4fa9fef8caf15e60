`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 48;
  localparam int CHECK_CYCLES = 50;
  localparam int CONTROLS = 8;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [511:0] req_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [287:0] res_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [11:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic axi_clk_en = 1'b1;
  logic axi_rst_n = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  doilyn_rtu dut (.*);

  always #5 clk = ~clk;

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"req_ready", "res_valid", "fill_ready", "s_axi_awready",
                              "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

  assign controls = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                     s_axi_awready, fill_ready, res_valid, req_ready};

  // RESET AND CHECK
  int unknown = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset released at %0t after %0d cycles", $time, RESET_CYCLES);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] === 1'bx || controls[i] === 1'bz) begin
          if (unknown == 0)
            $display("first unknown: %s = %b at cycle %0d after release", names[i], controls[i], cycle);
          unknown++;
        end
      end
    end

    $display("final: req_ready=%b res_valid=%b fill_ready=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b",
             req_ready, res_valid, fill_ready, s_axi_awready, s_axi_wready, s_axi_arready,
             s_axi_bvalid, s_axi_rvalid);
    if (unknown != 0) begin
      $display("FAIL: %0d unknown control samples in %0d cycles", unknown, CHECK_CYCLES);
      $fatal(1, "unknown control output after reset");
    end
    $display("PASS: %0d control outputs known for %0d cycles", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
