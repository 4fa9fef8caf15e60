# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![routed top](runs/top_route_12.png)

The picture is the top at its final stage (13_eco of `runs/top_route_12.rst`): the SRAM columns and the top's logic
in the west region, and the 4 x 3 tile array at the east with its 8 um channels, which carry the trunk and the
broadcast. The routed tile is pictured in `runs/tile_route_2.rst`.

**Status: both levels are signed off on the current RTL; the rate, the top's starting utilization, the tile's stage
band and flat timing are open.**

- **Top: SIGNOFF PASS** (29 passed) on its final stage, 13_eco of `runs/top_route_12.rst`:
  `signoff run signoff/doilyn_rtu.toml -j 12 --record --out build/signoff/doilyn_rtu` at 356438d, RTL of fde325b.
  - Setup: +7.1 ps at SS (`req_data` to `req_ready`); registers +19.6 ps.
  - Hold: +8.6 ps at SS, +2.7 ps at FF.
  - Clock slew: 45.9 ps at TT (limit 60). Port skew: 43.9 ps at SS (limit 46.85).
  - IR drop: VDD 1.81%, VSS 1.68%. LVS, DRC and routing are clean. Power 185.9 mW (workload, TT).
  - The run wrote its figures to `runs/signoff.csv`. A second run without `--record` (same commit) compared them:
    record 28 of 28, **SIGNOFF PASS** with 30 passed.
- **Tile: SIGNOFF PASS** (27 passed, record 27 of 27) on the tile of `runs/signoff_full_3.rst`:
  `signoff run signoff/rtu_tile.toml -j 4` at 356438d, with the current bench (the tile's bench is the top's).
  Setup +30.0 ps, hold +3.5 ps.

The top was laid out from the RTL of e7c88df (`runs/top_route_9.rst`) and taken through four ECO stages on the
routed database (`runs/top_route_9.rst` to `runs/top_route_11.rst`): slew and hold repair, sizing at the slow corner,
clock delay stages for skew, clock stages ahead of aclk's gate, and two clock moves. A fifth ECO (13_eco) brings it
to the current RTL. There, `fill_ready` takes the core reset from the synchronizer's clocked stage (DR-18), which on
the routed top is one gate: an AND4 ahead of the port's buffers loses its input from the synchronizer's asynchronous
flop and becomes an AND3. Sign-off proves 13_eco equal to the current RTL's synthesised netlist and to the RTL. A make
from an empty build folder lays the current RTL out from synthesis instead, and its fifth ECO then copies the
fourth's database. That run has not been made.

The RTL changed three times after the RTL freeze (1c87d24), in the top's modules only. f53fb77 holds the ports low
from a reset pin's fall (DR-19), e7c88df takes the fill unit's accept from its ready flag and the reset's clocked
stages, and fde325b takes `fill_ready` from the same terms (DR-18). The bench run `reset_pulse` covers all three and
failed before each. `scripts/reset_fall.tcl` bounds the fall of each reset pin to the ports that take its hold, a
path the constraints cannot time, and fails if the fall of `rst_n` reaches `fill_ready`. On 13_eco it passes:
206.2 and 242.2 ps to `req_ready` and `res_valid` (at most 380), 201.7 to 210.0 ps to the AXI ports (at most 344),
and no path to `fill_ready`.

On 13_eco the clone list (22 clones), the SLVT share (2.5%) and the scan shift simulation pass. The floorplan
check fails only on the starting utilization. GDS and the hand-off views are built from 13_eco by make.

Flat timing of 13_eco, with both levels' sign-off netlists and parasitics, fails:
- slow: setup -17.0 ps into tile 0_3, insertion 622.4 ps, skew 130.6 ps;
- fast: skew 112.7 ps. The earliest clock pin at both corners is the core reset's register, which the fourth ECO
  moved one clock stage earlier for the AXI ready outputs.

Open, each with its figure in `signoff/pending` or the targets below:
- The rate. Five full-rate mixed streams run below one request a cycle and miss requirement 1, the worst at 0.588.
  `model/grant_check.py` lists them with their rates and fails if the list stops matching.
