source [file join [file dirname [info script]] load.tcl]
read_design 5_detail_place

# The platform estimates clock wires at the resistance of a thin layer. The
# trunk and branches run on the top clock layer.
set_wire_rc -clock -layer [lindex $clock_layers end]

# CLOCK TREE
source $flow_dir/$block_name/clock.tcl
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with
# the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
check_placement -verbose

report_stage 6_cts
write_stage 6_cts
