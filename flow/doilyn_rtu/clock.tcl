set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tag [vt_tag [lindex $vt_flavours 0]]

# The trunk's stages set the insertion delay of the tiles, so its 16
# buffers are SLVT.
set trunk_master BUFx16f_ASAP7_75t_[vt_tag SLVT]
set branch_master BUFx12f_ASAP7_75t_[vt_tag SLVT]
set register_master BUFx12f_ASAP7_75t_$tag
set delay_master BUFx4_ASAP7_75t_$tag

# Places a clock buffer at x, y (um), fed by net input, and returns the net
# that it drives, named after the buffer.
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# CLOCK SINKS
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rtu_tile"} {
    regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column
    dict set tiles $row $column $iterm
  } elseif {[string match fakeram* $master]} {
    lappend srams $iterm
  }
}
if {[dict size $tiles] != $tile_rows || [llength $srams] != 6} {
  error "clock net [$clock_net getName] reaches [dict size $tiles] tile rows and [llength $srams] SRAMs"
}

# MACROS OFF THE NET
# The tree builder would put the SRAMs and tiles on a macro tree of their
# own. The tiles get the trunk below, and the SRAMs join the register tree
# once it is built.
foreach iterm $srams {
  $iterm disconnect
}
dict for {row columns} $tiles {
  dict for {column iterm} $columns {
    $iterm disconnect
  }
}

# REGISTER TREE
# The builder puts the 102 clock gates on a tree of their own, as it does
# macros. With its default macro clusters, a leaf net of that tree ran
# 400 um to a gate's clone at the array and took 412 ps, so the clusters
# are kept small.
global_connect
clock_tree_synthesis -root_buf $register_master \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx6f_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag $register_master] \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 40

# The builder then matches the two trees with chains of delay buffers. The
# chain of 48 in front of the AXI clock gate put the AXI registers 800 ps
# after the core's, so that one is taken out again.
set chain_buffers {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [string match *u_axi_clock* [$gate getName]]} {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain_buffers [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}
foreach inst $chain_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 30 "Removed [llength $chain_buffers] delay buffers ahead of the AXI clock gate."

# The pin's driver is weak, so a buffer beside the pin takes the wire to the
# tree's root.
set core [$block getCoreArea]
set pin_x [expr {[micron [$core xMin]] + 1.0}]
set pin_y [expr {[micron [$core yMin]] + 1.0}]
set tree_roots [$clock_net getITerms]
set feed_net [clock_buffer clock_register_feed $register_master $clock_net $pin_x $pin_y]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $feed_net
}
set register_root [[$block findInst clock_register_feed] findITerm A]

# TILE TRUNK
# From the pin east to the foot of the west channel, up the channel to the
# south channel of the middle row, then one feed for each row. Each row's
# feed runs east along the row's south channel to a buffer in the channel
# west of column 2, which drives one buffer west of column 1 and one west of
# column 3. Each of those drives the clock pins of the two tiles beside it,
# so every tile pin sits at the same wire length from its row's feed.
set channel_x {}
set channel_y {}
dict for {row columns} $tiles {
  dict for {column iterm} $columns {
    set box [[$iterm getInst] getBBox]
    dict set channel_x $column [expr {[micron [$box xMin]] - $tile_channel / 2}]
    if {$column == 0} {
      dict set channel_y $row [expr {[micron [$box yMin]] - $tile_channel / 2}]
    }
  }
}

set root_net [clock_buffer clock_root $trunk_master $clock_net $pin_x $pin_y]
set foot_net [clock_buffer clock_foot $trunk_master $root_net [dict get $channel_x 0] [dict get $channel_y 0]]
set middle_row [expr {$tile_rows / 2}]
set trunk_net [clock_buffer clock_trunk $trunk_master $foot_net \
  [dict get $channel_x 0] [dict get $channel_y $middle_row]]

# The middle row's feed stands beside the trunk buffer, and one more buffer
# stands in for the 123 um that the other two feeds run.
dict for {row columns} $tiles {
  set y [dict get $channel_y $row]
  set source $trunk_net
  if {$row == $middle_row} {
    set source [clock_buffer clock_row${row}_match $branch_master $trunk_net [dict get $channel_x 0] $y]
  }
  set feed [clock_buffer clock_row${row}_feed $branch_master $source [dict get $channel_x 0] $y]
  set spine [clock_buffer clock_row${row}_spine $trunk_master $feed [dict get $channel_x 2] $y]
  foreach {west east} {0 1 2 3} {
    set leaf [clock_buffer clock_row${row}_tiles${west}${east} $branch_master $spine [dict get $channel_x $east] $y]
    foreach column [list $west $east] {
      [dict get $columns $column] connect $leaf
    }
  }
}
global_connect

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the ungated leaf net with a register nearest its clock
# pin.
set leaf_nets {}
set pending [list [$register_root getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master] && [lsearch -exact $leaf_nets $net] < 0} {
      lappend leaf_nets $net
    }
  }
}
foreach iterm $srams {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach net $leaf_nets {
    foreach sink [$net getITerms] {
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  utl::info FLW 31 [format "[[$iterm getInst] getName] clocked from [$best getName], a register %.1f um away." \
    [micron $best_distance]]
}

# DELAY LINE
# The tiles' flops are clocked tile_clock_latency after their clock pins.
# The registers' mean arrival and the middle of that window are brought
# together by buffers between the pin and whichever tree is early.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rtu_tile"] -filter "lib_pin_name == clk"]
set register_cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ DFF*"]]
set register_pins [get_pins -of_objects $register_cells -filter "lib_pin_name == CLK"]
lassign $tile_clock_latency earliest latest
set middle [expr {($earliest + $latest) / 2.0}]
set tile_mean [mean_arrival $tile_pins]
set register_mean [mean_arrival $register_pins]
utl::info FLW 32 [format "Tile clock pins at %.1f ps, their flops at %.1f ps, registers at %.1f ps." \
  $tile_mean [expr {$tile_mean + $middle}] $register_mean]

if {$register_mean < $tile_mean + $middle} {
  set early register
  set early_root $register_root
  set sign -1
} else {
  set early tile
  set early_root [[$block findInst clock_root] findITerm A]
  set sign 1
}
lassign [[$early_root getInst] getLocation] root_x root_y
set stage 0
while {$sign * ($register_mean - $tile_mean - $middle) > $delay_step / 2 && $stage < $delay_limit} {
  $early_root disconnect
  set delayed [clock_buffer clock_${early}_delay$stage $delay_master $clock_net \
    [micron $root_x] [micron $root_y]]
  $early_root connect $delayed
  set early_root [[[$delayed getFirstOutput] getInst] findITerm A]
  global_connect
  estimate_parasitics -placement
  set tile_mean [mean_arrival $tile_pins]
  set register_mean [mean_arrival $register_pins]
  incr stage
}
utl::info FLW 33 [format "Delay line of %d buffers ahead of the %s tree: tile clock pins at %.1f ps, registers at %.1f ps." \
  $stage $early $tile_mean $register_mean]
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set count [llength $arrivals]
utl::info FLW 34 [format "Register arrivals: first %.1f, tenth percentile %.1f, ninetieth %.1f, last %.1f ps." \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {9 * $count / 10}]] [lindex $arrivals end]]