- The top's starting utilization: 7.6% against 52%.
- The tile's per-stage slack band: 697.1 ps against 100 ps.
- Flat timing: setup into a tile and the clock insertion and skew at the slow corner, the skew at the fast corner.

## Targets against results

| target | limit | result | run and commit |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles | sign-off bench, run `workload` (`FIGURE node_latency`), 1c87d24 |
| triangle latency | at most 40 cycles | 36 cycles | same run (`FIGURE triangle_latency`) |
| node-only rate | 1 request a cycle | 1.000 | same run (`FIGURE node_rate`) |
| triangle-only rate | 1 request a cycle | 1.000 | same run (`FIGURE triangle_rate`) |
| mixed rate (one triangle in four) | 1 request a cycle | 1.000 | same run (`FIGURE mixed_rate`) |
| full-rate mixed streams (triangle positions repeating every 20 requests) | 1 request a cycle | **miss of requirement 1**: worst sustained rate 0.588 (burst of 8 triangles in 20; 0.589 on the RTL), and 0.769, 0.833, 0.833 and 0.870 for 7, 8, 9 and 13 triangles spread over 20; the other spacings, spreads and bursts 1.000 | `model/grant_check.py` (the five misses listed there); burst of 8 on the RTL: bench run `spacing`, `runs/signoff.csv` (`bench_burst8_rate`) |
| coverage | 90% of lines and branches | 100% and 100% on both levels | the sign-offs of both levels at 356438d (`runs/top_route_12.rst`) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 17 of 20 (top's draw); 28 of 30 and 17 of 20 (tile's) | the sign-offs of both levels at 356438d (`runs/top_route_12.rst`); the survivors are explained in `tb/README.rst` |
| tile setup at the slow corner | met | +30.0 ps (SIGNOFF PASS within the figures recorded from +25.4 ps) | `runs/signoff_full_3.rst`, tile sources of 822068a, eight threads; recorded in `runs/top_cts_5.rst` |
| tile hold | met | +3.5 ps at the fast corner | same run |
| tile clock latency and skew | at most 595 ps and 100 ps | 219.2 ps and 50.9 ps (tile alone) | same run |
| tile DRC, routing, IR drop | clean, 1% drop | DRC, routing and LVS pass, 0.173% drop | same run |
| clock insertion and skew, flat | at most 595 ps and 100 ps | top's final stage (13_eco): **missed**: slow corner 622.4 ps and 130.6 ps, fast corner 416.0 ps (met) and 112.7 ps; the earliest pin at both is the core reset's register, one clock stage earlier since the fourth ECO; top sign-off (tiles by their model): port skew 43.9 ps at SS, met | `runs/top_route_12.rst`, `scripts/flat_timing.sh` |
| top setup at the slow corner | met | final stage (13_eco): +7.1 ps at SS (`req_data` to `req_ready`; registers +19.6 ps); hold +8.6 ps at SS, +2.7 ps at FF; SIGNOFF PASS | `runs/top_route_12.rst` (sign-off of 13_eco at 356438d) |
| top detailed route | no violations | 0 on the final stage 13_eco (five passes), and sign-off's routing and DRC checks pass on it | `runs/top_route_12.rst` |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,008 standard cells placed and routed | `runs/tile_synthesis.rst`, `runs/signoff_full_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.6%, since placement in 52% strips did not converge | `scripts/check_floorplan.tcl` on `runs/tile_route_2.rst` and `runs/top_cts_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 567.2 x 378.0 um (die) | floorplan log of `runs/top_route_4.rst` |
| SLVT share | at most 25% of cells | tile: 8.3% of the routed tile (3,786 of 45,350, `runs/signoff_full_3.rst`); top at its final stage (13_eco): 2.5% (1,314 of 53,191) | `scripts/slvt_share.tcl`, `runs/top_route_12.rst` |
| per-stage slack band in the tile | within 100 ps | 697.1 ps (operand delay stages keep their slack) | `make stage-report CHECK_STAGE=9_eco`, `runs/signoff_full_3.rst` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift 2,410 cycles on the tile's final netlist (9_eco); top: 16 chains of 6,181 to 6,182 flops (98,900, three tile chains each) shift 6,694 cycles on the final netlist (13_eco, 1 h 34 min in Icarus) | `scripts/scan_shift.sh`, `runs/top_route_12.rst` |
| top LVS and DRC | clean | both pass on the final stage (13_eco) | `runs/top_route_12.rst` |
| flat timing | met | final stage (13_eco): **missed** at slow: setup -17.0 ps (into tile 0_3, TNS -54.4 ps), hold met (+8.6 ps); fast: setup +55.6 ps and hold +2.7 ps, met; insertion and skew as above. The scan_in paths are false in functional mode, proved by the script (16 endpoints, each an SI pin with SE held at 0) | `runs/top_route_12.rst`, `scripts/flat_timing.sh` on the sign-off of 13_eco |
| clone list | every clone with its original | tile: 34 clones of 19 mode-select registers; top: 22 clones (broadcast kind and tile reset, 11 each) on the final netlist (13_eco); all PASS | `scripts/clone_list.tcl` on the routed netlists, `runs/top_route_12.rst` |
| no transfer while the logic behind a port is in reset | every pulse width | bench run `reset_pulse` passes (core pulses holding zero to three edges, AXI pulses holding zero and one `aclk` edge, held responses, and a last fill beat offered at the first edge after a late or early fall of `rst_n`, whose entry must read back as the handshake at that edge gives, with `fill_ready` checked every cycle); its `reset_fill` part fails with 375 errors on the RTL before fde325b. The fall of `rst_n` must reach `req_ready` and `res_valid` within 380 ps and never reach `fill_ready`, that of `axi_rst_n` the AXI ports within 344 ps: met on the final stage (13_eco): 206.2 and 242.2 ps, no path to `fill_ready`, 201.7 to 210.0 ps | sign-off bench, `scripts/reset_fall.tcl`, `runs/top_route_12.rst` |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of each level | tile: all built from its final database (SDC written by OpenSTA with the port budgets resolved, sourcing no installed script); top: built from its final stage (13_eco) by make (`gds handoff` of `flow/lib/block.mk`) | `make handoff` in `flow/lib/block.mk`, `runs/signoff_full_3.rst`, `runs/top_route_12.rst` |
| full rebuild | `make signoff` from a clean checkout | not run on the current flow. Three earlier runs from an empty build folder: the tile reached SIGNOFF PASS in each; the top was routed with 0 violations in the second and third and stopped in its first ECO stage, and its detailed route did not converge in the first; none took the top to sign-off | `runs/signoff_full_3.rst`, `runs/signoff_full_2.rst`, `runs/signoff_full_1.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (twelve runs) |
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
Verilator, Icarus Verilog (the scan shift and the four-state reset check), KLayout, z3 (schedule search only), Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts.

## Use

| command | what it does |
|---|---|
| `make test` | model tests, unit tests, the four-state reset check, `signoff run --only lock,design,bench` and `--only coverage` on both levels, mutants, the flow's CI part (the tile through global placement with its checks and views, `signoff run --early` on the placed tile and on the top's synthesized netlist), and the scan shift simulation of the placed tile |
| `make tile`, `make top` | the tile to GDS with its hand-off views (LEF, Liberty, netlist, SPEF, SDC), then the top |
| `make coverage` | the bench's line and branch coverage on both levels (in CI since the RTL freeze) |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, and the project's own checks on the routed databases (flat timing, clone list, floorplan check, scan shift, SLVT share, per-stage slack, four-state reset check, the fall of `rst_n` to the core ports); outside CI |

CI runs `.ci/run`, which calls `make test`. In a fresh clone (empty build folder) with an empty HOME it passed (exit code 0,
15 targets passed, 0 failed) in 36 minutes on this machine at commit 356438d, at the lowest priority beside the top's
ECO route and sign-off, coverage and mutants included. The commits after it change documents, run records and
`signoff/pending` only. CI does not reach the top's ECO stages (it builds the tile through global placement).
