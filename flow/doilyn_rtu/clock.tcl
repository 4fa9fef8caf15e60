set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tag [vt_tag [lindex $vt_flavours 0]]

# The trunk's stages set the insertion delay of the tiles, so its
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

# The latest rising arrival at the driver of an odb net.
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
  return [get_property $pin arrival_max_rise]
}

# The clock tree path of a block's Liberty model, earliest and latest, at the
# rising edge.
proc clock_tree_path {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set window {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$file has no ${type}_clock_tree_path"
    }
    lappend window $value
  }
  return $window
}

# CLOCK GATES
# The RTL's gates are ICGx1, whose weak output took 60 ps into the root
# buffer of its subtree. Each gate is made four times as strong.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$tag]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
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

# TILE TRUNK
# From the pin east along the south edge to the foot of the west channel,
# up the channel to the south channel of the middle row, then one feed for
# each row. Each row's feed runs east along the row's south channel to a
# buffer in the channel west of column 2, which drives one buffer west of
# column 1 and one west of column 3. Each of those drives the clock pins of
# the two tiles beside it, so every tile pin sits at the same wire length
# from the pin, about 760 um. The buffers stand in the channels' repeater
# bands, no more than about 150 um apart, since the wire's delay grows with
# the square of its length.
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
set core [$block getCoreArea]
set pin_x [expr {[micron [$core xMin]] + 1.0}]
set pin_y [expr {[micron [$core yMin]] + 1.0}]
set foot_x [dict get $channel_x 0]
set foot_y [dict get $channel_y 0]
set middle_row [expr {$tile_rows / 2}]

set root_net [clock_buffer clock_root $trunk_master $clock_net $pin_x $pin_y]
set south_net [clock_buffer clock_south $trunk_master $root_net [expr {($pin_x + $foot_x) / 2}] $foot_y]
set foot_net [clock_buffer clock_foot $trunk_master $south_net $foot_x $foot_y]
set trunk_net [clock_buffer clock_trunk $trunk_master $foot_net $foot_x [dict get $channel_y $middle_row]]
set trunk_nets [list $root_net $south_net $foot_net $trunk_net]
set spines {}

# The middle row's feed stands beside the trunk buffer, and one more buffer
# stands in for the 123 um that the other two feeds run.
dict for {row columns} $tiles {
  set y [dict get $channel_y $row]
  set source $trunk_net
  if {$row == $middle_row} {
    set source [clock_buffer clock_row${row}_match $trunk_master $trunk_net $foot_x $y]
    lappend trunk_nets $source
  }
  set feed [clock_buffer clock_row${row}_feed $trunk_master $source $foot_x $y]
  set relay [clock_buffer clock_row${row}_relay $trunk_master $feed [dict get $channel_x 1] $y]
  set spine [clock_buffer clock_row${row}_spine $trunk_master $relay [dict get $channel_x 2] $y]
  lappend trunk_nets $feed $relay $spine
  dict set spines $row [list $feed $relay $spine]
  foreach {west east} {0 1 2 3} {
    set pair [clock_buffer clock_row${row}_tiles${west}${east} $branch_master $spine [dict get $channel_x $east] $y]
    lappend trunk_nets $pair
    # Each tile's clock pin, half a tile from the pair's buffer, gets a
    # buffer of its own in the channel below it. Driven straight from the
    # pair's buffer over those 52 um, the pins' slew was 169 ps at the fast
    # corner, which the tile's model turns into 95 ps of hold time at its
    # inputs (hold misses of up to 54 ps at sign-off).
    foreach column [list $west $east] {
      set iterm [dict get $columns $column]
      lassign [$iterm getAvgXY] found tile_pin_x tile_pin_y
      # The stub to the pin is a few um of M5 and keeps the default rule.
      set leaf [clock_buffer clock_row${row}_tile${column} $branch_master $pair [micron $tile_pin_x] $y]
      $iterm connect $leaf
    }
  }
}
global_connect

