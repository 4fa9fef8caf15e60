# CHAINS
# In the netlist, scan_out[k] is the end of the third tile chain on chain k.
# The top's own flops are stitched in between that net and the port.
set block [ord::get_db_block]
set heads {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_out\[$k\] is not driven by a tile chain"
  }
  lappend heads $net
}
stitch_scan_chains $heads [scan_flops]

# RESET SYNCHRONIZERS
# A reset pin's fall reaches the ports through its synchronizer's asynchronous
# flops, whose set arc no timing repair sees. Those flops go beside their pin,
# on the west or the south edge, and the constraints bound the way from them
# to the ports.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {pin prefix} {rst_n u_core_reset. axi_rst_n u_axi_reset.} {
  set box [[$block findBTerm $pin] getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set x [expr {[$core xMin] + round(1.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2 + round(2.0 * $dbu)}]
    set y [expr {[$core yMin] + round(1.0 * $dbu)}]
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [string first $prefix [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] != 2} {
    error "expected two asynchronous flops of $prefix, found [llength $moved]"
  }
  utl::info FLW 22 "Moved [join $moved {, }] beside $pin."
}

# READY SELECT AND REPEATERS
# The placement stage sources this file right after global placement, so the
# top's own placement fixes follow the stitching here.
source $flow_dir/lib/top_repair.tcl
