source [file join [file dirname [info script]] load.tcl]
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
read_db $out_dir/$stage.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$block_name.lef
} elseif {$view eq "sdc"} {
  set ::clock_tree_built [expr {$stage ni {4_global_place 5_detail_place}}]
  if {[file exists $out_dir/$stage.spef]} {
    read_spef $out_dir/$stage.spef
  }
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out_dir/views/$block_name.$::env(MODE).sdc
} else {
  # The model leaves out the ports' driving cell, which write_timing_model
  # would otherwise count into every arc.
  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  set routed [file exists $out_dir/$stage.spef]
  set ::clock_tree_built [expr {$stage ni {4_global_place 5_detail_place}}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$routed} {
    read_spef $out_dir/$stage.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${block_name}_$view -cell_name $block_name \
    $out_dir/views/${block_name}_$view.lib
}
