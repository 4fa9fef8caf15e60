# CLOCK STAGES AND HOLD BUFFERS TAKEN OUT (the third ECO)
# The second ECO's clock delay stages were planned at the fast corner, with
# a stage's delay at slow counted as skew_ratio (1.55) times its delay at
# fast. At slow the stages came out at 23 to 30 ps each, and the flat
# timing of that database read the fill unit's beat registers at up to
# 649.8 ps against an insertion limit of 595 ps. Here the registers'
# arrivals are read at slow, with that corner alone loaded, and the stage
# of the plan nearest to each register over trim_max_slow goes, round by
# round. Hold buffers on paths that then miss setup at slow are
# candidates too; trim_check.tcl keeps only those whose hold slack at fast
# can spare them. Both lists are written as lines
#   stage <instance>   or   hold <instance>
# and hold_eco.tcl takes the cells out with remove_buffers.
# The caller's variables: trim_max_slow (ps), trim_rounds, trim_stage_pattern.

# The register clock pins of the top (the tiles' own registers are behind
# their clock pins) with their late arrival at the loaded corner, over
# limit.
proc trim_late_sinks {limit} {
  set late {}
  foreach sink [skew_clock_sinks] {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $limit && $arrival < 1e20} {
      lappend late $sink $arrival
    }
  }
  return $late
}

# The stage of the plan nearest to a register clock pin, up its clock path
# through buffers and clock gates; "" where there is none.
proc trim_stage_above {sink} {
  global trim_stage_pattern
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $trim_stage_pattern [$inst getName]]} {
      return [$inst getName]
    }
    if {[skew_is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[skew_is_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Every register over the limit loses the stage nearest to it, round by
# round, until none is over or none has a stage left. Returns the names.
proc trim_stages {limit rounds} {
  set removed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set late [trim_late_sinks $limit]
    set stages {}
    set bare 0
    set latest 0
    foreach {sink arrival} $late {
      set latest [expr {max($latest, $arrival)}]
      set stage [trim_stage_above $sink]
      if {$stage eq ""} {
        incr bare
      } else {
        dict set stages $stage 1
      }
    }
    utl::info FLW 90 [format "trim round %d: %d registers over %.1f ps at slow (latest %.1f), %d without a stage; %d stages go" \
      $round [expr {[llength $late] / 2}] $limit $latest $bare [dict size $stages]]
    if {[dict size $stages] == 0} {
      break
    }
    # remove_buffers with no argument strips every buffer: the list is
    # never empty here.
    remove_buffers {*}[dict keys $stages]
    lappend removed {*}[dict keys $stages]
  }
  set late [trim_late_sinks $limit]
  utl::info FLW 91 [format "%d clock stages removed; %d registers left over %.1f ps at slow" \
    [llength $removed] [expr {[llength $late] / 2}] $limit]
  return $removed
}

# Hold buffers (the flow's hold* and the ECOs' eco_hold_*) on the data
# part of setup paths under slack_limit at the loaded corner.
proc trim_hold_candidates {slack_limit} {
  # Path objects are freed by later queries: the pins' names are taken
  # first, path by path.
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set found {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(hold\d+|eco_hold_\d+_\d+)$} $cell]} {
      dict set found $cell 1
    }
  }
  return [dict keys $found]
}

proc trim_write {file stages holds source} {
  set channel [open $file w]
  puts $channel "# Written by flow/lib/[file tail [info script]] from $source: cells for remove_buffers."
  foreach name $stages {
    puts $channel [list stage $name]
  }
  foreach name $holds {
    puts $channel [list hold $name]
  }
  close $channel
}

proc trim_read {file} {
  set entries {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line kind name
    if {$kind ni {stage hold}} {
      close $channel
      error "$file: unknown entry $line"
    }
    lappend entries $kind $name
  }
  close $channel
  return $entries
}

# Takes the listed cells out; returns the names of their nets that remain,
# since those have lost a driver or gained loads and are routed again.
proc trim_apply {file} {
  set block [ord::get_db_block]
  set names {}
  set nets {}
  foreach {kind name} [trim_read $file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$file names $name, which the database does not hold"
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "$file names $name, which is no buffer"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    # A locked cell may not be removed.
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend names $name
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "remove_buffers left $name in place"
    }
  }
  set remaining {}
  foreach name [lsort -unique $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend remaining $name
    }
  }
  return [list $names $remaining]
}

