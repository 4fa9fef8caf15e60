# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz) with six SRAM macros.

![routed top](runs/top_route_11.png)

The picture is the top of the current RTL at its final stage (12_eco of `runs/top_route_11.rst`, flow of 3dba5d8):
the SRAM columns and the top's logic in the west region, and the 4 x 3 tile array at the east with its 8 um channels,
which carry the trunk and the broadcast. The routed tile is pictured in `runs/tile_route_2.rst`.

**Status: the tile is signed off; the top is not.** After the RTL freeze (1c87d24) the RTL changed twice, in the top's
modules only. f53fb77 holds the ports low from a reset pin's fall (the bench run `reset_pulse` had failed: a pulse
shorter than the synchronizers' clocked stages let the ports take transfers that the late internal reset dropped,
DR-19). e7c88df takes the fill unit's own accept from its ready flag and the reset's clocked stages instead of that
asynchronous hold (the bench run `reset_fill` had failed: a last fill beat that the L1 saw taken at the first edge after
a late fall was refused inside, and its entry kept its old contents, DR-18). The flow writes each level's hand-off
views, and `scripts/reset_fall.tcl` bounds the fall of each reset pin to its ports, whose path the constraints cannot
time (interface notes, Resets).

The tile's sign-off, run again at 86b2ff9 on the tile of `runs/signoff_full_3.rst` with the current bench, ends in
**SIGNOFF PASS** (27 passed) within its recorded figures: setup +30.0 ps, hold +3.5 ps. Its own steps pass except
the per-stage report (band 697.1 ps, RTL cause).

The top of the current RTL was laid out in `runs/top_route_9.rst`. Each reset synchronizer's second asynchronous flop,
whose output takes the ports low, is left out of the removal check (its D is the first flop's output, which the same
pin sets), and the first flop is set through a buffer of its own. The removal's hold delay therefore no longer lies on
the fall's way, and both synchronizers are clocked with their registers, which had failed the port skew in
`runs/top_route_8.rst`. The top routed with 0 violations in seven passes, and `scripts/reset_fall.tcl` passes on the
routed database: 212.2, 248.6 and 242.3 ps from the fall of `rst_n` to `req_ready`, `res_valid` and `fill_ready` (at
most 380, 380 and 330), and 192.8 to 215.8 ps from the fall of `axi_rst_n` to the AXI ports (at most 344).

The first ECO (9_eco) added 749 slew buffers and 1,714 hold buffers, and its sign-off
(`runs/top_route_9.rst`) ended in **SIGNOFF FAIL** with 25 checks passing, among them LVS, DRC, routing, the bench,
gate simulation, equivalence, crossings, the port skew, the IR drop (VDD 1.78%, VSS 1.66%) and hold (+4.2 ps at SS,
+8.8 ps at FF); setup (-96.2 ps at SS, broadcast into tiles 2_2 and 2_3), the AXI ready outputs (-53.8 ps at SS, from
the core reset) and slew on 12 pins were open.

The second and third ECO stages then ran on that layout (`runs/top_route_10.rst`). The second ECO's sizing at the
slow corner took the broadcast paths out of the misses, and its route ended, in a second session after a stop on a
pin without an access point, at 8 violations, which the third ECO's route cleared. The AXI ready outputs are launched
by the core reset's register and budgeted to aclk's mean arrival; their cells are already SLVT, and sizing left them
at -51.7 ps in the flow. The third ECO now puts clock stages ahead of aclk's gate, measured at the slow corner alone
(0d5e31d): two stages took the outputs to -6.7 ps in the flow, and a third, which would have met them, was taken out
since it put aclk's latest register at 600.2 ps, past the 580 ps kept inside the insertion limit. The final stage
(11_eco) routed with 0 violations, `scripts/reset_fall.tcl` passes on it (212.6 to 248.6 ps to the core ports, 201.7
to 210.0 ps to the AXI ports), the clone list passes (22) and the SLVT share is 2.5%. Its GDS and the top's hand-off
views are built from it. Its sign-off (`signoff run signoff/doilyn_rtu.toml`, at a15cdf7) passes LVS, DRC, the bench,
gate simulation, equivalence, crossings, the exceptions, the IR drop and the slew on signal pins, with register setup
+20.1 ps at SS and hold +9.0 ps at SS and +3.3 ps at FF. Two misses stand, so **the top is not signed off**: the AXI
ready outputs by 5.9 ps at SS (met at TT and FF), and the clock slew at TT on 8 clock pins of the result collector
(63.3 ps against 60). The run ended in **SIGNOFF FAIL** with 26 checks passing (routing too); it failed electrical
only on a pending row that no longer had anything to cover (taken out) and clocks on the clock slew (now a pending
row), and left slack and the record open. Flat timing of both levels meets the fast corner and misses the slow one
(setup -17.5 ps into tile 0_3, insertion 621.5 ps, skew 126.4 ps).

