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
# The global router routes a clock net that drives registers (a leaf) on the
# signal layers, as the fourth tree's routed leaves show (M1 to M3), and
# every other clock net, the trunk among them, on these. With M4 to M7, that
# tree's trunk ran on M4 and M5, and its stages of 100 to 123 um took 46 to
# 57 ps each at the slow corner at sign-off, against 19 to 24 ps for its
# short ones. M6 and M7 have 60% of their resistance per um (setRC.tcl), and
# the tree stage estimates clock wires at M7's.
set clock_layers {M6 M7}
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
set wide_leaf 40 ;# um, widest leaf the tree keeps whole
set repair_clock_wires 0 ;# the trunk and the register feed place their own repeaters
# ps; with 6, hold at sign-off missed by up to 38 ps on the SRAMs' write
# data and the fill unit's link registers, where the routed clock came
# 30 to 45 ps off the tree stage's estimate. With 20, the repair met its
# buffer limit (RSZ-0060) at 11,330 buffers on 10,425 endpoints; what this
# margin leaves is repaired on the routed database (hold_eco.tcl).
set hold_margin 10
# With 10, the repair met the limit too (11,330 buffers, 20% of the
# instances) at -1.5 ps, from a total of -68.7 ns on 4,138 endpoints.
set hold_buffer_percent 40
set legalise_window 100 ;# um, after the tree's repair (flow/lib/cts.tcl)
set sram_clock_lead 50 ;# ps, the SRAMs' clock ahead of their registers' leaves
set sram_buffer_delay 20 ;# ps, an SRAM's own clock buffer
# ps at slow, the core reset synchronizer's clock ahead of the registers'
# mean as the tree stage estimates it (clock.tcl). Its flops take rst_n, so
# sign-off holds them, as port registers, within 46.85 ps of the port
# registers' mean; with 140 they came 131.0 ps early at SS
# (runs/top_route_8.rst). The lead had kept hold repair off the pin's way to
# the second flop, which the functional SDC now leaves out of the removal
# check, so the synchronizer is clocked with the registers.
set reset_clock_lead 0
# aclk, the AXI clock, is a generated clock. With both corners loaded, the
# AXI outputs read hold misses of 104 ps at the fast corner, and after global
# route the AXI registers -10 ps before repair and -76 ps after the setup
# pass; a session with the fast corner alone read +6 ps and better at the
# tree. Their repair cost setup and ran for over 30 minutes.
set generated_clocks aclk
# In shift mode aclk is clk, and the AXI ports are budgeted to clk's mean
# arrival, not aclk's, so their hold is repaired there too
# (flow/lib/mode_hold.tcl). Their functional setup budget is 750 ps of
# aclk's 1874, which leaves room for hold delay. Both reset pins are held
# high in shift (constraints/doilyn_rtu.shift.sdc): the third tree's
# sign-off had read removal -9.1 ps at FF from axi_rst_n there, and the
# repair of it put buffers on the way of the pin's fall.
set mode_hold_ports {s_axi_*}
# The fourth tree left +10.9 ps from them at the tree stage and read
# -11.9 ps at FF at sign-off.
set mode_hold_margin 30

# PLACEMENT
set place_density 0.65
set place_padding 0
set routing_adjustment 0.25
# The global route of the top built from an empty folder at 01fc6dd (tree
# stage of 8a33116) left overflow on M6 and M7 alone after 30 extra
# iterations, at the tile array's channels where the broadcast runs on M6
# (M5 is blocked over the tiles), and converged only in its third round of
# 30, with the non-default rule taken off two clock nets and setup at
# -531.5 ps. The same database with M6 and M7 at 0.15 routed without
# overflow after 3 extra iterations, with 4% less wire (1,633,753 against
# 1,701,945 um). The routing stages take it (set_routing_adjustments),
# placement does not.
set layer_adjustments {M6-M7 0.15}
set full_reroute 1 ;# the incremental route stopped in repair (GRT-0228)
set route_hold_repair 0 ;# the hold pass on global-route parasitics did not end
set route_repair_design 1 ;# slew and capacitance on global-route parasitics
set route_iterations 12 ;# detailed route passes, a routed database within the session
set max_wire_length 150 ;# um, the resizer's own optimum for the estimated wire
set repeater_displacement 64 ;# um, half a tile and a channel

