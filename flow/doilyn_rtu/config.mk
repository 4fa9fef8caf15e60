VERILOG_FILES = rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/doilyn_rtu.func.sdc
MODE_SDC_FILES = constraints/doilyn_rtu.func.sdc constraints/doilyn_rtu.shift.sdc
# Hold from the AXI ports is repaired under the shift constraints too
# (flow/lib/mode_hold.tcl).
MODE_HOLD_SDC = constraints/doilyn_rtu.shift.sdc
CLOCK_PERIOD_PS = 937

SYNTH_VT = LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
SYNTH_BLACKBOXES = rtu_tile
SYNTH_KEEP_REGISTERS = *.bc_kind tile_rst

SRAMS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
TILE_VIEWS = $(BUILD_DIR)/rtu_tile/views
TOP_DIR = $(BUILD_DIR)/doilyn_rtu
TILE_LEF = $(TOP_DIR)/rtu_tile_top.lef
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)
MACRO_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
BLOCK_LIBS_SLOW = $(TILE_VIEWS)/rtu_tile_slow.lib
BLOCK_LIBS_FAST = $(TILE_VIEWS)/rtu_tile_fast.lib
BLOCK_LIBS_TYPICAL = $(TILE_VIEWS)/rtu_tile_typical.lib

# GDS
# The SRAMs have abstracts only and stay empty in the stream.
MACRO_GDS = $(BUILD_DIR)/rtu_tile/final.gds
GDS_ALLOW_EMPTY = fakeram.*
# ECO
# Misses on the extracted routed top are repaired on the routed database:
# slew, setup by threshold swaps and hold by delay buffers, and the changed
# nets are routed again (flow/lib/hold_eco.tcl). On the third tree its
# detailed route stopped after two passes with DRT-1231, a pin without an
# access point on a net it had not touched; the stage now destroys that
# net's wires and routes again.
# A second ECO on that database (flow/lib/block.mk, SECOND ECO): sizing at
# the slow corner alone, clock delays for the skew window and for short
# setup paths, slew and capacitance with 10% to spare (repair_design
# -slew_margin and -cap_margin are percentages), hold.
ECO2 = 1
# M8 stripes through the tiles' centres where the grid's lie far from them
# (flow/doilyn_rtu/centre_stripes.tcl), after pdngen and in the second ECO.
PDN_EXTRA = flow/doilyn_rtu/centre_stripes.tcl
ECO2_SLEW_MARGIN = 10
# Sizing at the slow corner works on every path under 50 ps: with 20, six of
# the first ECO's registers under 317 ps at fast (the skew window's early
# edge) kept launch paths of -3 to 39 ps, too little for a clock stage.
ECO2_SIZING_MARGIN = 50
# A third ECO on that database (flow/lib/block.mk, THIRD ECO). The flat
# timing of the second ECO's database read the fill unit's beat registers
# at up to 649.8 ps at slow against 595, behind the second ECO's clock
# stages, and the broadcast into tiles 0_2 and 0_3 at -57.3 ps, which the
# top's session read at -1.0 ps through the tile's model. The third ECO
# takes those stages out, sizes the top's cells at slow against the top's
# timing (20 ps to spare) and against the flat timing of both levels
# (15 ps to spare), and repairs slew with 10% to spare and hold.
ECO3 = 1
ECO3_SIZING_MARGIN = 20
ECO3_FLAT_MARGIN = 15
ECO3_SLEW_MARGIN = 10
ECO3_TILE_NETLIST = $(BUILD_DIR)/rtu_tile/9_eco.v
ECO3_TILE_SPEF = $(BUILD_DIR)/rtu_tile/9_eco.spef
# A fourth ECO on that database (flow/lib/block.mk, FOURTH ECO). Sign-off of
# the third ECO's database missed the AXI ready outputs by 5.9 ps at SS,
# launched by the core reset's register at the end of a clock delay chain,
# and read 63.3 ps of clock slew at TT, against 60, on eight registers of
# the result collector 43 um from their leaf buffer. The fourth ECO moves
# that register's clock pin up the chain and the leaf buffer halfway
# towards its registers (flow/lib/clock_eco.tcl), and repairs slew and hold
# as the third did.
ECO4 = 1
ECO4_SLEW_MARGIN = 10
# A fifth ECO on that database (flow/lib/block.mk, FIFTH ECO) takes the
# asynchronous reset flop out of the gate ahead of fill_ready
# (flow/lib/fill_ready_eco.tcl). On a database synthesised from the current
# RTL it finds that gate already free of it and copies the fourth ECO's.
FINAL_STAGE = 13_eco
ECO5 = 1
# The trunk's nets that the global router took out of their channels get
# new guides along them and a new route (flow/doilyn_rtu/trunk_guides.tcl).
GUIDE_SCRIPT = flow/doilyn_rtu/trunk_guides.tcl
ECO_SCRIPT = $(LIB)/hold_eco.tcl
ECO_ROUTE_SCRIPT = $(LIB)/eco_route.tcl

# TILE ABSTRACT
# The global router takes half the tracks of the layer above any obstruction
# of a macro, so the tile's full M5 obstruction left M6, the only horizontal
# layer over the array, with 4 of 9 tracks a gcell. The top reads a copy whose
# M5 obstruction covers only a strip along the south edge, where the tile's
# pins are, and the floorplan blocks M5 over the rest of each tile with a
# routing obstruction of its own, which the router does not derate. The
# copy's other obstructions cover the whole tile, since the abstract's stop
# short of its north and east edges.
TILE_PIN_STRIP = 1.08
$(TILE_LEF): $(TILE_VIEWS)/rtu_tile.lef flow/doilyn_rtu/tile_abstract.py flow/doilyn_rtu/config.mk
	mkdir -p $(@D)
	python3 flow/doilyn_rtu/tile_abstract.py $< $(TILE_PIN_STRIP) $@

# PLACEMENT REPAIR
$(TOP_DIR)/4_global_place.odb: flow/lib/top_repair.tcl
