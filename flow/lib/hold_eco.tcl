# ECO ON THE ROUTED DATABASE
# The tree stage repairs hold on placement parasitics, and at the top the
# routed clock then came 30 to 70 ps off that estimate at some registers and
# tile pins. This stage reads the routed database with its extracted
# parasitics (finish.tcl) and repairs in turn: slew and
# capacitance (the fourth tree's sign-off found 80 pins over 320 ps at SS on
# long broadcast and lane nets), setup by threshold swaps (vt_swap.tcl), and
# hold, by delay buffers ahead of each input that misses hold at the fast
# corner where its setup slack at the slow corner leaves room. Only new and
# resized cells move. The changed nets get new guides here, and
# eco_route.tcl routes them in a session of its own, without the parasitics,
# which with the router took the session to 32 GB. The database is not
# extracted here: extraction drops the router's patches from the wires, and
# the route then began with 580,047 violations.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] skew_eco.tcl]
source [file join [file dirname [info script]] trim_eco.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_detail_route"}]
# A second ECO (ECO_STAGE 10_eco) starts from the first one's database,
# applies the masters that eco_sizing.tcl chose at the slow corner alone
# (ECO_MASTERS) and the clock delay stages that skew_plan.tcl chose at the
# fast corner alone (ECO_SKEW_COMMANDS; skew_eco.tcl) before its repairs.
# A third ECO (11_eco) first takes out the clock stages and hold buffers
# that eco_sizing.tcl and trim_check.tcl listed (ECO_TRIM_KEPT;
# trim_eco.tcl), then applies the masters of one or more files
# (ECO_MASTERS) and the stages ahead of the generated clocks' gates with
# their hold buffers (ECO_GATE_COMMANDS). A fourth ECO (12_eco) moves clock
# pins up their delay chains and clock buffers towards their registers
# (ECO_CLOCK_COMMANDS; clock_eco.tcl).
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco"}]
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/$source_stage.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set eco_buffer BUFx2_ASAP7_75t_[vt_tag RVT]
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 10}]
set eco_setup_guard [expr {[info exists eco_setup_guard] ? $eco_setup_guard : 40}]
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 8}]
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 20}]
set eco_size_passes [expr {[info exists eco_size_passes] ? $eco_size_passes : 100}]
set eco_repair_design [expr {[info exists eco_repair_design] ? $eco_repair_design : 1}]
set eco_slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
if {[info exists ::env(ECO_SIZE_PASSES)]} {
  set eco_size_passes $::env(ECO_SIZE_PASSES)
}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set eco_slew_margin $::env(ECO_SLEW_MARGIN)
}

proc timing_line {label} {
  utl::info FLW 70 [format "%s: setup %.1f ps at slow, hold %.1f ps at fast" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}
timing_line "routed"

# Every placed cell is locked, so that legalisation moves only new cells.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each cell's master is kept, so that new and resized cells, whose nets
# change, are found after the repairs.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} size
  return $size
}

