source [file join [file dirname [info script]] load.tcl]
read_design 5_detail_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
set report $out_dir/reports/6_global_route.rpt
file mkdir [file dirname $report]
utl::teeFileBegin $report
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $out_dir/reports/congestion.rpt

# TIMING ON ROUTED PARASITICS
estimate_parasitics -global_routing
puts [format "setup at slow after global route: wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts "\nworst setup paths at slow"
puts [format "%9s  %-45s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -corner slow]
set paths [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
foreach path [lrange $paths 0 4] {
  puts [format "%9.1f  %-45s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
utl::teeFileEnd

# CUTS THROUGH THE ARRAY
# Signal nets whose pins straddle the west edge of each tile column and the
# east edge of the array.
set cuts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_0_(\d+)$} [$inst getName] -> column]} {
    lappend cuts [list "west of column $column" [[$inst getBBox] xMin]]
    lappend cuts [list "east of column $column" [[$inst getBBox] xMax]]
  }
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
utl::teeFileBegin $out_dir/reports/array_cuts.rpt
foreach cut [lsort -integer -index 1 $cuts] {
  lassign $cut name x
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr count
    }
  }
  puts [format "%-16s x %7.2f um  %5d nets" $name [expr {$x / double($dbu)}] $count]
}
utl::teeFileEnd
