source [file join [file dirname [info script]] load.tcl]
read_design 7_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A few rounds of diodes and rerouting, stopped once the check is clean.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out_dir/reports/antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
set tag [vt_tag [lindex $vt_flavours 0]]
filler_placement [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
global_connect
check_placement

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_detail_route.spef

report_stage 8_detail_route
write_stage 8_detail_route
write_def $out_dir/8_detail_route.def
write_verilog $out_dir/8_detail_route.v
