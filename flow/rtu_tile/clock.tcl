# CLOCK TREE
# One tree from the south-edge pin. The stage clock gates are its first sinks
# and carry their own subtrees.
set tag [vt_tag [lindex $vt_flavours 0]]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$tag \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx6f_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12f_ASAP7_75t_$tag] \
  -sink_clustering_enable
