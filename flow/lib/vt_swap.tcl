# SETUP BY THRESHOLD SWAP
# The flavours of a cell share its footprint and pins, so a swap leaves
# placement and wires as they are. The resizer's own swap crashes with SPEF
# loaded, so the cells on each path under margin ps at the slow corner are
# moved one flavour faster by hand, worst path first, for at most eight
# rounds. Flops and clock gates keep their flavour.
proc faster_master {master} {
  foreach {from to} {_L _SL _R _L} {
    if {[regsub "${from}\$" $master $to faster] && [llength [get_lib_cells -quiet $faster]]} {
      return $faster
    }
  }
  return {}
}

proc swap_setup {margin} {
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|ICG)} $master]} {
          continue
        }
        set faster [faster_master $master]
        if {$faster ne {}} {
          replace_cell $inst $faster
          incr swapped
        }
      }
    }
    utl::info FLW 42 [format "round %d: %d cells swapped, setup %.1f ps at slow" $round $swapped \
      [sta::worst_slack -corner slow -max]]
    if {$swapped == 0} {
      break
    }
  }
}
