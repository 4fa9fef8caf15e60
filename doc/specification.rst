Doilyn-RTU specification
========================

Doilyn-RTU tests rays against boxes and triangles for one shader core. The traversal unit issues at most one request a
cycle, each a full ray record and either a node index (four child boxes) or a triangle index. The unit reads the node or
triangle from its own SRAM stores, runs the arithmetic on twelve identical tiles and returns one result a cycle, each
at a fixed latency: 16 cycles for a node and 36 for a triangle. It sustains one request a cycle, which is four box tests
or one triangle test, on node-only and triangle-only streams. Of the full-rate mixed streams in the rate table, five
run at 0.588 to 0.870 requests a cycle, which misses requirement 1 (see Grant and return slots).

The unit is built on ASAP7 at 0.937 ns (1.067 GHz, one eighth of the 8,533 MT/s LPDDR5X data rate) in two hardened
levels: the tile ``rtu_tile`` and the top ``doilyn_rtu`` with twelve instances of it. Ports, words and registers are
specified in the interface notes.

Arithmetic
----------

All arithmetic is IEEE binary32 with round to nearest even and no fused multiply-add. Subnormal inputs are read as zero
of the same sign. A result is rounded to 24 bits with an unbounded exponent, and a rounded magnitude below 2^-126
becomes zero with the sign of the exact result. Overflow gives infinity. Any NaN input, inf - inf and 0 x inf give the
NaN 0x7FC00000. An exact zero sum is +0, except (-0) + (-0) = -0.

Box test, for each axis a::

   tlo = (lo_a - o_a) x invd_a        thi = (hi_a - o_a) x invd_a
   near, far = (tlo, thi) if invd_a is positive (sign bit 0), else (thi, tlo)
   far' = far moved two steps toward +infinity

The steps are taken in the set of zero, normal numbers and infinities, so one step from zero gives 2^-126 and one step
from -2^-126 gives zero. The entry is the largest of +0 and the three nears, the exit the smallest of t-max and the three
widened fars. A NaN never replaces the running value (a bound equal to the origin on an axis-parallel ray gives 0 x inf),
and a NaN t-max reads as +infinity. The entry starts at +0, and a near replaces it only when greater, so a near of -0
gives +0. The box is hit when entry <= exit, and the entry is returned as the distance.

The two roundings leave less than two ulps of error in each far bound, so the widening keeps the test conservative
toward the box, except where a bound differs from the origin on an axis by a nonzero amount below 2^-126. That
difference flushes to zero before the multiply, and the box can be missed. For example, take lo = (-1, 2^-30, -1),
hi = (2^-126 + 2^-149, 1, 1), o = (2^-126, 0, 0), invd = (2^120, 1, 1) and t-max = +inf. The exact entry is 2^-30 and
the exact exit 2^-29, but hi_x - o_x flushes to 0, the far bound of x is widened from 0 to 2^-126 + 2^-149, and the box
is a miss. The test is not conservative toward t-max either, which is compared as given.

Triangle test (watertight, single precision, no fallback). The top permutes the components by kx, ky and kz (the value
3 reads as 2), so that each vertex V gives::

   V' = V - O                          (per permuted component, 9 subtracts)
   Vx = V'x - Sx x V'z    Vy = V'y - Sy x V'z    Vz = Sz x V'z
   U = Cx x By - Cy x Bx   V = Ax x Cy - Ay x Cx   W = Bx x Ay - By x Ax
   det = (U + V) + W       T = (U x Az + V x Bz) + W x Cz      P = t-max x det

The triangle is hit when det is neither zero nor NaN, U, V and W are all >= 0 or all <= 0 (zero of either sign is
inside), and T lies between 0 and P (0 <= T <= P for det > 0, P <= T <= 0 for det < 0). A degenerate triangle therefore
never hits. The result carries hit, T, det, U and V, with no division. The test takes 19 multiplies and 22 adds.

Children of a node are sorted with hits first by increasing distance, ties in child order, then misses in child order.
A miss returns distance zero and its link. The reference model in ``model/rtu_model`` is bit-exact to these rules and
writes the vectors in ``tests/cases``.

Tile
----

Each tile has three FP32 multipliers (``MULTS_PER_TILE`` = 3) and four FP32 adders, pipelined in three stages each,
shared by box and triangle operations through operand muxes. An operation takes its operands in cycle c and its result
is on the unit's output in cycle c + 3. Every operation follows a fixed reservation table, counted from the tile's
input register (tile cycle 0). Every tile pipeline register carries ``_s<N>``, N the tile cycle.

