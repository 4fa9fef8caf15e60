Top with the fill stage and split clock leaves, to the detailed route
=====================================================================

We rebuilt the top from its RTL with the fill stage, the gate copies and the leaf split merged (b78443e) and the
extra M5 straps on the outer sides of the SRAM columns only (3d9c41f), at twelve threads, with the tile of
``runs/signoff_full_1.rst``. The run answers the detailed route that did not converge in that full run and takes the
changes of ``runs/top_cts_4.rst`` past the tree stage.

.. image:: top_route_4.png
   :width: 600

The picture is the global-routed top drawn by ``flow/lib/picture.py``.

Tree stage and global route
---------------------------

.. code-block:: text

   [INFO FLW-0090] M5 strap pairs on the outer sides of the SRAMs: 3 of 3.
   [INFO FLW-0037] Moved 58 clock gates and registers in the array onto 8 trunk taps, 21 of the gates copies.
   [INFO FLW-0042] Leaves over 40 um split by 20 um squares: 74.
   [INFO FLW-0034] Register arrivals: first 569.0, tenth percentile 572.4, mean 580.3, ninetieth 589.1, last 596.5 ps.
   [INFO RSZ-0032] Inserted 12371 hold buffers.                          (legalised in the default window)
   [INFO FLW-0062] hold to aclk at fast, before repair: -20.9 ps         (after: 10.1 ps)
   [INFO FLW-0084] hold from 107 listed ports at fast under doilyn_rtu.shift.sdc, before repair: 3.3 ps   (after: 10.9 ps)
   stage 6_cts, 69505 cells              setup at slow: wns -199.2 ps   hold: worst slack 10.0 ps
   global route: 0 overflow, 18.1% of the resources used, 1,770,109 um
   stage 7_global_route, 69707 cells     setup at slow: wns -186.4 ps   hold: worst slack -42.6 ps
     -186.4  u_core_reset.rst$_DFF_P_/QN          s_axi_arready        (AXI ready outputs, both corners in one session)
      -54.4  u_broadcast.axis_x_c2[0]$_DFF_P_/QN  u_broadcast.g_lane[2].lane[2]$_DFF_P_/D
      -47.5  u_broadcast.bc_ray[90]$_DFF_P_/QN    u_tile_2_3/bc_ray[90]

At the tree stage no register clock pin is over 50 ps at the slow corner (worst 39.8 ps; 54 pins and 310 ps in the
full run), measured by the scratch script of ``runs/top_cts_4.rst``. The fill port's enables no longer bind, but its
completion path does at the tree stage: -98.4 ps from ``fill_addr[0]`` to ``u_fill.wait_q[1]``, through two hold
buffers (BUFx2, 156 ps) that the tree stage's repair put on the port's net ahead of its fanout, for the hold of the
fill stage's registers. The global route's setup repair left only the AXI ready outputs below -54.4 ps; the hold
figure there is the flow's estimate, which the route stage does not repair (``route_hold_repair`` 0).

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Full run (``runs/signoff_full_1.rst``)
     - This run
   * - Hold buffers at the tree stage
     - 13,641 (wider legalisation window)
     - 12,371
   * - Register arrivals, tree stage
     - 570.1 to 617.9 ps
     - 569.0 to 596.5 ps
   * - Worst setup at global route, AXI ready outputs aside
     - -141.7 ps (collect), -134.7 ps into a fill beat gate
     - -54.4 ps (broadcast lane)
   * - Global route wire
     - 1,812,804 um
     - 1,770,109 um

Detailed route
--------------

