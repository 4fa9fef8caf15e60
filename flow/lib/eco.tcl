source [file join [file dirname [info script]] load.tcl]
read_db $out_dir/8_detail_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/8_detail_route.spef

# HOLD ON EXTRACTED PARASITICS
# The tree step repaired hold on placement parasitics. The extracted clock
# wires move some scan links below the margin at the fast corner, and only
# those are repaired here.
set hold_slack [sta::worst_slack -corner fast -min]
set setup_slack [sta::worst_slack -corner slow -max]
utl::info FLW 40 [format "routed: setup %.1f ps at slow, hold %.1f ps at fast" $setup_slack $hold_slack]
if {$hold_slack < 0 || $setup_slack < 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  remove_fillers
  global_route -start_incremental
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  # A hold margin of 2 ps keeps the patch small.
  repair_timing -setup -hold -hold_margin 2 -skip_gate_cloning -skip_pin_swap
  detailed_placement

  # The wires of every net at a new cell are taken out, and the incremental
  # global route and the detailed route redo only those.
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 41 "Rerouting the nets of $added new cells."
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

  set fillers {}
  foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
  }
  filler_placement $fillers
  global_connect
  check_placement

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/9_eco.spef
} else {
  file copy -force $out_dir/8_detail_route.spef $out_dir/9_eco.spef
}

report_stage 9_eco
write_stage 9_eco
write_def $out_dir/9_eco.def
write_verilog $out_dir/9_eco.v