# CELLS TAKEN OUT
# Before the incremental route starts: under it, remove_buffers stopped
# with GRT-0703 (no segment of the route reaches the pin) on a clock stage's
# net. The nets that remain are marked for the incremental route below.
set changed_nets {}
set trimmed {}
if {[info exists ::env(ECO_TRIM_KEPT)]} {
  # The cells that go leave the list of locked cells first.
  set going {}
  foreach {kind name} [trim_read $::env(ECO_TRIM_KEPT)] {
    dict set going $name 1
  }
  set kept_locked {}
  foreach inst $locked {
    if {![dict exists $going [$inst getName]]} {
      lappend kept_locked $inst
    }
  }
  set locked $kept_locked
  lassign [trim_apply $::env(ECO_TRIM_KEPT)] trimmed trimmed_nets
  lappend changed_nets {*}$trimmed_nets
  timing_line "after taking out [llength $trimmed] cells"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -start_incremental
# A net that the incremental route is to route again must change under it:
# a cell on each net that lost a removed cell moves one site and back.
if {[llength $trimmed]} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach name $trimmed_nets {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "the net $name has no cell left"
    }
    set inst [$iterm getInst]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# MASTERS FROM THE SLOW CORNER, CLOCK DELAYS FROM THE FAST ONE
if {[info exists ::env(ECO_MASTERS)]} {
  foreach file $::env(ECO_MASTERS) {
    set applied [eco_apply_masters $file]
    timing_line "after $applied masters from [file tail $file]"
  }
}
if {[info exists ::env(ECO_SKEW_COMMANDS)]} {
  set stages [skew_replay $::env(ECO_SKEW_COMMANDS)]
  timing_line "after $stages clock delay stages"
}
# A third ECO's clock stages ahead of the generated clocks' gates and its
# hold buffers between the clocks (ECO_GATE_COMMANDS; trim_eco.tcl). OpenSTA
# updates a generated clock's latency only when the constraints are read
# again.
if {[info exists ::env(ECO_GATE_COMMANDS)]} {
  set stages [skew_replay $::env(ECO_GATE_COMMANDS)]
  read_constraints
  set_propagated_clock [all_clocks]
  timing_line "after $stages cells ahead of the generated clocks' gates and between the clocks"
}

# A fourth ECO's moves of clock pins and clock buffers. A moved cell leaves
# the locked list, so that legalisation may place it.
if {[info exists ::env(ECO_CLOCK_COMMANDS)]} {
  lassign [clock_replay $::env(ECO_CLOCK_COMMANDS)] count clock_nets clock_moved
  lappend changed_nets {*}$clock_nets
  set kept_locked {}
  foreach inst $locked {
    if {[$inst getName] ni $clock_moved} {
      lappend kept_locked $inst
    }
  }
  set locked $kept_locked
  read_constraints
  set_propagated_clock [all_clocks]
  timing_line "after $count clock pins and clock buffers moved"
}

# ELECTRICAL AND SETUP
if {$eco_repair_design} {
  repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  timing_line "after repair_design"
}
swap_setup $eco_setup_margin skipped_path
timing_line "after the threshold swaps"
# Where the swaps leave a path short, its drivers are upsized: on the
# fifth tree, BUFx3 and BUFx5 cells of the placer's repeater chains drove
# 34 to 39 fF of routed wire into the collect unit's first_q registers at
# 117 to 142 ps a stage. The resizer's own upsizing keeps a move only where
# it helps; outside an incremental route it crashed (in the router's
# callback on swapMaster). Doubling the drive of every cell on each short
# path, tried first, took the worst slack from -74.5 to -158 ps, since the
# larger inputs loaded the nets before them.
if {$eco_size_passes > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup -max_passes $eco_size_passes \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
    -skip_last_gasp
  timing_line "after upsizing"
}

# HOLD
# A buffer goes ahead of an input only where its setup slack at the slow
# corner leaves room. The slack is read at that corner alone: the pin's
# own slack is the worst over both corners, where the AXI registers read
# the mixed latency of the generated clock aclk.
proc setup_slack_slow {pin} {
  set path [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$path eq {}} {
    return 1e9
  }
  return [get_property [lindex $path 0] slack]
}
set inserted 0
set short_of_setup {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
  set pins {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend pins [get_full_name $pin]
    }
  }
  set added 0
  foreach name $pins {
    set pin [get_pins $name]
    if {[setup_slack_slow $pin] < $eco_setup_guard} {
      dict set short_of_setup $name 1
      continue
    }
    set odb_pin [sta::sta_to_db_pin $pin]
    set odb_net [$odb_pin getNet]
    lassign [$odb_pin getAvgXY] found x y
    set buffer_name eco_hold_${round}_$added
    insert_buffer -buffer_cell $eco_buffer -load_pins [list $pin] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend changed_nets [$odb_net getName] ${buffer_name}_net
    incr added
  }
  incr inserted $added
  utl::info FLW 71 [format "round %d: %d buffers; hold %.1f ps at fast, setup %.1f ps at slow" $round $added \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -max]]
  if {$added == 0} {
    break
  }
}
utl::info FLW 72 [format "%d hold buffers in all; %d inputs left short of hold where setup had less than %d ps" \
  $inserted [dict size $short_of_setup] $eco_setup_guard]

