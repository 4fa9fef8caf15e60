# HOLD FROM PORTS IN THE OTHER MODES
# The tree stage repairs hold under the functional constraints. A mode whose
# constraints give some ports another reference clock (at the top, the AXI
# ports are budgeted to aclk in the functional mode and to clk in shift,
# where aclk is clk) can then miss hold from those ports alone: the top's
# tree stage in runs/top_route_8.rst read -32.6 ps at fast from the AXI
# inputs in shift mode before this session's repair. This
# session loads the fast corner alone and each other mode's constraints in
# turn, and repairs hold on paths from the ports in mode_hold_ports only;
# every other start point is set aside. A block lists there only ports
# whose functional setup budget leaves room for the delay added here, and
# says why in its setup.tcl.
source [file join [file dirname [info script]] load.tcl]
if {![info exists mode_hold_ports] || ![llength $mode_hold_ports]} {
  utl::info FLW 80 "No mode_hold_ports: nothing to repair."
  exit
}
if {$corners ne "fast"} {
  utl::error FLW 81 "Hold from ports in other modes needs the fast corner alone, not: $corners"
}
if {![info exists ::env(MODE_HOLD_SDC)] || ![file exists $::env(MODE_HOLD_SDC)]} {
  utl::error FLW 82 "MODE_HOLD_SDC names no constraint file"
}
read_db $out_dir/6_cts.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
read_sdc $::env(MODE_HOLD_SDC)
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so with
# scan_en at 1, as the shift constraints hold it, every register behind a
# clock gate (the AXI registers behind the AXI clock gate among them) is
# untimed here: the tile's scan inputs read no path at all. With scan_en
# free the gates pass the clock, as they do in shift.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer [lindex $clock_layers end]
estimate_parasitics -placement

set ports [get_ports $mode_hold_ports]
if {![llength $ports]} {
  utl::error FLW 83 "mode_hold_ports matches no port: $mode_hold_ports"
}
set names [lmap port $ports {get_full_name $port}]
set others {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $names} {
    lappend others $port
  }
}
# Start points other than the listed ports: every other input, and the clock
# pins of registers and of macros (the SRAMs and the tiles).
set clock_pins [all_registers -clock_pins]
set macros [get_cells -quiet -filter "is_macro == 1"]
if {[llength $macros]} {
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}
set_false_path -hold -from $others
set_false_path -hold -from $clock_pins
set before [sta::worst_slack -min]
utl::info FLW 84 [format "hold from %d listed ports at fast under %s, before repair: %.1f ps" \
  [llength $ports] [file tail $::env(MODE_HOLD_SDC)] $before]
report_checks -path_delay min -group_path_count 5 -format end
# A block can give these ports a margin of their own (mode_hold_margin), for
# what routing takes from the estimate.
set margin [expr {[info exists mode_hold_margin] ? $mode_hold_margin : $hold_margin}]
if {$before < $margin} {
  repair_timing -hold -hold_margin $margin -skip_gate_cloning
  detailed_placement
  check_placement -verbose
}
utl::info FLW 85 [format "hold from the listed ports at fast under %s, after repair: %.1f ps" \
  [file tail $::env(MODE_HOLD_SDC)] [sta::worst_slack -min]]
write_stage 6_cts
