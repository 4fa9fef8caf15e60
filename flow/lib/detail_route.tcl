source [file join [file dirname [info script]] load.tcl]
read_design 7_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# A few rounds of diodes and rerouting, stopped once the check is clean.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out_dir/reports/antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# The routed database is kept before fill and extraction.
write_db $out_dir/8_routed.odb

source [file join [file dirname [info script]] finish.tcl]
