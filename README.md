# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![routed top](runs/top_route_11.png)

The picture is the top of the current RTL at its final stage (12_eco of `runs/top_route_11.rst`, flow of 3dba5d8):
the SRAM columns and the top's logic in the west region, and the 4 x 3 tile array at the east with its 8 um channels,
which carry the trunk and the broadcast. The routed tile is pictured in `runs/tile_route_2.rst`.

**Status: both levels are signed off; the rate, the top's starting utilization, the tile's stage band and the
flat clock figures at the slow corner are open.**

- **Top: SIGNOFF PASS** (29 passed) on its final stage, 12_eco of `runs/top_route_11.rst`:
  `signoff run signoff/doilyn_rtu.toml -j 12 --record` at ccf2927, RTL of e7c88df.
  - Setup: +7.1 ps at SS (`req_data` to `req_ready`); registers +19.6 ps.
  - Hold: +8.5 ps at SS, +2.6 ps at FF.
  - Clock slew: 45.9 ps at TT (limit 60).
  - Port skew: 43.9 ps at SS (limit 46.85).
  - IR drop: VDD 1.81%, VSS 1.68%.
  - LVS, DRC and routing clean.
  - The run wrote its figures to `runs/signoff.csv`; the top's earlier row came from a top of the RTL before f53fb77.
  - A second run without `--record` (same commit) compared them: record 28 of 28, **SIGNOFF PASS** with 30 passed.
- **Tile: SIGNOFF PASS** (27 passed) within its recorded figures (setup +30.0 ps, hold +3.5 ps). It was run again at
  86b2ff9 on the tile of `runs/signoff_full_3.rst` with the current bench.

The RTL changed twice after the RTL freeze (1c87d24), in the top's modules only:
- f53fb77 holds the ports low from a reset pin's fall (DR-19).
- e7c88df takes the fill unit's own accept from its ready flag and the reset's clocked stages (DR-18).
The bench run `reset_pulse` covers both; it failed before each change and passes now. `scripts/reset_fall.tcl` bounds
the fall of each reset pin to its ports, a path the constraints cannot time. It passes on 12_eco: 212.6 to 248.6 ps to
the core ports (at most 380, 330 to `fill_ready`) and 201.7 to 210.0 ps to the AXI ports (at most 344).

The top of the current RTL was laid out in `runs/top_route_9.rst` and taken through four ECO stages on the routed
database (`runs/top_route_9.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`): slew and hold repair, sizing at
the slow corner, clock delay stages for skew, and clock stages ahead of aclk's gate.

The fourth ECO (flow of 3dba5d8) took the last two sign-off misses of 11_eco:
- The AXI ready outputs (-5.9 ps at SS) are launched by the core reset's register. Its clock pin moves one stage up its
  own clock delay chain.
- A leaf of the result collector's tag 8 gave 63.3 ps of clock slew at TT. Its buffer moves halfway to its registers.