# The trunk's nets take twice the spacing. They run on M6 and M7, the clock
# layers (setup.tcl), at the minimum width: the tree stage estimates every
# clock wire at the RC of M7's minimum width, and the balancing below trusts
# that estimate, so a wider trunk would come earlier at the tiles than the
# top's registers balanced to it. Wider trunks had other costs too: at
# twice the width on every layer, the router left 89 violations at pins and
# vias on M2, M4 and M5, and sign-off found wire ends whose width was an even
# multiple of the minimum (M4.W.3 to M7.W.3) and bends of wide M5.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ARRAY TAPS
# The placer puts the lane and collect registers next to the tiles they
# serve, across the whole array. Clocked from the pin through the register
# tree, they came 1.15 ns after it. Each clock gate and register east of the
# top region hangs instead on the nearest tap, a buffer beside the relay,
# spine or east leaf of its row's trunk, driven by the net that feeds that
# buffer. Its subtree then starts a stage or two ahead of the tiles' pins,
# and the balancing below can delay it.
set array_west [expr {[micron [[[[dict get $tiles 0 0] getInst] getBBox] xMin]] - $tile_channel}]
set taps {}
dict for {row nets} $spines {
  set y [dict get $channel_y $row]
  foreach column {1 2 3} net $nets {
    set tap [clock_buffer clock_row${row}_tap$column $branch_master $net [dict get $channel_x $column] $y]
    dict set taps $tap [list [expr {round([dict get $channel_x $column] * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
# A clock gate counts by where its registers lie: the collect and lane
# gates stand west of the array, beside their enables, but clock registers
# in the channels, and from the register tree their leaves came 700 to
# 750 ps after the pin. A lane gate's registers span a whole row, and from
# one tap its leaves still came 560 to 700 ps after it. Such a gate's
# registers are split by their nearest tap: the gate serves the largest
# share, and a copy of it, with the same enable and test enable, serves
# each other share. Every gate stands at its registers' centroid.
proc nearest_tap {x y} {
  set best {}
  dict for {tap location} $::taps {
    lassign $location tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}
proc gate_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}
set tapped 0
set gate_copies 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set inst [$iterm getInst]
  set registers {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gate_registers $inst]
  }
  if {[llength $registers]} {
    lassign [centroid $registers] x y
  } else {
    lassign [$iterm getAvgXY] found x y
  }
  # A gate in the top region keeps its registers there, and those that the
  # placer put in the array get copies of it on their nearest taps: the
  # rebuilt top's tree, clocked from the top region, left leaves of the
  # collect gates 100 to 145 um across with up to 310 ps of clock slew.
  set keep_registers {}
  if {[micron $x] < $array_west} {
    set array_registers {}
    foreach register $registers {
      lassign [$register getAvgXY] found register_x register_y
      if {[micron $register_x] < $array_west} {
        lappend keep_registers $register
      } else {
        lappend array_registers $register
      }
    }
    if {![llength $array_registers]} {
      continue
    }
    set registers $array_registers
  }
  if {![llength $registers]} {
    $iterm disconnect
    $iterm connect [nearest_tap $x $y]
    incr tapped
    continue
  }
  set shares {}
  foreach register $registers {
    lassign [$register getAvgXY] found register_x register_y
    dict lappend shares [nearest_tap $register_x $register_y] $register
  }
  set shares [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $shares]
  set copy [expr {[llength $keep_registers] ? 1 : 0}]
  foreach {tap share} $shares {
    lassign [centroid $share] share_x share_y
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copy]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$inst getName]_copy${copy}_gclk]
      $output setSigType CLOCK
      [$gate findITerm GCLK] connect $output
      foreach register $share {
        $register disconnect
        $register connect $output
      }
      incr gate_copies
    }
    $gate setLocation $share_x $share_y
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $tap
    incr tapped
    incr copy
  }
}
foreach tap [dict keys $taps] {
  if {[llength [$tap getITerms]] == 1} {
    set buffer [[$tap getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap
    dict unset taps $tap
  }
}
utl::info FLW 37 "Moved $tapped clock gates and registers in the array onto [dict size $taps] trunk taps, $gate_copies of the gates copies."

# REGISTER TREE
# A chain of buffers from the pin, no more than about 100 um apart, takes
# the clock to the middle of the top region's clock gates and registers,
# and the last one drives them all. The builder makes a tree on that net,
# on each tap and on every clock gate's output, and matches none of them
# with another, since the builder's own matching, with chains of delay
# buffers high in the tree, put the mean register 800 ps after the pin.
set feed_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    lappend feed_sinks $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set middle_x [micron [expr {$sum_x / [llength $feed_sinks]}]]
set middle_y [micron [expr {$sum_y / [llength $feed_sinks]}]]
set feed_net [clock_buffer clock_register_feed $trunk_master $clock_net $pin_x $pin_y]
set register_root [[$block findInst clock_register_feed] findITerm A]
set feed_length [expr {abs($middle_x - $pin_x) + abs($middle_y - $pin_y)}]
set feed_stages [expr {int(ceil($feed_length / 100.0))}]
for {set stage 1} {$stage <= $feed_stages} {incr stage} {
  set share [expr {double($stage) / $feed_stages}]
  set along [expr {$share * $feed_length}]
  set x [expr {$pin_x + min($along, abs($middle_x - $pin_x)) * ($middle_x < $pin_x ? -1 : 1)}]
  set y [expr {$pin_y + max(0, $along - abs($middle_x - $pin_x)) * ($middle_y < $pin_y ? -1 : 1)}]
  set master [expr {$stage == $feed_stages ? $register_master : $trunk_master}]
  lappend trunk_nets $feed_net
  assign_ndr -ndr clock_trunk -net [$feed_net getName]
  set feed_net [clock_buffer clock_register_feed$stage $master $feed_net $x $y]
}
foreach iterm $feed_sinks {
  $iterm disconnect
  $iterm connect $feed_net
}
utl::info FLW 38 [format "Register feed of %d buffers over %.0f um to (%.1f, %.1f)." \
  [expr {$feed_stages + 1}] $feed_length $middle_x $middle_y]

proc gate_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}
set tree_nets [list [$feed_net getName]]
dict for {tap location} $taps {
  lappend tree_nets [$tap getName]
}
foreach net [gate_nets] {
  lappend tree_nets [$net getName]
}
global_connect
# The builder puts the clock gates on a tree of their own, as it does
# macros. With its default macro clusters, a leaf net of that tree ran
# 400 um to a gate's clone at the array and took 412 ps, so the clusters
# are kept small.
set tree_options [list -root_buf $register_master -sink_clustering_enable \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx6f_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag $register_master]]
clock_tree_synthesis {*}$tree_options -clk_nets [join $tree_nets " "]

