# CLOCK PINS MOVED AND CLOCK BUFFERS MOVED (the fourth ECO)
# Two repairs of the routed clock tree, each planned with one corner alone
# loaded and written as lines that hold_eco.tcl replays:
#   retap <instance> <pin> <net>   the pin leaves its clock net for <net>
#   move <instance> <x> <y>        the cell goes to (x, y) in um
# Retaps, slow corner: an output port that misses setup by less than
# retap_port_target is launched by a register that sits on a chain of clock
# delay stages; its clock pin moves up the chain one stage at a time, onto
# the stage's input net, while the port's slack grows and the register's own
# input paths keep skew_launch_guard. On the current RTL's third ECO the
# core reset's register (u_core_reset.rst) sat behind nine such stages of
# the second ECO's plan, 32 ps after the core clock's mean, and launched the
# AXI ready outputs, which are budgeted to aclk's mean arrival (-5.9 ps at
# SS in sign-off).
# Moves, typical corner: a clock buffer whose register clock pins read a
# slew over clock_slew_target moves clock_slew_shift of the way towards
# their centroid, with the tree's dummy loads (clkload*) on the same net.
# On the third ECO's database a leaf of the result collector's tag 8 drove
# eight registers 43 um away over 2.6 kilohm of low-layer wire, and read
# 63.3 ps at TT against the limit of 60; the slew grows with the square of
# the wire's length, so a buffer halfway along halves both wires.
# The caller's variables: retap_port_target, retap_max_stages,
# skew_launch_guard, clock_slew_target, clock_slew_shift.

proc clock_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Worst setup slack of the output ports at the loaded corner, with the
# startpoint of each of the worst paths: {slack {port startpoint ...}}.
proc retap_ports {} {
  set worst 1e9
  set starts {}
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    lappend starts [get_full_name [get_property $path endpoint]] $slack [get_property $path startpoint]
  }
  return [list $worst $starts]
}

# The worst over the path groups: a port with a max_delay has a path in
# that group too.
proc retap_port_slack {port} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Worst setup slack of the paths into a register.
proc retap_input_slack {inst_name} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to [get_cells $inst_name] -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The net one clock stage up from a register's clock pin: the input net of
# the buffer that drives it, where that buffer keeps another load and is
# itself driven by a buffer or a clock gate; "" otherwise.
proc retap_up_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [clock_sink_count $net] < 2} {
    return ""
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![skew_is_repeater [$driver getInst]]} {
    return ""
  }
  set up [[[$driver getInst] findITerm A] getNet]
  if {$up eq "NULL"} {
    return ""
  }
  set above [clock_driver $up]
  if {$above eq "" || !([skew_is_repeater [$above getInst]] || [skew_is_gate [$above getInst]])} {
    return ""
  }
  return $up
}

proc clock_run {line} {
  set block [ord::get_db_block]
  set changed {}
  switch -- [lindex $line 0] {
    retap {
      lassign $line kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "clock command names what the database does not hold: $line"
      }
      set iterm [$inst findITerm $pin]
      lappend changed [[$iterm getNet] getName] $net_name
      $iterm disconnect
      $iterm connect $net
    }
    move {
      lassign $line kind name x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "clock command names what the database does not hold: $line"
      }
      set dbu [clock_dbu]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed [$net getName]
        }
      }
    }
    default {
      error "unknown clock command: $line"
    }
  }
  return $changed
}

# Replays a file of commands; returns {count changed_nets moved_cells}.
proc clock_replay {file} {
  set channel [open $file]
  set count 0
  set changed {}
  set moved {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend changed {*}[clock_run $line]
    if {[lindex $line 0] eq "move"} {
      lappend moved [lindex $line 1]
    }
    incr count
  }
  close $channel
  return [list $count $changed $moved]
}

