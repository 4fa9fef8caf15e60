# CORE GRID
# M1 and M2 follow the rows and reach M8 through sparse M5 straps. M8 and
# M9 carry the mesh and are the supply pins. M6 and M7 stay free for the
# broadcast and result buses.

# A full M5 to M8 via array leaves a landing as tall as the M8 stripe on M6
# and blocks some 25 M6 tracks at every strap. Each stack is held to two by
# two cuts, which leaves a landing of about four tracks.
set stack_limit {-max_rows 2 -max_columns 2}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.752 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_limit
add_pdn_connect -grid core -layers {M8 M9}

# TILES
# Each tile's M5 straps are its supply pins, reached from the M8 mesh.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack_limit

# SRAMS
# The SRAMs' supply pins run east-west on M4. M5 straps cross them and
# reach the M8 mesh.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} {*}$stack_limit