# The builder clones clock gates whose registers lie far apart, and leaves
# the clones' outputs without a tree, and a second run of the builder stops
# in its characterization (CTS-0065). Each output that still drives more
# than a leaf's worth of registers directly gets a tree of two levels: a
# buffer beside the gate, and one buffer for the registers in each 20 um
# square.
set unbuilt {}
foreach net [gate_nets] {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] <= 16} {
    continue
  }
  lappend unbuilt [$net getName]
  set gate [[$net getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y
  set index [llength $unbuilt]
  set stem [clock_buffer clock_gate${index}_stem $register_master $net [micron $gate_x] [micron $gate_y]]
  set squares {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    dict lappend squares [expr {int([micron $x] / 20)}],[expr {int([micron $y] / 20)}] $iterm
  }
  # A square can hold far more registers than a BUFx8 drives within the
  # clock slew limit (60 ps at TT): the third tree's sign-off read 289 ps on
  # collect registers. Each square's registers are split, west to east,
  # into groups of at most 16, each with a buffer of its own.
  set groups {}
  dict for {square members} $squares {
    set members [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $members]
    set parts [expr {int(ceil([llength $members] / 16.0))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      dict set groups $square,$part [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  set square_index 0
  dict for {square members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
    }
    set leaf [clock_buffer clock_gate${index}_leaf$square_index BUFx8_ASAP7_75t_$tag $stem \
      [micron [expr {$sum_x / [llength $members]}]] [micron [expr {$sum_y / [llength $members]}]]]
    foreach iterm $members {
      $iterm connect $leaf
    }
    incr square_index
  }
}
global_connect
utl::info FLW 39 "Trees of two levels on [llength $unbuilt] clock gate outputs: [join $unbuilt {, }]."

# WIDE LEAVES
# The builder gives a small net a single leaf, however far apart its
# registers lie: in the array, the registers along a tile row's channel
# came on leaves 100 um long, with clock slews of 85 to 155 ps at the slow
# corner before routing (60 ps at TT is the limit). Every leaf whose
# driver and registers span more than wide_leaf um gets a BUFx8 for the
# registers in each 20 um square, at most 16 to a buffer.
set split_leaves 0
foreach net [$block getNets] {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  # The driver counts too, since the builder leaves some leaf buffers at a
  # branch point tens of um from their registers.
  set box_xs $xs
  set box_ys $ys
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend box_xs $x
    lappend box_ys $y
  }
  set span [micron [expr {max([tcl::mathfunc::max {*}$box_xs] - [tcl::mathfunc::min {*}$box_xs], \
    [tcl::mathfunc::max {*}$box_ys] - [tcl::mathfunc::min {*}$box_ys])}]]
  if {$span <= $wide_leaf} {
    continue
  }
  set squares {}
  foreach iterm $registers x $xs y $ys {
    dict lappend squares [expr {int([micron $x] / 20)}],[expr {int([micron $y] / 20)}] $iterm
  }
  set part_index 0
  dict for {square members} $squares {
    set parts [expr {int(ceil([llength $members] / 16.0))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lassign [centroid $group] group_x group_y
      foreach iterm $group {
        $iterm disconnect
      }
      set leaf [clock_buffer clock_wide${split_leaves}_$part_index BUFx8_ASAP7_75t_$tag $net \
        [micron $group_x] [micron $group_y]]
      foreach iterm $group {
        $iterm connect $leaf
      }
      incr part_index
    }
  }
  incr split_leaves
}
global_connect
utl::info FLW 42 "Leaves over $wide_leaf um split by 20 um squares: $split_leaves."

# BALANCING
# The tiles' flops are clocked within the window that their slow model
# gives after their clock pins.
# First a delay line ahead of the register feed or ahead of the trunk brings
# the middle of that window and the latest of the leaf nets' mean arrivals
# together (matched at their ninetieth percentile, the latest leaves came
# 60 ps after the others, past the insertion limit). Then every earlier leaf net gets a chain of delay
# buffers ahead of its registers, so that its mean arrival meets that time
# within half a buffer.
proc leaf_arrivals {} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    dict lappend arrivals [$net getName] [get_property $pin arrival_max_rise]
  }
  return [dict map {net values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rtu_tile"] -filter "lib_pin_name == clk"]
lassign [clock_tree_path [lindex $::env(BLOCK_LIBS_SLOW) 0]] earliest latest
set middle [expr {($earliest + $latest) / 2.0}]
set tile_mean [mean_arrival $tile_pins]
set leaf_late [percentile [dict values [leaf_arrivals]] 1.0]
utl::info FLW 32 [format "Tile clock pins at %.1f ps, their flops at %.1f ps, latest leaf net at %.1f ps." \
  $tile_mean [expr {$tile_mean + $middle}] $leaf_late]

if {$leaf_late < $tile_mean + $middle} {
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
while {$sign * ($leaf_late - $tile_mean - $middle) > $delay_step / 2 && $stage < $delay_limit} {
  $early_root disconnect
  set delayed [clock_buffer clock_${early}_delay$stage $delay_master $clock_net \
    [micron $root_x] [micron $root_y]]
  $early_root connect $delayed
  set early_root [[[$delayed getFirstOutput] getInst] findITerm A]
  global_connect
  estimate_parasitics -placement
  set tile_mean [mean_arrival $tile_pins]
  set leaf_late [percentile [dict values [leaf_arrivals]] 1.0]
  incr stage
}
set target [expr {max($tile_mean + $middle, $leaf_late)}]
utl::info FLW 33 [format "Delay line of %d buffers ahead of the %s tree: tile clock pins at %.1f ps, leaf target %.1f ps." \
  $stage $early $tile_mean $target]

# The delay that every leaf below a clock gate needs goes ahead of the gate.
# With all of it at the leaves, the gates were clocked up to 200 ps before
# their registers, and the fill unit's enables from the fill port missed
# setup at the gates by as much.
proc subtree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [lsearch -exact $leaves [$net getName]] < 0} {
        lappend leaves [$net getName]
      }
    }
  }
  return $leaves
}
set arrivals [leaf_arrivals]
set delayed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latest {}
  foreach name [subtree_leaves [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $arrivals $name]} {
      set mean [dict get $arrivals $name]
      if {$latest eq {} || $mean > $latest} {
        set latest $mean
      }
    }
  }
  if {$latest eq {}} {
    continue
  }
  set count [expr {int(floor(($target - $latest) / $delay_step))}]
  if {$count < 1} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] gate_x gate_y
  for {set stage 0} {$stage < $count} {incr stage} {
    set source [clock_buffer clock_gate${delayed_gates}_delay$stage $delay_master $source \
      [micron $gate_x] [micron $gate_y]]
  }
  $clock_pin connect $source
  incr delayed_gates
}
global_connect
estimate_parasitics -placement
utl::info FLW 36 "Delay ahead of $delayed_gates clock gates."

