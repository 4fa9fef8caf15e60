set block_name $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/$block_name/setup.tcl

# LIBRARIES
# The first threshold flavour gives taps, ties and fill; repair may use the others.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt $vt_flavours {
    foreach lib [kit_liberty_files $process $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use_cells
