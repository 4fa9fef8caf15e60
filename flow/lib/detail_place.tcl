source [file join [file dirname [info script]] load.tcl]
read_design 4_global_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_detail_place
write_stage 5_detail_place
write_def $out_dir/5_detail_place.def
