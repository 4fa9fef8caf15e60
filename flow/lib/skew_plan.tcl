# CLOCK DELAY PLAN FOR A SECOND ECO, FAST CORNER ALONE
# Reads the first ECO's database with the masters of eco_sizing.tcl, adds
# clock delay stages where skew_eco.tcl's plan wants them, measuring each
# register's arrival at the fast corner, and writes them as commands
# (ECO_SKEW_COMMANDS) for the ECO session to replay. The database is not
# written.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] skew_eco.tcl]
if {$corners ne "fast"} {
  error "skew_plan.tcl runs with CORNERS=fast alone, not $corners"
}
set source_stage $::env(ECO_SOURCE)
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/$source_stage.spef
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -start_incremental
utl::info FLW 88 "[eco_apply_masters $::env(ECO_MASTERS)] masters applied."
skew_plan $::env(ECO_SKEW_INPUTS) $::env(ECO_SKEW_COMMANDS)
