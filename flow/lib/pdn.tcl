source [file join [file dirname [info script]] load.tcl]
read_design 2_floorplan

global_connect
source $flow_dir/$block_name/pdn.tcl
pdngen
# A block's PDN_EXTRA script adds what pdngen's grid lacks (pdn_extra).
if {[info exists ::env(PDN_EXTRA)] && $::env(PDN_EXTRA) ne ""} {
  source $::env(PDN_EXTRA)
  pdn_extra
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
