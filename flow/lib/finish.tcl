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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_detail_route.spef
read_spef $out_dir/8_detail_route.spef
report_stage 8_detail_route
