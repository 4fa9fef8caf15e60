source [file join [file dirname [info script]] load.tcl]
set view $::env(VIEW)
read_db $out_dir/5_detail_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$block_name.lef
} else {
  # The model leaves out the ports' driving cell, which write_timing_model
  # would otherwise count into every arc.
  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  estimate_parasitics -placement
  write_timing_model -library_name ${block_name}_$view -cell_name $block_name \
    $out_dir/views/${block_name}_$view.lib
}
