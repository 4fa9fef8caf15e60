# THIRD ECO: THE HOLD BUFFERS' CHECK, FAST CORNER ALONE
# eco_sizing.tcl listed, at slow, the clock stages to take out and the hold
# buffers on paths that miss setup there (ECO_TRIM). A hold buffer stays
# out only where the hold slack at fast of the paths through it, less its
# own delay there, keeps trim_hold_guard; the others stay in. With the kept
# entries taken out, the registers' arrivals at fast are read against the
# skew window's early edge (skew_min_fast). The kept list goes to
# ECO_TRIM_KEPT for the ECO session (hold_eco.tcl). Where ECO_GATE_COMMANDS
# is set, the generated clocks' gate stages are replayed and hold buffers
# between the clocks added to those commands. The database is not written.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] skew_eco.tcl]
source [file join [file dirname [info script]] trim_eco.tcl]
if {$corners ne "fast"} {
  error "trim_check.tcl runs with CORNERS=fast alone, not $corners"
}
set source_stage $::env(ECO_SOURCE)
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/$source_stage.spef
set block [ord::get_db_block]

proc fast_line {label} {
  utl::info FLW 92 [format "%s: hold %.1f ps at fast" $label [sta::worst_slack -min]]
}
fast_line "before"

# The late arrival of each top register at fast, before.
set before {}
foreach sink [skew_clock_sinks] {
  dict set before $sink [get_property [get_pins $sink] arrival_max_rise]
}

set stages {}
set holds {}
foreach {kind name} [trim_read $::env(ECO_TRIM)] {
  if {$kind eq "stage"} {
    lappend stages $name
    continue
  }
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
  }
  set left [expr {$slack - $delay}]
  set keep [expr {$left >= $trim_hold_guard}]
  utl::info FLW 93 [format "hold buffer %s: hold %.1f ps through it at fast, %.1f ps its delay, %.1f left: %s" \
    $name $slack $delay $left [expr {$keep ? "taken out" : "kept"}]]
  if {$keep} {
    lappend holds $name
  }
}
trim_write $::env(ECO_TRIM_KEPT) $stages $holds $source_stage

lassign [trim_apply $::env(ECO_TRIM_KEPT)] names nets
fast_line "after taking out [llength $names] cells"
set early 0
set moved 0
set earliest 1e9
foreach sink [skew_clock_sinks] {
  set arrival [get_property [get_pins $sink] arrival_max_rise]
  if {![dict exists $before $sink] || abs($arrival - [dict get $before $sink]) < 0.05} {
    continue
  }
  incr moved
  set earliest [expr {min($earliest, $arrival)}]
  if {$arrival < $skew_min_fast} {
    incr early
  }
}
utl::info FLW 94 [format "%d registers' clocks moved at fast, earliest now %.1f ps; %d under the window's %.1f ps" \
  $moved $earliest $early $skew_min_fast]
if {$early} {
  error "$early registers would arrive at fast before the skew window ($skew_min_fast ps)"
}

# The clock stages ahead of the generated clocks' gates that eco_sizing.tcl
# chose, and hold buffers where the later clock leaves hold between the
# clocks short (trim_eco.tcl, gate_hold), appended to the same commands.
if {[info exists ::env(ECO_GATE_COMMANDS)]} {
  set eco_hold_buffer BUFx2_ASAP7_75t_[vt_tag RVT]
  lassign [gate_hold $::env(ECO_GATE_COMMANDS)] stages buffers
  fast_line "after $stages clock stages ahead of the generated clocks' gates and $buffers hold buffers"
}
