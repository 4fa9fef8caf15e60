# CLOCK TREE
# One tree from the south-edge pin. The stage clock gates are its first sinks
# and carry their own subtrees.
# The tile's tree adds to the trunk's delay at the top, and the two must
# stay within the insertion limit together: with LVT buffers and the RTL's
# ICGx1 gates, the routed tile's flops came 222 to 315 ps after the pin at
# the slow corner, seven stages of 27 to 43 ps. The gates are made four
# times as strong, and the tree's buffers are SLVT.
set db [ord::get_db]
set block [ord::get_db_block]
set fast_tag [vt_tag SLVT]
set gate_master [$db findMaster ICGx4_ASAP7_75t_$fast_tag]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 50 "Clock gates made ICGx4: $gates."
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$fast_tag \
  -buf_list [list BUFx4_ASAP7_75t_$fast_tag BUFx6f_ASAP7_75t_$fast_tag BUFx8_ASAP7_75t_$fast_tag BUFx12f_ASAP7_75t_$fast_tag] \
  -sink_clustering_enable
