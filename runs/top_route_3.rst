Top to GDS on the third tree
============================

This run took the global-routed top of ``runs/top_cts_3.rst`` through detailed routing (flow of 071da87), the hold
ECO on the routed database (``flow/lib/hold_eco.tcl``, flow of 9f50119) and GDS, with the routed tile of
``runs/tile_route_2.rst``, and ran ``signoff run signoff/doilyn_rtu.toml`` and the project's flat timing on it.

Detailed route
--------------

Twelve threads, 60.8 minutes, peak 30.7 GB:

.. code-block:: text

   violations after each pass: 18895 3691 2496 193 20 1 1 0
   Total wire length = 1619829 um.   Total number of vias = 569264.
   [INFO ANT-0002] Found 0 net violations.
   stage 8_detail_route, 1657923 cells (fill included)
   setup at slow: wns -151.4 ps, tns -452.4 ps        (both corners in one session)
   hold: worst slack -72.8 ps
   -151.4  u_core_reset.rst$_DFF_P_/QN   s_axi_arready                        (aclk output)
     29.5  req_data[422]                 req_ready
     93.8  fill_addr[11]                 u_fill.g_node_beat[0].gate.gate/ENA

The route converged with no violations in seven passes; the second tree's route had stopped at 89, all on the
trunk's double-width wires, which this tree no longer has.

Hold ECO (stopped)
------------------

``make eco`` ran ``flow/lib/hold_eco.tcl`` on this routed database with its extracted parasitics (both corners in
one session, hold to and from aclk set aside): every placed cell locked, BUFx2 (RVT) buffers ahead of each input
that missed hold by the 10 ps margin at the fast corner, where its setup slack at the slow corner was 40 ps or more,
one buffer an input a round:

.. code-block:: text

   [INFO FLW-0070] routed: setup -196.5 ps at slow, hold -75.3 ps at fast
   [INFO FLW-0071] round 0: 1237 buffers; hold -63.8 ps at fast, setup -196.5 ps at slow
   [INFO FLW-0071] round 1: 382 buffers; hold -52.7 ps at fast
   ...
   [INFO FLW-0071] round 7: 3 buffers; hold 10.0 ps at fast, setup -196.5 ps at slow
   [INFO FLW-0072] 2113 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps

(The new nets carry no parasitics in that session, so these hold figures are estimates.) Legalisation, the
incremental global route and the detailed route followed. The route reworked far more than the changed nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13403.     (pass 0, 21 minutes)
   [INFO DRT-0199]   Number of violations = 5404.      (pass 1, 20 minutes)
   [ERROR DRT-1231] Pin u_fill.reset_history_q\[23\]$_DFF_P_/SI does not have access point
   Error: hold_eco.tcl, 95 DRT-1231

The pin's net was not among the changed ones; a new buffer beside it probably took its access. The stage has no
retry for this yet (destroying the wires of such nets and routing again), so sign-off ran on the database before
the ECO, and the top's final stage is the detailed route again (``flow/doilyn_rtu/config.mk``).
