# FILL
# Each threshold flavour needs fill of its own implant.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires.
write_stage 8_detail_route
write_def $out_dir/8_detail_route.def
write_verilog $out_dir/8_detail_route.v

# PARASITICS
source [file join [file dirname [info script]] extract.tcl]
extract_routed $out_dir/8_detail_route.spef
read_spef $out_dir/8_detail_route.spef
report_stage 8_detail_route
