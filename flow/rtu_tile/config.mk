VERILOG_FILES = rtl/rtu_pkg.sv $(sort $(wildcard rtl/rtu_tile*.sv)) rtl/rtu_fmul.sv rtl/rtu_fadd.sv rtl/rtu_clock_gate.sv
SDC_FILE = constraints/rtu_tile.func.sdc
MODE_SDC_FILES = constraints/rtu_tile.func.sdc constraints/rtu_tile.shift.sdc
CLOCK_PERIOD_PS = 937
PICTURE = tile_placed.png

SYNTH_VT = LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
SYNTH_BLACKBOXES =
SYNTH_KEEP_REGISTERS = sel_*

MACRO_LEFS =
MACRO_LIBS =
BLOCK_LIBS_SLOW =
BLOCK_LIBS_FAST =
