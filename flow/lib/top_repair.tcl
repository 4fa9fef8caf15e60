# REQUEST READY SELECT
# req_ready is the request's kind bit selecting between two registered
# flags, with 127 ps from pin to pin. The cells between the inputs that
# reach req_ready and the port are moved beside the two pins, which sit
# side by side on the west edge, and legalization keeps them there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ready_port [get_ports req_ready]

set ready_inputs {}
foreach pin [get_fanin -to $ready_port -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    lappend ready_inputs $name
  }
}
set cone {}
foreach cell [get_fanin -to $ready_port -only_cells -flat] {
  dict set cone [get_full_name $cell] 1
}
set select_cells {}
foreach cell [get_fanout -from [get_ports $ready_inputs] -only_cells -flat] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [dict exists $cone [get_full_name $cell]] &&
      ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    lappend select_cells $inst
  }
}

set pin_ys {}
foreach port [concat req_ready $ready_inputs] {
  set box [[$block findBTerm $port] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
set x [expr {[$core xMin] + round(0.5 * $dbu)}]
set y [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]
foreach inst $select_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 21 "Moved [llength $select_cells] cells ([join [lmap inst $select_cells {$inst getName}] {, }]) between [join $ready_inputs {, }] and req_ready beside the pins."

# LONG WIRES
# Long wires get repeaters, which legalization then moves out from over the
# tiles and SRAMs into the nearest channel. A repeater in the middle of a
# tile is about 57 um from the rows, beyond the legalizer's default reach.
# They are legalized here, so that timing repair in the placement stage sees
# their final rows.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement $repeater_displacement
estimate_parasitics -placement
