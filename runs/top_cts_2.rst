Top clock tree, second design
=============================

This run rebuilt ``doilyn_rtu`` in an empty build folder from its RTL to the clock-tree stage, with the views of
the routed tile of ``runs/tile_route_2.rst``, and built the second design of the top's clock tree
(``flow/doilyn_rtu/clock.tcl``). Floorplan to detailed placement ran at twelve threads with the flow of commit
6da1329; the tree stage ran with that of e47c3e6. Figures marked *estimated* come from placement parasitics with
the clock wires at the RC of M7, the top clock layer; nothing here is extracted.

.. image:: top_cts_2.png
   :width: 500

The picture is the placed top: the SRAM columns (green) and the top's logic in the west region, and the 4 x 3
tile array with its channels.

Placement
---------

.. code-block:: text

   stage 5_detail_place, 52597 cells
   Design area 151176 um^2 71% utilization.        (tiles and SRAMs included)
   setup at slow: wns -22.8 ps, tns -22.8 ps        (ideal clock)

The tree
--------

The trunk runs from the clock pin at the southwest corner along the south edge to the foot of the west channel,
up to the middle row's channel, and then along each row's channel through a feed, a relay and a spine buffer to
one buffer for each pair of tiles (BUFx16f and BUFx12f, SLVT, at twice the width and spacing). A separate feed of
repeaters takes the clock to the top region's registers, where the tree builder makes the tree.

The first version of this script (last session's experiments, not in a run record) left the registers at 250
to 753 ps. Three findings changed it:

* The collect and lane clock gates stand west of the array, beside their enables, but clock registers in the
  channels between the tiles. From the register tree their leaves came 700 to 750 ps after the pin. A gate is
  now placed by its registers: where their centroid lies in the array, its registers are split by their nearest
  tap on the trunk, and the gate, or a copy of it with the same enable and test enable, serves each share from
  that tap (13 copies). The RTL's ICGx1 gates became ICGx4. The natural leaves then lay at 275 to 522 ps.
* Each SRAM now has a clock buffer of its own. Hung directly on a delay buffer's net, one SRAM pin slowed the
  registers below it by 70 ps.
* The delay that every leaf below a gate needs goes ahead of the gate (114 gates). The fill beat gates had been
  clocked up to 200 ps before their registers, and their enables from the fill port missed setup by as much.

.. code-block:: text

   [INFO FLW-0037] Moved 53 clock gates and registers in the array onto 9 trunk taps, 13 of the gates copies.
   [INFO FLW-0032] Tile clock pins at 319.6 ps, their flops at 540.0 ps, latest leaf net at 497.9 ps.
   [INFO FLW-0033] Delay line of 1 buffers ahead of the register tree: tile clock pins at 310.8 ps, leaf target 531.2 ps.
   [INFO FLW-0036] Delay ahead of 114 clock gates.
   [INFO FLW-0034] Register arrivals: first 509.2, tenth percentile 521.9, mean 536.7, ninetieth 547.6, last 613.5 ps.
   [INFO FLW-0031] u_triangle_store.vertex_sram.macro clocked at 492.7 ps ..., the leaf of a register 35.5 um away at 536.8 ps.

Estimated at the slow corner, the tile clock pins lie at 306 to 316 ps, so the tiles' flops lie at 495 to 568 ps
by the tile's model (clock tree path 188.8 to 252.0 ps). With the top's registers at 509 to 614 ps, the latest
registers pass the 595 ps insertion limit and the spread over both levels is about 119 ps against 100; the tenth
to ninetieth percentile of the registers (522 to 548 ps) lies inside the tiles' window. These are estimates: the
project's flat measurement (``make flat-timing``) needs both levels' sign-off netlists and parasitics, and has not
run on this tree.

An attempt to give late-enabled gates useful skew (up to two more delay buffers ahead of 24 gates, bounded by the
headroom under 595 ps) raised the registers' ninetieth percentile to 593 ps and the last to 665 ps, and was taken
out.

Repair after the tree
---------------------

.. code-block:: text

   [INFO RSZ-0046] Found 3209 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9568 hold buffers.
   stage 6_cts, 65872 cells
   setup at slow: wns -166.6 ps, tns -3717.3 ps
   hold: worst slack 6.0 ps

The flow loads both corners in one session. There, aclk, the generated AXI clock, mixes their latencies: a session
with one corner loaded, run on this stage's database at commit 88f1d36 with the same tree, read the AXI paths at
-1.2 ps (slow) and the fast corner's hold at +9.4 ps, where the two-corner session read -166.6 ps of setup and,
before the flow left their hold to sign-off, -104 ps of hold. The misses that the one-corner session confirmed at
the slow corner are the fill port's enables into the fill beat gates (-115.1 ps: 470 ps of the port's budget,
101 ps at the port's pin, a long wire to the gate and a gate clocked 150 ps ahead of the registers' mean), and a
scan input of a tile (-54.5 ps).

Global route
------------

Global route had no overflow (17.6% of the resources used) and read -195.5 ps of setup and -34.9 ps of hold with
both corners loaded. Its repair then ran 35 minutes on one thread in the hold pass, on 1,602 endpoints led by the
AXI registers' inputs, and was stopped. With the AXI inputs' hold left to sign-off too, the next run's repair
stopped in the incremental route in its first setup pass (GRT-0228, an edge's usage counted as 65534). The stage
now repairs on the global-route parasitics and routes again from scratch. A third run, with hold to aclk's captures
left to sign-off (generated_clocks), stalled the same way in the hold pass on the SRAMs' write data (-36.9 ps,
12.2 ns of negative hold). The fourth (commit e77a850) repairs setup only at this stage:

.. code-block:: text

   [INFO FLW-0010] global route: setup -191.2 ps, hold -36.9 ps
   [INFO RSZ-0051] Resized 513 instances: 204 up, 0 up match, 0 down, 309 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   stage 7_global_route, 65831 cells
   setup at slow: wns -178.9 ps, tns -3036.5 ps      (two corners; the AXI ready outputs, see above)
   hold: worst slack -42.6 ps
   -143.3  fill_addr[1]   u_fill.g_triangle_beat[1].gate.gate/ENA
   -143.2  fill_valid     u_fill.g_node_beat[2].gate.gate/ENA

Its detailed route was running when this part was written.
