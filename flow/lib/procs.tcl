# LIBRARY FILES
proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc kit_liberty_files {process vt} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  return $files
}

proc read_physical_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# DESIGN AND CONSTRAINTS
# The global router's layer adjustment: routing_adjustment on every signal
# layer, then a block's layer_adjustments ({layers adjustment ...}) where it
# sets them. Placement keeps the uniform one (flow/lib/global_place.tcl).
proc set_routing_adjustments {} {
  global signal_layers routing_adjustment
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
  if {[info exists ::layer_adjustments]} {
    foreach {layers adjustment} $::layer_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
}

proc read_design {stage} {
  read_db $::out_dir/$stage.odb
  read_constraints
}

# The SDC holds scan_en low by case analysis. The flow frees it again, so
# that shift paths between scan flops get their hold repair. Its own setup
# at the functional period is no real path, since it only changes between
# shift and capture with the clock stopped long enough.
proc read_constraints {} {
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC_FILE)
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  # With both corners in one session, a generated clock's latency mixes
  # them. A block lists in generated_clocks the clocks whose launches and
  # captures then read hold misses that a session with one corner does not
  # show (-159 ps from aclk into the core clock at the top's tree); the flow
  # repairs their hold in a session with the fast corner alone
  # (generated_hold.tcl), and sign-off loads one corner at a time.
  if {[info exists ::generated_clocks] && [llength $::corners] > 1} {
    set_false_path -hold -to [get_clocks $::generated_clocks]
    set_false_path -hold -from [get_clocks $::generated_clocks]
  }
  source $::platform_dir/setRC.tcl
}

proc write_stage {stage} {
  write_db $::out_dir/$stage.odb
}

# PINS
# Origin and step of a layer's routing tracks across the given axis.
proc track_pattern {layer axis} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

# Spreads the ports evenly over one edge between two offsets (um from the
# west or south end), each on its own routing track of the layer.
proc place_edge_pins {edge layer ports from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth [expr {max(0.3, 2 * $width)}]
  lassign [track_pattern $layer [expr {$edge in {south north} ? "x" : "y"}]] origin step
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set target [expr {round(($from + $index * $pitch) * $dbu)}]
    set track [expr {round(double($target - $origin) / $step)}]
    while {[info exists ::used_tracks($edge,$layer,$track)]} {
      incr track
    }
    set ::used_tracks($edge,$layer,$track) $port
    set offset [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      south {
        set location [list $offset [expr {$depth / 2}]]
        set size [list $width $depth]
      }
      north {
        set location [list $offset [expr {[$die dy] / double($dbu) - $depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {$depth / 2}] $offset]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die dx] / double($dbu) - $depth / 2}] $offset]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Port names of a bus in bit order, least significant first.
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# REPORTS
# Setup at the slow corner, hold over both corners, and the five worst pins
# for slew, capacitance and fanout.
proc report_stage {stage} {
  set file $::out_dir/reports/$stage.rpt
  file mkdir [file dirname $file]
  utl::teeFileBegin $file
  puts "stage $stage, [llength [get_cells *]] cells"
  report_design_area

  set wns [sta::worst_slack -corner slow -max]
  set tns [sta::total_negative_slack -corner slow -max]
  puts [format "setup at slow: wns %.1f ps, tns %.1f ps" $wns $tns]
  puts [format "hold: worst slack %.1f ps" [sta::worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 5

  puts "\nworst setup paths at slow"
  puts [format "%9s  %-40s %s" slack startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack -corner slow] {
    puts [format "%9.1f  %-40s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  puts "\nconstraint coverage"
  if {[check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
    puts "every endpoint is constrained"
  }

  puts "\nworst setup path at slow"
  report_checks -path_delay max -corner slow -format full_clock_expanded
  utl::teeFileEnd
}

# PIN ACCESS AFTER AN ECO
# An ECO's route can stop with DRT-1231 on a pin that the ECO did not
# touch. Such a cell moves to the nearest place, in its row or up to 40
# rows away, with a free site on each side, and the wires of its nets go, so
# that a new session routes it in its new surroundings.
proc inaccessible_pins {log} {
  set pins {}
  foreach {match inst pin} [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $log] {
    lappend pins [list $inst $pin]
  }
  return [lsort -unique $pins]
}

proc move_aside {block inst} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set reach [expr {30 * [$block getDefUnits]}]
  set near {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > $x - $reach && [$other_box xMin] < $x + $width + $reach &&
        [$other_box yMax] > $y - 41 * $height && [$other_box yMin] < $y + 42 * $height} {
      lappend near [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_y [$bounds yMin]
    if {[$bounds dy] != $height || abs($row_y - $y) > 40 * $height} {
      continue
    }
    if {[$bounds xMax] < $x - $reach || [$bounds xMin] > $x + $width + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other $near {
      lassign $other low bottom high top
      if {$top > $row_y && $bottom < $row_y + $height} {
        lappend taken [list [expr {$low - $site}] [expr {$high + $site}]]
      }
    }
    set origin [$bounds xMin]
    set start [expr {$origin + round(double($x - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set candidate [expr {$start + $sign * $step * $site}]
        if {($candidate == $x && $row_y == $y) || $candidate < [$bounds xMin] || $candidate + $width > [$bounds xMax]} {
          continue
        }
        set free 1
        foreach interval $taken {
          lassign $interval low high
          if {$candidate < $high && $candidate + $width > $low} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y [$row getOrient]]
          }
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "no free place near [$inst getName]"
  }
  lassign $best cost new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  return [list [expr {$new_x - $x}] [expr {$new_y - $y}]]
}

proc move_inaccessible {block pins} {
  set dbu [$block getDefUnits]
  global_route -start_incremental
  foreach pin $pins {
    lassign $pin log_name pin_name
    set name $log_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      regsub -all {\\} $log_name {} name
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $log_name/$pin_name, which the database does not hold"
    }
    lassign [move_aside $block $inst] dx dy
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 73 [format "No access point on %s/%s: the cell moved by (%.3f, %.3f) um, and its nets lost their wires." \
      $name $pin_name [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  }
  global_route -end_incremental
}
