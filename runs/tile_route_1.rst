Tile to GDS, first full run
===========================

This run took ``rtu_tile`` from synthesis (the netlist of ``runs/tile_place_2.rst``) through clock tree, routing
and GDS, and ran ``signoff run signoff/rtu_tile.toml`` on it. Floorplan to detailed route ran at ten threads with
the flow of commit c886068; the fill and outputs were written again from the routed database by
``flow/lib/finish.tcl``, and the final stage is the ECO of ``flow/lib/eco.tcl``, both in the commit that adds this
record.

.. image:: tile_route_1.png
   :width: 400

Clock tree and hold
-------------------

The first tree (``runs/tile_cts_1.rst``) took 10,653 hold cells. Most of them sat on scan links between flops of
different branches, where the derates of the unshared clock path and a hold margin of 15 ps left every link short.
The chains are now stitched group by group, one group for each net at the flops' clock pins, and the tile's hold
margin is 6 ps, the loss that flat timing at the top is expected to add.

.. code-block:: text

   [INFO RSZ-0046] Found 1686 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3879 hold buffers.
   stage 6_cts, 48309 cells
   Design area 6910 um^2 66% utilization.
   setup at slow: wns 1.1 ps, tns 0.0 ps
   hold: worst slack 6.0 ps

The tree has 1,094 clock buffers, 39 delay buffers and 713 dummy loads. The stage clock gates sit at 151 to
251 ps and the flops at 283 to 335 ps from the clock port at the slow corner with placement parasitics.

Routing
-------

Global route had no overflow (M2 50.4%, M3 53.3%, M4 30.4%, M5 18.0% used). Repair on its parasitics reached
+0.03 ps and added 61 hold buffers, and the estimate after the incremental route read -3.3 ps on three input
paths that carry hold buffers. Detailed routing took 37 minutes and nine passes to reach no violations (16,612
after the first). The fill step then stopped, since fill was given for one threshold flavour only (DPL-0050), and
the whole run was repeated with fill for each flavour and the routed database saved ahead of fill.

The first sign-off run on that database found 14,550 minimum-area faults on M2 and some 15,000 more on M2 to M4
and in the DRC deck. The database and DEF had been written after ``extract_parasitics``, which drops the router's
patches. They are now written ahead of extraction, and those faults are gone.

Setup on the extracted tile read -17.9 ps at the slow corner (49 endpoints, from the mode selects into adder stage
1). ``repair_timing -sequence vt_swap`` crashed on the database with SPEF loaded, and an ECO with buffers and an
incremental detailed route reported 1.49 million violations in its first pass and was stopped. The ECO that stands
moves the cells of each path within 30 ps of the period one threshold flavour faster, which keeps placement and
wires.

.. code-block:: text

   [INFO FLW-0040] routed: setup -17.9 ps at slow, hold -11.5 ps at fast
   [INFO FLW-0042] round 0: 2957 cells swapped, setup 13.7 ps at slow
   [INFO FLW-0042] round 1: 136 cells swapped, setup 30.2 ps at slow

Sign-off
--------

``signoff run signoff/rtu_tile.toml --record`` on ``9_eco.odb`` and ``final.gds`` failed one item, everything
else passing or not applying:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_issue, scan_out[2], scan_out[3]

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Sign-off
   * - Setup slack, slow / typical / fast
     - 0
     - +34.6 / +103.9 / +136.8 ps
   * - Hold slack, fast / typical / slow
     - 0
     - +2.3 / +7.1 / +9.2 ps
   * - Clock latency and skew
     - 595 ps, 100 ps
     - 267 ps, 51 ps
   * - Router and DRC violations
     - 0
     - 0 and 0 (14,160 markers in rules that stock blocks break too)
   * - IR drop
     - 1%
     - 0.16%
   * - Placed cells, utilization
     - 
     - 46,897, 65.7%
   * - Power, workload
     - 
     - 8.4 mW
   * - Lines and branches covered
     - 90%
     - 100% and 100%

Our own scripts on the routed tile: the scan shift passes through the four chains of 1,898 flops, the clone list
finds 34 copies of 19 mode-select registers, SLVT is 5.5% of the cells after the ECO (1.0% before it), and the floorplan check
passes (57.8% at the floorplan, 65.7% with repair). The per-stage slack report fails with a band of 729 ps, since
the delay stages of the box and triangle pipelines carry operands with no logic between them.

Open
----

- The three unbuffered ports. The placement stage now runs ``buffer_ports``; the tile has not been rerun with it.
- The per-stage slack band.
- The ECO that adds cells and reroutes incrementally does not work on this database.
