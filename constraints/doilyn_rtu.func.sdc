source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI CLOCK
# The clock gate passes every second pulse of clk, so aclk rises on edges 1
# and 5 of clk and falls on edge 2.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock*]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# REQUEST AND RESULT STREAMS
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {req_valid req_data[*] res_ready}]
set stream_outputs [get_ports {req_ready res_valid res_data[*]}]
set_input_delay {*}$outside -max 360 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# FILL PORT
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max 470 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 470 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# RESETS, AXI PHASE AND SCAN
# Both resets are released on a clock edge, so their release is timed like
# any input (recovery at the synchronizers).
set control_inputs [get_ports {rst_n axi_clk_en scan_en scan_in[*]}]
set_input_delay {*}$outside -max 360 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# The fall of rst_n takes req_ready and res_valid low through the
# synchronizer's asynchronous flop, whose set arc OpenSTA does not trace. The
# flop sits beside the pin, and its way to the ports is held to 340 ps from
# its clock, 40 ps inside the bound that scripts/reset_fall.tcl checks from
# the pin on the routed top.
set reset_sync [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" u_core_reset.sync*]
set_max_delay 760 -ignore_clock_latency -from $reset_sync -to [get_ports {req_ready res_valid}]

# The release at the second asynchronous flop is not checked for removal. Its
# D is the first flop's output, which the same pin sets and releases within
# the pin's own net, so at the edge next to its release it takes the value it
# is set to, early or late. Hold repair would otherwise delay the pin's way to
# this flop, which is also the way of the fall to the ports. Recovery at both
# flops and removal at the first stay timed.
set_false_path -hold -to [get_pins -of_objects $reset_sync -filter "direction == input && name != CLK && name != D"]
set_output_delay {*}$outside -max 420 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
# In functional operation scan_en is held at 0 (MODE above), so every scan
# flop takes D, and scan_in, which reaches only the scan inputs (SI) of the
# chains' first flops, in the top or in a tile, changes no register. Its
# setup paths are false in this mode; scripts/flat_timing.tcl fails if
# scan_in reaches any other endpoint or a flop whose SE is not held at 0.
# Shift mode times them at its own period, and hold stays timed here.
set_false_path -setup -from [get_ports scan_in[*]]

# AXI4-LITE
set axi_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 750 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 750 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# The same holds for the fall of axi_rst_n: 250 ps from the AXI
# synchronizer's asynchronous flop to the AXI readies and valids.
set axi_reset_sync [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" u_axi_reset.sync*]
set axi_reset_ports [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay 1000 -ignore_clock_latency -from $axi_reset_sync -to $axi_reset_ports
# As for rst_n, the release at the second asynchronous flop is not checked
# for removal.
set_false_path -hold -to [get_pins -of_objects $axi_reset_sync -filter "direction == input && name != CLK && name != D"]
