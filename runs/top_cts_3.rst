Top clock tree, third design
============================

This run took ``doilyn_rtu`` from its floorplan of ``runs/top_cts_2.rst`` (the netlist and floorplan of that run,
whose inputs changed since only in settings that the floorplan does not read) through a new power grid, placement,
the third design of the clock tree and global routing, with the views of the routed tile of
``runs/tile_route_2.rst``. Placement ran with the flow of commit 2374368, the tree stage and global route with that of 071da87 (eight threads). Figures marked
*estimated* come from placement or global-route parasitics, with clock wires at the RC of M7; nothing here is
extracted.

What changed, and the report line behind each change
----------------------------------------------------

* Each tile clock pin has a buffer of its own in the channel below it (``clock_row<r>_tile<c>``), fed by the pair
  buffer that drove the two pins directly before. At the second tree's sign-off the pin of ``u_tile_2_1`` had a slew
  of 168.9 ps at the fast corner, from which the tile's model gave 94.7 ps of hold time at its inputs (hold
  -54.0 ps, ``runs/top_route_2.rst``); flat, the tiles' flops came 60 to 200 ps after the model's estimate.
* The trunk's rule keeps double spacing, with three times the width on M6 and M7 only. Double width on every layer
  left 89 router violations (Rect_Only on M2, M4, M5) and 56 sign-off markers on wire ends whose width was an even
  multiple of the minimum (M4.W.3 to M7.W.3, which the rules forbid) and 24 bends of wide M5 (M5.AUX.3).
* The last buffer of each leaf delay chain is a BUFx8 (up to eight registers) or BUFx12f. As a BUFx4 it gave
  144.2 ps of clock slew at the typical corner on 19 collect registers (limit 60 ps).
* The SRAM grid's M5 to M8 stacks are held to four cuts, as the core grid's are: full via arrays left M6 landings
  taller than 640 nm (77 M6.W.2 markers) and 12 V7 enclosure markers over the SRAMs.
* Hold on paths that aclk launches or captures is repaired in a session with the fast corner alone
  (``flow/lib/generated_hold.tcl``); the two-corner session mixes the generated clock's latency, and at the
  second tree removal at ``axi_rst_n`` missed by 22.1 ps at sign-off.
* Global route repairs slew and capacitance on its own parasitics (``route_repair_design``): the fill data nets had
  passed on placement parasitics and reached 499 ps of slew at sign-off.

Hold margin
-----------

The first two attempts at the tree stage stopped in the hold repair at the resizer's buffer limit (20% of the
instances):

.. code-block:: text

   hold margin 20 ps:  [INFO RSZ-0046] Found 10425 endpoints with hold violations.
                       final | 11330 buffers | WNS -95.747 | u_axi.u_counters.drop_clear_seen$_SDFF_PP0_/D
                       [ERROR RSZ-0060] Max buffer count reached.
   hold margin 10 ps:  [INFO RSZ-0046] Found 4138 endpoints with hold violations.
                       final | 11330 buffers | WNS -1.499
                       [ERROR RSZ-0060] Max buffer count reached.

The worst miss of the first, -159 ps from an aclk register into the core clock, was the two-corner session's
artifact in the other direction, so hold on paths launched by aclk went to the fast-corner session too. The third
attempt kept the 10 ps margin and raised the limit to 40% (``hold_buffer_percent``):

.. code-block:: text

   0     | 0 buffers     | WNS -90.807 | TNS -68706.891 | u_core_reset.meta$_DFF_PN1_/SETN
   final | 11588 buffers | WNS  10.000 | TNS 0.000
   [INFO FLW-0062] hold to aclk at fast, before repair: -21.8 ps
   [INFO RSZ-0032] Inserted 31 hold buffers.
   [INFO FLW-0063] hold to aclk at fast, after repair: 10.7 ps

The tree
--------

.. code-block:: text

   [INFO FLW-0037] Moved 54 clock gates and registers in the array onto 9 trunk taps, 13 of the gates copies.
   [INFO FLW-0032] Tile clock pins at 373.6 ps, their flops at 594.0 ps, latest leaf net at 543.2 ps.
   [INFO FLW-0033] Delay line of 2 buffers ahead of the register tree: tile clock pins at 364.7 ps, leaf target 591.5 ps.
   [INFO FLW-0036] Delay ahead of 116 clock gates.
   [INFO FLW-0034] Register arrivals: first 575.0, tenth percentile 580.6, mean 587.5, ninetieth 595.4, last 621.4 ps.

The tile clock pins came 54 ps later than on the second tree (310.8 ps), estimated: the new stage, and the M7
estimate, which does not see the triple width. The leaf target follows them to 591.5 ps, 3.5 ps inside the
insertion limit, so the estimate leaves no margin for the registers; whether the extracted trunk, on triple-width
M6 and M7, is faster than this estimate is read at sign-off.

Stages
------

.. code-block:: text

   stage 5_detail_place, 52769 cells     Design area 151264 um^2 71% utilization   setup -20.4 ps (ideal clock)
   stage 6_cts, 68229 cells              Design area 152805 um^2 72% utilization   setup -193.1 ps, hold 10.0 ps
   stage 7_global_route, 68359 cells     Design area 152836 um^2 72% utilization   setup -216.4 ps, hold -64.1 ps
   global route: Total overflow 0 (Max H / Max V / Total 0 / 0 / 0), wire length 1,741,576 um
   repair at global route: 123 slew violations, 108 buffers in 104 nets; 452 setup endpoints

   worst setup paths at slow (global route)
     -216.4  u_core_reset.rst$_DFF_P_/QN   s_axi_arready          (aclk output, two-corner artifact)
     -141.7  fill_addr[1]                  u_fill.g_triangle_beat[1].gate.gate/ENA
     -118.1  fill_valid                    u_fill.g_triangle_beat[0].gate.gate/ENA
     -100.0  u_tile_1_3/scan_out[1]        u_fill.g_node_beat[5].beat_q[10]$_DFF_P_/SI

The AXI ready outputs are timed against aclk, whose latency the two-corner session mixes (sign-off, one corner at
a time, passed them on the second tree). The fill port's enables into the fill beat gates are the known structural
miss. The scan hop from a tile's chain into a fill register is new at this stage; its hold buffers are among the
11,588. Slew still reads up to 441 ps at global route after the repair (``place24899/A``), on the global route
that follows the repair. Detailed routing started from this database.

Scan shift
----------

``SCAN_TIMEOUT=14400 bash scripts/scan_shift.sh doilyn_rtu 5_detail_place`` walked the chains of this run's placed
database and shifted them in Icarus through the top's netlist and twelve copies of the routed tile's netlist
(``runs/tile_route_2.rst``), every cell mapped to its RVT model; the simulation took 1 hour 41 minutes:

.. code-block:: text

   16 chains hold all 98951 scan flops
   shifting 16 chains of doilyn_rtu (5_detail_place) for 6697 cycles
   chain 0: 6184 flops, polarity 0
   ...
   chain 15: 6185 flops, polarity 1
   PASS: 16 chains shifted 6697 cycles
   scan_shift: PASS

Each chain's measured length and polarity equal those of the chain walk (490 or 491 top flops and three tile
chains of 1,898 each, 6,184 or 6,185 in all). The chains are stitched at global placement; the later stages add
clock and hold buffers but do not reorder them. The routed netlist was not simulated here. An earlier attempt on
the second tree's routed netlist stopped at the script's former one-hour limit without a verdict, which the script
now reports as a failure of its own.
