source [file join [file dirname [info script]] load.tcl]
source $flow_dir/lib/scan.tcl

read_physical_libraries
read_verilog $out_dir/1_synth.v
link_design $block_name
read_constraints

# SCAN FLOPS
# Swapped before sizing the core, so that utilization counts the scan flops.
swap_scan_flops
release_tied_scan_outputs

# OUTLINE, MACROS AND PINS
source $flow_dir/$block_name/floorplan.tcl
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_cell_area [standard_cell_area]

# TIE CELLS
set tag [vt_tag [lindex $vt_flavours 0]]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$tag L TIEHIx1_ASAP7_75t_$tag H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tag \
  -endcap_master TAPCELL_ASAP7_75t_$tag \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_stage 2_floorplan
write_stage 2_floorplan
