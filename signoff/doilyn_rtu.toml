include = "signoff/doilyn_rtu.limits.toml"
design = "designs/doilyn_rtu.json"
patience = 4

[files]
synth = "build/flow/doilyn_rtu/1_synth.v"
odb = "build/flow/doilyn_rtu/8_detail_route.odb"
gds = "build/flow/doilyn_rtu/final.gds"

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
sdc = ["constraints/doilyn_rtu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doilyn_rtu.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rtu_tile"
lef = "build/flow/rtu_tile/views/rtu_tile.lef"
gds = "build/flow/rtu_tile/final.gds"
lib = { slow = "build/flow/rtu_tile/views/rtu_tile_slow.lib", typical = "build/flow/rtu_tile/views/rtu_tile_typical.lib", fast = "build/flow/rtu_tile/views/rtu_tile_fast.lib" }