12_eco routed with 0 violations. On it, the clone list (22 clones) and the SLVT share (2.5%) pass. GDS and the hand-off
views (LEF, slow, typical and fast Liberty, netlist, SPEF, both modes' SDC) are built from it by make. The top's scan
shift simulation passed on 11_eco and on 12_eco.

Flat timing of 12_eco, with both levels' sign-off netlists and parasitics, fails at both corners:
- slow: setup -17.1 ps into tile 0_3, insertion 622.3 ps, skew 130.6 ps;
- fast: skew 111.6 ps. The fast corner met skew on 11_eco (97.7 ps), with the core reset's register as the earliest
  pin; moving that register one stage earlier for the AXI outputs took it over 100 ps.

Open, each with its figure in `signoff/pending` or the targets below:
- The rate. Five full-rate mixed streams run below one request a cycle and miss requirement 1, the worst at 0.588.
  `model/grant_check.py` lists them with their rates and fails if the list stops matching.
- The top's starting utilization: 7.6% against 52%.
- The tile's per-stage slack band: 697.1 ps against 100 ps.
- Flat timing at the slow corner.

## Targets against results

| target | limit | result | run and commit |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles | sign-off bench, run `workload` (`FIGURE node_latency`), 1c87d24 |
| triangle latency | at most 40 cycles | 36 cycles | same run (`FIGURE triangle_latency`) |
| node-only rate | 1 request a cycle | 1.000 | same run (`FIGURE node_rate`) |
| triangle-only rate | 1 request a cycle | 1.000 | same run (`FIGURE triangle_rate`) |
| mixed rate (one triangle in four) | 1 request a cycle | 1.000 | same run (`FIGURE mixed_rate`) |
| full-rate mixed streams (triangle positions repeating every 20 requests) | 1 request a cycle | **miss of requirement 1**: worst sustained rate 0.588 (burst of 8 triangles in 20; 0.589 on the RTL), and 0.769, 0.833, 0.833 and 0.870 for 7, 8, 9 and 13 triangles spread over 20; the other spacings, spreads and bursts 1.000 | `model/grant_check.py` (the five misses listed there); burst of 8 on the RTL: bench run `spacing`, `runs/signoff.csv` (`bench_burst8_rate`) |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `signoff run --only coverage` of the top on the RTL of f53fb77, and the tile's sign-off in `runs/signoff_full_3.rst` (45b56ec) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 17 of 20 (top's draw); 28 of 30 and 17 of 20 (tile's) | `signoff run --only mutants` of the top on the RTL of f53fb77, and the tile's sign-off in `runs/signoff_full_3.rst`; the survivors are explained in `tb/README.rst` |
| tile setup at the slow corner | met | +30.0 ps (SIGNOFF PASS within the figures recorded from +25.4 ps) | `runs/signoff_full_3.rst`, tile sources of 822068a, eight threads; recorded in `runs/top_cts_5.rst` |
| tile hold | met | +3.5 ps at the fast corner | same run |
| tile clock latency and skew | at most 595 ps and 100 ps | 219.2 ps and 50.9 ps (tile alone) | same run |
| tile DRC, routing, IR drop | clean, 1% drop | DRC, routing and LVS pass, 0.173% drop | same run |
| clock insertion and skew, flat | at most 595 ps and 100 ps | current RTL's final stage (12_eco): **missed**: slow corner 622.3 ps and 130.6 ps, fast corner 415.0 ps (met) and 111.6 ps, the earliest pin at both the core reset's register, which the fourth ECO moved one clock stage earlier for the AXI ready outputs (11_eco: 621.5 and 126.4 ps at slow, 415.0 and 97.7 ps at fast); top sign-off (tiles by their model): port skew 43.9 ps at SS, met | `runs/top_route_11.rst`, `runs/top_route_10.rst`, `scripts/flat_timing.sh` |
| top setup at the slow corner | met | current RTL, final stage (12_eco): met, +7.1 ps at SS (`req_data` to `req_ready`; registers +19.6 ps, AXI ready outputs met); hold met (+8.5 ps at SS, +2.6 ps at FF); SIGNOFF PASS. Third ECO (11_eco): AXI ready outputs -5.9 ps at SS; first ECO (9_eco): -96.2 ps at SS; RTL before f53fb77: -1.5 ps after its second ECO | `runs/top_route_11.rst` (sign-off of 12_eco at ccf2927), `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| top detailed route | no violations | current RTL: 0 on the final stage 12_eco (seven passes), and sign-off's routing and DRC checks pass on it; 0 on 11_eco (eight passes) and on 9_eco, 8 left on 10_eco (cleared by the next stage); RTL before f53fb77: 0 after its second ECO | `runs/top_route_11.rst`, `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,008 standard cells placed and routed | `runs/tile_synthesis.rst`, `runs/signoff_full_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.6%, since placement in 52% strips did not converge | `scripts/check_floorplan.tcl` on `runs/tile_route_2.rst` and `runs/top_cts_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 567.2 x 378.0 um (die) | floorplan log of `runs/top_route_4.rst` |
| SLVT share | at most 25% of cells | tile: 8.3% of the routed tile (3,786 of 45,350, `runs/signoff_full_3.rst`); top of the current RTL at its final stage (12_eco): 2.5% (1,314 of 53,191) | `scripts/slvt_share.tcl`, `runs/top_route_11.rst` |
| per-stage slack band in the tile | within 100 ps | 697.1 ps (operand delay stages keep their slack) | `make stage-report CHECK_STAGE=9_eco`, `runs/signoff_full_3.rst` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift 2,410 cycles on the tile's final netlist (9_eco); top of the current RTL: 16 chains of 6,181 to 6,182 flops (98,900, three tile chains each) shift 6,694 cycles on the third ECO's netlist (11_eco, 2 h 15 min in Icarus), and on the final netlist (12_eco, 1 h 37 min beside the sign-off); RTL before f53fb77: passed on 10_eco, 9_eco and the fifth and fourth trees' netlists | `scripts/scan_shift.sh`, `runs/top_route_11.rst`, `runs/top_route_7.rst`, `runs/top_route_5.rst` |
| top LVS and DRC | clean | current RTL: both pass on the final stage (12_eco), and on 11_eco and 9_eco; RTL before f53fb77: both pass on its second ECO's database (10_eco) | `runs/top_route_11.rst`, `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| flat timing | met | current RTL's final stage (12_eco): **missed** at slow: setup -17.1 ps (into tile 0_3, TNS -55.7 ps), hold met (+8.5 ps); fast: setup +55.6 ps and hold +2.6 ps, met; insertion and skew as above. The scan_in paths are false in functional mode, proved by the script (16 endpoints, each an SI pin with SE held at 0) | `runs/top_route_11.rst`, `scripts/flat_timing.sh` on the sign-off of 12_eco |
| clone list | every clone with its original | tile: 34 clones of 19 mode-select registers; top: 22 clones (broadcast kind and tile reset, 11 each) on the current RTL's final netlist (12_eco), and on 11_eco and 9_eco; all PASS | `scripts/clone_list.tcl` on the routed netlists, `runs/top_route_11.rst`, `runs/top_route_10.rst` |
| no transfer while the logic behind a port is in reset | every pulse width | bench run `reset_pulse` passes (core pulses holding zero to three edges, AXI pulses holding zero and one `aclk` edge, held responses, and a last fill beat offered at the first edge after a late or early fall of `rst_n`, which must be written); it failed with 98 errors on the RTL before f53fb77, and its `reset_fill` part with 328 errors on the RTL before e7c88df. The falls of the reset pins must reach the ports within 380 ps (330 ps to `fill_ready`, 344 ps to the AXI ports): met on the current RTL's final stage (12_eco, and on 11_eco with the same figures): 212.6, 248.6 and 237.8 ps to `req_ready`, `res_valid` and `fill_ready`, 201.7 to 210.0 ps to the AXI ports (and on 9_eco); missed on both tops of `runs/signoff_full_3.rst` (up to 347.0 and 532.4 ps) | sign-off bench, `scripts/reset_fall.tcl`, `runs/top_route_11.rst`, `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/signoff_full_3.rst` |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of each level | tile: all built from its final database (SDC written by OpenSTA with the port budgets resolved, sourcing no installed script); top: built from its final stage (12_eco) by `make top` | `make handoff` in `flow/lib/block.mk`, `runs/signoff_full_3.rst`, `runs/top_route_11.rst` |
| full rebuild | `make signoff` from a clean checkout | third run from an empty build folder, after the reset change, in parts: the tile to GDS and hand-off views, SIGNOFF PASS within its record and its own steps (stage report fails, the rest pass); the top routed twice (0 violations each time; the second start after `scripts/reset_fall.tcl` failed on the first, and it fails on the second too), in its first ECO at the time of writing (`runs/signoff_full_3.rst`). Second run from an empty build folder at 01fc6dd (8a33116 for the top from its tree stage, 9bb2bc2 from its global route): the tile to GDS, SIGNOFF PASS within its recorded figures, and its own steps (stage report fails, the rest pass); the top's first two starts stopped in global routes that did not converge (fixed by 8a33116 and 9bb2bc2), the third routed the top with 0 violations and was in its first ECO at the time of writing. Run once from an empty build folder at 76d555f: the tile to GDS and SIGNOFF PASS (after `--record`); the top's detailed route did not converge and was stopped. Run again at 863136f on a build folder that held the fourth tree's stages (not empty): tile SIGNOFF PASS, top SIGNOFF FAIL, flat timing, the top's floorplan check and the tile's stage report fail, the other eleven steps pass | `runs/signoff_full_2.rst`, `runs/signoff_full_1.rst`, `runs/top_route_4.rst` |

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
15 targets passed) in about 66 minutes on this machine at commit 3dba5d8, at the lowest priority beside the top's
detailed route, coverage and mutants included (47 minutes at ce24936). The commits after 3dba5d8 change the Makefile's
final top stage, `flow/lib/eco_reroute.tcl` and `flow/lib/eco_route.tcl` (changed and restored), documents, run
records and `signoff/pending`; CI does not reach the top's ECO stages (it builds the tile through global placement), and
it was not run on them again.