Box table (interval 2):

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Adders
     - Multipliers
     - Other
   * - 0
     - lo_x, lo_y, lo_z, hi_x minus origin (a0 to a3)
     -
     -
   * - 1
     - hi_y, hi_z minus origin (a0, a1)
     -
     -
   * - 3
     -
     - lo products (m0 to m2)
     -
   * - 4
     -
     - hi products (m0 to m2)
     -
   * - 7, 8
     -
     -
     - near and far select, widening, entry and exit, compare
   * - 9
     -
     -
     - result beat (hit, distance)

The triangle table was found by an exhaustive search (``model/schedule_search.py``, with z3). It is modulo 7 on every
unit, so two triangles seven cycles apart never meet, and it is also free of self collisions at distances 8, 10, 16, 20
and 24. T and P are ready at tile cycle 27, which the search proved to be the shortest for a modulo-7 table on three
multipliers. U and V leave in the beat of cycle 27, hit, T and det in cycle 28. The full table is
``TRIANGLE_OPS`` in ``model/rtu_model/schedule.py``.

Forbidden distances between a first operation and a second one on the same tile, computed per unit and for the result
port:

.. list-table::
   :header-rows: 1

   * - First
     - Second
     - Forbidden distances (cycles)
   * - box
     - box
     - 1
   * - box
     - triangle
     - 1
   * - triangle
     - box
     - 1 to 9, 11, 12, 14, 15, 17 to 21, 23, 24
   * - triangle
     - triangle
     - 1 to 6, 9, 11, 12, 13, 15, 17, 18

Pipeline and latency
--------------------

Cycle 0 is the request handshake. The latency counts to the cycle in which ``res_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Node
     - Triangle
   * - 0
     - handshake, placement, request register
     - same
   * - 1
     - box SRAM address, ray select
     - triangle SRAM address, ray select and permute
   * - 2
     - SRAM read, lane select, broadcast registers
     - SRAM read, vertex permute, broadcast registers
   * - 3
     - flight to the tiles
     - same
   * - 4 to 13
     - tile cycles 0 to 9
     - tile cycles 0 to 28 (cycles 4 to 32)
   * - 14
     - collect, sort ranks, link SRAM address
     - 33: collect of the second beat
   * - 15
     - link read, sort select, output register
     - 34, 35: output path and two pad registers
   * - 16
     - ``res_valid``
     - 36: ``res_valid``

The triangle's two pad cycles set L_T - L_N to 20, whose divisors are the triangle spacings for which the tables were
searched.

Grant and return slots
----------------------

A node takes one tile from each column, in any row, and child c goes to column c. A triangle takes one tile. A
triangle counts as in flight on its tile from the cycle after its handshake to 27 cycles after it. The grant keeps,
for each tile, its triangles in flight and whether an operation was issued on it in the cycle before. A tile is
legal for a new operation when it is enabled in ``TILE_EN`` and no operation in flight on it lies at a forbidden
distance.

The grant places a node's box, in each column, on the lowest legal row whose tile has no triangle in flight, else on
the lowest legal row. It places a triangle on a legal tile that has a triangle in flight, else on any legal tile,
taking the highest row, then the lowest column.

The traversal unit reserves each return slot at issue, and the top keeps its own slot vector. Two registered flags say
whether a node and a triangle can be accepted in the next cycle: the placement must exist and the return slot of that
kind (16 or 36 cycles ahead) must be free. ``req_ready`` is the flag selected by the request's kind bit, a short path
between two pins on the west edge. A request whose slot is taken is held off, never accepted and discarded.

A full-rate mixed stream is one whose triangle cycles repeat every 20 cycles. The mixed stream of the workload issues
one triangle in every four requests. The cycle model (``model/grant_check.py``) gives these sustained rates, each
measured over 4,000 requests after the first 2,000 from an idle unit:

.. list-table::
   :header-rows: 1

   * - Stream
     - Requests a cycle
   * - node-only, triangle-only
     - 1.000
   * - one triangle every 2, 4, 5, 10 or 20 cycles
     - 1.000
   * - 3, 6, 15 triangles spread over 20 cycles
     - 1.000
   * - 7, 8, 9, 13 triangles spread over 20 cycles
     - 0.769, 0.833, 0.833, 0.870
   * - bursts of 2, 4 and 8 triangles in 20 cycles
     - 1.000, 1.000, 0.588

A stream of n triangles spread over 20 cycles puts triangle k (k = 0 to n - 1) at request floor(20k / n) of every 20,
and a burst of n is the first n requests of every 20. Requests are offered back to back.

Every stream below 1.000 misses requirement 1, which asks for one request a cycle. These are the spreads of 7, 8, 9
and 13 triangles and the burst of 8. The cycle model lists them with their rates and fails when another stream falls
below one request a cycle or a listed rate changes.

