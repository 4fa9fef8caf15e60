set root [file dirname [file dirname [file normalize [info script]]]]
fconfigure stdout -buffering line

proc fail {message} {
  set level [expr {[info exists ::corner] ? "flat_timing $::corner" : "flat_timing"}]
  puts "$level: FAIL ($message)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set corner [setting CORNER slow]
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner, use slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set vt_flavours [setting VT_FLAVOURS {LVT RVT SLVT}]
# Both levels are read as the sign-off runs wrote them: the final netlist
# and the extracted parasitics of this corner.
set signoff_dir [setting SIGNOFF_DIR $root/build/signoff]
set top_netlist [setting TOP_NETLIST $signoff_dir/doilyn_rtu/layout/final.v]
set tile_netlist [setting TILE_NETLIST $signoff_dir/rtu_tile/layout/final.v]
set top_spef [setting TOP_SPEF $signoff_dir/doilyn_rtu/parasitics/$process.spef]
set tile_spef [setting TILE_SPEF $signoff_dir/rtu_tile/parasitics/$process.spef]
set sdc_file [setting SDC_FILE $root/constraints/doilyn_rtu.func.sdc]
set no_spef [expr {[setting NO_SPEF 0] ni {0 no false}}]
set insertion_limit [setting INSERTION_LIMIT 595.0]
set skew_limit [setting SKEW_LIMIT 100.0]
set tile_count 12

source $root/flow/lib/procs.tcl
set libraries {}
foreach vt $vt_flavours {
  lappend libraries {*}[kit_liberty_files $process $vt]
}
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform_dir/lib/NLDM/$sram.lib
}

set inputs [list $top_netlist $tile_netlist $sdc_file {*}$libraries]
if {!$no_spef} {
  lappend inputs $top_spef $tile_spef
}
set missing {}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input: [join $missing {, }]"
}
puts "flat_timing $corner: top $top_netlist"
puts "flat_timing $corner: tile $tile_netlist"

# LIBRARIES
# The kit's libraries give known warnings on arcs and on timing groups of
# output pins.
suppress_msg 1111 1212
foreach lib $libraries {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty $lib: $message"
  }
}

# NETLISTS
foreach netlist [list $tile_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist: $message"
  }
}

# The linker drops a connection to a port that the tile module lacks with
# only a warning, so its messages are kept and searched.
sta::redirect_string_begin
set linked [catch {link_design doilyn_rtu} message]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
if {$linked || !$message} {
  fail "doilyn_rtu does not link: $message"
}
set dropped [regexp -all -inline -line {instance \S+ port \S+ not found} $link_report]
if {[llength $dropped]} {
  fail "[llength $dropped] connections to ports the module lacks, first [lindex $dropped 0]"
}

