# THRESHOLD FLAVOURS
set vt_flavours {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN* ICG*}

# FLOORPLAN
set outline_aspect 1.5 ;# width over height
set core_margin 1.08
set die_step {0.432 2.16}
set tile_rows 3
set tile_columns 4
set tile_channel 8.064 ;# 168 M4 and M5 tracks, so every tile sits on the tracks
set macro_halo {2.0 2.0}
set core_utilization 0.52 ;# sizes the logic strips and so the SRAM columns' gap
set west_strip_share 0.45 ;# of the two logic strips' width
set repeater_band 1.08 ;# 20 sites of repeaters down each channel west of a tile column
set node_box_pattern {u_node_store*}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layer M9

# PINS
set south_layer M5
set west_layer M4

# SCAN
set scan_chain_count 16

# CLOCK TREE
set delay_step 26 ;# ps, one BUFx4 of the delay line
set delay_limit 40
set leaf_rounds 2
set repair_clock_wires 0 ;# the trunk and the register feed place their own repeaters
set hold_margin 6 ;# ps
set sram_clock_lead 50 ;# ps, the SRAMs' clock ahead of their registers' leaves
set sram_buffer_delay 20 ;# ps, an SRAM's own clock buffer
# The AXI outputs are timed against aclk, a generated clock. With both
# corners loaded they showed hold misses of 104 ps at the fast corner, which
# a session with the fast corner alone does not show, and their repair cost
# 60 ps of setup at the slow corner.
# The AXI inputs, timed against aclk too, read -84.6 ps of hold at the
# AXI registers after global route with both corners loaded (the fast
# corner alone: +9 ps and better after the tree).
set generated_clock_inputs {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
set generated_clock_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}

# PLACEMENT
set place_density 0.65
set place_padding 0
set routing_adjustment 0.25
set full_reroute 1 ;# the incremental route stopped in repair (GRT-0228)
set route_iterations 12 ;# detailed route passes, a routed database within the session
set max_wire_length 150 ;# um, the resizer's own optimum for the estimated wire
set repeater_displacement 64 ;# um, half a tile and a channel
