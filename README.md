# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![routed top](runs/top_route_3.png)

The picture is the routed top of `runs/top_route_3.rst`: the SRAM columns and the top's logic in the west region,
and the 4 x 3 tile array at the east with its 8 um channels. The routed tile is pictured in `runs/tile_route_2.rst`.

**Status: the tile is signed off; the top is not.** The first `make signoff` from an empty build folder
(`runs/signoff_full_1.rst`, flow of 76d555f, RTL of the freeze) rebuilt the tile, which ends its sign-off in
SIGNOFF PASS with its new figures recorded (setup +29.8 ps, hold +3.3 ps), and ran the tile's own checks. The top's
detailed route in that run converged far more slowly than on the third tree (1,910 violations after five passes,
20 before); `runs/signoff_full_1.rst` gives where it ended. The last complete top sign-off is still that of the third
tree (`runs/top_route_3.rst`, flow of 2374368 and 071da87): SIGNOFF FAIL with routing, DRC and LVS clean and a
latency of 557.7 ps, missing setup (-110.6 ps at SS, the fill port's enables into the fill beat clock gates), hold
(-73.2 ps at FF, between collect registers), removal at the AXI reset in shift mode (-9.1 ps), clock skew (164.3 ps
against 100), clock-pin slew (289 ps at TT against 60), port skew on one register (56.9 ps against 46.85), data slew
(71 pins) and the IR drop (2.21% against 2%), with flat timing missing too (insertion 729.3 ps at the slow corner,
skew 172.7 ps). The fill stage (an RTL change for the fill enables, with the bench, coverage and mutants passing unchanged) and a
split of wide clock leaves, merged after that run (b78443e), remove the fill enable miss and every register clock
pin over 50 ps at the tree stage (`runs/top_cts_4.rst`). Rebuilt with them and with the extra SRAM straps on the
outer sides only, the top reaches global route with no overflow and setup at -54.4 ps aside from the AXI ready
outputs (`runs/top_route_4.rst`); it has not been routed in detail or signed off with them yet. `signoff/pending` lists every open item with its
figure. The RTL was frozen at 1c87d24 (`doc/specification.rst`).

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
| tile setup at the slow corner | met | +29.8 ps (SIGNOFF PASS, figures recorded) | `runs/signoff_full_1.rst`, `make signoff` from an empty build folder, flow of 76d555f |
| tile hold | met | +3.3 ps at the fast corner | same run |
| tile clock latency and skew | at most 595 ps and 100 ps | 269.2 ps and 47.7 ps (tile alone) | same run |
| tile DRC, routing, IR drop | clean, 1% drop | 0 DRC and router violations, 0.160% drop | same run |
| clock insertion and skew, flat | at most 595 ps and 100 ps | 729.3 ps and 172.7 ps at the slow corner, 516.6 ps and 159.7 ps at the fast; top sign-off (tiles by their model): latency 557.7 ps, skew 164.3 ps | `runs/top_route_3.rst`, `make flat-timing`, 071da87 |
| top setup at the slow corner | met | -110.6 ps (fill port into the fill beat gates, 125 endpoints); hold -73.2 ps at FF (collect registers) | `runs/top_route_3.rst`, sign-off of the third tree, 071da87 |
| top detailed route | no violations | 0 after seven passes (third tree); 89 on the second | `runs/top_route_3.rst`, `runs/top_route_2.rst` |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,008 standard cells placed and routed | `runs/tile_synthesis.rst`, `runs/signoff_full_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.6%, since placement in 52% strips did not converge | `scripts/check_floorplan.tcl` on `runs/tile_route_2.rst` and `runs/top_cts_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 547.8 x 365.0 um | `runs/top_place_1.rst` |
| SLVT share | at most 25% of cells | tile: 5.6% of the routed tile (2,594 of 46,008, `runs/signoff_full_1.rst`); top: 1.6% of the routed top's own cells (763 of 48,392) | `make slvt-share CHECK_STAGE=9_eco`, `scripts/slvt_share.tcl` on the top's 8_detail_route, `runs/tile_route_2.rst`, `runs/top_route_3.rst` |
| per-stage slack band in the tile | within 100 ps | 714.4 ps (operand delay stages keep their slack) | `make stage-report CHECK_STAGE=9_eco`, `runs/signoff_full_1.rst` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift on the routed tile (`runs/signoff_full_1.rst`); top: 16 chains of 6,184 or 6,185 flops (490 or 491 top flops and three tile chains each) shift on the third tree's placed and routed netlists | `scripts/scan_shift.sh`, `runs/tile_route_2.rst`, `runs/top_cts_3.rst`, `runs/top_route_3.rst` |
| top LVS and DRC | clean | both clean on the third tree (LVS clean and 169 DRC markers on the second) | `runs/top_route_3.rst` |
| flat timing | met | setup -168.6 ps slow, hold -73.2 ps fast | `runs/top_route_3.rst`, `make flat-timing` |
| clone list | every clone with its original | tile: 34 clones of 19 mode-select registers (`runs/signoff_full_1.rst`); top: 22 clones (broadcast kind and tile reset, 11 each) on the third tree's routed netlist; both PASS | `scripts/clone_list.tcl` on the routed netlists |
| full rebuild | `make signoff` from a clean checkout | run once from an empty build folder at 76d555f: the tile to GDS and SIGNOFF PASS (after `--record`) with its own checks; the top's detailed route did not converge (1,772 violations after six passes) and was stopped, so the top's steps did not run | `runs/signoff_full_1.rst` |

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

CI runs `.ci/run`, which calls `make test`. In a fresh clone (empty build folder) with an empty HOME it passed all 15 targets, coverage included, in 32 minutes on this machine, at commit 2374368.