Stores and fill
---------------

The node store holds 256 nodes: four child boxes in three fakeram7_256x256 and four 32-bit links in one fakeram_256x128.
The triangle store holds 256 triangles: the vertices in one fakeram7_256x256 and the last vertex word with the 32-bit
ID in one fakeram_256x64. Each SRAM sits behind a wrapper. The SRAM timing model is typical-only (218 ps clock to output
at 0.7 V, 25 C), so every figure that rests on it is an estimate, and sign-off applies a 10% derate to it.

The L1 writes the stores through the 128-bit fill port, seven beats for a node and three for a triangle. The fakerams have
no write mask, so an entry is assembled whole and written to every macro of its store in one cycle. Reads have
priority. A complete entry is written in the first cycle in which its store is not read. After it has waited 4 cycles,
the ready flag of the kind that reads that store is held low for one cycle. The write cycle is the ordering point:
requests accepted before it see the old entry, requests after it the new one.

The links are read 13 cycles after the boxes, so the link word is written exactly 13 cycles after the box write, from a
three-entry queue. A request therefore sees either the old or the new node, never a mix. ``fill_ready`` is low while a
complete entry waits, while the queue is full and during a core reset.

The fill inputs arrive 470 ps into the cycle, and the clock gates of the beat registers sit above their registers in
the tree and are clocked earlier, so a gate enable decoded from the port in the same cycle cannot be met. The fill
port is therefore registered in a fill stage ahead of the beat registers, and no fill input reaches a clock gate
enable.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Contents
   * - ``stage_data_q``
     - 128
     - gated by ``fill_ready``
     - ``fill_data`` of the last cycle in which ``fill_ready`` was high
   * - ``stage_load_node_q``
     - 6
     - every cycle
     - node beats 0 to 5 accepted in the cycle before
   * - ``stage_load_triangle_q``
     - 2
     - every cycle
     - triangle beats 0 and 1 accepted in the cycle before

A beat accepted in cycle t is loaded into its beat register at the end of cycle t + 1, and the gate enables come from
``stage_load_node_q`` and ``stage_load_triangle_q``. The last beat of an entry (node beat 6, triangle beat 2) has no
beat register. It stays in ``stage_data_q`` because ``fill_ready`` is low from the cycle after it until the entry is
written, and the store write and the link queue take it from there. Whether a beat completes an entry is still
decoded from the ports, into the write sequencer's flops. The cycles seen at the ports are those of the design
without the stage: ``fill_ready``, the write cycle, the link write, the holds and bubbles and the core
reset behaviour are unchanged.

Clocks, resets and test
-----------------------

``clk`` enters at the southwest corner. ``aclk`` is ``clk`` through the clock-gate wrapper with ``axi_clk_en`` as
enable, so it shares the core tree and its crossings with ``clk`` are synchronous. The SDC declares it as a generated
clock with edges 1, 2 and 5. In shift mode ``scan_en`` opens every clock gate and ``aclk`` is not declared.

``rst_n`` and ``axi_rst_n`` are asserted asynchronously. Each passes a synchronizer of two asynchronous-reset flops and
then two ordinary flops, so the internal resets both assert and release on the clock. A core reset drops every request
in flight, clears the grant state, the return slots, a partly received fill entry and the counters, and keeps the
stores. The write sequencer finishes any complete entry and pending link writes first, and is cleared only when the core
reset has lasted 32 cycles, so ``rst_n`` must be held low for at least 40 cycles at power-on. An AXI reset returns the
configuration to enabled with all tiles on and does not touch traffic.

The ports must refuse transfers from the fall of a reset pin, before the internal reset asserts. Each synchronizer
therefore also gives a hold, the OR of its second asynchronous flop and its two ordinary flops, which is high from the
fall until the release. The core's hold takes ``req_ready`` and ``res_valid`` low, and the AXI hold takes the AXI
readies, ``bvalid`` and ``rvalid`` low. The AXI readies are also low while the core's internal reset is
asserted, but they do not take the core's hold, because the AXI handshake state and the configuration outlive a core
reset. An AXI transfer in the edges before the core's reset asserts therefore completes, and any effect it has on the
counters or ``STATUS`` is cleared by that reset. The hold reaches only port handshakes and one-cycle flags.

A late fall can reach ``req_ready`` after the L1 has taken its value for the next edge, so the grant takes its own
accept from its flags and the synchronizer's ordinary flops, never from the hold. A request offered at the first edge
after the fall is therefore handled the same way whichever value the L1 saw. The grant accepts until the core's reset
asserts, and that reset drops such a request with the rest.