# CLOCK STAGES AHEAD OF A GENERATED CLOCK'S GATE (the third ECO)
# The AXI ready outputs are launched by the core reset's register (clk) and
# budgeted to aclk's mean arrival (at_mean_arrival in the SDC), so the later
# aclk's registers are clocked, the more time they have. Stages go ahead of
# the clock pin of each generated clock's gate, one at a time at the slow
# corner alone, while the outputs that the clock captures miss
# gate_port_target, and a stage is kept only where the setup slack of the
# paths that the clock launches into the other clocks keeps
# skew_launch_guard and its latest register stays before skew_max_slow; at
# most gate_stage_max. OpenSTA does not update a generated clock's latency
# after a netlist edit (its arrivals were unchanged after three stages), so
# the constraints are read again after each stage. The stages are written as
# insert_buffer commands (skew_replay), and the fast session (gate_hold)
# appends hold buffers where the later clock leaves hold between the clocks
# under trim_hold_guard.
proc gate_reread {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Worst setup slack of the output ports that clock captures.
proc gate_port_slack {clock} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock ne "" && [get_full_name $end_clock] eq $clock} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Worst slack of paths between clock and the other clocks, in either
# direction given by from and to, over register endpoints.
proc gate_cross_slack {kind from to} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000 -endpoint_path_count 1] {
    # A port's name has no hierarchy separator.
    if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
      continue
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc gate_latest {clock} {
  set latest 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e20} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc gate_others {clock} {
  set others {}
  foreach other [all_clocks] {
    if {[get_full_name $other] ne $clock} {
      lappend others [get_full_name $other]
    }
  }
  return $others
}

# remove_buffers with a name that matches no cell strips every buffer, the
# clock tree too: the cell must exist, and exactly one cell may go.
proc gate_remove {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] eq "NULL"} {
    error "no cell $name to remove"
  }
  set before [llength [$block getInsts]]
  remove_buffers $name
  set gone [expr {$before - [llength [$block getInsts]]}]
  if {$gone != 1} {
    error "remove_buffers took $gone cells for $name"
  }
}

# SLOW CORNER: the stages. Returns the names of the buffers added.
proc gate_stages {commands} {
  global generated_clocks gate_stage_max gate_port_target skew_launch_guard skew_max_slow skew_buffer
  set out [open $commands w]
  puts $out "# Written by flow/lib/trim_eco.tcl (gate_stages, gate_hold): clock stages ahead of generated clocks' gates and hold buffers, replayed by hold_eco.tcl."
  set added {}
  foreach clock $generated_clocks {
    set others [gate_others $clock]
    set gate [get_full_name [get_cells -of_objects [lindex [get_property [get_clocks $clock] sources] 0]]]
    set location [skew_pin_location [get_pins $gate/CLK]]
    set ports [gate_port_slack $clock]
    set launch [gate_cross_slack max $clock $others]
    utl::info FLW 101 [format "%s: outputs %.1f ps, launch into %s %.1f ps, latest register %.1f ps at slow" \
      $clock $ports [join $others ", "] $launch [gate_latest $clock]]
    for {set stage 0} {$stage < $gate_stage_max && $ports < $gate_port_target} {incr stage} {
      set name clock_gate_${clock}_$stage
      set command [list insert_buffer -buffer_cell $skew_buffer -load_pins [list $gate/CLK] -buffer_name $name \
        -net_name ${name}_net -location $location]
      skew_run $command
      # insert_buffer appends a number to the name that it is given.
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction==output"]
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![string match clock_gate_${clock}_${stage}* $name]} {
        error "the stage ahead of $gate is $name"
      }
      gate_reread
      set new_ports [gate_port_slack $clock]
      set new_launch [gate_cross_slack max $clock $others]
      set latest [gate_latest $clock]
      set keep [expr {$new_ports > $ports && $new_launch >= $skew_launch_guard && $latest <= $skew_max_slow}]
      utl::info FLW 102 [format "%s stage %d: outputs %.1f ps, launch %.1f ps, latest register %.1f ps at slow: %s" \
        $clock $stage $new_ports $new_launch $latest [expr {$keep ? "kept" : "taken out"}]]
      if {!$keep} {
        gate_remove $name
        gate_reread
        break
      }
      puts $out $command
      lappend added $name
      set ports $new_ports
    }
  }
  close $out
  return $added
}

# FAST CORNER: replays the stages and puts a hold buffer (hold_buffer)
# ahead of each register input between a generated clock and the others
# whose hold slack is under trim_hold_guard, where its setup slack at fast
# keeps gate_hold_setup_fast; appends the commands to the file.
proc gate_hold {commands} {
  global generated_clocks trim_hold_guard gate_hold_setup_fast eco_hold_buffer gate_hold_rounds
  set stages [skew_replay $commands]
  gate_reread
  # As in sign-off's functional mode: scan_en at 0. The flow leaves it free
  # elsewhere, and its paths to the scan enables of aclk's registers then
  # read as hold between the clocks, which neither of sign-off's modes
  # times (shift holds it at 1).
  set_case_analysis 0 [get_ports scan_en]
  set out [open $commands a]
  set inserted 0
  for {set round 0} {$round < $gate_hold_rounds} {incr round} {
    set pins {}
    foreach clock $generated_clocks {
      set others [gate_others $clock]
      foreach {from to} [list $others $clock $clock $others] {
        foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1000 -endpoint_path_count 1 -slack_max $trim_hold_guard] {
          set end [get_full_name [get_property $path endpoint]]
          if {[string first / $end] >= 0} {
            lappend pins $end [get_property $path slack]
          }
        }
      }
    }
    set added 0
    foreach {name slack} $pins {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $gate_hold_setup_fast} {
        utl::warn FLW 103 [format "%s: hold %.1f ps at fast, setup %s ps: no hold buffer" $name $slack $setup]
        continue
      }
      set buffer clock_gate_hold_${round}_$added
      set command [list insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $name] -buffer_name $buffer \
        -net_name ${buffer}_net -location [skew_pin_location $pin]]
      skew_run $command
      puts $out $command
      incr added
    }
    incr inserted $added
    utl::info FLW 104 [format "gate hold round %d: %d buffers; worst hold %.1f ps at fast" $round $added \
      [sta::worst_slack -min]]
    if {$added == 0} {
      break
    }
  }
  close $out
  return [list $stages $inserted]
}
