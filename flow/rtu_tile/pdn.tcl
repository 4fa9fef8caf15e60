# GRID
# M1 and M2 follow the rows. M5 straps, the tile's top supply layer, stand
# on M5 tracks and are the block's supply pins at the top.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.376 ;# 112 M5 tracks
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [track_pattern M5 x] track_origin track_step
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set first_track [expr {ceil(($core_x + 1.0 - $track_origin / double($dbu)) / ($track_step / double($dbu)))}]
set strap_offset [format %.3f [expr {$track_origin / double($dbu) + $first_track * $track_step / double($dbu) - $strap_width / 2 - $core_x}]]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