Twelve threads, 63.7 minutes, peak 30.1 GB; the route converged (the full run's stopped at 1,772 after six passes):

.. code-block:: text

   violations after each pass: 17843 2889 1892 110 41 11 2 2 0
   Total wire length = 1657480 um.   [INFO ANT-0002] Found 0 net violations.
   setup at slow: wns -166.7 ps (AXI ready outputs, both corners in one session); next 20.3 ps, req_data[422] to req_ready
   hold: worst slack -78.9 ps (flow, both corners)

Sign-off of the detailed route
------------------------------

``make signoff`` (commit 863136f) ran on the build folder that held this run's stages and the tile of
``runs/signoff_full_1.rst``, so it streamed the GDS (a minute) and ran the steps; it did not rebuild from an
empty folder. ``signoff run signoff/doilyn_rtu.toml -j 12`` on 8_detail_route took 64 minutes:

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical, record
   fail setup/func/SS: -0.043502 ns, u_broadcast.bc_ray[77]$_DFF_P_/QN to u_tile_2_3/bc_ray[77]; 4 of 23210 endpoints miss
   fail hold/func/FF: -0.061365 ns, u_collect.g_tag[12].g_place.place[11]$_DFF_P_/QN to u_collect.g_tag[13].g_place.place[11]$_DFF_P_/D; 272 of 23210 endpoints miss
   fail removal/shift/FF: -0.011867 ns, axi_rst_n to u_axi_reset.meta$_DFF_PN1_/SETN; 2 of 4 endpoints miss
   fail port_skew/func/FF/clk: 0.054005 ns (at most 0.04685), u_collect.first_q[68]$_DFF_P_/CLK at 0.3994, mean 0.3454
   fail slew/func/SS: 80 pins over; worst place25080/A 0.4966 ns (at most 0.32)
   drop/VDD 1.6421 % (at most 2); drop/VSS 1.9876 % (at most 2)     (the ir row in signoff/pending was stale: "remove the row")
   clock slew 40.981 ps at TT (at most 60), 0 of 7795 pins over; latency 537.0 ps at SS
   PASS drc, lvs, routing, macros, grid, power, exceptions, constrained, sdc

Against the third tree's sign-off (``runs/top_route_3.rst``) the setup miss fell from -110.6 to -43.5 ps, the
clock-pin slew from 289 to 41 ps, the drop from 2.21% to 1.99%, and hold from -73.2 to -61.4 ps; the port skew
is on the same collect register. The record items fail because the recorded figures are still the first tree's.

The same ``make signoff`` ran the top's own steps: the clone list passes, SLVT is 0.7% (359 of 49,740 standard
cells), the floorplan check fails on its utilization alone (7.6% against 52%), and the tile's steps and the reset
X-check pass. Flat timing (``scripts/flat_timing.sh``, both levels' sign-off netlists and parasitics):

.. code-block:: text

   FIGURE setup_wns_slow             -175.3 ps  >= 0.0    FAIL at u_tile_2_3/tlo_x_s7[23]$_DFF_P_/SI   (from scan_in[15])
   FIGURE hold_wns_slow               -47.7 ps  >= 0.0    FAIL at u_broadcast.bc_ray[139]$_DFF_P_/D
   FIGURE clock_insertion_slow        694.2 ps  <= 595.0  FAIL at u_tile_0_1/u_s25[5]$_DFF_P_/CLK
   FIGURE clock_skew_slow             155.6 ps  <= 100.0  FAIL earliest at u_collect.res_data[14]$_DFF_P_/CLK
   FIGURE setup_wns_fast               11.4 ps  >= 0.0    PASS
   FIGURE hold_wns_fast               -61.4 ps  >= 0.0    FAIL at u_collect.g_tag[13].g_place.place[11]$_DFF_P_/D
   FIGURE clock_insertion_fast        492.7 ps  <= 595.0  PASS
   FIGURE clock_skew_fast             159.2 ps  <= 100.0  FAIL earliest at u_collect.g_id[18].id[11]$_DFF_P_/CLK

   clock arrivals at slow, ps     earliest  latest
   top (7,801 flops)                 538.7     672.5
   tiles, twelve instances           629.7     694.2      (each tile within 52 ps; the rows now within 13 ps)

The top's scan shift simulation (``scripts/scan_shift.sh`` on the routed netlist) passed: 16 chains of 6,180 to 6,185
flops shifted 6,693 cycles. ``make signoff`` ended with ``signoff: failed or not run: signoff-top flat-timing
floorplan-top stage-report-tile``; its other eleven steps passed, the tile's sign-off among them (SIGNOFF PASS, its
recorded figures matched).

The flat figures take the constraints' late derate (5%) on every arrival. The rows' feeds no longer differ (55 ps on
the third tree). Two causes were read from the reports:

