source [file join [file dirname [info script]] load.tcl]
read_design 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Only misses are repaired, since every incremental route reopens the
# congested gcells.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 10 [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 20 -format end
# At the top, the incremental route stopped in the repair's first pass
# (GRT-0228, an edge's usage counted as 65534), so a block can set
# full_reroute to repair on these parasitics and route again from scratch.
# A block can set route_repair_design to repair slew and capacitance on
# these parasitics too: at the top, the fill data's long nets, whose
# placement estimate passed, came out at up to 499 ps of slew at sign-off.
set repair_design_here [expr {[info exists route_repair_design] && $route_repair_design}]
if {$setup_slack < 0 || $hold_slack < 0 || $repair_design_here} {
  if {[info exists full_reroute] && $full_reroute} {
    if {$repair_design_here} {
      repair_design -slew_margin 10 -cap_margin 10
    }
    # On these parasitics the top's hold pass ran for over 15 minutes on one
    # thread without ending a pass, twice; route_hold_repair 0 leaves hold
    # to the tree stage's repair and names the misses at sign-off.
    if {[info exists route_hold_repair] && !$route_hold_repair} {
      repair_timing -setup -skip_gate_cloning
    } else {
      repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
    }
    detailed_placement
    global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion_repair.rpt
  } else {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
  }
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out_dir/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage 7_global_route
# A block's GUIDE_SCRIPT gives the clock nets that strayed new guides
# (flow/lib/trunk_route.tcl), which the detailed router keeps to.
if {[info exists ::env(GUIDE_SCRIPT)]} {
  source $::env(GUIDE_SCRIPT)
  channel_guides
}
write_stage 7_global_route
