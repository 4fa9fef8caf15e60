# SETUP SIZING FOR A SECOND ECO, SLOW CORNER ALONE
# With both corners loaded, the generated clock aclk mixes their latencies,
# and the AXI ready outputs then read about -175 ps; on the fifth tree the
# first ECO's upsizing (hold_eco.tcl) spent its passes there and changed 23
# cells, while sign-off of that ECO's database read -74.6 ps at SS on the
# broadcast into tiles 1_2, 0_2 and 2_3, whose long nets were driven by
# BUFx2 and BUFx3 cells at 100 to 140 ps a stage. This session loads the
# slow corner alone, where the flow's slack equals sign-off's at SS, swaps
# the cells of each short path one flavour faster (vt_swap.tcl) and upsizes
# their drivers (the resizer's sizeup move). It changes no net: it writes
# the new master of each changed cell to ECO_MASTERS, and the ECO session
# (hold_eco.tcl) applies them with both corners loaded. It also writes the
# registers' arrivals and launch slack at this corner for the clock delay
# plan (ECO_SKEW_INPUTS, skew_eco.tcl).
# A third ECO (ECO_TRIM set) first takes out the second ECO's clock delay
# stages nearest to registers that arrive after trim_max_slow at this
# corner, and the hold buffers on paths that then miss setup here
# (trim_eco.tcl); it lists them in ECO_TRIM and sizes with them gone.
# Where ECO_GATE_COMMANDS is set, it then puts clock stages ahead of the
# generated clocks' gates for the outputs that those clocks capture
# (trim_eco.tcl, gate_stages) and sizes with them in place.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] skew_eco.tcl]
source [file join [file dirname [info script]] trim_eco.tcl]
if {$corners ne "slow"} {
  error "eco_sizing.tcl runs with CORNERS=slow alone, not $corners"
}
set source_stage $::env(ECO_SOURCE)
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/$source_stage.spef
set block [ord::get_db_block]
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 20}]
# A larger margin (ECO_SETUP_MARGIN) gives early registers the launch slack
# that their clock delay stages take.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set eco_size_passes [expr {[info exists eco_size_passes] ? $eco_size_passes : 100}]

proc slow_line {label} {
  utl::info FLW 80 [format "%s: setup %.1f ps at slow, %d endpoints under 0" $label \
    [sta::worst_slack -max] [llength [find_timing_paths -path_delay max -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0]]]
}
slow_line "before sizing"

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set trimmed {}
if {[info exists ::env(ECO_TRIM)]} {
  set stages [trim_stages $trim_max_slow $trim_rounds]
  slow_line "after taking out [llength $stages] clock stages"
  set holds [trim_hold_candidates 0.0]
  if {[llength $holds]} {
    remove_buffers {*}$holds
  }
  slow_line "after taking out [llength $holds] hold buffers on setup misses ([join $holds {, }])"
  trim_write $::env(ECO_TRIM) $stages $holds $source_stage
  set trimmed [concat $stages $holds]
}

# Clock stages ahead of the generated clocks' gates (trim_eco.tcl,
# gate_stages), with the trimmed clock in place and before the sizing.
set gate_added {}
if {[info exists ::env(ECO_GATE_COMMANDS)]} {
  set gate_added [gate_stages $::env(ECO_GATE_COMMANDS)]
  slow_line "after [llength $gate_added] clock stages ahead of the generated clocks' gates"
}

# The third ECO's own sizing (greedy_sizing.tcl), on every path under the
# margin, after the clock stages and hold buffers are out: on the second
# ECO's database the resizer's upsizing changed no cell there. It runs
# before the incremental route starts: under it, each trial read the worst
# slack at -1252 ps and nearly every trial was lost.
if {[info exists ::env(ECO_TRIM)]} {
  source [file join [file dirname [info script]] greedy_sizing.tcl]
  proc every_path {start end} {
    return 1
  }
  lassign [greedy_size $eco_setup_margin 3 6 u_tile_* every_path] tried resized
  slow_line "after $resized cells resized in $tried trials (greedy_sizing.tcl)"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -start_incremental

# Paths from and to ports are swapped here too: with one corner loaded the
# AXI ready outputs read what sign-off reads.
swap_setup $eco_setup_margin
slow_line "after the threshold swaps"
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup -max_passes $eco_size_passes \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
  -skip_last_gasp
slow_line "after upsizing"


set changed 0
set channel [open $::env(ECO_MASTERS) w]
puts $channel "# Written by flow/lib/eco_sizing.tcl from $source_stage: instance and new master."
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $gate_added} {
    continue
  }
  if {![dict exists $masters_before $name]} {
    close $channel
    error "sizing added the cell $name; it may only change masters"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    puts $channel [list $name $master]
    incr changed
  }
  dict unset masters_before $name
}
close $channel
foreach name $trimmed {
  if {![dict exists $masters_before $name]} {
    error "$name was taken out but is still in the database"
  }
  dict unset masters_before $name
}
if {[dict size $masters_before]} {
  error "sizing removed [dict size $masters_before] cells"
}
utl::info FLW 81 "$changed cells take a new master ($::env(ECO_MASTERS))."

# The clock delay plan's inputs at this corner (skew_eco.tcl).
if {[info exists ::env(ECO_SKEW_INPUTS)]} {
  skew_write_inputs $::env(ECO_SKEW_INPUTS)
}
