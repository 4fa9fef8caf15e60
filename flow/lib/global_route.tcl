source [file join [file dirname [info script]] load.tcl]
read_design 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion.rpt

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 7_global_route
write_stage 7_global_route
