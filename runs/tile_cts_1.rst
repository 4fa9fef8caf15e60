Tile clock tree, first run
==========================

We ran the tile's clock tree and repair (``flow/lib/cts.tcl``) on the placement of ``runs/tile_place_2.rst``, then
global route with repair (``flow/lib/global_route.tcl``), at commit 91e05d1 with six threads.

.. code-block:: text

   stage 6_cts, 55070 cells
   Design area 7403 um^2 70% utilization.
   setup at slow: wns 1.6 ps, tns 0.0 ps
   hold: worst slack -19.0 ps

   rise -> rise     min     max
   network latency  135.57  inside_s26$_DFF_P_/CLK
                            335.25  g_adder[0].adder.exponent_s1[3]$_DFF_P_/CLK
                    skew    199.68

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (tile_place_2)
     - After the tree and repair
   * - Cells
     - 42,573
     - 55,070
   * - Utilization
     - 60%
     - 70%
   * - Setup WNS, slow corner
     - -3.7 ps (ideal clock)
     - +1.6 ps (propagated)
   * - Hold
     - -9.6 ps (ideal clock)
     - -19.0 ps
   * - Clock latency, slow corner
     - n/a
     - 136 to 335 ps (limit 595)
   * - Clock skew
     - n/a
     - 200 ps (limit 100)

In the global-route step the repair on global-route parasitics reached setup +0.049 ps and hold +15.0 ps (759 hold
endpoints, 9 buffers), but the incremental global route that follows did not finish in 45 minutes and we stopped
it. No detailed route exists.

Diagnosis
---------

- The tree step added about 12,500 cells, most of them hold buffers on the scan paths: the flow frees
  ``scan_en`` so that shift paths get hold repair, and a chain link from one flop's output to the next flop's scan
  input has almost no delay. The utilization rose from 60% to 70%, which is why the incremental route stalled.
- The skew comes from the stage clock gates: each of the 28 tile stages and each unit stage has its own gate, and
  the tree builder balances the gates' inputs, not their sinks.

Next
----

Order the chains so that each link spans a short wire, reduce the hold margin on shift paths, and balance the
gated subtrees (or place the stage gates near their sinks) before the next route.
