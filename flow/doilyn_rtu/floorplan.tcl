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

# Rows are kept in the west logic strip, the central strip and a repeater
# band down the middle of each channel west of a tile column. Their widths
# give the utilization target on the cell area after the scan swap.
set region_width [expr {$array_x - $tile_channel - $core_margin}]
set core_height [expr {$core_top - $core_margin}]
set array_top [expr {$array_y + $array_height}]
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

# PLACEMENT BLOCKAGES
# Hard blockages cover every part of the core outside the strips and the
# repeater bands, over macros and channels alike.
proc block_area {x1 y1 x2 y2} {
  if {$x2 - $x1 > 1e-3 && $y2 - $y1 > 1e-3} {
    odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
      [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  }
}

set central_west [expr {$west_column + $sram_width + $halo_x}]
set central_east [expr {$east_column - $halo_x}]
block_area [expr {$core_margin + $west_strip}] $core_margin $central_west $core_top
set x $central_east
for {set column 0} {$column < $tile_columns} {incr column} {
  set middle [expr {$array_x + $column * ($tile_width + $tile_channel) - $tile_channel / 2}]
  set band_west [on_tracks [expr {$middle - $repeater_band / 2}]]
  set band_east [expr {$band_west + $repeater_band}]
  block_area $x $core_margin $band_west $core_top
  block_area $band_west $core_margin $band_east $array_y
  block_area $band_west $array_top $band_east $core_top
  set x $band_east
}
block_area $x $core_margin $core_right $core_top

set open_area [expr {($west_strip + $central_east - $central_west) * $core_height + $band_area}]
utl::info FLW 11 [format "Die %s x %s um, top region %.1f um, west strip %.2f um, central strip %.2f um." \
  $die_width $die_height $region_width $west_strip [expr {$central_east - $central_west}]]
utl::info FLW 13 [format "Cells %.0f um2 on %.0f um2 of strips and repeater bands, %.1f%%." \
  $cell_area $open_area [expr {100 * $cell_area / $open_area}]]

# PINS
# The clock enters at the southwest corner. Request, result and fill ports
# use the west edge, AXI and the resets the south edge, scan east of AXI.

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

set west_ports [concat $request_ports \
  res_valid res_ready [bus_ports res_data*] \
  fill_valid fill_ready [bus_ports fill_addr*] [bus_ports fill_data*]]
place_edge_pins west $west_layer $west_ports 2.0 [expr {$die_height - 2.0}]

set pitch 0.288
place_edge_pins south $south_layer clk 1.5 1.5
set axi_ports [concat rst_n axi_rst_n axi_clk_en [bus_ports s_axi_*]]
set axi_end [expr {3.0 + ([llength $axi_ports] - 1) * $pitch}]
place_edge_pins south $south_layer $axi_ports 3.0 $axi_end
set scan_ports [concat scan_en [bus_ports scan_in*] [bus_ports scan_out*]]
set scan_start [expr {$axi_end + 2.0}]
place_edge_pins south $south_layer $scan_ports $scan_start [expr {$scan_start + ([llength $scan_ports] - 1) * $pitch}]
