# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![routed top](runs/top_route_6.png)

The picture is the routed top after its ECO (`runs/top_route_6.rst`): the SRAM columns and the top's logic in the west region,
and the 4 x 3 tile array at the east with its 8 um channels, which carry the trunk and the broadcast. The routed
tile is pictured in `runs/tile_route_2.rst`.

**Status: the tile is signed off; the top is not.** The tile with ICGx4 gates and SLVT clock buffers (9293781,
`runs/top_cts_5.rst`) ends its sign-off in SIGNOFF PASS with its figures recorded (setup +25.4 ps, hold +4.0 ps,
latency 219.0 ps). The top's fifth tree (`runs/top_route_5.rst`) is built on that tile with the trunk alone on M6
and M7 (flow of d26c1b7). Signed off as routed (`signoff run ... -D stage=8_detail_route`) it read SIGNOFF FAIL:
setup -74.5 ps at SS, hold -37.4 ps at FF on 96 endpoints, slew on 62 pins, the VSS drop 2.08%, and crossings on
scan_in (fixed in the configuration, 817b241); flat insertion 640.6 ps and skew 155.2 ps, since row 2's trunk had
left its channel. On that routed database the flow of 093a836 and 1be4c76 then ran two stages
(`runs/top_route_6.rst`): a trunk route, which gave the ten trunk nets that had left their channels comb guides
along them and routed them again (0 violations), and the ECO (791 slew buffers, 144 threshold swaps, 23 upsized
cells, 1,315 hold buffers; its route's 1,599 violations went to 0 in a second route, now
`flow/lib/eco_reroute.tcl`). At the trunk route the nets wove round the supply stacks' M6 landings in their
channels (row 1's tile pins 35 to 50 ps later); the ECO's routes straightened them, and on 9_eco all tile pins come
at 355 to 374 ps. Flat timing of 9_eco meets the insertion limit (588.4 ps at slow against 595, was 640.6) and hold
at both corners; skew is 103.3 ps at slow and 122.4 ps at fast against 100, and flat setup -125.7 ps. Sign-off of the
ECO's database (`signoff run signoff/doilyn_rtu.toml`, stage 9_eco): **SIGNOFF OPEN**, the first time at the top that
every unmet item lies under a pending row: 26 checks pass (DRC, LVS, routing, clocks with latency 480.7 ps, skew
77.0 ps and port skew 45.0 ps against 46.85); hold is met (+8.7 ps at FF); open are setup (-74.6 ps at SS, 29
endpoints, broadcast into three tiles and the core reset into the fill unit), the AXI ready outputs (-19.3 ps),
slew (20 pins, worst 386.5 ps), the VSS drop (2.08% against 2%) and the record. `signoff/pending` lists every open
item with its figure. The RTL was frozen at 1c87d24 (`doc/specification.rst`).

## Targets against results

| target | limit | result | run and commit |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles | sign-off bench, run `workload` (`FIGURE node_latency`), 1c87d24 |
| triangle latency | at most 40 cycles | 36 cycles | same run (`FIGURE triangle_latency`) |
| node-only rate | 1 request a cycle | 1.000 | same run (`FIGURE node_rate`) |
| triangle-only rate | 1 request a cycle | 1.000 | same run (`FIGURE triangle_rate`) |
| mixed rate (one triangle in four) | 1 request a cycle | 1.000 | same run (`FIGURE mixed_rate`) |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `make coverage` (`signoff run --only coverage`), a72533a |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 17 of 20 | `signoff run --only mutants` of the top, 32e5211; the five survivors are explained in `tb/README.rst` |
| tile setup at the slow corner | met | +25.4 ps (SIGNOFF PASS, figures recorded) | `runs/top_cts_5.rst`, tile of 9293781 (ICGx4 gates, SLVT clock buffers), eight threads; before it +29.8 ps (`runs/signoff_full_1.rst`, 76d555f) |
| tile hold | met | +4.0 ps at the fast corner | same run |
| tile clock latency and skew | at most 595 ps and 100 ps | 219.0 ps and 50.9 ps (tile alone; 269.2 ps and 47.7 ps before) | same run |
| tile DRC, routing, IR drop | clean, 1% drop | DRC, routing and LVS pass, 0.173% drop | same run |
| clock insertion and skew, flat | at most 595 ps and 100 ps | insertion 588.4 ps at slow and 417.0 ps at fast, met; skew 103.3 ps at slow and 122.4 ps at fast (top's earliest flops against the tiles' latest; with the constraints' 5% late derate); top sign-off (tiles by their model): latency 480.7 ps, skew 77.0 ps; as routed before the trunk route and ECO 640.6 ps and 155.2 ps | `runs/top_route_6.rst` (9_eco), `scripts/flat_timing.sh` |
| top setup at the slow corner | met | -74.6 ps after the ECO (29 endpoints, broadcast into tiles 1_2, 0_2 and 2_3 and the core reset into the fill unit); hold +8.7 ps at FF, met; as routed before the ECO -74.5 ps and -37.4 ps (96 endpoints) | `runs/top_route_6.rst` (sign-off of 9_eco, flow of 1be4c76), `runs/top_route_5.rst` |
| top detailed route | no violations | 0 after the ECO's second route; DRC, LVS and the routing check pass on 9_eco (fifth tree with its trunk route and ECO) | `runs/top_route_6.rst`, `runs/top_route_5.rst` |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,008 standard cells placed and routed | `runs/tile_synthesis.rst`, `runs/signoff_full_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.6%, since placement in 52% strips did not converge | `scripts/check_floorplan.tcl` on `runs/tile_route_2.rst` and `runs/top_cts_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 567.2 x 378.0 um (die) | floorplan log of `runs/top_route_4.rst` |
| SLVT share | at most 25% of cells | tile: 8.4% of the routed tile (3,803 of 45,350, `runs/top_cts_5.rst`; 5.6% before the SLVT tree); top: 2.0% of the top's standard cells after its ECO (1,025 of 51,085; 1.8% as routed) | `make slvt-share CHECK_STAGE=9_eco`, `scripts/slvt_share.tcl` on the top's 9_eco, `runs/top_route_6.rst` |
| per-stage slack band in the tile | within 100 ps | 714.4 ps (operand delay stages keep their slack) | `make stage-report CHECK_STAGE=9_eco`, `runs/signoff_full_1.rst` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift on the routed tile; top: 16 chains of 6,180 to 6,185 flops (three tile chains each) shift 6,693 cycles on the fifth tree's routed netlist (and on the fourth's) | `scripts/scan_shift.sh`, `runs/top_route_5.rst`, `runs/top_route_4.rst` |
| top LVS and DRC | clean | both pass on the fifth tree after its ECO (9_eco) and as routed | `runs/top_route_6.rst`, `runs/top_route_5.rst` |
| flat timing | met | hold met (+22.0 ps slow, +5.4 ps fast); setup -125.7 ps slow (broadcast into tile 0_2); the scan_in paths are false in functional mode, proved by the script (16 endpoints, each an SI pin with SE held at 0) | `runs/top_route_6.rst`, `scripts/flat_timing.sh` on the sign-off of 9_eco |
| clone list | every clone with its original | tile: 34 clones of 19 mode-select registers; top: 22 clones (broadcast kind and tile reset, 11 each) on the fourth tree's routed netlist; both PASS | `scripts/clone_list.tcl` on the routed netlists, `runs/top_route_4.rst` |
| full rebuild | `make signoff` from a clean checkout | run once from an empty build folder at 76d555f: the tile to GDS and SIGNOFF PASS (after `--record`); the top's detailed route did not converge and was stopped. Run again at 863136f on a build folder that held the fourth tree's stages (not empty): tile SIGNOFF PASS, top SIGNOFF FAIL, flat timing, the top's floorplan check and the tile's stage report fail, the other eleven steps pass | `runs/signoff_full_1.rst`, `runs/top_route_4.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (eleven runs) |
| `model/` | reference model (`rtu_model`), case generator, grant cycle model, schedule search |
| `tests/cases/` | vectors written by `model/gen_cases.py` and `tb/gen_fill_cases.py` |
| `tests/unit/` | unit tests of the FP32 units, the tile, the grant, the fill unit, the result path and the AXI slave |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib`) and the per-block setup, floorplan, power grid and scan files |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface notes, design review |
| `runs/` | run records and the table of runs |

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with `read_slang`), OpenROAD with OpenSTA,
Verilator, KLayout, z3 (schedule search only), Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts.

## Use

| command | what it does |
|---|---|
| `make test` | model tests, unit tests, the four-state reset check, `signoff run --only lock,design,bench` and `--only coverage` on both levels, mutants, the flow's CI part (the tile through global placement with its checks and views, `signoff run --early` on the placed tile and on the top's synthesized netlist), and the scan shift simulation of the placed tile |
| `make tile`, `make top` | the tile to GDS with its views, then the top |
| `make coverage` | the bench's line and branch coverage on both levels (in CI since the RTL freeze) |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, and the project's own checks on the routed databases (flat timing, clone list, floorplan check, scan shift, SLVT share, per-stage slack, four-state reset check); outside CI |

CI runs `.ci/run`, which calls `make test`. In a fresh clone (empty build folder) with an empty HOME it passed (exit code 0)
in 33 minutes on this machine at commit cee9dc7, coverage and mutants included (40 minutes at ea7df75 before).