for {set round 0} {$round < $leaf_rounds} {incr round} {
  set inserted 0
  dict for {name mean} [leaf_arrivals] {
    set count [expr {int(round(($target - $mean) / $delay_step))}]
    if {$count < 1} {
      continue
    }
    set net [$block findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [micron [expr {$sum_x / [llength $sinks]}]]
    set y [micron [expr {$sum_y / [llength $sinks]}]]
    foreach iterm $sinks {
      $iterm disconnect
    }
    # The last buffer drives the registers, and as a BUFx4 it gave up to
    # 144 ps of clock slew at the typical corner on leaves of 19 registers.
    set last_master [expr {[llength $sinks] > 8 ? $register_master : "BUFx8_ASAP7_75t_$tag"}]
    set source $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set master [expr {$stage == $count - 1 ? $last_master : $delay_master}]
      set source [clock_buffer clock_leaf${round}_${inserted}_delay$stage $master $source $x $y]
    }
    foreach iterm $sinks {
      $iterm connect $source
    }
    incr inserted
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 35 [format "Balancing round %d: %d leaf nets delayed toward %.1f ps." $round $inserted $target]
}

set register_cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ DFF*"]]
set register_pins [get_pins -of_objects $register_cells -filter "lib_pin_name == CLK"]
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set count [llength $arrivals]
utl::info FLW 34 [format "Register arrivals: first %.1f, tenth percentile %.1f, mean %.1f, ninetieth %.1f, last %.1f ps." \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [mean_arrival $register_pins] \
  [lindex $arrivals [expr {9 * $count / 10}]] [lindex $arrivals end]]

# SRAMS ON THE REGISTER TREE
# Each SRAM is clocked sram_clock_lead ahead of the registers' mean arrival:
# its inputs need 50 ps of hold, which the earlier clock gives to the write
# data without delay cells, and the read data leave earlier. Its clock comes
# from the net of the ungated register tree (leaves and the buffers above
# them) whose arrival, with sram_wire_cost for each um from the net's
# nearest pin to the SRAM, best meets that target, and whose distance costs
# the same again. Its own buffer stands beside that nearest pin, so that the
# tree's net carries one buffer input and no long wire: hung by a buffer
# beside the SRAM on a leaf 191 um away, the SRAMs of one build came at 581
# to 598 ps against registers at 533 to 563 ps and slowed the leaf's
# registers by up to 45 ps, and hold repair put 4,577 buffers in line with
# the SRAMs' inputs. Arrivals are read once, before any SRAM is hung.
set sram_wire_cost 0.15 ;# ps per um of the SRAM buffer's wire, and as the cost of that distance
set tree_nets {}
set visited {}
set pending [list [$register_root getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set sram_target [expr {[mean_arrival $register_pins] - $sram_clock_lead - $sram_buffer_delay}]
set tree_arrivals {}
set tree_points {}
foreach net $tree_nets {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set tree_arrivals $net [net_arrival $net]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      lappend points $px $py
    }
  }
  dict set tree_points $net $points
}
# The net nearest in cost to an SRAM's pin at (x, y) for the arrival target,
# as {net distance px py}.
proc sram_net {x y target} {
  set chosen {}
  set chosen_cost {}
  foreach net [dict keys $::tree_arrivals] {
    set nearest {}
    foreach {px py} [dict get $::tree_points $net] {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $px $py]
      }
    }
    if {$nearest eq {}} {
      continue
    }
    set wire [expr {$::sram_wire_cost * [micron [lindex $nearest 0]]}]
    set cost [expr {abs([dict get $::tree_arrivals $net] + $wire - $target) + $wire}]
    if {$chosen eq {} || $cost < $chosen_cost} {
      set chosen [list $net {*}$nearest]
      set chosen_cost $cost
    }
  }
  return $chosen
}
proc sram_arrival {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
set sram_buffers {}
foreach iterm $srams {
  lassign [$iterm getAvgXY] found x y
  lassign [sram_net $x $y $sram_target] net distance px py
  set sram_index [lsearch -exact $srams $iterm]
  set clock_input [clock_buffer clock_sram$sram_index $register_master $net [micron $px] [micron $py]]
  $iterm connect $clock_input
  lappend sram_buffers $iterm $net $distance
}
# One correction: the buffer and the SRAM's pin took about twice
# sram_buffer_delay in one build, so each SRAM's miss of its target is taken
# off the target of a second choice.
global_connect
estimate_parasitics -placement
set corrected {}
foreach {iterm net distance} $sram_buffers {
  set error [expr {[sram_arrival $iterm] - $sram_target - $sram_buffer_delay}]
  lassign [$iterm getAvgXY] found x y
  lassign [sram_net $x $y [expr {$sram_target - $error}]] net distance px py
  set buffer [$block findInst clock_sram[lsearch -exact $srams $iterm]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  lappend corrected $iterm $net $distance
}
set sram_buffers $corrected
global_connect
estimate_parasitics -placement
foreach {iterm net distance} $sram_buffers {
  utl::info FLW 31 [format "[[$iterm getInst] getName] clocked at %.1f ps (target %.1f) from [$net getName] at %.1f ps, %.1f um away." \
    [sram_arrival $iterm] [expr {$sram_target + $sram_buffer_delay}] [net_arrival $net] [micron $distance]]
}
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
utl::info FLW 44 [format "Register arrivals with the SRAMs hung: first %.1f, mean %.1f, last %.1f ps." \
  [lindex $arrivals 0] [mean_arrival $register_pins] [lindex $arrivals end]]

# RESET SYNCHRONIZER
# The core reset synchronizer's two asynchronous flops stand beside rst_n
# (scan.tcl), so that the pin's fall reaches SETN over a few um. The pin's
# release is budgeted with a minimum delay of 0 at the registers' mean clock
# arrival, so the removal check at the first flop wants the way to its SETN
# delayed. The second flop, whose output takes the ports low, is left out of
# that check (functional SDC), so hold repair delays only the first flop's
# branch (below). Both flops are clocked from a buffer of their own beside the
# net of the ungated register tree that best meets reset_clock_lead ahead of
# the registers' mean (setup.tcl). Their clocked path to the next stage gets
# its hold repair as any other, behind the inverter that feeds it alone.
#
# The AXI synchronizer keeps its leaf. Clocked early as well, in a trial
# tree, its paths through the hold logic to the AXI registers' enables
# missed hold at aclk's later leaves, and the repair put six buffers after
# its QN, on the fall's way to the ports; on its leaf the removal takes two
# or three buffers on the pin's way instead.
set register_mean [mean_arrival $register_pins]
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [string first u_core_reset. [$inst getName]] == 0} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops] != 2} {
  error "expected two asynchronous flops of u_core_reset, found [llength $reset_flops]"
}
set clock_pins [lmap flop $reset_flops {$flop findITerm CLK}]
lassign [centroid $clock_pins] x y
set reset_target [expr {$register_mean - $reset_clock_lead}]

