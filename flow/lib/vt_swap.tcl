# SETUP BY THRESHOLD SWAP
# The flavours of a cell share its footprint and pins, so a swap leaves
# placement and wires as they are. The resizer's own swap crashes with SPEF
# loaded, so the cells on each path under margin ps at the slow corner are
# moved one flavour faster by hand, worst path first, for at most eight
# rounds. Flops and clock gates keep their flavour. A caller can name a
# procedure that leaves some paths alone (skipped_path below).
proc faster_master {master} {
  foreach {from to} {_L _SL _R _L} {
    if {[regsub "${from}\$" $master $to faster] && [llength [get_lib_cells -quiet $faster]]} {
      return $faster
    }
  }
  return {}
}

proc swap_setup {margin {skip {}}} {
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set swapped 0
    foreach path $paths {
      if {$skip ne {} && [$skip $path]} {
        continue
      }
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

proc is_port_pin {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Paths from or to a port, and paths that a generated clock captures, are
# left alone. With both corners loaded, a generated clock's latency mixes
# them: the AXI ready outputs read about -175 ps, and the AXI registers
# read setup misses that sign-off, one corner at a time, does not see. On
# the fourth tree the ECO's swaps on those paths left hold misses from the
# AXI write data in shift mode (-14.8 ps at TT).
proc skipped_path {path} {
  if {[is_port_pin [get_property $path startpoint]] || [is_port_pin [get_property $path endpoint]]} {
    return 1
  }
  set clock [get_property $path endpoint_clock]
  return [expr {$clock ne {} && [info exists ::generated_clocks] && [get_full_name $clock] in $::generated_clocks}]
}