- The trunk's stages of 100 to 123 um took 46 to 57 ps each at SS at sign-off (``clock_trunk`` 51.7, ``clock_row2_relay``
  47.4, ``clock_row2_tiles23`` 57.4 ps), against 19 to 24 ps for its short ones: the routed trunk ran on M4 and M5 at
  the minimum width (read from the routed DEF), not on the wide M6 and M7 of its rule. The tile pins came at
  362 ps at SS, the tree stage's estimate to a picosecond. (Correction, ``runs/top_route_5.rst``: a comparison with
  the same sign-off parasitics read the tile pins at 416 to 428 ps, 60 to 70 ps after the estimate; the 362 ps
  figure does not hold.)
- The flow's own report after the route timed the routed top without wire parasitics: its session extracted the
  SPEF but never read it back (``flow/lib/finish.tcl``), so the "+20.3 ps aside from the AXI ready outputs" of
  the detailed route above is a figure without wires. Sign-off read -43.5 ps on the paths into the far tile.

Both are taken up in the flow after this run (the stage reports read the SPEF back; the top's clock layers).

ECO on the routed database
--------------------------

``make eco`` (flow of 6a232bd, six threads) ran ``flow/lib/hold_eco.tcl`` and then ``flow/lib/eco_route.tcl`` on
8_detail_route. A first attempt extracted the database in the ECO session, which drops the router's patches, and
its route began with 580,047 violations at 10% of the first pass; it was stopped. One before that was stopped by
the machine's memory (32 GB in one session with a tile route beside it). The run that finished:

.. code-block:: text

   [INFO FLW-0070] routed: setup -180.9 ps at slow, hold -66.8 ps at fast          (AXI ready outputs in setup)
   [INFO RSZ-0038] Inserted 785 buffers in 790 nets.                                (repair_design, 58 slew violations, 746 long wires)
   [INFO FLW-0042] round 0: 51 cells swapped
   [INFO FLW-0072] 2029 hold buffers in all; 1 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 2814 new cells and 9 resized; 7068 nets to route again
   route: 12 passes, 1 h 44 min, peak 29.6 GB; 1 violation left (M2 spacing, VDD and clock_row2_tiles01_clk); 0 antenna
   [INFO FLW-0070] after the ECO, extracted: setup -181.3 ps at slow, hold -25.6 ps at fast

``signoff run signoff/doilyn_rtu.toml -j 12`` on 9_eco (72 minutes):

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record
   fail rules/Metal_Spacing/M6: 24, rules/Metal_Spacing/M7: 1 (trunk nets such as clock_row1_relay_clk beside new ECO nets)
   fail setup/func/SS: -0.096477 ns, u_broadcast.bc_ray[208]$_DFF_P_/QN to u_tile_2_3/bc_ray[208]; 13 of 23210 endpoints miss
   fail hold/func/FF: -0.023782 ns, u_broadcast.bc_ray[146]$_DFF_P_/QN to u_tile_1_0/bc_ray[146]; 2 of 23210 endpoints miss
   fail hold/shift/TT: -0.01478 ns, s_axi_wdata[3] to u_axi.w_data[3]$_DFFE_PP_/D; 28 endpoints
   fail removal/shift/FF: -0.010655 ns, axi_rst_n to u_axi_reset.meta$_DFF_PN1_/SETN
   fail port_skew/func/FF/clk: 0.055151 ns (at most 0.04685), u_collect.first_q[68]$_DFF_P_/CLK
   fail slew/func/SS: 60 pins over; worst place21585/A 0.6744 ns (at most 0.32)
   PASS drc, lvs, ir, macros, grid, power, exceptions, constrained, sdc

Against the route before the ECO: functional hold went from 272 endpoints and -61.4 ps to 2 endpoints and
-23.8 ps, and the slew misses from 80 to 60 pins; setup into the far tile went from -43.5 ps on 4 endpoints to
-96.5 ps on 13, hold under the shift constraints from the AXI write data appeared (-14.8 ps at TT), and the route
broke spacing on M6 and M7 beside the trunk's nets, whose double spacing the ECO route did not keep to. The ECO
repairs in a session with both corners loaded, where the AXI ready outputs read -181 ps of setup that sign-off does
not see; its setup guard of 40 ps did not hold the far tile's paths. Flat timing was not run on the ECO's result.
