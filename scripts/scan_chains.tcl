# Writes the netlist of a placed block for simulation and lists its scan
# chains, walked back from each scan_out port to its scan_in port.
set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
set block_dir $::env(SCAN_DIR)

read_db $database
set block [ord::get_db_block]

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# SUB-BLOCK CHAINS
# A block instance (a tile in the top) passes its own chains, which an
# earlier run of this script has listed.
set sub_chains [dict create]
set sub_totals [dict create]
proc load_sub_block {master} {
  global block_dir sub_chains sub_totals
  if {[dict exists $sub_totals $master]} {
    return
  }
  set path $block_dir/$master.chains
  if {![file exists $path]} {
    fail "no chain list for block $master ($path)"
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      chain {
        dict set sub_chains $master [lindex $line 1] [lrange $line 2 3]
      }
      total {
        dict set sub_totals $master [lindex $line 1]
      }
    }
  }
  close $channel
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# SCAN FLOPS
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    incr total
  } elseif {[$master isBlock] && [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] scan_in*]]} {
    # A hardened block with scan ports; the SRAMs have none.
    load_sub_block [$master getName]
    incr total [dict get $sub_totals [$master getName]]
  }
}

# CHAIN WALK
set count 0
while {[$block findBTerm "scan_out\[$count\]"] ne "NULL"} {
  incr count
}
if {$count == 0} {
  fail "$database has no scan_out port"
}

set lines {}
set on_chains 0
set limit [llength [$block getInsts]]
for {set k 0} {$k < $count} {incr k} {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_out\[$k\] is not connected"
  }
  set flops 0
  set inversions 0
  set steps 0
  while {1} {
    set start {}
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set start [$port getName]
      }
    }
    if {$start ne {}} {
      if {$start ne "scan_in\[$k\]"} {
        fail "chain $k starts at $start"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      fail "chain $k is broken at net [$net getName] (no driver) after $flops flops"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} {
      incr flops
      incr inversions
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set next [$inst findITerm A]
    } elseif {[regexp {^INV} $name]} {
      incr inversions
      set next [$inst findITerm A]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> sub]} {
      lassign [dict get $sub_chains $name $sub] length parity
      incr flops $length
      incr inversions $parity
      set next [$inst findITerm "scan_in\[$sub\]"]
    } else {
      fail "chain $k leaves the scan path at [$inst getName] ($name) after $flops flops"
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      fail "chain $k is broken at [$inst getName] (input unconnected) after $flops flops"
    }
    if {[incr steps] > $limit} {
      fail "chain $k loops"
    }
  }
  lappend lines "chain $k $flops [expr {$inversions % 2}]"
  incr on_chains $flops
  puts "chain $k: $flops scan flops, parity [expr {$inversions % 2}]"
}

if {$on_chains != $total} {
  fail "[expr {$total - $on_chains}] of $total scan flops are on no chain"
}
lappend lines "total $total"
foreach master [lsort -unique [dict keys $sub_totals]] {
  lappend lines "block $master"
}

set channel [open $chain_file w]
puts $channel [join $lines \n]
close $channel
puts "$count chains hold all $total scan flops"
