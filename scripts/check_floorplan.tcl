set block_name $::env(BLOCK)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# TARGETS
# Pin rules are {port patterns} edge layer. A macro rule names the master
# pattern, the side its pins must face and its keep-out in um.
set targets {
  rtu_tile {
    utilization 0.58
    utilization_tolerance 0.015
    max_utilization 0.75
    aspect 1.2
    signal_layers {M2 M5}
    supply_layer M5
    chains 4
    pins {
      {clk rst bc_* scan_*} south M5
      {tr_*} west M4
    }
    clock_pin middle
    macros {}
    channel {}
  }
  doilyn_rtu {
    utilization 0.52
    utilization_tolerance 0.03
    max_utilization 0.75
    aspect 0.667
    signal_layers {M2 M7}
    supply_layer M9
    chains 16
    pins {
      {req_* res_* fill_*} west any
      {s_axi_* scan_*} south any
    }
    clock_pin southwest
    macros {
      {fakeram7_256x256 node_box east 2.0}
      {fakeram7_256x256 triangle west 2.0}
      {fakeram_256x128 * west 2.0}
      {fakeram_256x64 * west 2.0}
      {rtu_tile * any 0.0}
    }
    channel {8.0 10.0}
  }
}
set target [dict get $targets $block_name]
# A block's setup names cells through the flow's procedures (vt_tag).
source $flow_dir/lib/procs.tcl
source $flow_dir/$block_name/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# FLOW SETTINGS
if {$signal_layers ne [dict get $target signal_layers]} {
  fail "signal layers set to $signal_layers, target [dict get $target signal_layers]"
}
if {[layer_index [lindex $clock_layers 1]] > [layer_index [lindex [dict get $target signal_layers] 1]]} {
  fail "clock layers $clock_layers go above the signal layers"
}
if {[info exists core_utilization] && abs($core_utilization - [dict get $target utilization]) > 1e-6} {
  fail "floorplan utilization set to $core_utilization, target [dict get $target utilization]"
}
if {$scan_chain_count != [dict get $target chains]} {
  fail "scan chain count set to $scan_chain_count, target [dict get $target chains]"
}

# UTILIZATION
# Measured on the rows, which the floorplan cuts back around macros and
# their keep-outs. The starting figure uses the cell area that the floorplan
# recorded when it sized the core; the total counts taps and repair too,
# and leaves out fill.
# Row length under hard placement blockages is not counted.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked yMin] < [$box yMax] && [$blocked yMax] > [$box yMin] &&
        [$blocked xMin] < [$box xMax] && [$blocked xMax] > [$box xMin]} {
      lappend cuts [list [expr {max([$blocked xMin], [$box xMin])}] [expr {min([$blocked xMax], [$box xMax])}]]
    }
  }
  set free [$box dx]
  set reach [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    set from [expr {max($from, $reach)}]
    if {$to > $from} {
      set free [expr {$free - ($to - $from)}]
      set reach $to
    }
  }
  set row_area [expr {$row_area + [um $free] * [um [$box dy]]}]
}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
    set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$recorded eq "NULL"} {
  fail "the database holds no floorplan cell area"
  set start 0.0
} else {
  set start [expr {[$recorded getValue] / $row_area}]
}
set total [expr {$total_area / $row_area}]
lappend notes [format "utilization %.1f%% at the floorplan, %.1f%% now with taps and repair, on %.0f um2 of rows" \
  [expr {100 * $start}] [expr {100 * $total}] $row_area]
if {abs($start - [dict get $target utilization]) > [dict get $target utilization_tolerance]} {
  fail [format "starting utilization %.1f%% is off the %.0f%% target" [expr {100 * $start}] [expr {100 * [dict get $target utilization]}]]
}
if {$total > [dict get $target max_utilization]} {
  fail [format "utilization %.1f%% with repair is over %.0f%%" [expr {100 * $total}] [expr {100 * [dict get $target max_utilization]}]]
}

