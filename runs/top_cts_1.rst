Top placement and clock tree, third run
=======================================

The third run of ``doilyn_rtu`` (RTL and tile views as in ``runs/top_place_2.rst``) found the cause of the M6
overflow, placed without blockages, and built the first designed clock tree. Runs were made in scratch build
folders with six threads. The flow files of this record are those of the commit that adds it.

M6 over the tiles
-----------------

The global router halves the capacity of the layer directly above a macro's obstruction. The tile abstract
(``write_abstract_lef -bloat_occupied_layers``) obstructs all of M5, so M6 over the array kept 4 of 9 tracks a
gcell, and 3 after the 0.25 adjustment. A reduced global route of the 3,090 nets that cross column 0 showed it:

.. list-table::
   :header-rows: 1

   * - Tile abstract
     - M6 resources
   * - M5 obstruction as written
     - 3.51 M
   * - M5 obstruction removed
     - 5.47 M
   * - M5 closed by a routing obstruction of the top instead
     - 5.47 M

The power via stacks leave 198 patches of 0.12 x 0.12 um on M6 a tile, and removing them changed nothing. The top
now reads a run-time copy of the tile LEF whose M5 obstruction covers only a 1.08 um strip along the pin edge, and
the floorplan closes M5 over the rest of each tile with a routing obstruction of the top. M6 capacity in the full
flow rose from 2.58 M to 3.94 M, and the nets across the cut east of column 0 fell from 2,987 to 2,245.

Placement
---------

.. image:: top_cts_1.png
   :width: 450

With hard blockages outside the strips at 52% (4,090 um2 on 7,867 um2), global placement did not converge with or
without timing and routability: overflow fell to 0.49 near iteration 250, then wirelength rose about eight times
and overflow came back to 0.88 to 0.96. The floorplan now keeps every row, and the starting utilization is 7.5%
(4,090 um2 on about 54,400 um2), against the specification's 52%. Repeaters from ``repair_design`` are legalized
at once with a reach of 64 um, since a repeater in the middle of a tile lies about 57 um from the nearest rows.

.. code-block:: text

   stage 5_detail_place, 51510 cells
   setup at slow: wns -28.0 ps, tns -79.4 ps
   hold: worst slack -26.3 ps
   setup at slow after global route: wns -32.9 ps, tns -92.5 ps

Global route with an ideal clock had no overflow on M2 to M7 (M6 at 17.7%). The worst paths run from the core
reset register to the AXI ready outputs.

Clock tree
----------

``flow/doilyn_rtu/clock.tcl`` takes the tiles and SRAMs off the clock net, lets the tree builder make the register
tree, places a 16-buffer SLVT trunk from the pin up the west channel with a branch along each row's south channel
to pairs of tile clock pins, hangs each SRAM on the nearest ungated leaf net, and adds a delay line of BUFx4 on
whichever side is early. The tile pins arrive within 3.3 ps of each other.

.. code-block:: text

   [INFO FLW-0032] Tile clock pins at 340.4 ps, their flops at 582.9 ps, registers at 795.2 ps.
   [INFO FLW-0033] Delay line of 8 buffers ahead of the tile tree: tile clock pins at 542.0 ps, registers at 786.0 ps.
   [INFO FLW-0034] Register arrivals: first 612.9, tenth percentile 726.1, ninetieth 833.4, last 978.0 ps.
   stage 6_cts, 68401 cells
   setup at slow: wns -312.2 ps, tns -66083.5 ps
   hold: worst slack -488.1 ps

The register tree is the fault. Its root buffer stands far from the pin, and the feed to it took three wire
repeaters (345 ps to the root). The builder treats the 102 clock gates as macros on a tree of their own and pads
the branches with chains of delay buffers (156 of them; the chain of 48 ahead of the AXI clock gate was taken out
again), and some gated leaf nets run out to registers that placement put in the channels of the array. Hold repair
then added 14,904 buffers and stopped short (RSZ-0064).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
   * - Clock insertion, slow corner
     - 595 ps
     - about 830 to 980 ps
   * - Register skew, slow corner
     - 100 ps
     - 107 ps from the tenth to the ninetieth percentile, 365 ps end to end
   * - Setup after global route, no repair
     - met
     - -476.4 ps
   * - Hold after global route
     - met
     - -312.0 ps
   * - Global route overflow
     - 0
     - 0 on every layer (M6 18.4%, M7 14.0%)

Open
----

- A register tree rooted beside the top region with a strong feed from the pin, the clock gates balanced against
  measured arrivals, and the top's registers kept out of the array's channels.
- The tile views here come from the tile's placement; the routed tile's views replace them.
- The starting utilization of 52% is not met.
