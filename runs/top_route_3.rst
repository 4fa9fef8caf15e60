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

Flat timing
-----------

``bash scripts/flat_timing.sh`` (four threads) read this run's sign-off netlist and parasitics (the database before
the ECO) and the tile's (``runs/tile_route_2.rst``) for all twelve instances:

.. code-block:: text

   flat_timing slow: 612167 instances, 12 tiles linked
   FIGURE setup_wns_slow             -168.6 ps  >= 0.0    FAIL at u_fill.g_triangle_beat[1].gate.gate/ENA
   FIGURE hold_wns_slow               -37.8 ps  >= 0.0    FAIL at u_collect.first_q[182]$_DFF_P_/D
   FIGURE clock_insertion_slow        729.3 ps  <= 595.0  FAIL at u_collect.uv_q[41]$_DFF_P_/CLK
   FIGURE clock_skew_slow             172.7 ps  <= 100.0  FAIL earliest at u_broadcast.ray_c2[75]$_DFF_P_/CLK
   FIGURE setup_wns_fast               -2.5 ps  >= 0.0    FAIL at u_fill.g_triangle_beat[1].gate.gate/ENA
   FIGURE hold_wns_fast               -73.2 ps  >= 0.0    FAIL at u_collect.first_q[231]$_DFF_P_/D
   FIGURE clock_insertion_fast        516.6 ps  <= 595.0  PASS at u_collect.uv_q[41]$_DFF_P_/CLK
   FIGURE clock_skew_fast             159.7 ps  <= 100.0  FAIL earliest at u_fill.g_node_beat[3].beat_q[58]$_DFF_P_/CLK

   clock arrivals, ps        slow: earliest  latest     fast: earliest  latest
   top (7,857 flops)               556.7     729.3            357.0     516.6
   u_tile_0_0 .. u_tile_0_3        629.6     684.4            444.4     484.4
   u_tile_1_0 .. u_tile_1_3        601.6     660.6            414.3     457.8
   u_tile_2_0 .. u_tile_2_3        653.3     711.1            467.1     508.0

Against the second tree (``runs/top_route_2.rst``): the tiles of a row now lie within 7 ps of each other (up to
23 ps before), the latest tile flop moved from 734.9 to 711.1 ps and the skew from 217.6 to 172.7 ps at the slow
corner. Three causes remain, read from these arrivals: the rows' feeds differ by about 55 ps (row 1 earliest, row 2
latest); the tree stage's estimate, with every clock wire at the RC of M7, put the registers at 575 to 621 ps and
the tiles' flops at about 594 ps, while flat they come 557 to 729 ps and 602 to 711 ps; and the top's own
registers spread over 173 ps, the collect registers latest. Hold at the fast corner misses by 73 ps inside the
collect unit, between its registers.

Sign-off
--------

``signoff run signoff/doilyn_rtu.toml -j 12`` ran on the routed database before the ECO (8_detail_route) and its
GDS in 69 minutes:

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 23 passed; failed: routing, drc; open: ir, slack, clocks, electrical, record
   FAIL  routing   only because its pending row is no longer needed (removed since): 0 router violations
   FAIL  drc       only because its pending row is no longer needed (removed since): 0 markers in judged rules
   PASS  lvs, macros, structure, equiv, grid, power, parasitics, corners, exceptions, sdc, constrained, ...
   fail setup/func/SS: -0.11061 ns, fill_addr[1] to u_fill.g_triangle_beat[1].gate.gate/ENA; 125 of 23317 endpoints miss
   fail output_setup/func/SS: -0.006132 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_wready; 3 of 333 endpoints miss
   fail hold/func/FF: -0.073194 ns, u_collect.g_row[31].row[2]$_DFF_P_/QN to u_collect.first_q[231]$_DFF_P_/D; 361 endpoints
   fail removal/shift/FF: -0.009065 ns, axi_rst_n to u_axi_reset.meta$_DFF_PN1_/SETN   (func mode passes)
   fail slew/func/SS: 71 pins over; worst place21398/A 0.4748 ns (at most 0.32)
   fail slew/func/TT: 288.96 ps (at most 60), u_collect.g_tag[13].g_place.place[6]$_DFF_P_/CLK; 78 of 7851 pins over
   fail port_skew/func/FF/clk: 0.056873 ns (at most 0.04685), u_collect.first_q[122]$_DFF_P_/CLK; 1 of 1930 over
   fail drop/VDD: 2.2076 % (at most 2), 15.5 mV at clock_register_feed2 (128.25, 160.65)
   fail drop/VSS: 2.1789 % (at most 2), 15.3 mV at clkbuf_3_6__f_clock_register_feed2_clk_regs (59.724, 211.14)
   figures: clock_latency_ns 0.5577, clock_skew_ns 0.1643, port_skew_ns 0.0571, clock_slew_ps 289.0,
            setup_slack_ns -0.1106, hold_slack_ns -0.0732, ir_drop_pct 2.208, drc_violations 0, power_mw 178.43

Against the second tree: routing and DRC are clean (89 router violations and 169 markers before), the removal at
``axi_rst_n`` passes in the functional mode (-22.1 ps before; the shift mode, which the fast-corner session did
not read, misses by 9 ps), the hold misses at the tiles' inputs are gone (the worst now lies between collect
registers), and the latency is 557.7 ps (531.7 before). Setup (fill enables), skew (139.2 to 164.3 ps), the
collect registers' clock slew (144 to 289 ps), the drop (2.10 to 2.21%) and the data slew are not met; the port
skew now misses on one collect register. The collect unit's clock gates and their copies carry most of the
remaining clock and hold misses, which is where the next tree has to look.

Project checks on the routed top
--------------------------------

.. code-block:: text

   CLONE_INPUT=build/flow/doilyn_rtu/8_detail_route.v sta -no_init -exit scripts/clone_list.tcl
   broadcast_kind 12 flops, 1 original, 11 clones; tile_reset 12, 1, 11       clone_list: PASS
   CHECK_DB=build/flow/doilyn_rtu/8_detail_route.odb openroad -exit -no_init scripts/slvt_share.tcl
   SLVT 763 of 48392 standard cells, 1.6%                                       PASS

Scan shift on the routed netlist
--------------------------------

``SCAN_TIMEOUT=10800 bash scripts/scan_shift.sh doilyn_rtu 8_detail_route`` on this run's routed database (before
the ECO), with the routed tile's netlist in all twelve instances:

.. code-block:: text

   16 chains hold all 98951 scan flops
   shifting 16 chains of doilyn_rtu (8_detail_route) for 6697 cycles
   PASS: 16 chains shifted 6697 cycles
   scan_shift: PASS