# SUPPLY STRIPES
# A block's PDN_EXTRA script adds the supply shapes that its grid lacks
# (pdn_extra, which flow/lib/pdn.tcl runs after pdngen too). Every signal
# net whose guide on a layer of a new shape comes within 0.2 um of it is
# routed again.
proc nets_under {shapes} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set by_layer {}
  foreach shape $shapes {
    lassign $shape layer a b c d
    dict lappend by_layer $layer [list [expr {$a - $margin}] [expr {$b - $margin}] [expr {$c + $margin}] \
      [expr {$d + $margin}]]
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $by_layer $layer]} {
        continue
      }
      set box [$guide getBox]
      set gx0 [$box xMin]
      set gy0 [$box yMin]
      set gx1 [$box xMax]
      set gy1 [$box yMax]
      set hit 0
      foreach rect [dict get $by_layer $layer] {
        lassign $rect a b c d
        if {$gx0 < $c && $gx1 > $a && $gy0 < $d && $gy1 > $b} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}
if {[info exists ::env(PDN_EXTRA)] && $::env(PDN_EXTRA) ne ""} {
  source $::env(PDN_EXTRA)
  set pdn_shapes [pdn_extra]
  if {[llength $pdn_shapes]} {
    set under [nets_under $pdn_shapes]
    lappend changed_nets {*}$under
    utl::info FLW 76 "[llength $pdn_shapes] new supply shapes; [llength $under] nets under them are routed again."
  }
}

# The nets of every new cell and of every cell whose size changed; a swap
# of flavour alone keeps the footprint and the wires. A resized cell is
# unlocked, since it can overlap its neighbours.
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before $name]} {
    set before [dict get $masters_before $name]
    dict unset masters_before $name
    if {[footprint $before] eq [footprint $master]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    incr resized
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$net getName]
    }
  }
}
# A cell that the repairs removed leaves its nets joined to others that
# are already counted or unknown here, so none may go but those taken out
# above, whose nets are counted.
foreach name $trimmed {
  dict unset masters_before $name
}
if {[dict size $masters_before]} {
  error "[dict size $masters_before] cells went in the repairs, first [lindex [dict keys $masters_before] 0]"
}
utl::info FLW 74 [format "%d new cells and %d resized; %d nets to route again" $new_cells $resized \
  [llength [lsort -unique $changed_nets]]]

# ROW ENDS
# Sign-off of the second ECO's database read its worst VDD drop, 14.1 mV
# against 14.0, at the west end of a row at the core's edge, where the
# rails carry the current of the cells between the edge and the first M5
# strap from one side only; a clock delay stage of that ECO sat there at
# 3.75 um. The same analysis with that stage 9 um further east read
# 12.6 mV. So a cell of the block's row_end_pattern within row_end_reach um
# of its row's end moves row_end_shift um inwards, and its nets are routed
# again. The third ECO (ECO_ROW_ENDS set) does this.
if {[info exists ::env(ECO_ROW_ENDS)] && [info exists row_end_pattern]} {
  set reach [expr {round($row_end_reach * $dbu)}]
  set shift [expr {round($row_end_shift * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $row_end_pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach span [dict get $rows [$box yMin]] {
      lassign $span x0 x1
      if {[$box xMin] < $x0 || [$box xMax] > $x1} {
        continue
      }
      set x [$box xMin]
      if {[$box xMin] - $x0 < $reach} {
        set x [expr {[$box xMin] + $shift}]
      } elseif {$x1 - [$box xMax] < $reach} {
        set x [expr {[$box xMin] - $shift}]
      }
      if {$x != [$box xMin]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x [$box yMin]
        lappend moved [$inst getName]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
          }
        }
      }
      break
    }
  }
  utl::info FLW 77 "[llength $moved] cells of $row_end_pattern moved off their rows' ends: $moved"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[info exists moved]} {
  foreach name $moved {
    set box [[$block findInst $name] getBBox]
    utl::info FLW 78 [format "%s legalised at (%.3f, %.3f)" $name [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}]]
  }
}

# The wires of every changed net go, and the incremental route gives them
# new guides.
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

utl::info FLW 75 [format "%d hold buffers and %d cells in all; the changed nets have new guides" $inserted $new_cells]
write_db $out_dir/${eco_stage}_placed.odb