# SECOND ECO (flow/lib/skew_eco.tcl)
# The flat timing of the first ECO's database (9_eco) read the tiles'
# registers at 514.8 to 588.4 ps at slow and 358.7 to 417.0 at fast, and
# the top's at 485.1 to 563.2 and 294.6 to 377.0: a skew of 103.3 and
# 122.4 ps against 100. The top's registers under 322 ps at fast (3,154 of
# them), or under 492 at slow, get clock delay stages until they reach that
# window's early edge; none may pass its late edge (the tiles' earliest
# plus 100 ps, less a stage and 5 ps), and none may leave its launch paths
# less than 15 ps at slow. A stage's delay at slow is counted as 1.55 times
# its delay at fast, since the top's registers arrive at fast at 0.60 to
# 0.67 times their arrival at slow.
set skew_min_fast 322.0
set skew_min_slow 492.0
set skew_max_fast 435.0
set skew_max_slow 580.0
set skew_rounds 4
set skew_launch_guard 15.0
set skew_ratio 1.55
set skew_buffer BUFx4_ASAP7_75t_[vt_tag LVT]

# THIRD ECO (flow/lib/trim_eco.tcl)
# The second ECO's clock stages (clock_skew_*) nearest to top registers
# later than trim_max_slow at slow go, 5 ps inside the insertion limit of
# 595 ps, in at most trim_rounds rounds. A hold buffer on a path that then
# misses setup at slow goes where the hold slack through it at fast, less
# its delay, keeps trim_hold_guard.
set trim_max_slow 590.0
set trim_rounds 8
set trim_stage_pattern clock_skew_*
set trim_hold_guard 10.0
# The AXI ready outputs are launched by the core reset's register and
# budgeted to aclk's mean arrival. On the current RTL's first ECO stage
# they missed setup by 51.7 ps at slow (53.8 ps at SS in sign-off), with
# the reset's register 32 ps after the core clock's mean: each stage ahead
# of aclk's gate gave them 20 to 23 ps, and took as much from the paths
# that aclk launches into the core clock (79.4 ps before any stage) and
# from hold into aclk's registers (31.6 ps at fast). A third stage would
# have left those launch paths 3.9 ps. The third ECO adds stages while the
# outputs miss gate_port_target, and hold buffers between the clocks at
# fast where an input's setup slack there keeps gate_hold_setup_fast
# (flow/lib/trim_eco.tcl, gate_stages and gate_hold).
set gate_stage_max 3
set gate_port_target 10.0
set gate_hold_setup_fast 150.0
set gate_hold_rounds 3
# Clock delay stages within 6 um of a row's end move 9 um inwards
# (flow/lib/hold_eco.tcl, ROW ENDS).
set row_end_pattern clock_skew_*
set row_end_reach 6.0
set row_end_shift 9.0

# FOURTH ECO (flow/lib/clock_eco.tcl)
# Sign-off of the third ECO's database read the AXI ready outputs at -5.9 ps
# at SS, launched by the core reset's register behind nine clock delay
# stages, and 63.3 ps of clock slew at TT, against 60, on eight registers of
# the result collector. A register that launches an output short of
# retap_port_target at slow moves up its delay chain, at most
# retap_max_stages stages (one stage is about 25 ps there); a clock buffer
# whose registers read over clock_slew_target at typical moves
# clock_slew_shift of the way towards them.
set retap_port_target 15.0
set retap_max_stages 2
set clock_slew_target 55.0
set clock_slew_shift 0.5
