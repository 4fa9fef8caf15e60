# Worst setup slack of each tile pipeline stage at the slow corner. Tile
# stage N holds the registers named *_s<N>; the units' own stages are
# reported apart. Fails when the stages' worst slacks spread over more than
# 100 ps.
source [file join [file dirname [info script]] .. flow lib load.tcl]
set stage $::env(STAGE)
set band_limit 100.0
read_design $stage
if {$stage ne "2_floorplan"} {
  if {[regexp {^[6-9]_} $stage]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# GROUPS
set groups {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {_s(\d+)[\[$]} $name -> number] && ![regexp {_s(\d+)$} $name -> number]} {
    continue
  }
  if {[string match g_multiplier* $name]} {
    set group "multiplier s$number"
  } elseif {[string match g_adder* $name]} {
    set group "adder s$number"
  } else {
    set group [format "tile s%02d" $number]
  }
  dict lappend groups $group $cell
}
if {[dict size $groups] == 0} {
  puts "FAIL: no stage registers found"
  exit 1
}

# REPORT
set worst {}
foreach group [lsort [dict keys $groups]] {
  set pins [get_pins -of_objects [dict get $groups $group] -filter "direction == input"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} {
    puts [format "%-14s %5d flops  no constrained path" $group [llength [dict get $groups $group]]]
    continue
  }
  set slack [get_property $path slack]
  lappend worst $slack
  puts [format "%-14s %5d flops  %8.1f ps  %s" $group [llength [dict get $groups $group]] $slack \
    [get_full_name [get_property $path endpoint]]]
}
set band [expr {[tcl::mathfunc::max {*}$worst] - [tcl::mathfunc::min {*}$worst]}]
puts [format "band %.1f ps over %d stages" $band [llength $worst]]
if {$band > $band_limit} {
  puts "FAIL: the stages' worst slacks spread over more than $band_limit ps"
  exit 1
}
puts "PASS"
