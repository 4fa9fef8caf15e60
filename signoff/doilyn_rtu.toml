include = "signoff/doilyn_rtu.limits.toml"
design = "designs/doilyn_rtu.json"
patience = 4

# The stage signed off: the fifth ECO's database, or with -D stage=12_eco,
# 11_eco, 10_eco, 9_eco or 8_detail_route an earlier one (its GDS from make
# FINAL_STAGE=... gds).
[vars]
stage = "13_eco"

[files]
synth = "build/flow/doilyn_rtu/1_synth.v"
odb = "build/flow/doilyn_rtu/$stage.odb"
gds = "build/flow/doilyn_rtu/final.gds"

# SCAN
# The flow swaps the flops for scan flops and stitches the chains after
# synthesis. The RTL holds scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# SCAN INPUTS IN FUNCTIONAL MODE
# The functional SDC makes setup from scan_in false, which makes scan_in an
# asynchronous input there. With scan_en held at 0, scan_in reaches only the
# SI pins of the chains' first flops, whose muxes select D, so no register
# takes it; scripts/flat_timing.tcl fails if it reaches anything else.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*_*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so the chains' first flops take D and never scan_in (checked on the flat netlist by scripts/flat_timing.tcl)"

# UNUSED PORT BITS
# The interface fixes these bits: result bits above the children or the
# triangle fields read 0, and every AXI response is OKAY.
[[allow]]
what = "constant_output"
names = [
  "res_data[277]", "res_data[278]", "res_data[279]", "res_data[280]", "res_data[281]",
  "res_data[282]", "res_data[283]", "res_data[284]", "res_data[285]", "res_data[286]",
  "res_data[287]", "s_axi_bresp", "s_axi_rresp"
]
reason = "result bits [287:277] are 0 in every result, and bresp and rresp are always OKAY (interface, result word and registers)"

# The request word's origin-times-inverse-direction field and its reserved
# bits are not used. The registers sit at word addresses, and no writable
# field lies above bit 11.
[[allow]]
what = "unread_input"
names = [
  "req_data[192]", "req_data[193]", "req_data[194]", "req_data[195]", "req_data[196]",
  "req_data[197]", "req_data[198]", "req_data[199]", "req_data[200]", "req_data[201]",
  "req_data[202]", "req_data[203]", "req_data[204]", "req_data[205]", "req_data[206]",
  "req_data[207]", "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]",
  "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]", "req_data[216]",
  "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]",
  "req_data[222]", "req_data[223]", "req_data[224]", "req_data[225]", "req_data[226]",
  "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]",
  "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]",
  "req_data[237]", "req_data[238]", "req_data[239]", "req_data[240]", "req_data[241]",
  "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]",
  "req_data[247]", "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]",
  "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]", "req_data[256]",
  "req_data[257]", "req_data[258]", "req_data[259]", "req_data[260]", "req_data[261]",
  "req_data[262]", "req_data[263]", "req_data[264]", "req_data[265]", "req_data[266]",
  "req_data[267]", "req_data[268]", "req_data[269]", "req_data[270]", "req_data[271]",
  "req_data[272]", "req_data[273]", "req_data[274]", "req_data[275]", "req_data[276]",
  "req_data[277]", "req_data[278]", "req_data[279]", "req_data[280]", "req_data[281]",
  "req_data[282]", "req_data[283]", "req_data[284]", "req_data[285]", "req_data[286]",
  "req_data[287]", "req_data[447]", "req_data[448]", "req_data[449]", "req_data[450]",
  "req_data[451]", "req_data[452]", "req_data[453]", "req_data[454]", "req_data[455]",
  "req_data[456]", "req_data[457]", "req_data[458]", "req_data[459]", "req_data[460]",
  "req_data[461]", "req_data[462]", "req_data[463]", "req_data[464]", "req_data[465]",
  "req_data[466]", "req_data[467]", "req_data[468]", "req_data[469]", "req_data[470]",
  "req_data[471]", "req_data[472]", "req_data[473]", "req_data[474]", "req_data[475]",
  "req_data[476]", "req_data[477]", "req_data[478]", "req_data[479]", "req_data[480]",
  "req_data[481]", "req_data[482]", "req_data[483]", "req_data[484]", "req_data[485]",
  "req_data[486]", "req_data[487]", "req_data[488]", "req_data[489]", "req_data[490]",
  "req_data[491]", "req_data[492]", "req_data[493]", "req_data[494]", "req_data[495]",
  "req_data[496]", "req_data[497]", "req_data[498]", "req_data[499]", "req_data[500]",
  "req_data[501]", "req_data[502]", "req_data[503]", "req_data[504]", "req_data[505]",
  "req_data[506]", "req_data[507]", "req_data[508]", "req_data[509]", "req_data[510]",
  "req_data[511]"
]
reason = "request bits [287:192] are not used and [511:447] are reserved (interface, request word)"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
  "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]"
]
reason = "word addresses ignore address bits [1:0], and no register has a writable bit above 11 (interface, registers)"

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
lef = "build/flow/doilyn_rtu/rtu_tile_top.lef"
gds = "build/flow/rtu_tile/final.gds"
lib = { slow = "build/flow/rtu_tile/views/rtu_tile_slow.lib", typical = "build/flow/rtu_tile/views/rtu_tile_typical.lib", fast = "build/flow/rtu_tile/views/rtu_tile_fast.lib" }
