# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![placed top](runs/top_cts_1.png)

The picture is the placed top of `runs/top_cts_1.rst`: the SRAM columns and the top's logic in the west region,
and the 4 x 3 tile array at the east with its 8 um channels. The routed tile is pictured in `runs/tile_route_1.rst`.

**Status: not signed off.** Both levels are routed, streamed and run through `signoff run`. The tile passes
every check but one structure item, three ports without a buffer (`runs/tile_route_1.rst`). The top routes without
violations, and its equivalence, bench, coverage and mutant checks pass, but its first clock tree misses the
insertion and skew limits by far, so setup and hold fail, and LVS finds 42 shorts through the tiles' metal
(`runs/top_route_1.rst`). Flat timing across the levels has not run. `signoff/pending` lists every open item.
The RTL is not frozen.

## Targets against results

| target | limit | result | run and commit |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles | sign-off bench, run `workload` (`FIGURE node_latency`), 1c87d24 |
| triangle latency | at most 40 cycles | 36 cycles | same run (`FIGURE triangle_latency`) |
| node-only rate | 1 request a cycle | 1.000 | same run (`FIGURE node_rate`) |
| triangle-only rate | 1 request a cycle | 1.000 | same run (`FIGURE triangle_rate`) |
| mixed rate (one triangle in four) | 1 request a cycle | 1.000 | same run (`FIGURE mixed_rate`) |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `signoff run --only coverage`, 32e5211 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 17 of 20 | `signoff run --only mutants` of the top, 32e5211; the five survivors are explained in `tb/README.rst` |
| tile setup at the slow corner | met | +34.6 ps | `runs/tile_route_1.rst`, sign-off of the routed tile, 02092ae |
| tile hold | met | +2.3 ps at the fast corner | same run |
| tile clock latency and skew | at most 595 ps and 100 ps | 267 ps and 51 ps (tile alone) | same run |
| tile DRC, routing, IR drop | clean, 1% drop | 0 DRC and router violations, 0.16% drop | same run |
| clock insertion and skew, flat | at most 595 ps and 100 ps | not measured; the top's first tree alone reads 830 to 980 ps | `runs/top_cts_1.rst`, 0b8d863 |
| top setup at the slow corner | met | -32.9 ps after global route with an ideal clock; -501.8 ps routed, on the first tree | `runs/top_cts_1.rst`, `runs/top_route_1.rst` |
| top detailed route | no violations | 0 after eight passes | `runs/top_route_1.rst`, 0b8d863 flow |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,897 placed and routed | `runs/tile_synthesis.rst`, `runs/tile_route_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.5%, since placement in 52% strips did not converge | `runs/tile_route_1.rst`, `runs/top_cts_1.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 547.8 x 365.0 um | `runs/top_place_1.rst` |
| SLVT share | at most 25% of cells | 5.5% of the routed tile (2,597 of 46,896) | `make slvt-share CHECK_STAGE=9_eco`, 02092ae |
| per-stage slack band in the tile | within 100 ps | 729 ps (delay stages carry operands with no logic) | `make stage-report CHECK_STAGE=8_detail_route` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift in simulation; the top's chains are not simulated on a routed top | `scripts/scan_shift.sh rtu_tile 8_detail_route` |
| top LVS | clean | 42 shorts through the tiles' metal | `runs/top_route_1.rst` |
| flat timing | met | not run | `make flat-timing` reads both sign-off runs |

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
| `make test` | model tests, unit tests, the four-state reset check, `signoff run --only lock,design,bench` on both levels, mutants, the flow's CI part (the tile through global placement with its checks and views, `signoff run --early` on the placed tile and on the top's synthesized netlist), and the scan shift simulation of the placed tile |
| `make tile`, `make top` | the tile to GDS with its views, then the top |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, and the project's own checks on the routed databases (flat timing, clone list, floorplan check, scan shift, SLVT share, per-stage slack, four-state reset check); outside CI |

CI runs `.ci/run`, which calls `make test`. From an empty build folder and an empty HOME it passed (13 targets) in 30 minutes on this machine, at commit 31a991c.
