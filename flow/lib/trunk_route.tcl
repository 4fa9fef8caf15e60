# TRUNK ROUTE
# A block's GUIDE_SCRIPT defines channel_guides, which gives new guides to
# the clock nets whose routes strayed from where the block wants them and
# returns those nets. This stage reads the routed database, takes the wires
# of those nets away, routes them again along their new guides and writes
# the stage 8_trunk with its parasitics, for the ECO to start from. Where no
# net strayed, the routed database passes through unchanged.
source [file join [file dirname [info script]] load.tcl]
source $::env(GUIDE_SCRIPT)
read_db $out_dir/8_detail_route.odb
set block [ord::get_db_block]
set changed [channel_guides]
utl::info FLW 96 "[llength $changed] clock nets get new guides and a new route."
if {[llength $changed]} {
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $out_dir/reports/route_drc_trunk.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $out_dir/reports/antenna_trunk.rpt
}

write_stage 8_trunk
write_def $out_dir/8_trunk.def
write_verilog $out_dir/8_trunk.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_trunk.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/8_trunk.spef
report_stage 8_trunk