set tiles [get_cells -quiet u_tile_*]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] tile instances u_tile_*, expected $tile_count"
}
foreach tile $tiles {
  if {[get_property $tile ref_name] ne "rtu_tile" || ![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is no instance of the tile netlist's rtu_tile module"
  }
}

# Taps and fillers have no timing view and are left out.
set unlinked {}
foreach cell [concat [get_cells *] [get_cells [get_full_name [lindex $tiles 0]]/*]] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $master]} {
    dict incr unlinked $master
  }
}
if {[dict size $unlinked]} {
  fail "cells without a timing view: $unlinked"
}
puts "flat_timing $corner: [llength [get_cells -hierarchical *]] instances, $tile_count tiles linked"

# PARASITICS
# The tile SPEF is written for the tile alone, so it is read once for each
# instance, below the instance's path. The top's SPEF goes first, because
# in the other order a tile output net loses the top's part of its wire.
if {$no_spef} {
  puts "flat_timing $corner: NO_SPEF set, parasitics left out, every figure is an estimate from pin loads only"
} else {
  if {[catch {read_spef $top_spef} message] || !$message} {
    fail "top SPEF $top_spef did not read: $message"
  }
  foreach tile $tiles {
    set path [get_full_name $tile]
    if {[catch {read_spef -path $path $tile_spef} message] || !$message} {
      fail "tile SPEF $tile_spef did not read for $path: $message"
    }
  }
  # Outputs that drive nothing (dummy clock loads, unused input ports) have
  # no SPEF net and are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {^Found \d+ unannotated} [lindex $annotation 0]]} {
    fail "no parasitic annotation report"
  }
  set section ""
  set unannotated {}
  suppress_msg 101 361
  foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      lappend unannotated $name
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    }
  }
  unsuppress_msg 101 361
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers without full parasitics, first [join [lrange $unannotated 0 4] {, }]"
  }
  puts "flat_timing $corner: parasitics from $top_spef and $tile_count x $tile_spef, every loaded driver annotated"
}

# CONSTRAINTS
# The port budgets in the SDC count from the mean clock arrival, which the
# SDC measures on the built tree when clock_tree_built is set.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "SDC $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] == 0} {
  fail "the SDC declares no clock clk"
}

# A flow script (FLAT_SCRIPT, the third ECO's flow/lib/flat_sizing.tcl)
# takes over here with both levels loaded and constrained.
if {[setting FLAT_SCRIPT ""] ne ""} {
  if {[catch {source [setting FLAT_SCRIPT ""]} message]} {
    fail "[setting FLAT_SCRIPT ""]: $message"
  }
  exit 0
}

# SCAN INPUTS
# The functional constraints make the setup paths from scan_in false: there
# scan_en is held at 0, every scan flop takes D, and scan_in reaches only
# scan inputs. That is checked here on the flat netlist, both levels: every
# endpoint that a (still timed) hold path from scan_in reaches must be the
# SI pin of a flop whose SE pin the case analysis holds at 0. SCAN_PORTS
# names other ports for a test of this check.
set scan_ports [get_ports -quiet [setting SCAN_PORTS {scan_in[*]}]]
if {![llength $scan_ports]} {
  fail "no scan input ports"
}
set scan_endpoints {}
foreach path [find_timing_paths -from $scan_ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  lappend scan_endpoints [get_property $path endpoint]
}
if {![llength $scan_endpoints]} {
  fail "no timed path from the scan inputs"
}
set wrong {}
foreach pin $scan_endpoints {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] ne "SI"} {
    lappend wrong "$name is no scan input"
    continue
  }
  set enable [get_pins -quiet [file dirname $name]/SE]
  if {![llength $enable] || [sta::pin_sim_logic_value $enable] ne "0"} {
    lappend wrong "$name: its SE is not held at 0"
  }
}
if {[llength $wrong]} {
  fail "the scan inputs' false setup paths are true: [join [lrange $wrong 0 4] {; }]"
}
puts "flat_timing $corner: [llength $scan_endpoints] endpoints of [llength $scan_ports] scan inputs, each an SI pin with SE held at 0"

# FIGURES
set verdicts {}
proc figure {name value limit sense {where ""}} {
  set name ${name}_$::corner
  set verdict ""
  if {$limit ne ""} {
    set ok [expr {$sense eq "min" ? $value >= $limit : $value <= $limit}]
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    lappend ::verdicts $name $verdict
    set limit [format "%s %s" [expr {$sense eq "min" ? ">=" : "<="}] $limit]
  }
  puts [format "FIGURE %-22s %10.1f ps  %-9s %-4s %s" $name $value $limit $verdict $where]
}

# SLACK
# A path object is freed by the next timing query, so its endpoint is taken
# before the slack totals are asked for.
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "the $check report is empty"
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set wns [sta::worst_slack -$side]
  if {abs($wns) > 1e20} {
    fail "the $check report is empty"
  }
  figure ${check}_wns $wns 0.0 min "at $endpoint"
  figure ${check}_tns [sta::total_negative_slack -$side] "" ""
}

# CLOCK ARRIVALS
# Latency is the late arrival of the active edge at each register clock pin
# from the clk port. The skew uses the same late arrivals, so the 5% early
# and late derates do not add to it.
set period [get_property [get_clocks clk] period]
set arrivals {}
foreach {edge offset} [list rise 0.0 fall [expr {$period / 2}]] {
  foreach pin [all_registers -${edge}_clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      continue
    }
    lappend arrivals [list [expr {$arrival - $offset}] [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  fail "clk reaches no register clock pin"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

set levels {}
foreach entry $arrivals {
  lassign $entry arrival pin
  set level [expr {[regexp {^(u_tile_\d+_\d+)/} $pin -> tile] ? $tile : "top"}]
  if {![dict exists $levels $level]} {
    dict set levels $level [list 0 $arrival $arrival]
  }
  lassign [dict get $levels $level] count low high
  dict set levels $level [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
puts "\nclock arrivals at $corner, ps"
puts [format "%-12s %7s %9s %9s" level flops earliest latest]
foreach level [lsort -dictionary [dict keys $levels]] {
  puts [format "%-12s %7d %9.1f %9.1f" $level {*}[dict get $levels $level]]
}
puts ""
figure clock_insertion $latest $insertion_limit max "at $latest_pin"
figure clock_skew [expr {$latest - $earliest}] $skew_limit max "earliest at $earliest_pin"
puts "flat_timing $corner: [llength $arrivals] register clock pins of clk"

# WORST PATHS
foreach {check side} {setup max hold min} {
  puts "\nworst $check paths at $corner"
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    puts [format "%9.1f  %-48s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# VERDICT
set failed {}
foreach {name verdict} $verdicts {
  if {$verdict eq "FAIL"} {
    lappend failed $name
  }
}
set kind [expr {$no_spef ? " (estimate, no parasitics)" : ""}]
if {[llength $failed]} {
  puts "flat_timing $corner: FAIL$kind [join $failed {, }]"
  exit 1
}
puts "flat_timing $corner: PASS$kind"
