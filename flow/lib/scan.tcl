# SCAN SWAP
# Each DFFHQN/DFFLQN is replaced by the SDFH/SDFL of the same drive and
# threshold flavour. The asynchronous reset flops (DFFASRHQN) have no scan
# twin and stay as they are.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
      continue
    }
    set master [$db findMaster SDF${edge}${drive}_$suffix]
    if {$master eq "NULL"} {
      error "no scan flop for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  utl::info FLW 1 "Swapped $count flops to scan flops."
  return $count
}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "no scan_en port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# The flops are cut into as many strips, west to east, as there are chains.
# Each chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near the south edge.
proc scan_order {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[inst_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# STITCH
# Chain k runs from the net in heads(k) through its flops to port
# scan_out[k]. The port's old driver (a tie cell in the netlist) is removed
# when nothing else uses it.
proc stitch_scan_chains {heads flops} {
  set block [ord::get_db_block]
  set count [llength $heads]
  set chains [scan_order $flops $count]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set previous [lindex $heads $k]
    foreach inst [lindex $chains $k] {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
    lappend lengths [llength [lindex $chains $k]]
  }
  utl::info FLW 2 "Stitched $count scan chains of [join $lengths {, }] flops."
  return $lengths
}

proc remove_dead_driver {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Nets that feed scan_in[k] of the chains, for a block whose chains start at its own ports.
proc scan_input_nets {count} {
  set block [ord::get_db_block]
  set nets {}
  for {set k 0} {$k < $count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$k\]"]
      $port connect $net
    }
    lappend nets $net
  }
  return $nets
}