A fill beat outlives the reset once its entry is complete, so the fill unit must take exactly the beats that pass the
port. ``fill_ready`` and the unit's accept therefore both take the reset from the synchronizer's first ordinary flop
and never from the hold, and ``fill_ready`` changes only at a clock edge. That flop takes every fall within the input
budget at the first edge after it (e1), so the port refuses from the second. A beat offered at e1 while ``fill_ready``
is high is transferred. A last beat completes its entry, which is written, and any other beat is cleared with the
held beats.

A reset pin's fall reaches the ports through the set arc of its synchronizer's asynchronous flop, which OpenSTA does
not trace. ``rst_n`` sits on the west edge between the request and the result ports, beside the two ports that its
fall takes low, and ``axi_rst_n`` on the south edge beside the AXI ports. Both synchronizers' asynchronous flops
stand beside their pin, and the constraints hold the way from the second one to the ports to 340 ps (250 ps to the
AXI ports) from its clock. The release is checked for removal at the
first asynchronous flop only. The second flop takes the first one's output, which the same pin sets, so at the edge
next to its release it takes the value it is set to, however early or late the release comes. The first flop is
set through a buffer of its own, which hold repair may lengthen, and the pin's way to the second flop, which the fall
to the ports takes, is kept from repair. Both synchronizers are clocked with the registers of their domain. For ``rst_n`` the port budgets would leave only 127
ps within a cycle, so the rule is looser: ``scripts/reset_fall.tcl`` holds the whole path to 380 ps, and the interface
notes give the edge from which the ports refuse. It also fails if the fall reaches ``fill_ready`` at all. For
``axi_rst_n`` it holds the path to 344 ps, which the AXI budgets leave within an ``aclk`` cycle.

Every flop is a scan flop except the asynchronous flops of the reset synchronizers, which ASAP7 has only without scan.
Every pipeline stage has a clock gate whose test enable is ``scan_en``. Each tile has four chains, and the top stitches
them with its own flops into sixteen chains: chain k passes tile chains 3k, 3k + 1 and 3k + 2.

Floorplan
---------

The outline is 1.5 to 1, long side east-west, about 435 x 290 um at the first estimate. The tiles form an array of four
columns and three rows at the east with 8 um channels. The top region at the west, about 110 um wide, holds from west to
east a logic strip (request capture, grant, result output, AXI slave at the south end), the node box SRAMs with pins
facing east, a central strip (SRAM drivers, read and broadcast registers, fill buffer, collect and sort), and the
triangle and link SRAMs with pins facing west. The broadcast runs east on M6, turns on M7 over each column and drops on
the tiles' south-edge pins on M5. Results leave the tiles' west edge on M4. Tiles route on M1 to M5, the top on M1 to M7,
and M8 and M9 carry the top's power mesh. The 3% static drop is split into 1% for the tile and 2% for the top.

The clock trunk runs from the pin up the west channel with a branch along the south channel of each row. The tile's own
tree is held to about 150 ps. Port budgets count from the mean clock arrival at the level's registers.

Tile port budgets, from the top's paths: inputs 620 ps (top broadcast register, clock to output and flight), outputs
650 ps (flight to the top's collect registers), against the 937 ps period with 30 ps of setup uncertainty.

The first synthesis replaced the plan's sizes. The tile has 40,736 cells at ``MULTS_PER_TILE`` = 3 (the plan said
27,000, see ``runs/tile_synthesis.rst``), so its outline is 92.448 x 110.160 um at 58% utilization, and the top is
547.776 x 365.040 um with 8.064 um channels. The top's own logic is about 4,300 um2 after placement, which fills the
rows of the top region and the channels to about 7%, far below the 52% target. This is open.

RTL freeze
----------

The RTL was frozen at commit 1c87d24. Both levels were rebuilt from it to the clock tree (top) and to GDS (tile),
and the tile signs off (``runs/tile_route_2.rst``). From the freeze on, a change to ``rtl/`` names in its commit
message the report line, review finding or failing test that calls for it, and CI runs the bench's line and branch
coverage on both levels (``make coverage`` in ``make test``).

Two open items could call for such a change. The fill port's enables into the fill beat clock gates (-110.6 ps at
the slow corner at the sign-off of the top's third tree, ``runs/top_route_3.rst``) led to the fill stage (see
Stores and fill), which changes only ``rtl/rtu_fill.sv`` and so leaves the tile as it is. The top has not been
routed with it yet (``runs/top_cts_4.rst`` takes it to the tree stage). The tile's per-stage slack band (714.4 ps
against 100 ps in ``runs/signoff_full_1.rst``, from the operand delay stages) has not been changed.
