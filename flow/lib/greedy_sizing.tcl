# GREEDY SIZING (the third ECO)
# Each cell on a setup path under a margin, up to cells_per_path of them by
# stage delay, may take a larger drive or a faster flavour of its kind. A
# choice stays where it raises, by 0.3 ps or more, the worse of the slack
# through the cell's outputs and the slack through the drivers of its
# inputs, whose other loads the larger input also slows. Works in OpenSTA
# (flat_sizing.tcl) and in OpenROAD (eco_sizing.tcl), with one corner
# loaded. greedy_size returns {trials, changed cells}; greedy_original holds
# each changed cell's first master.

# A master's kind, drive and flavour: BUFx12f_ASAP7_75t_SL is BUF, 12, f, SL.
set greedy_flavour_rank {R 0 L 1 SL 2}
proc greedy_parts {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive f flavour]} {
    return {}
  }
  set value [expr {[string index $drive 0] eq "p" ? "0.[string range $drive 1 end]" : $drive}]
  return [list $kind $value $f $flavour]
}
proc greedy_kinds {} {
  global greedy_kinds
  set greedy_kinds {}
  foreach lib_cell [get_lib_cells */*] {
    set name [get_property $lib_cell name]
    set parts [greedy_parts $name]
    if {$parts ne {}} {
      dict lappend greedy_kinds [lindex $parts 0] $name
    }
  }
}
proc greedy_options {master} {
  global greedy_kinds greedy_flavour_rank
  set parts [greedy_parts $master]
  if {$parts eq {} || ![dict exists $greedy_kinds [lindex $parts 0]]} {
    return {}
  }
  lassign $parts kind drive f flavour
  set found {}
  foreach other [lsort -unique [dict get $greedy_kinds $kind]] {
    lassign [greedy_parts $other] - other_drive other_f other_flavour
    if {$other eq $master || $other_drive < $drive || $other_f ne $f
        || [dict get $greedy_flavour_rank $other_flavour] < [dict get $greedy_flavour_rank $flavour]} {
      continue
    }
    lappend found $other
  }
  return $found
}

# OpenROAD's replace_cell to another footprint left its timing wrong (the
# worst slack read -1053 ps after one buffer was resized and back, where
# the paths read -25.1 ps); a master swapped in the database updates it
# properly. OpenSTA alone uses replace_cell.
proc greedy_replace {cell master} {
  if {[info commands ord::get_db] ne ""} {
    set inst [sta::sta_to_db_inst $cell]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      return 0
    }
    return [$inst swapMaster $new_master]
  }
  return [expr {![catch {replace_cell $cell [get_lib_cells */$master]}]}]
}

proc greedy_local_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set slack [get_property $driver slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# The cells on the data part of a path with their stage delays. A path's
# points begin with the launching clock's network, so they count only
# from the startpoint on; registers and clock gates, and cells whose pin
# names match skip (the tiles' own cells in the flat netlist), are left
# out.
proc greedy_path_cells {path skip} {
  set cells {}
  set previous ""
  set start [get_full_name [get_property $path startpoint]]
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {!$started} {
      if {$name eq $start} {
        set started 1
        set previous $arrival
      }
      continue
    }
    if {[get_property $pin direction] eq "output" && ![string match $skip $name]} {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(SDF|DFF|ICG|DLL|DHL)} $ref]} {
        lappend cells [list [file dirname $name] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

# filter: a procedure of a path's start and end names that says whether the
# path is worked on.
proc greedy_size {margin passes cells_per_path skip filter} {
  global greedy_original
  if {![info exists greedy_original]} {
    set greedy_original {}
  }
  greedy_kinds
  set tried 0
  set changed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # The paths' cells are taken before any other query, which would free
    # the path objects.
    set work {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {![$filter $start $end]} {
        continue
      }
      set cells [lsort -real -decreasing -index 1 [greedy_path_cells $path $skip]]
      lappend work [lrange $cells 0 [expr {$cells_per_path - 1}]]
    }
    set pass_changed 0
    set seen {}
    foreach cells $work {
      foreach entry $cells {
        set name [lindex $entry 0]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -quiet $name]
        if {$cell eq "" || [get_property $cell is_hierarchical]} {
          continue
        }
        set master [get_property $cell ref_name]
        set best_master $master
        set best [greedy_local_slack $cell]
        set start $best
        foreach option [greedy_options $master] {
          if {![greedy_replace $cell $option]} {
            continue
          }
          incr tried
          set slack [greedy_local_slack $cell]
          if {$slack > $best + 0.3} {
            set best $slack
            set best_master $option
          }
        }
        if {![greedy_replace $cell $best_master]} {
          error "greedy_size: $name cannot take $best_master back"
        }
        if {$best_master ne $master} {
          if {![dict exists $greedy_original $name]} {
            dict set greedy_original $name $master
          }
          incr pass_changed
          puts [format "greedy_size: %s %s -> %s, %.1f -> %.1f ps" $name $master $best_master $start $best]
        }
      }
    }
    incr changed $pass_changed
    puts [format "greedy_size: pass %d, %d paths under %.1f ps, %d cells resized; setup %.1f ps" $pass \
      [llength $work] $margin $pass_changed [sta::worst_slack -max]]
    if {$pass_changed == 0} {
      break
    }
  }
  return [list $tried $changed]
}
