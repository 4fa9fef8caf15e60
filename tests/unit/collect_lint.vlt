`verilator_config

// Package constants used by other units
lint_off -rule UNUSEDPARAM -file "*/rtl/rtu_pkg.sv"

// The cell model keeps the kit's module name
lint_off -rule DECLFILENAME -file "*/tests/unit/icg_model.sv"

