include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/flow/rtu_tile/1_synth.v"
odb = "build/flow/rtu_tile/9_eco.odb"
gds = "build/flow/rtu_tile/final.gds"

# SCAN
# The flow swaps the flops for scan flops and stitches the chains after
# synthesis. The RTL holds scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

# The tile's bench is the top's, whose stores use these macros.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# Derived from the top's paths in the specification (broadcast register to
# tile input, tile output to the collect registers).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
