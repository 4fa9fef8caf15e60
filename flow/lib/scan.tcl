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
# Flops are taken group by group, one group for each net at their clock pins,
# so that a link seldom joins two branches of the tree: a link from an early
# branch into a late one needs hold buffers. Groups follow each other west to
# east by their centre. Inside a group the flops run in strips of about ten
# microns, up one strip and down the next. The sequence is then cut into equal
# chains.
proc scan_order {flops count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {10 * $dbu}]
  array set members {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    lappend members($key) [list $inst {*}[inst_center $inst]]
  }
  set groups {}
  foreach key [array names members] {
    set sum 0
    foreach entry $members($key) {
      incr sum [lindex $entry 1]
    }
    lappend groups [list $key [expr {$sum / [llength $members($key)]}]]
  }
  set sequence {}
  foreach group [lsort -integer -index 1 $groups] {
    set columns {}
    foreach entry $members([lindex $group 0]) {
      lappend columns [list {*}$entry [expr {[lindex $entry 1] / $strip}]]
    }
    set columns [lsort -integer -index 3 $columns]
    set column_list {}
    foreach entry $columns {
      dict lappend column_list [lindex $entry 3] $entry
    }
    set up 1
    foreach column [lsort -integer [dict keys $column_list]] {
      set entries [dict get $column_list $column]
      if {$up} {
        set entries [lsort -integer -index 2 $entries]
      } else {
        set entries [lsort -integer -decreasing -index 2 $entries]
      }
      foreach entry $entries {
        lappend sequence [lindex $entry 0]
      }
      set up [expr {!$up}]
    }
  }
  set total [llength $sequence]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend chains [lrange $sequence $first $last]
  }
  return $chains
}

# TIED SCAN OUTPUTS
# The RTL ties unstitched scan outputs low, through a tie cell and the port
# buffers of synthesis. The ports are freed and that logic is swept at the
# floorplan, before any parasitics exist, since deleting a net after
# placement leaves the estimator inconsistent (EST-0104).
proc release_tied_scan_outputs {} {
  set candidates {}
  set released 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match "scan_out*" [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set walked [tie_path [$port getNet]]
    if {[llength $walked] == 0} {
      continue
    }
    lappend candidates {*}$walked
    $port disconnect
    incr released
  }
  sweep_unloaded [lsort -unique $candidates]
  utl::info FLW 3 "Released $released tied scan outputs."
}

# Buffers and inverters back from a net to a tie cell, or nothing when the
# net is not tied.
proc tie_path {net} {
  set walked {}
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    lappend walked $driver
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
      return $walked
    }
    if {![regexp {^(BUF|INV)x} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc sweep_unloaded {insts} {
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $insts {
      set output {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && $output ne {} &&
          ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $output ne {} && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      set changed 1
    }
    set insts $kept
  }
}

# STITCH
# Chain k runs from the net in heads(k) through its flops to port
# scan_out[k], which leaves whatever net it was on.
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
    # A net left behind with the port's name would be written to Verilog as
    # a second driver of the port.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL" && $old_net ne $previous} {
      $port disconnect
      if {[$old_net getName] eq [$port getName]} {
        $old_net rename "scan_link_$k"
      }
    }
    $port connect $previous
    lappend lengths [llength [lindex $chains $k]]
  }
  utl::info FLW 2 "Stitched $count scan chains of [join $lengths {, }] flops."
  return $lengths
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
