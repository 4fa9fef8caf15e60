# THIRD ECO: SIZING ON THE FLAT NETLIST, SLOW CORNER
# Sourced by scripts/flat_timing.tcl (FLAT_SCRIPT) with both levels' flow
# netlists and parasitics loaded. The flat timing of the second ECO's
# database read the broadcast into tiles 0_2 and 0_3 at -57.3 ps at slow,
# where the top's session, which times each tile through its model, read
# the same path at -1.0 ps: inside the tile the path's first cells took
# 68 ps with the 177 ps slew that the top's wire brought, and the tile's
# own clock and data there carry the 5% derates, which its model's setup
# arc does not. The top's sizing cannot see that. So here each top cell
# on a path that crosses into or out of a tile with less than
# FLAT_SIZING_MARGIN ps at slow may take a larger drive or a faster
# flavour of its kind; a choice stays where it raises the worse of the
# slack through the cell and the slack through the drivers of its inputs
# (whose other loads the larger input also slows). The masters that
# eco_sizing.tcl chose at the top (FLAT_MASTERS_IN) are applied first. The
# new masters go to FLAT_MASTERS_OUT for hold_eco.tcl; the netlists are not
# written.

set margin [setting FLAT_SIZING_MARGIN 15.0]
set passes [setting FLAT_SIZING_PASSES 3]
set cells_per_path [setting FLAT_SIZING_CELLS 6]
set out_file [setting FLAT_MASTERS_OUT ""]
if {$out_file eq ""} {
  fail "FLAT_MASTERS_OUT is not set"
}

proc flat_wns {} {
  return [format %.1f [sta::worst_slack -max]]
}

# Masters of the top's sizing.
set original {}
set applied 0
foreach file [setting FLAT_MASTERS_IN ""] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master
    set cell [get_cells -quiet $name]
    set lib_cell [get_lib_cells -quiet */$master]
    if {$cell eq "" || $lib_cell eq ""} {
      close $channel
      fail "$file: $name or $master not found"
    }
    if {![dict exists $original $name]} {
      dict set original $name [get_property $cell ref_name]
    }
    replace_cell $cell $lib_cell
    incr applied
  }
  close $channel
}
puts "flat_sizing: $applied masters of the top's sizing applied; setup [flat_wns] ps at $corner"

source [file join [file dirname [file normalize [info script]]] greedy_sizing.tcl]
proc crossing {start end} {
  return [expr {[string match u_tile_* $start] || [string match u_tile_* $end]}]
}
set greedy_original $original
lassign [greedy_size $margin $passes $cells_per_path u_tile_* crossing] tried changed
set original $greedy_original

# Every cell whose master differs from its master in the netlist, the
# top's sizing included, since a later file overrides an earlier one.
set channel [open $out_file w]
puts $channel "# Written by flow/lib/flat_sizing.tcl on the flat netlist at $corner: instance and new master."
set count 0
foreach name [lsort [dict keys $original]] {
  set master [get_property [get_cells $name] ref_name]
  if {$master ne [dict get $original $name]} {
    puts $channel [list $name $master]
    incr count
  }
}
close $channel
puts "flat_sizing: $tried trials, $count masters written to $out_file; setup [flat_wns] ps at $corner"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  puts [format "flat_sizing: %9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
