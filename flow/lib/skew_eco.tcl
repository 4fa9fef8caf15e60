# CLOCK DELAYS FOR SKEW AND SETUP (the second ECO)
# Delay stages go into the clock ahead of registers that arrive too early
# for the block's skew window, or that capture a setup path short of time
# which their own launch paths can spare. A register's clock arrival at the
# fast corner can only be read with that corner alone loaded: with both,
# OpenSTA's arrivals on the clock pins mix the corners' slews (on the first
# ECO's database a tile pin read 228.6 ps as its min arrival, against 273.7
# at fast alone). So three sessions share the work:
#   eco_sizing.tcl, slow corner: skew_write_inputs gives each register its
#     arrival and the setup slack of its launch paths at slow, and each
#     short setup end its missing slack;
#   skew_plan.tcl, fast corner: skew_plan adds the stages round by round,
#     measuring each sink's arrival, and writes them as insert_buffer
#     commands;
#   hold_eco.tcl, both corners: replays those commands.
# Registers of generated clocks (aclk) are left alone. The caller's
# variables:
#   skew_min_fast, skew_min_slow   early edge of the window (ps)
#   skew_max_fast, skew_max_slow   late edge, less one stage (ps)
#   skew_rounds, skew_launch_guard, skew_buffer
#   skew_ratio                     a stage's delay at slow over fast

proc skew_clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match rtu_tile* $ref]} {
      continue
    }
    lappend sinks [get_full_name $pin]
  }
  return $sinks
}

# The register clock pins (database names) below the source pins of the
# generated clocks.
proc skew_generated_sinks {} {
  set found {}
  if {![info exists ::generated_clocks]} {
    return $found
  }
  foreach name $::generated_clocks {
    foreach pin [get_property [get_clocks $name] sources] {
      foreach sink [skew_sinks_below [sta::sta_to_db_pin $pin]] {
        dict set found $sink 1
      }
    }
  }
  return $found
}

