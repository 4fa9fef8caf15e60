source [file join [file dirname [info script]] load.tcl]
read_db $out_dir/$::env(STAGE).odb
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Read as sign-off reads them, with no flow adjustment.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend failures "$::env(SDC_FILE): $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated flop would look unclocked. The check moves the
# mode's constant from scan_en onto the flops' own SE pins instead.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained or unclocked timing (see above)"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient], across its pins' routing direction"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "[expr {$unconnected - 20}] more supply pins are unconnected"
}
# Cells are not on rows until detailed placement, so before it only the
# grid itself and the fixed cells (taps, macros) are traced.
set grid_args [expr {$::env(STAGE) eq "4_global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set report $out_dir/reports/grid_$net.rpt
  file delete $report
  if {[catch {check_power_grid -net $net -error_file $report {*}$grid_args} message] ||
      ([file exists $report] && [file size $report] > 0)} {
    lappend failures "supply net $net is not fully connected: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECKS FAILED ([llength $failures])"
  exit 1
}
puts "CHECKS PASSED: [llength $macros] macros, supplies connected, $::env(SDC_FILE) matched and constrained every endpoint"
