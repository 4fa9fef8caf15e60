# HOLD TO GENERATED CLOCKS
# With both corners loaded, a generated clock's latency mixes them, so the
# tree stage leaves hold on paths that the clocks in generated_clocks launch
# or capture unrepaired (read_constraints). This session loads the fast
# corner alone (CORNERS=fast from the make rule), where their latency is
# right, and repairs hold on those paths only: hold between the other clocks
# was repaired with both corners loaded and is set aside here. Setup is read at the fast corner only, so the
# block's generated clocks are expected to be slow ones (aclk at the top runs
# at twice the period) and sign-off judges their setup at the slow corner.
source [file join [file dirname [info script]] load.tcl]
if {![info exists generated_clocks] || ![llength $generated_clocks]} {
  utl::info FLW 60 "No generated clocks: nothing to repair."
  exit
}
if {$corners ne "fast"} {
  utl::error FLW 61 "Hold to generated clocks needs the fast corner alone, not: $corners"
}
read_design 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer [lindex $clock_layers end]
estimate_parasitics -placement

set others {}
foreach clock [all_clocks] {
  if {[get_full_name $clock] ni $generated_clocks} {
    lappend others $clock
  }
}
if {[llength $others]} {
  set_false_path -hold -from $others -to $others
}
utl::info FLW 62 [format "hold to %s at fast, before repair: %.1f ps" [join $generated_clocks ", "] \
  [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
check_placement -verbose
utl::info FLW 63 [format "hold to %s at fast, after repair: %.1f ps" [join $generated_clocks ", "] \
  [sta::worst_slack -min]]
write_stage 6_cts