# SLOW CORNER: the retaps, appended to the file.
proc retap_plan {file} {
  global retap_port_target retap_max_stages skew_launch_guard
  set block [ord::get_db_block]
  set out [open $file a]
  set done 0
  lassign [retap_ports] worst starts
  utl::info FLW 111 [format "outputs at slow: worst setup %.1f ps, target %.1f ps" $worst $retap_port_target]
  set seen {}
  foreach {port slack start} $starts {
    if {$slack >= $retap_port_target} {
      continue
    }
    # A path from an input port has no register to move.
    if {[sta::sta_to_db_pin $start] eq "NULL"} {
      utl::info FLW 119 [format "%s: %.1f ps from the input %s, no register to move" $port $slack [get_full_name $start]]
      continue
    }
    set cell [get_cells -of_objects $start]
    set inst_name [get_full_name $cell]
    if {[dict exists $seen $inst_name]} {
      continue
    }
    dict set seen $inst_name 1
    # The path starts at the register's output; its clock pin moves.
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} {
      utl::warn FLW 118 "$port: its startpoint [get_full_name $start] has no single clock pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    for {set stage 0} {$stage < $retap_max_stages} {incr stage} {
      set before [retap_port_slack $port]
      if {$before >= $retap_port_target} {
        break
      }
      set up [retap_up_net $iterm]
      if {$up eq ""} {
        utl::warn FLW 112 "$inst_name/$pin: no clock stage above it to move to"
        break
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $up
      set after [retap_port_slack $port]
      set input [retap_input_slack $inst_name]
      set keep [expr {$after > $before && $input >= $skew_launch_guard}]
      utl::info FLW 113 [format "%s/%s onto %s: %s %.1f -> %.1f ps, its inputs %.1f ps at slow: %s" $inst_name $pin \
        [$up getName] $port $before $after $input [expr {$keep ? "kept" : "undone"}]]
      if {!$keep} {
        $iterm disconnect
        $iterm connect $old
        break
      }
      puts $out [list retap [$inst getName] $pin [$up getName]]
      incr done
    }
  }
  close $out
  lassign [retap_ports] worst starts
  utl::info FLW 114 [format "%d clock pins moved up; outputs at slow: worst setup %.1f ps" $done $worst]
  return $done
}

# TYPICAL CORNER: the moves, appended to the file.
proc slew_plan {file} {
  global clock_slew_target clock_slew_shift
  set dbu [clock_dbu]
  set drivers {}
  set worst 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew 0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $clock_slew_target} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [clock_driver $net]
    if {$driver eq "" || ![skew_is_repeater [$driver getInst]]} {
      utl::warn FLW 115 [format "%s: clock slew %.1f ps, driven by no buffer" [get_full_name $pin] $slew]
      continue
    }
    dict lappend drivers [[$driver getInst] getName] [get_full_name $pin] $slew
  }
  utl::info FLW 116 [format "clock pins at typical: worst slew %.1f ps; %d drivers over %.1f ps" $worst \
    [dict size $drivers] $clock_slew_target]
  set block [ord::get_db_block]
  set out [open $file a]
  dict for {name pins} $drivers {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set sx 0.0
    set sy 0.0
    set count 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [[$iterm getInst] getName]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x [expr {($x0 + $clock_slew_shift * ($sx / $count - $x0)) / double($dbu)}]
    set y [expr {($y0 + $clock_slew_shift * ($sy / $count - $y0)) / double($dbu)}]
    set worst_pin ""
    set worst_slew 0
    foreach {pin slew} $pins {
      if {$slew > $worst_slew} {
        set worst_pin $pin
        set worst_slew $slew
      }
    }
    utl::info FLW 117 [format "%s: %d clock pins over the target, worst %s at %.1f ps; %d loads; from (%.2f, %.2f) to (%.2f, %.2f)" \
      $name [expr {[llength $pins] / 2}] $worst_pin $worst_slew $count [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] $x $y]
    puts $out [list move $name [format %.3f $x] [format %.3f $y]]
    foreach dummy $dummies {
      puts $out [list move $dummy [format %.3f $x] [format %.3f $y]]
    }
  }
  close $out
  return [dict size $drivers]
}
