set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# Rounds down to the 48 nm pitch of M4 and M5, so that macro pins land on
# the top's tracks.
proc on_tracks {value} {
  return [format %.3f [expr {floor($value / 0.048 + 1e-6) * 0.048}]]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# OUTLINE
# The tile array and its channels set the height; the 1.5 to 1 outline then
# sets the width, and what is left west of the array is the top region.
set tile_master [$db findMaster rtu_tile]
set tile_width [micron [$tile_master getWidth]]
set tile_height [micron [$tile_master getHeight]]
set array_width [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $tile_channel}]

lassign $die_step step_x step_y
set die_height [format %.3f [expr {ceil(($array_height + 2 * $tile_channel + 2 * $core_margin) / $step_y) * $step_y}]]
set die_width [format %.3f [expr {round($outline_aspect * $die_height / $step_x) * $step_x}]]
set core_top [format %.3f [expr {$die_height - $core_margin}]]
set core_right [format %.3f [expr {$die_width - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# TILE ARRAY
# Four columns by three rows at the east, row 0 south, column 0 west.
set array_x [on_tracks [expr {$core_right - $tile_channel - $array_width}]]
set array_y [on_tracks [expr {$core_margin + ($core_top - $core_margin - $array_height) / 2}]]
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set name u_tile_${row}_${column}
    if {[$block findInst $name] eq "NULL"} {
      error "no tile instance $name"
    }
    set x [expr {$array_x + $column * ($tile_width + $tile_channel)}]
    set y [expr {$array_y + $row * ($tile_height + $tile_channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
}
if {[llength [instances_of rtu_tile]] != $tile_rows * $tile_columns} {
  error "expected [expr {$tile_rows * $tile_columns}] tiles, found [llength [instances_of rtu_tile]]"
}

# M5 OVER THE TILES
# The tile abstract read here keeps its M5 obstruction only along the pin
# edge (config.mk). The rest of M5 over each tile is closed by a routing
# obstruction of the top, so that the global router keeps every M6 track.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strip_top 0
foreach box [$tile_master getObstructions] {
  if {[$box getTechLayer] eq $m5} {
    set pin_strip_top [expr {max($pin_strip_top, [$box yMax])}]
  }
}
foreach inst [instances_of rtu_tile] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMin] + $pin_strip_top}] [$box xMax] [$box yMax]
}

# SRAM COLUMNS
# The triangle, triangle ID and link SRAMs stand on a common west edge next
# to the west channel, from the south, with their pins west (R0). The node
# box SRAMs face them across the central strip with their pins east (MY).
# Their column sits as far east as the central strip allows, which keeps the
# broadcast short, and the logic strip at the west edge ends in a blocked gap.
set wide_master [$db findMaster fakeram7_256x256]
set sram_width [micron [$wide_master getWidth]]
set sram_height [micron [$wide_master getHeight]]
lassign $macro_halo halo_x halo_y

set node_box {}
set triangle {}
foreach inst [instances_of fakeram7_256x256] {
  if {[string match $node_box_pattern [$inst getName]]} {
    lappend node_box $inst
  } else {
    lappend triangle $inst
  }
}
if {[llength $node_box] != 3 || [llength $triangle] != 1} {
  error "expected three node box SRAMs ($node_box_pattern) and one triangle SRAM of fakeram7_256x256"
}
set links [instances_of fakeram_256x128]
set triangle_ids [instances_of fakeram_256x64]
if {[llength $links] != 1 || [llength $triangle_ids] != 1} {
  error "expected one fakeram_256x128 and one fakeram_256x64"
}

# The two logic strips take the width that the utilization target gives on
# the cell area after the scan swap, and the central strip sets the gap
# between the SRAM columns.
set region_width [expr {$array_x - $tile_channel - $core_margin}]
set core_height [expr {$core_top - $core_margin}]
set cell_area [standard_cell_area]
set band_area [expr {$tile_columns * $repeater_band * $array_height}]
set strip_width [expr {($cell_area / $core_utilization - $band_area) / $core_height}]
set west_strip [on_tracks [expr {$west_strip_share * $strip_width}]]
set central_strip [on_tracks [expr {$strip_width - $west_strip}]]
set east_column [on_tracks [expr {$array_x - $tile_channel - $sram_width}]]
set west_column [on_tracks [expr {$east_column - $central_strip - 2 * $halo_x - $sram_width}]]
if {$west_column < $core_margin + $west_strip + $halo_x} {
  error "the strips do not fit in the top region"
}

set index 0
set gap [expr {($core_height - 3 * $sram_height) / 4}]
foreach inst $node_box {
  set y [on_tracks [expr {$core_margin + $gap + $index * ($sram_height + $gap)}]]
  place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY
  incr index
}

set y [expr {$core_margin + 2 * $halo_y}]
foreach inst [concat $triangle $triangle_ids $links] {
  place_macro -macro_name [$inst getName] -location [list $east_column [on_tracks $y]] -orientation R0
  set y [expr {$y + [micron [[$inst getMaster] getHeight]] + 2 * $halo_y}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS
# No blockage holds the logic in the strips. Global placement did not
# converge with hard blockages outside them, timing driven or not (overflow
# stopped near 0.49 and then diverged), so the cells may use every row of
# the top region and the channels, far below the utilization target.
set free_area [expr {($core_right - $core_margin) * $core_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([micron [$box getDX]] + 2 * $halo_x) * ([micron [$box getDY]] + 2 * $halo_y)}]
  }
}
utl::info FLW 11 [format "Die %s x %s um, top region %.1f um, central strip %.2f um." \
  $die_width $die_height $region_width $central_strip]
utl::info FLW 13 [format "Cells %.0f um2 on about %.0f um2 left for rows, %.1f%%." \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

# PINS
# The clock enters at the southwest corner. Request, result and fill ports
# use the west edge, with rst_n between the request and the result ports
# that its fall takes low (req_ready, res_valid). AXI and its reset use the
# south edge, scan east of AXI.

# The grant selects ready late in the cycle by the request's kind, so the
# inputs with a path to req_ready in the same cycle sit beside it, in the
# middle of the request ports.
set ready_inputs {}
foreach pin [get_fanin -to [get_ports req_ready] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match req_* $name] && [llength [get_ports -quiet $name]]} {
    lappend ready_inputs $name
  }
}
set ready_group [lsort -unique [concat req_valid $ready_inputs]]
lappend ready_group req_ready
set request_data [lmap port [bus_ports req_data*] {expr {$port in $ready_group ? [continue] : $port}}]
set half [expr {[llength $request_data] / 2}]
set request_ports [concat [lrange $request_data 0 [expr {$half - 1}]] $ready_group [lrange $request_data $half end]]
utl::info FLW 12 "Ports beside req_ready: [join $ready_group {, }]."

set west_ports [concat $request_ports rst_n \
  res_valid res_ready [bus_ports res_data*] \
  fill_valid fill_ready [bus_ports fill_addr*] [bus_ports fill_data*]]
place_edge_pins west $west_layer $west_ports 2.0 [expr {$die_height - 2.0}]

set pitch 0.288
place_edge_pins south $south_layer clk 1.5 1.5
set axi_ports [concat axi_rst_n axi_clk_en [bus_ports s_axi_*]]
set axi_end [expr {3.0 + ([llength $axi_ports] - 1) * $pitch}]
place_edge_pins south $south_layer $axi_ports 3.0 $axi_end
set scan_ports [concat scan_en [bus_ports scan_in*] [bus_ports scan_out*]]
set scan_start [expr {$axi_end + 2.0}]
place_edge_pins south $south_layer $scan_ports $scan_start [expr {$scan_start + ([llength $scan_ports] - 1) * $pitch}]
