# EXTRACTION
# The technology LEF gives the cut layers no resistance, so the extractor
# left the vias out of every wire, and the flow read long routed nets up to
# 64 ps faster than sign-off did (u_broadcast.bc_ray[77] to the far tile on
# the top's fourth tree: +20 ps or better in the flow, -43.5 ps at sign-off).
# Each cut layer takes the resistance that the platform's setRC.tcl gives
# its via (in kilohms there), ahead of the extraction.
proc set_via_resistance {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set count 0
  foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "setRC.tcl names via layer $via, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance found in $::platform_dir/setRC.tcl"
  }
  utl::info FLW 95 "Via resistance set on $count cut layers from setRC.tcl."
}

proc extract_routed {spef} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}
