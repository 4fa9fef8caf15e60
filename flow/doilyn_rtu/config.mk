VERILOG_FILES = rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/doilyn_rtu.func.sdc
MODE_SDC_FILES = constraints/doilyn_rtu.func.sdc constraints/doilyn_rtu.shift.sdc
CLOCK_PERIOD_PS = 937

SYNTH_VT = LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
SYNTH_BLACKBOXES = rtu_tile

SRAMS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
TILE_VIEWS = $(BUILD_DIR)/rtu_tile/views
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_VIEWS)/rtu_tile.lef
MACRO_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
BLOCK_LIBS_SLOW = $(TILE_VIEWS)/rtu_tile_slow.lib
BLOCK_LIBS_FAST = $(TILE_VIEWS)/rtu_tile_fast.lib

# PLACEMENT REPAIR
TOP_DIR = $(BUILD_DIR)/doilyn_rtu
$(TOP_DIR)/4_global_place.odb: flow/lib/top_repair.tcl
