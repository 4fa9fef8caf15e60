set block_name $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl
# The RVT fast library has XOR and half-adder arcs that its slow twin lacks.
suppress_message STA 1111
source $flow_dir/lib/procs.tcl
source $flow_dir/$block_name/setup.tcl

# TIMING LIBRARIES
# Physical views come with the database, or from read_physical_libraries at
# the floorplan. The first threshold flavour gives taps, ties and fill.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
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
  set block_libs BLOCK_LIBS_[string toupper $corner]
  if {![info exists ::env($block_libs)]} {
    continue
  }
  foreach lib $::env($block_libs) {
    read_liberty -corner $corner $lib
  }
}

