# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![placed top, first run](runs/top_place_1.png)

The picture is the top's first placement (`runs/top_place_1.rst`): the SRAM stacks in the west region and the
4 x 3 tile array at the east, from RTL older than this checkout's.

**Status: not signed off.** The RTL of both levels is complete and passes the sign-off bench on both levels at the
specified rates and latencies. The tile is placed with setup within 4 ps of the period and has a first clock tree
(setup met, hold -19 ps, skew 200 ps), but its global route did not finish, so no level is routed and no GDS exists.
The top is placed on tile views from the tile's global placement, misses its utilization target and overflows
global route on M6. Gate simulation, coverage and every layout check are still open, as `signoff/pending` lists.
The RTL is not frozen.

## Targets against results

| target | limit | result | run and commit |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles | sign-off bench, run `workload` (`FIGURE node_latency`), 07c5f86 |
| triangle latency | at most 40 cycles | 36 cycles | same run (`FIGURE triangle_latency`) |
| node-only rate | 1 request a cycle | 1.000 | same run (`FIGURE node_rate`) |
| triangle-only rate | 1 request a cycle | 1.000 | same run (`FIGURE triangle_rate`) |
| mixed rate (one triangle in four) | 1 request a cycle | 1.000 | same run (`FIGURE mixed_rate`) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 17 of 20; passes again at 8279d9c | `signoff run --only mutants` of the top, bench of 4e5a0fa |
| tile setup at the slow corner, 5% OCV, 30 ps uncertainty | WNS no worse than about -47 ps at placement | -3.7 ps after detailed placement, ideal clock | `runs/tile_place_2.rst`, 91e05d1 |
| tile after the clock tree | setup and hold met | setup +1.6 ps, hold -19.0 ps | `runs/tile_cts_1.rst`, 91e05d1 |
| clock insertion and skew | at most 595 ps and 100 ps | tile alone: 136 to 335 ps, skew 200 ps | `runs/tile_cts_1.rst` |
| top setup at the slow corner | same | -137.7 ps after placement, -154.4 ps after global route (overflow 25,343) | `runs/top_place_2.rst`, c7e99f0 RTL |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 42,573 placed | `runs/tile_synthesis.rst`, `runs/tile_place_2.rst` |
| starting utilization | tile 58%, top 52% | tile 58.3% at the floorplan; top 7.4% on all rows, 52.1% on the strips of a blockage floorplan that did not place | `runs/tile_place_1.rst`, `runs/top_place_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 547.8 x 365.0 um | `runs/top_place_1.rst` |
| SLVT share | at most 25% of cells | 0.7% (376 of 53,610) in the tile after the clock tree | `make slvt-share CHECK_STAGE=6_cts`, 91e05d1 flow |
| per-stage slack band in the tile | within 100 ps | 701 ps (-11.8 ps adder stage 1 to +689 ps in delay-line stages) | `make stage-report CHECK_STAGE=6_cts` |
| IR drop, DRC, LVS, flat timing | see the specification | not measured | no routed database yet |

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
| `make tile`, `make top` | the tile through placement with its views, then the top |
| `make -f flow/lib/block.mk BLOCK=rtu_tile gds` | the tile through clock tree, routing and GDS |

CI runs `.ci/run`, which calls `make test`. From an empty build folder and an empty HOME it passed (13 targets) in 30 minutes on this machine, at commit 31a991c.