# The setup slack of the paths that a register launches; an end in the
# dictionary credit gets that much more, since its own clock comes later.
proc skew_launch_slack {sink credit} {
  set cell [get_cells -of_objects [get_pins $sink]]
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 100.0 && [dict size $credit]} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -from $cell -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 100.0] {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set worst 1e9
    foreach {end slack} $ends {
      if {[dict exists $credit $end]} {
        set slack [expr {$slack + [dict get $credit $end]}]
      }
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SLOW CORNER: inputs of the plan, one line a sink:
#   sink <pin> <arrival at slow> <launch slack at slow>
#   need <clock pin> <missing setup slack> <arrival at slow> <launch slack>
# A short setup end gets its clock later by its missing slack and 10 ps, so
# a register's launch slack to that end counts that much more: on the first
# ECO's database the fill unit's early registers pending_triangle_q and
# reset_history_q launched into the clock gate of g_node_beat[2] (-3.1 to
# 39 ps), the end that was 53.5 ps short.
proc skew_write_inputs {file} {
  set needs 0
  # The paths' ends go before any other query, which would free them.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    if {![skipped_path $path]} {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  set need_lines {}
  set need_ends {}
  foreach {end slack} $ends {
    set cell [get_cells -of_objects [get_pins $end]]
    set ref [get_property $cell ref_name]
    if {[string match rtu_tile* $ref] || ![llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      continue
    }
    set clock_pin [get_full_name $cell]/CLK
    if {[string match ICG* $ref]} {
      set launch 1e9
    } else {
      set launch [skew_launch_slack $clock_pin {}]
    }
    lappend need_lines [list need $clock_pin [format %.1f [expr {-$slack}]] \
      [format %.1f [get_property [get_pins $clock_pin] arrival_max_rise]] [format %.1f $launch]]
    dict set need_ends $end [expr {-$slack + 10.0}]
    incr needs
  }

  set channel [open $file w]
  puts $channel "# Written by flow/lib/skew_eco.tcl (skew_write_inputs) at the slow corner."
  set count 0
  set generated [skew_generated_sinks]
  utl::info FLW 87 "[dict size $generated] register clock pins of generated clocks are left alone."
  foreach sink [skew_clock_sinks] {
    set pin [get_pins $sink]
    if {[dict exists $generated [skew_db_name $pin]]} {
      continue
    }
    puts $channel [list sink $sink [format %.1f [get_property $pin arrival_max_rise]] \
      [format %.1f [skew_launch_slack $sink $need_ends]]]
    incr count
  }
  foreach line $need_lines {
    puts $channel $line
  }
  close $channel
  utl::info FLW 86 "$count registers and $needs short setup ends written to $file."
}

# Clock gates and the register clock pins below them, through the tree's
# buffers and nested gates.
proc skew_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc skew_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc skew_sinks_below {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    if {[skew_is_repeater $inst] || [skew_is_gate $inst]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT"} {
          lappend found {*}[skew_sinks_below $out]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $found
}
proc skew_db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc skew_pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
    [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# FAST CORNER: the plan. Each round gives every sink still short of its
# target one more stage: in front of a clock gate when every register below
# the gate wants one, else on the sink's own clock net ahead of the sinks
# there that want one. A sink gets no stage that would take its launch
# paths' slack at slow under skew_launch_guard, or its arrival past the
# window's late edge, at slow counted as skew_ratio times the delay added
# at fast.
proc skew_plan {inputs commands} {
  global skew_min_fast skew_min_slow skew_max_fast skew_max_slow skew_rounds skew_launch_guard skew_buffer \
    skew_ratio
  set at_slow {}
  set launch {}
  set target_fast {}
  set channel [open $inputs]
  set needs 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set kind [lindex $line 0]
    if {$kind eq "sink"} {
      lassign $line kind sink slow slack
      dict set at_slow $sink $slow
      dict set launch $sink $slack
    } elseif {$kind eq "need"} {
      lassign $line kind sink need slow slack
      if {![dict exists $at_slow $sink]} {
        dict set at_slow $sink $slow
        dict set launch $sink $slack
      }
      lappend need_list $sink $need
    }
  }
  close $channel

  # Each sink's start at fast, and its target there: the window's early
  # edge, that edge at slow, and the missing setup slack with 10 ps more.
  set start {}
  dict for {sink slow} $at_slow {
    set fast [get_property [get_pins $sink] arrival_max_rise]
    dict set start $sink $fast
    set want [expr {max($skew_min_fast, $fast + ($skew_min_slow - $slow) / $skew_ratio)}]
    dict set target_fast $sink $want
  }
  if {[info exists need_list]} {
    foreach {sink need} $need_list {
      set want [expr {[dict get $start $sink] + ($need + 10.0) / $skew_ratio}]
      if {$want > [dict get $target_fast $sink]} {
        dict set target_fast $sink $want
      }
      incr needs
    }
  }
  utl::info FLW 82 "[dict size $start] clock pins in the plan, $needs of them at short setup ends."

  set by_db_name {}
  dict for {sink fast} $start {
    dict set by_db_name [skew_db_name [get_pins $sink]] $sink
  }
  set gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    set below {}
    set whole 1
    foreach name [lsort -unique [skew_sinks_below [[sta::sta_to_db_inst $cell] findITerm GCLK]]] {
      if {[dict exists $by_db_name $name]} {
        lappend below [dict get $by_db_name $name]
      } else {
        set whole 0
      }
    }
    if {$whole && [llength $below]} {
      lappend gates [list [get_full_name $cell] $below]
    }
  }
  set gates [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $gates]
  utl::info FLW 85 "[llength $gates] clock gates with only planned registers below them."

  set out [open $commands w]
  puts $out "# Written by flow/lib/skew_eco.tcl (skew_plan): clock delay stages, replayed by hold_eco.tcl."
  set stage_fast 20.0
  set added 0
  for {set round 0} {$round < $skew_rounds} {incr round} {
    set wanting {}
    set capped 0
    set guarded 0
    dict for {sink want} $target_fast {
      set fast [get_property [get_pins $sink] arrival_max_rise]
      if {$fast >= $want} {
        continue
      }
      set more [expr {$fast + $stage_fast - [dict get $start $sink]}]
      set slow [expr {[dict get $at_slow $sink] + $skew_ratio * $more}]
      if {$fast + $stage_fast > $skew_max_fast || $slow > $skew_max_slow} {
        incr capped
        continue
      }
      if {[dict get $launch $sink] - $skew_ratio * $more < $skew_launch_guard} {
        incr guarded
        continue
      }
      dict set wanting $sink 1
    }
    set served {}
    set stages 0
    foreach gate $gates {
      lassign $gate gate_name below
      if {![dict exists $target_fast $gate_name/CLK]} {
        set all 1
        foreach sink $below {
          if {![dict exists $wanting $sink] || [dict exists $served $sink]} {
            set all 0
            break
          }
        }
      } else {
        set all 0
      }
      if {!$all} {
        continue
      }
      set name clock_skew_${round}_$stages
      set location [skew_pin_location [get_pins $gate_name/CLK]]
      set command [list insert_buffer -buffer_cell $skew_buffer -load_pins [list $gate_name/CLK] \
        -buffer_name $name -net_name ${name}_net -location $location]
      puts $out $command
      skew_run $command
      foreach sink $below {
        dict set served $sink 1
      }
      incr stages
    }
    set by_net {}
    dict for {sink yes} $wanting {
      if {![dict exists $served $sink]} {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $sink]]] $sink
      }
    }
    dict for {net pins} $by_net {
      set xs 0.0
      set ys 0.0
      foreach pin $pins {
        lassign [skew_pin_location [get_pins $pin]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set n [llength $pins]
      set name clock_skew_${round}_$stages
      set command [list insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name $name \
        -net_name ${name}_net -location [list [format %.3f [expr {$xs / $n}]] [format %.3f [expr {$ys / $n}]]]]
      puts $out $command
      skew_run $command
      incr stages
    }
    incr added $stages
    utl::info FLW 83 [format "skew round %d: %d sinks short, %d stages (%d at the late edge, %d without launch slack)" \
      $round [dict size $wanting] $stages $capped $guarded]
    if {$stages == 0} {
      break
    }
  }
  close $out

  set early 1e9
  set late 0
  set short 0
  foreach sink [skew_clock_sinks] {
    set fast [get_property [get_pins $sink] arrival_max_rise]
    set early [expr {min($early, $fast)}]
    set late [expr {max($late, $fast)}]
    if {$fast < $skew_min_fast} {
      incr short
    }
  }
  utl::info FLW 84 [format "%d clock stages; the top's registers arrive at %.1f to %.1f ps at fast, %d under %.1f" \
    $added $early $late $short $skew_min_fast]
}

# A command of the plan, with its load pins by name.
proc skew_run {command} {
  set args [lrange $command 1 end]
  set index [lsearch -exact $args -load_pins]
  lset args [expr {$index + 1}] [get_pins [lindex $args [expr {$index + 1}]]]
  insert_buffer {*}$args
}
proc skew_replay {commands} {
  set channel [open $commands]
  set count 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    skew_run $line
    incr count
  }
  close $channel
  return $count
}

# The masters that eco_sizing.tcl chose, applied by swapMaster.
proc eco_apply_masters {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set applied 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$file names $name, which the database does not hold"
    }
    set new_master [[ord::get_db] findMaster $master]
    if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
      error "$file: $name cannot take $master"
    }
    incr applied
  }
  close $channel
  return $applied
}
