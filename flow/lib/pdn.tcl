source [file join [file dirname [info script]] load.tcl]
read_design 2_floorplan

global_connect
source $flow_dir/$block_name/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
