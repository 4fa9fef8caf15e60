# ECO ROUTE, SECOND SESSION
# On the fifth tree the ECO's route (eco_route.tcl) ended at 1,599
# violations: after its DRT-1231 retry, passes 6 to 12 took no time and
# fixed nothing. A detailed route in a session of its own, on the written
# stage, took them to 0 in seven passes (558 after the first three, all
# spacing on M1 and M2 at clock nets beside the rails). This session runs
# where the ECO's route left violations in its report or moved cells aside
# after a stop on a pin without access, and writes the stage, filled, and
# its parasitics again.
source [file join [file dirname [info script]] load.tcl]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco"}]
set moved_marker $out_dir/reports/route_moved_${eco_stage}.txt
if {![file exists $moved_marker]} {
  set report $out_dir/reports/route_drc_${eco_stage}.rpt
  set channel [open $report]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  utl::info FLW 97 "The ECO's route left $left violations."
  if {$left == 0} {
    exit
  }
} else {
  utl::info FLW 98 "Cells were moved aside after the last route stopped on a pin without access."
}
read_db $out_dir/$eco_stage.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
remove_fillers

# A stop on a pin without an access point moves that cell aside, writes the
# stage and exits with 2, and make runs this session again.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/route_drc_${eco_stage}_2.rpt -droute_end_iter $route_iterations \
    -verbose 1} message]
set routed_log [utl::teeStringEnd]
if {$failed} {
  set pins [inaccessible_pins $routed_log]
  if {![llength $pins]} {
    error $message
  }
  move_inaccessible $block $pins
  set channel [open $moved_marker a]
  puts $channel [join $pins \n]
  close $channel
  write_stage $eco_stage
  exit 2
}
file delete $moved_marker
check_antennas -report_file $out_dir/reports/antenna_${eco_stage}_2.rpt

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
utl::info FLW 70 [format "after the second route, extracted: setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
report_stage $eco_stage