# OUTLINE
# Height over width, within 5%.
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
lappend notes [format "die %.3f x %.3f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect / [dict get $target aspect] - 1.0) > 0.05} {
  fail [format "outline height over width is %.3f, target %.3f" $aspect [dict get $target aspect]]
}

# PINS
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer $box] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer $box] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer $box] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer $box] }
      return [list inside $layer $box]
    }
  }
  return {unplaced {} {}}
}

set max_signal [layer_index [lindex [dict get $target signal_layers] 1]]
set pin_rules [dict get $target pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge layer box
  if {$edge eq "unplaced"} {
    fail "port $name is not placed"
    continue
  }
  if {[layer_index $layer] > $max_signal} {
    fail "port $name is on $layer, above the signal layers"
  }
  foreach {patterns want_edge want_layer} $pin_rules {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {$edge ne $want_edge} {
      fail "port $name is on the $edge edge, not $want_edge"
    }
    if {$want_layer ne "any" && $layer ne $want_layer} {
      fail "port $name is on $layer, not $want_layer"
    }
    break
  }
}

set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
  lassign [pin_edge $clock] edge layer box
  if {$box ne {}} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [dict get $target clock_pin] {
      middle {
        if {$edge ne "south" || abs($x - [$die dx] / 2) > 0.05 * [$die dx]} {
          fail "clock pin is not near the middle of the south edge"
        }
      }
      southwest {
        if {$x - [$die xMin] > 10 * $dbu || $y - [$die yMin] > 10 * $dbu} {
          fail "clock pin is not at the southwest corner"
        }
      }
    }
  }
}

if {$block_name eq "doilyn_rtu"} {
  set axi_east 0
  set scan_west [$die xMax]
  foreach bterm [$block getBTerms] {
    lassign [pin_edge $bterm] edge layer box
    if {$box eq {}} {
      continue
    }
    if {[string match s_axi_* [$bterm getName]]} {
      set axi_east [expr {max($axi_east, [$box xMax])}]
    }
    if {[string match scan_* [$bterm getName]]} {
      set scan_west [expr {min($scan_west, [$box xMin])}]
    }
  }
  if {$scan_west < $axi_east} {
    fail "scan ports do not all lie east of the AXI ports"
  }
}

# MACROS AND KEEP-OUTS
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      incr count
    }
  }
  if {$count == 0} {
    return unknown
  }
  set mean [expr {$sum_x / $count}]
  return [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set macro_rules [dict get $target macros]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] && ![llength $macro_rules]} {
  fail "[llength $macros] macros in a block planned without any"
}

# The node box SRAMs are the three westmost of their master.
set node_box {}
set wide [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]}}]]
set node_box [lrange $wide 0 2]

foreach inst $macros {
  set master [[$inst getMaster] getName]
  set role [expr {$inst in $node_box ? "node_box" : "triangle"}]
  set rule {}
  foreach candidate $macro_rules {
    lassign $candidate pattern want_role
    if {[string match $pattern $master] && ($want_role eq "*" || $want_role eq $role)} {
      set rule $candidate
      break
    }
  }
  if {$rule eq {}} {
    fail "macro [$inst getName] ($master) is not in the plan"
    continue
  }
  lassign $rule pattern want_role facing halo
  if {$facing ne "any"} {
    set side [pin_side $inst]
    if {$side ne $facing} {
      fail "macro [$inst getName] has its pins facing $side, not $facing"
    }
  }
  set box [$inst getBBox]
  set keep [expr {round($halo * $dbu)}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $keep && [$box xMin] - $keep < [$r xMax] &&
        [$r yMin] < [$box yMax] + $keep && [$box yMin] - $keep < [$r yMax]} {
      fail "row [$row getName] enters the $halo um keep-out of [$inst getName]"
      break
    }
  }
}

