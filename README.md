# Doilyn-RTU

Doilyn-RTU is the ray-box and ray-triangle test unit of a mobile ray-tracing GPU, one unit per shader core. It takes one
request a cycle from the traversal unit (a ray and either a four-child node or a triangle), reads the node or triangle
from its own SRAM stores, tests it on twelve identical arithmetic tiles (`rtu_tile`) under the top `doilyn_rtu`, and
returns each result at a fixed latency. It is built on ASAP7 at 0.937 ns (1.067 GHz).

**Status: not signed off, and no layout exists yet.** This checkout holds the reference model, the tile reservation
tables with the grant's cycle model, the FP32 adder and multiplier RTL, the tile RTL (`rtl/rtu_tile.sv`) with a unit test
against the model, and the first flow scripts. The tile does not yet synthesize cleanly. The top RTL, the top-level testbench, the constraints and every layout are still to be written,
so there is no layout picture and no sign-off run. `signoff/pending` lists both levels as open.

## Targets against results

| target | limit | result | source |
|---|---|---|---|
| node latency | at most 21 cycles | 16 cycles by construction of the tables | `model/grant_check.py` (cycle model, not RTL) |
| triangle latency | at most 40 cycles | 36 cycles (34 plus a 2-cycle pad that sets L_T - L_N = 20) | `model/grant_check.py` (cycle model, not RTL) |
| node-only rate | 1 request a cycle | 1.000 | cycle model |
| triangle-only rate | 1 request a cycle | 1.000 | cycle model |
| mixed rate (one triangle in four, and every spacing dividing 20) | 1 request a cycle | 1.000 | cycle model |
| FP32 stage timing before placement | fits 0.937 ns | worst stage slack +168 ps (adder stage 1), +264 ps (multiplier) | unit synthesis, SS corner, no wires |
| setup, hold, IR drop, DRC, LVS, utilization, SLVT share, clock tree | see doc | not measured | no layout yet |

The cycle-model figures come from the commit that adds this README. Rates on bursty streams that keep the return-slot
rule are reported by the same script (0.59 to 1.0) and are not a target.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model (`rtu_model`), case generator, grant cycle model, schedule search |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of the FP32 adder and multiplier and of the tile |
| `flow/` | Tcl flow library and per-block scripts (in progress) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and design review |

## Tools

The project needs the installed sign-off command `signoff`, Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout, z3 (schedule search only), Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts.

## Tests

`make test` runs the model's self tests, the table and grant check, and the FP32 and tile unit tests. CI runs `.ci/run`, which
calls `make test`.
