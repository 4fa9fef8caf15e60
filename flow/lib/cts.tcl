source [file join [file dirname [info script]] load.tcl]
read_design 5_detail_place

# The platform estimates clock wires at the resistance of a thin layer. The
# trunk and branches run on the top clock layer.
set_wire_rc -clock -layer [lindex $clock_layers end]

# CLOCK TREE
source $flow_dir/$block_name/clock.tcl
set_propagated_clock [all_clocks]

# A block whose clock script places its own repeaters from the pin to the
# tree sets repair_clock_wires to 0.
if {![info exists repair_clock_wires] || $repair_clock_wires} {
  repair_clock_nets
}
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with
# the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The constraints reset the clock wires to the platform's estimate, which
# the tree was not built for.
set_wire_rc -clock -layer [lindex $clock_layers end]
estimate_parasitics -placement
# A block can raise the resizer's buffer limit (20% of the instances) with
# hold_buffer_percent.
set buffer_limit {}
if {[info exists hold_buffer_percent]} {
  set buffer_limit [list -max_buffer_percent $hold_buffer_percent]
}
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning {*}$buffer_limit
# At the top, 13,641 hold buffers left 28 registers of the strip between the
# SRAM columns without a free site in the legaliser's default window of
# about 27 um (DPL-0036). They then get a window of legalise_window um.
if {[catch {detailed_placement} message]} {
  if {![info exists legalise_window]} {
    error $message
  }
  utl::warn FLW 41 "Legalisation after repair failed, retried within $legalise_window um: $message"
  detailed_placement -max_displacement $legalise_window
}
check_placement -verbose

report_stage 6_cts
write_stage 6_cts
