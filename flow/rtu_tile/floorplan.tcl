# OUTLINE
# The core is sized from the scan netlist's cell area at the target
# utilization, then rounded to whole steps of the die grid.
set cell_area [standard_cell_area]
set core_width [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
lassign $die_step step_x step_y
set die_width [format %.3f [expr {round(($core_width + 2 * $core_margin) / $step_x) * $step_x}]]
set die_height [format %.3f [expr {round(($core_height + 2 * $core_margin) / $step_y) * $step_y}]]
set core_box [list $core_margin $core_margin \
  [format %.3f [expr {$die_width - $core_margin}]] [format %.3f [expr {$die_height - $core_margin}]]]
utl::info FLW 10 "Cell area [format %.1f $cell_area] um2, die $die_width x $die_height um."

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Broadcast inputs, reset, clock and scan enter from the south on M5 with
# the clock alone at the middle. The result leaves to the west on M4.
set middle [expr {$die_width / 2}]
set south_west [concat [bus_ports scan_in*] scan_en [bus_ports bc_ray*] rst bc_issue bc_kind]
set south_east [concat [bus_ports bc_lane*] [bus_ports scan_out*]]
place_edge_pins south $south_layer $south_west 1.0 [expr {$middle - 1.0}]
place_edge_pins south $south_layer clk $middle $middle
place_edge_pins south $south_layer $south_east [expr {$middle + 1.0}] [expr {$die_width - 1.0}]
place_edge_pins west $west_layer [concat tr_valid [bus_ports tr_data*]] 2.0 [expr {$die_height - 2.0}]
