# THRESHOLD FLAVOURS
set vt_flavours {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN* ICG*}

# FLOORPLAN
set core_utilization 0.58
set core_aspect [expr {85.0 / 71.0}] ;# height over width
set core_margin 1.08
set die_step {0.432 2.16} ;# whole sites, rows and M4/M5 tracks
set macro_halo {0 0}

# ROUTING
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set supply_layer M5

# PINS
set south_layer M5
set west_layer M4

# SCAN
set scan_chain_count 4

# CLOCK TREE AND REPAIR
set hold_margin 6 ;# ps, the loss in flat timing at the top
set eco_setup_margin 30 ;# ps, for the gap between the flow's extraction and sign-off's

# PLACEMENT
set place_density 0.65
set place_padding 0
set routing_adjustment 0.25
set route_iterations 64
