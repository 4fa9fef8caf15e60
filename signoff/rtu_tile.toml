include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/flow/rtu_tile/1_synth.v"
odb = "build/flow/rtu_tile/6_final.odb"
gds = "build/flow/rtu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]
