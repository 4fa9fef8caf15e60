# CORE GRID
# M1 and M2 follow the rows and reach M8 through sparse M5 straps. M8 and
# M9 carry the mesh and are the supply pins. M6 and M7 stay free for the
# broadcast and result buses.

# A full M5 to M8 via array leaves a landing as tall as the M8 stripe on M6
# and blocks some 25 M6 tracks at every strap. The V6 cuts of pdngen's
# default array stand 34 nm apart, against a spacing rule of 45 nm, so every
# stack through M6 and M7 gets a cut pitch of 78 nm, which leaves room for a
# single column of cuts on an M5 strap. Each stack is held to four cuts in
# that column, which leaves a landing of about four tracks.
set stack_limit {-max_rows 4 -max_columns 2}
set cut_pitch {-cut_pitch {0.078 0.078}}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M5 pitch is a tenth of the tile pitch, with a pair of straps down the
# middle of each channel, where the repeater bands and clock trunk draw
# their current.
set tile_box [[[ord::get_db_block] findInst u_tile_0_0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_pitch [expr {[$tile_box getDX] / double($dbu) + $tile_channel}]
set strap_pitch [format %.3f [expr {$tile_pitch / 10}]]
set strap_width 0.12
set strap_spacing 0.072
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set band_middle [expr {[$tile_box xMin] / double($dbu) - $tile_channel / 2}]
set pair_west [expr {$band_middle - $strap_width - $strap_spacing / 2}]
set strap_offset [format %.3f [expr {fmod($pair_west - $core_west, $strap_pitch)}]]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# The rows end at each SRAM column's halo, so the cells there draw their
# current along the rails from one side only: the third tree's sign-off
# read its worst drop (2.21% on VDD, 2.18% on VSS, against 2%) at clock
# buffers by the outer row ends of both columns. One more pair of straps
# runs down the outer side of each SRAM, just outside its halo, unless a
# strap of the pitch above already lies within a micron of it. The strip
# between the columns gets none: with pairs there too, the top's detailed
# route still had 1,772 violations after six passes (20 after five before).
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set sram_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edge_pairs {}
foreach box $sram_boxes {
  lassign $box sram_west sram_east
  set west [expr {$sram_west - [lindex $macro_halo 0] - 0.5 - $pair_width}]
  set east [expr {$sram_east + [lindex $macro_halo 0] + 0.5}]
  set west_open 1
  set east_open 1
  foreach other $sram_boxes {
    lassign $other other_west other_east
    if {$other_east < $west && $other_east > $west - 15.0} {
      set west_open 0
    }
    if {$other_west > $east + $pair_width && $other_west < $east + $pair_width + 15.0} {
      set east_open 0
    }
  }
  foreach pair [list $west $east] open [list $west_open $east_open] {
    set pair [format %.3f $pair]
    if {$open && $pair ni $edge_pairs} {
      lappend edge_pairs $pair
    }
  }
}
set edge_straps 0
foreach pair $edge_pairs {
  set from_pitch [expr {fmod($pair - $pair_west + 100 * $strap_pitch, $strap_pitch)}]
  if {$from_pitch < 1.0 + $pair_width || $strap_pitch - $from_pitch < 1.0 + $pair_width} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f [expr {$pair - $core_west}]] -number_of_straps 1
  incr edge_straps
}
utl::info FLW 90 "M5 strap pairs on the outer sides of the SRAMs: $edge_straps of [llength $edge_pairs]."
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_limit {*}$cut_pitch
add_pdn_connect -grid core -layers {M8 M9}

# TILES
# Each tile's M5 straps are its supply pins, reached from the M8 mesh.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack_limit {*}$cut_pitch

# SRAMS
# The SRAMs' supply pins run east-west on M4. M5 straps cross them and
# reach the M8 mesh. The SRAMs draw the most current for their area, so
# their straps are four times as dense. Full via arrays left M6 landings as
# tall as the M8 stripe, 77 of them over the limit of 640 nm for a
# horizontal M6 shape (M6.W.2 at sign-off), so their stacks are held to the
# core grid's four cuts too.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} {*}$stack_limit {*}$cut_pitch
