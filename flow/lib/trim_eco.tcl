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
