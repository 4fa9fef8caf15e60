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

# READY SELECT AND REPEATERS
# The placement stage sources this file right after global placement, so the
# top's own placement fixes follow the stitching here.
source $flow_dir/lib/top_repair.tcl
