# THRESHOLD FLAVOURS
set vt_flavours {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN* ICG*}

# FLOORPLAN
set outline_aspect 1.5 ;# width over height
set core_margin 1.08
set die_step {0.432 2.16}
set tile_rows 3
set tile_columns 4
set tile_channel 8.064 ;# 168 M4 and M5 tracks, so every tile sits on the tracks
set macro_halo {2.0 2.0}
set core_utilization 0.52 ;# on the strips and repeater bands
set west_strip_share 0.45 ;# of the two logic strips' width
set repeater_band 1.08 ;# 20 sites down each channel west of a tile column
set node_box_pattern {u_node_store*}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layer M9

# PINS
set south_layer M5
set west_layer M4

# SCAN
set scan_chain_count 16

# PLACEMENT
set place_density 0.90 ;# the strips hold their logic at about 64% before repair
set place_padding 0
set routing_adjustment 0.25
set max_wire_length 90 ;# um, under the tile pitch of the array
