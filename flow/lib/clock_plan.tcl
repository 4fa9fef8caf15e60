# FOURTH ECO: THE PLAN OF THE CLOCK REPAIRS, ONE CORNER ALONE
# With CORNERS=slow, the clock pins of registers that launch outputs short
# of setup move up their clock delay chains (retap_plan); with
# CORNERS=typical, clock buffers whose registers read a slew over the
# target move towards them (slew_plan). Both append to ECO_CLOCK_COMMANDS,
# which the slow session starts anew; hold_eco.tcl replays them
# (flow/lib/clock_eco.tcl). The database is not written.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] skew_eco.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]
set source_stage $::env(ECO_SOURCE)
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints
# As in sign-off's functional mode.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out_dir/$source_stage.spef
set commands $::env(ECO_CLOCK_COMMANDS)
switch -- $corners {
  slow {
    set channel [open $commands w]
    puts $channel "# Written by flow/lib/clock_plan.tcl from $source_stage: clock pins moved up their delay chains (slow corner) and clock buffers moved towards their registers (typical corner), replayed by hold_eco.tcl."
    close $channel
    retap_plan $commands
  }
  typical {
    if {![file exists $commands]} {
      error "$commands is missing: the slow session runs first"
    }
    slew_plan $commands
  }
  default {
    error "clock_plan.tcl runs with CORNERS=slow or CORNERS=typical alone, not $corners"
  }
}
