# ECO ROUTE
# Routes the nets that hold_eco.tcl changed (ECO_STAGE_placed.odb, with their
# new guides; ECO_STAGE is 9_eco or the second ECO's 10_eco), fills, and
# writes the stage with its parasitics.
source [file join [file dirname [info script]] load.tcl]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco"}]
read_db $out_dir/${eco_stage}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments

# The route can stop with DRT-1231, a pin without an access point, on a cell
# that the ECO did not touch (the top's third tree, and twice on a later
# one, where destroying the net's wires and routing again in the same
# session changed nothing). Such cells move aside (procs.tcl), and the
# stage is written unfilled for eco_reroute.tcl to route in a new session.
# The router's message goes to the log, not into the Tcl error, so the log
# is teed into a string.
set moved_marker $out_dir/reports/route_moved_${eco_stage}.txt
file delete $moved_marker
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/route_drc_${eco_stage}.rpt -droute_end_iter $route_iterations \
    -verbose 1} message]
set routed_log [utl::teeStringEnd]
if {$failed} {
  set pins [inaccessible_pins $routed_log]
  if {![llength $pins]} {
    error $message
  }
  move_inaccessible $block $pins
  set channel [open $moved_marker w]
  puts $channel [join $pins \n]
  close $channel
  write_stage $eco_stage
  exit
}

check_antennas -report_file $out_dir/reports/antenna_${eco_stage}.rpt

# FILL AND OUTPUTS
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement

write_stage $eco_stage
write_def $out_dir/$eco_stage.def
write_verilog $out_dir/$eco_stage.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_stage.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/$eco_stage.spef
utl::info FLW 70 [format "after the ECO, extracted: setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
report_stage $eco_stage