# Tile array: names by row and column, one orientation, plain channels.
set tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
      fail "tile instance [$inst getName] does not follow u_tile_<row>_<col>"
      continue
    }
    dict set tiles $row $column $inst
  }
}
if {[dict size $tiles]} {
  set orients [lsort -unique [lmap inst $macros {expr {[[$inst getMaster] getName] eq "rtu_tile" ? [$inst getOrient] : [continue]}}]]
  if {[llength $orients] != 1} {
    fail "tiles are placed in several orientations: $orients"
  }
  lassign [dict get $target channel] min_channel max_channel
  dict for {row columns} $tiles {
    dict for {column inst} $columns {
      set box [$inst getBBox]
      if {[dict exists $tiles $row [expr {$column + 1}]]} {
        set east [[dict get $tiles $row [expr {$column + 1}]] getBBox]
        set gap [um [expr {[$east xMin] - [$box xMax]}]]
        if {$gap < $min_channel - 1e-6 || $gap > $max_channel + 1e-6} {
          fail "channel east of [$inst getName] is $gap um"
        }
        if {[$east yMin] != [$box yMin]} {
          fail "[$inst getName] and its east neighbour are not on one row"
        }
      }
      if {[dict exists $tiles [expr {$row + 1}] $column]} {
        set north [[dict get $tiles [expr {$row + 1}] $column] getBBox]
        set gap [um [expr {[$north yMin] - [$box yMax]}]]
        if {$gap < $min_channel - 1e-6 || $gap > $max_channel + 1e-6} {
          fail "channel north of [$inst getName] is $gap um"
        }
        if {[$north xMin] != [$box xMin]} {
          fail "[$inst getName] and its north neighbour are not in one column"
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the SI pins, any buffers that
# repair put on its nets and the chains of any tile it enters, to scan_out[k].
proc scan_loads {net port} {
  set loads {}
  set reached 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$port in [$current getBTerms]} {
      set reached 1
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF} $master]} {
        lappend loads [list flop $inst]
      } elseif {$master eq "rtu_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> k]} {
        lappend loads [list tile $inst $k]
      } elseif {[regexp {^(BUF|INV)x} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $reached $loads]
}

set seen {}
set chain_count 0
for {set k 0} {$k < [dict get $target chains]} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set out [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $k has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set flops 0
  set tiles_passed 0
  set ok 1
  while {1} {
    lassign [scan_loads $net $out] reached loads
    if {$reached && [llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1 || $reached} {
      fail "chain $k forks or ends at net [$net getName] ([llength $loads] scan loads)"
      set ok 0
      break
    }
    lassign [lindex $loads 0] kind inst pin
    if {$kind eq "flop"} {
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $k meets flop [$inst getName] a second time"
        set ok 0
        break
      }
      dict set seen [$inst getName] $k
      incr flops
      set net [[$inst findITerm QN] getNet]
    } else {
      incr tiles_passed
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $k breaks after [$inst getName]"
      set ok 0
      break
    }
  }
  if {$ok} {
    incr chain_count
    lappend notes "chain $k: $flops flops, $tiles_passed tile chains"
  }
}
if {$chain_count != [dict get $target chains]} {
  fail "$chain_count of [dict get $target chains] scan chains are complete"
}
set outside 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && ![dict exists $seen [$inst getName]]} {
    incr outside
  }
  if {[regexp {^DFF[HL]Q} $master]} {
    incr plain
  }
}
if {$outside} {
  fail "$outside scan flops are on no chain"
}
if {$plain} {
  fail "$plain flops without scan remain (only the asynchronous reset flops may)"
}

# SUPPLY LAYERS
if {$supply_layer ne [dict get $target supply_layer]} {
  fail "top supply layer set to $supply_layer, target [dict get $target supply_layer]"
}
set top_supply [layer_index [dict get $target supply_layer]]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set highest [expr {max($highest, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$highest != $top_supply} {
    fail "[$net getName] reaches routing level $highest, not [dict get $target supply_layer]"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
          fail "supply pin of [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# VERDICT
foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED ($block_name, [llength $failures])"
  exit 1
}
puts "FLOORPLAN CHECK PASSED ($block_name)"
