source [file join [file dirname [info script]] load.tcl]
source $flow_dir/lib/scan.tcl
read_design 3_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
source $flow_dir/$block_name/scan.tcl

# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic, including the
# scan outputs stitched above.
buffer_ports -inputs -outputs

# ELECTRICAL AND TIMING REPAIR
# Setup is repaired on placement parasitics with ideal clocks, before the
# legalizer, so that sizing and buffering land in legal rows.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning
global_connect

report_stage 4_global_place
write_stage 4_global_place