A fourth ECO (12_eco, `runs/top_route_11.rst`, flow of 3dba5d8) now takes both misses on: the core reset's register
moves one stage up its own clock delay chain (the AXI ready outputs go from -4.4 to +18.8 ps in the flow at slow),
and the result collector's tag-8 leaf buffer moves halfway to its registers (29.3 ps of clock slew at TT in the flow,
63.3 before). 12_eco routed with 0 violations, and `scripts/reset_fall.tcl`, the clone list (22) and the SLVT share
(2.5%) pass on it; the top's scan shift passed on 11_eco. Its GDS and hand-off views are built from it by make, and
its sign-off is running at the time of writing.

On the RTL before f53fb77, the top's second ECO's database (10_eco, `runs/top_route_7.rst`) ended in
**SIGNOFF OPEN** with 26 checks passing and open setup (-1.5 ps, core reset into the fill
unit), the AXI ready outputs (-21.1 ps), slew (2 pins), the VDD drop (2.02% against 2%) and the record; its flat
timing misses insertion (649.8 ps) and skew (155.5 ps) at the slow corner and setup by 57.3 ps. The top figures in
the table below that name the RTL before f53fb77 come from that database. `signoff/pending` lists every open sign-off
item with its figure.

The rate is also open. Five full-rate mixed streams run below one request a cycle and miss requirement 1, the worst
at 0.588 (see the targets). `model/grant_check.py` lists them with their rates and fails if the list stops matching.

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
| clock insertion and skew, flat | at most 595 ps and 100 ps | current RTL's final stage (11_eco): fast corner met (415.0 ps, 97.7 ps); slow corner 621.5 ps and 126.4 ps; RTL before f53fb77: fast corner met: insertion 416.2 ps, skew 95.4 ps; slow corner: insertion 649.8 ps and skew 155.5 ps, set by 124 beat registers of the fill unit that the second ECO delayed (the first ECO's 9_eco: 588.4 and 103.3 ps at slow, 122.4 ps skew at fast); top sign-off (tiles by their model): latency 493.2 ps, port skew 36.8 ps | `runs/top_route_10.rst` (11_eco), `runs/top_route_7.rst` (10_eco), `scripts/flat_timing.sh` |
| top setup at the slow corner | met | current RTL, final stage (11_eco): registers +20.1 ps at SS, AXI ready outputs -5.9 ps at SS (+31.0 at TT, +51.9 at FF); hold met (+9.0 ps at SS, +3.3 ps at FF). First ECO (9_eco): -96.2 ps at SS (11 endpoints, broadcast into tiles 2_2 and 2_3), AXI ready outputs -53.8 ps; hold met (+4.2 ps at SS, +8.8 ps at FF); RTL before f53fb77: -1.5 ps after its second ECO, AXI ready outputs -21.1 ps | `runs/top_route_10.rst` (sign-off of 11_eco), `runs/top_route_9.rst` (sign-off of 9_eco), `runs/top_route_7.rst` (sign-off of 10_eco) |
| top detailed route | no violations | current RTL: 0 after seven passes, 0 on 9_eco after the ECO's route in a second session (nine passes), 8 left on 10_eco, 0 on the final stage 11_eco (eight passes), and the routing check passes on 9_eco; RTL before f53fb77: 0 after its second ECO, the routing check passes on 10_eco | `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| tile cells | about 27,000 (`MULTS_PER_TILE` 3) | 40,736 synthesized, 46,008 standard cells placed and routed | `runs/tile_synthesis.rst`, `runs/signoff_full_1.rst` |
| starting utilization | tile 58%, top 52% | tile 57.8%; top 7.6%, since placement in 52% strips did not converge | `scripts/check_floorplan.tcl` on `runs/tile_route_2.rst` and `runs/top_cts_2.rst` |
| channels between tiles | at most 10 um | 8.064 um | `runs/top_place_1.rst` |
| outline | 1.5 to 1 | 567.2 x 378.0 um (die) | floorplan log of `runs/top_route_4.rst` |
| SLVT share | at most 25% of cells | tile: 8.3% of the routed tile (3,786 of 45,350, `runs/signoff_full_3.rst`); top of the current RTL at its final stage (11_eco): 2.5% (1,314 of 52,917), after its first ECO (9_eco): 1.1% (524 of 49,788); RTL before f53fb77: 2.7% after its second ECO (1,428 of 52,810) | `scripts/slvt_share.tcl`, `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| per-stage slack band in the tile | within 100 ps | 697.1 ps (operand delay stages keep their slack) | `make stage-report CHECK_STAGE=9_eco`, `runs/signoff_full_3.rst` |
| scan | 16 chains through the tiles' four | tile: four chains of 1,898 flops shift 2,410 cycles on the tile's final netlist (9_eco); top (RTL before f53fb77): 16 chains of 6,180 to 6,185 flops (three tile chains each) shift 6,693 cycles on the second ECO's netlist (10_eco), on the first ECO's (9_eco, about 70 minutes in Icarus) and on the fifth and fourth trees' routed netlists | `scripts/scan_shift.sh`, `runs/top_route_7.rst`, `runs/top_route_5.rst` |
| top LVS and DRC | clean | current RTL: both pass on the final stage (11_eco) and on 9_eco; RTL before f53fb77: both pass on the second ECO's database (10_eco) | `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| flat timing | met | current RTL's final stage (11_eco): fast corner passes (setup +51.9 ps, hold +3.3 ps); slow: setup -17.5 ps (into tile 0_3), hold met (+9.0 ps). RTL before f53fb77: fast corner passes; slow: setup -57.3 ps (broadcast into tiles 0_2 and 0_3, the AXI ready outputs), hold met (+3.7 ps); the scan_in paths are false in functional mode, proved by the script (16 endpoints, each an SI pin with SE held at 0) | `runs/top_route_10.rst`, `runs/top_route_7.rst`, `scripts/flat_timing.sh` on the sign-offs of 11_eco and 10_eco |
| clone list | every clone with its original | tile: 34 clones of 19 mode-select registers; top: 22 clones (broadcast kind and tile reset, 11 each) on the current RTL's final netlist (11_eco) and first ECO netlist (9_eco) and on the second ECO's netlist of the RTL before f53fb77; all PASS | `scripts/clone_list.tcl` on the routed netlists, `runs/top_route_9.rst`, `runs/top_route_7.rst` |
| no transfer while the logic behind a port is in reset | every pulse width | bench run `reset_pulse` passes (core pulses holding zero to three edges, AXI pulses holding zero and one `aclk` edge, held responses, and a last fill beat offered at the first edge after a late or early fall of `rst_n`, which must be written); it failed with 98 errors on the RTL before f53fb77, and its `reset_fill` part with 328 errors on the RTL before e7c88df. The falls of the reset pins must reach the ports within 380 ps (330 ps to `fill_ready`, 344 ps to the AXI ports): met on the current RTL's final stage (11_eco): 212.6, 248.6 and 237.8 ps to `req_ready`, `res_valid` and `fill_ready`, 201.7 to 210.0 ps to the AXI ports (and on 9_eco); missed on both tops of `runs/signoff_full_3.rst` (up to 347.0 and 532.4 ps) | sign-off bench, `scripts/reset_fall.tcl`, `runs/top_route_10.rst`, `runs/top_route_9.rst`, `runs/signoff_full_3.rst` |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of each level | tile: all built from its final database (SDC written by OpenSTA with the port budgets resolved, sourcing no installed script); top: built from its final stage (11_eco) by `make top` | `make handoff` in `flow/lib/block.mk`, `runs/signoff_full_3.rst`, `runs/top_route_10.rst` |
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
15 targets passed) in about 47 minutes on this machine at commit ce24936, at the lowest priority beside the top's
detailed route, coverage and mutants included. The commit before it (90a04ef) failed the fill unit's unit test, whose
bench lacked the fill unit's new input. The commits after ce24936 change documents, run records,
`signoff/pending` and the third ECO stage's scripts (0d5e31d, a15cdf7), which CI does not reach (it builds the tile
through global placement); CI was not run on them again.