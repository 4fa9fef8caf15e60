`verilator_config

// Package constants used by other units
lint_off -rule UNUSEDPARAM -file "*/rtl/rtu_pkg.sv"

// The cell model keeps the kit's module name
lint_off -rule DECLFILENAME -file "*/tests/unit/icg_model.sv"

// Byte offsets and bytes without writable bits are ignored by design
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rtu_axi.sv" -match "*'s_axi_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rtu_axi.sv" -match "*'s_axi_araddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rtu_axi.sv" -match "*'s_axi_wdata'[31:12]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rtu_axi.sv" -match "*'s_axi_wstrb'[3:2]*"