# The repeaters that placement left on the pins' way to their synchronizers
# go beside them: one build's sat 30 um away from rst_n's and took 64 ps of
# the fall.
foreach {pin prefix} {rst_n u_core_reset. axi_rst_n u_axi_reset.} {
  set net [[$block findBTerm $pin] getNet]
  set sync [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}sync*] 0]
  lassign [[$block findInst $sync] getLocation] sync_x sync_y
  while {[llength [set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]]] == 1} {
    set repeater [[lindex $loads 0] getInst]
    if {![string match BUF* [[$repeater getMaster] getName]]} {
      break
    }
    $repeater setLocation $sync_x $sync_y
    utl::info FLW 46 "Moved [$repeater getName] on the way from $pin beside $sync."
    set net [[$repeater findITerm Y] getNet]
  }
}

# Each synchronizer's first flop gets a buffer of its own on the pin's way,
# which hold repair may lengthen for the removal check there. The second
# flop, which the constraints leave out of that check, keeps the pin's way
# as placed, and that way is kept from repair, since the fall to the ports
# runs through it.
foreach {pin prefix} {rst_n u_core_reset. axi_rst_n u_axi_reset.} {
  set first [$block findInst ${prefix}meta\$_DFF_PN1_]
  set second [$block findInst ${prefix}sync\$_DFF_PN1_]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "no asynchronous flops ${prefix}meta and ${prefix}sync"
  }
  set first_set [$first findITerm SETN]
  set reset_net [[$second findITerm SETN] getNet]
  if {[$first_set getNet] ne $reset_net} {
    error "[$first getName] and [$second getName] are not set from one net"
  }
  set driver [[$reset_net getFirstOutput] getInst]
  set removal [odb::dbInst_create $block [$driver getMaster] ${prefix}removal_buffer]
  lassign [$first getLocation] first_x first_y
  $removal setLocation $first_x $first_y
  $removal setPlacementStatus PLACED
  [$removal findITerm A] connect $reset_net
  set branch [odb::dbNet_create $block ${prefix}removal]
  [$removal findITerm Y] connect $branch
  $first_set disconnect
  $first_set connect $branch
  set net [[$block findBTerm $pin] getNet]
  while {1} {
    $net setDoNotTouch 1
    if {$net eq $reset_net} {
      break
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1} {
      error "the way from $pin to [$second getName] branches before its last net"
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  utl::info FLW 47 "[$first getName] set through [$removal getName]; the way from $pin to [$second getName] is kept from repair."
}

# The net is chosen before the flops leave their leaf, since a net that loses
# its last clock pin goes, with the buffers above it that then drive nothing.
lassign [sram_net $x $y [expr {$reset_target - $sram_buffer_delay}]] net distance px py
set source [clock_buffer clock_reset_core $register_master $net [micron $px] [micron $py]]
set old_nets {}
foreach iterm $clock_pins {
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $source
}
foreach name [lsort -unique $old_nets] {
  set old [$block findNet $name]
  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $above
  }
}
global_connect
estimate_parasitics -placement
foreach iterm $clock_pins {
  utl::info FLW 45 [format "[[$iterm getInst] getName] clocked at %.1f ps (target %.1f, registers' mean %.1f) from [$net getName] at %.1f ps." \
    [sram_arrival $iterm] $reset_target $register_mean [net_arrival $net]]
}

# CLOCK LAYERS
# The global router puts a clock net that drives no register on the clock
# layers (M6 and M7, setup.tcl) and a leaf on the signal layers. Only the
# trunk is to run on M6 and M7: the register tree's upper levels, the taps'
# subtrees and the delay chains, on them too, lie over the top region where
# the broadcast and the SRAM buses run on M6 and M7. Every clock net
# outside the trunk is therefore routed as a signal net. Timing follows the
# clock network that the constraints define, not this type.
set trunk_names [lmap net $trunk_nets {$net getName}]
set retyped 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $trunk_names [$net getName]] < 0} {
    $net setSigType SIGNAL
    incr retyped
  }
}
utl::info FLW 43 "[llength $trunk_names] trunk nets keep the clock type, $retyped other clock nets take the signal type."

# ELECTRICAL REPAIR
# The first routed top kept slews of up to 1 ns, on the scan enable of the
# lane clock gates among others, since no stage after placement repaired
# them. The design is repaired once more on the built tree.
estimate_parasitics -placement
repair_design
