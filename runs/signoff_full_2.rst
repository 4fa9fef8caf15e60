Second full sign-off run from an empty build folder
===================================================

The machine was replaced, and with it the build folder that held the routed tile, the top up
to its second ECO (10_eco, ``runs/top_route_7.rst``) and the third ECO stage (11_eco), whose route was in progress.
The third ECO therefore has no routed database of its own yet. This run rebuilds both levels with ``make signoff``
from an empty build folder, at commit 01fc6dd (flow of 7dbfa2d with the hold ECO's fix for locked cells; RTL
unchanged since ``runs/top_route_5.rst``). It started at 14:32 UTC
with the default settings: steps side by side (``make -k -j 6``), the tile's flow at eight threads, the top's flow and
sign-off at twelve, the tile's sign-off at three.

The top's synthesis, which reads no view of the tile, was started by hand beside the tile's flow with the command of
its make target (``make -f flow/lib/block.mk BLOCK=doilyn_rtu synth``), so that the step ``top-layout`` found it
built.

Tile
----

Synthesis to GDS and views took 64 minutes at eight threads (14:32 to 15:36), the detailed route 49 of them:

.. code-block:: text

   [INFO FLW-0040] routed: setup -11.6 ps at slow, hold 2.2 ps at fast
   [INFO FLW-0041] after the swap: setup 19.9 ps at slow, hold 2.2 ps at fast
   [INFO FLW-0043] hold round 0: 290 cells swapped, hold 5.9 ps at fast, setup -324.2 ps at slow
   [INFO FLW-0043] hold round 2: 0 cells swapped, hold 6.0 ps at fast, setup -324.2 ps at slow

The setup figure after the hold rounds is the session's own reading after ``replace_cell``, which the top's ECO
sessions also showed to go stale (``flow/lib/greedy_sizing.tcl``); the same stage's report after extraction reads
+19.9 ps, and sign-off reads +25.7 ps.

``signoff run signoff/rtu_tile.toml -j 3`` (step ``signoff-tile``, beside the top's flow): **SIGNOFF PASS rtu_tile: 27
passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults**. The record check passed against
the figures recorded from the tile of ``runs/top_cts_5.rst``, so the rebuild came out within the record's limits
without a new ``--record``:

.. code-block:: text

   setup_slack_ns   0.025674, recorded as 0.025372        hold_slack_ns   0.004006, recorded as 0.004036
   wire_length_um   2.5979e+05, recorded as 2.5972e+05    power_mw        8.6863, recorded as 8.6828
   cell_area_um2    6761.5, recorded as 6761.5            synth_cells     40736, recorded as 40736

Clock latency 218.9 ps and skew 50.6 ps (tile alone), port skew 18.4 ps, IR drop 0.172%. The tile's own steps:

.. code-block:: text

   floorplan-tile     FLOORPLAN CHECK PASSED (rtu_tile)                                      PASS
   slvt-share-tile    SLVT 3879 of 45350 standard cells, 8.6%                                PASS
   clone-list-tile    mode_select 53 flops, 19 originals, 34 clones                          PASS
   scan-shift-tile    PASS: 4 chains shifted 2410 cycles                                     PASS
   stage-report-tile  band 692.3 ps over 34 stages (714.4 ps before)                         FAIL
   reset-xcheck       PASS: 8 control outputs known for 50 cycles                            PASS

Top, first start
----------------

Twelve threads. Floorplan to detailed placement (15:37 to 15:56):

.. code-block:: text

   [INFO FLW-0013] Cells 4090 um2 on about 54443 um2 left for rows, 7.5%.
   [INFO FLW-0093] 8 supply stripes through the tiles' centres.
   [INFO FLW-0002] Stitched 16 scan chains of 486, 487, ... 487 flops.
   stage 5_detail_place, 52286 cells    setup at slow: wns 1.2 ps    hold: worst slack -14.6 ps    HPWL 1,395,872 um

The tree stage (16:06):

.. code-block:: text

   [INFO FLW-0034] Register arrivals: first 533.2, tenth percentile 536.4, mean 544.2, ninetieth 552.4, last 562.5 ps.
   [INFO FLW-0031] u_node_store.link_sram.macro clocked at 581.2 ps from clock_leaf0_513_delay5_clk, the leaf of a register 81.7 um away at 605.9 ps.
   [INFO FLW-0031] u_node_store.g_box\[2\].sram.macro clocked at 598.4 ps from clock_leaf0_513_delay5_clk, the leaf of a register 191.4 um away at 605.9 ps.
   [INFO FLW-0031] u_node_store.g_box\[1\].sram.macro clocked at 582.9 ps from clock_leaf0_513_delay5_clk, the leaf of a register 76.4 um away at 605.9 ps.
   [INFO RSZ-0046] Found 4850 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19636 hold buffers.
   stage 6_cts, 76307 cells             setup at slow: wns -137.7 ps, tns -394.3 ps    hold: worst slack 10.0 ps

The fifth tree's build (``runs/top_route_5.rst``, seven threads) had inserted 9,322 hold buffers. The global route
then ran 30 extra iterations without clearing its overflow, took the non-default rule off a clock net (GRT-0273)
and began 30 more; after 1 h 45 min, at the 20th of those, it was stopped as not converging.

The cause read from the database: the three SRAMs above had been hung, each through a buffer beside the SRAM, on a
register leaf 76 to 191 um away, whose long input wire slowed the leaf itself (605.9 ps at its driver, against 562.5
ps for the latest register before); so they were clocked 40 to 55 ps after the registers that write them instead of
the planned 50 ps before. Hold buffers in line with each SRAM's inputs, counted on the tree stage's database: 702,
758, 1,781 and 611 on the three node-box SRAMs and the link SRAM, 725 on the vertex SRAM, 4,577 in all; and 20,008 of
the 20,108 hold buffers (with those of the aclk and shift-mode sessions) stood in nine 40 um squares west of x = 80
um. A scratch run of the
tree stage without its repair, on the same placement, summed the hold each endpoint needed at fast before repair
(slack short of the 10 ps margin), by kind:

.. code-block:: text

   endpoints                          count    need before (ps)    need after 8a33116 (ps)
   node-box SRAMs 0, 1, 2             784      79,650              13,359
   link SRAM                          137      10,290               4,716
   vertex SRAM                        256      16,655                  10
   u_broadcast registers              716      34,729              34,724
   u_collect registers                2,134    28,698              28,696
   u_fill registers                   375      11,104              11,066
   u_axi registers                    134       6,640               6,640
   u_grant, core reset, others        313       3,086               3,086

8a33116 takes each SRAM's clock from the net of the ungated register tree that best meets the target (the
registers' mean arrival less ``sram_clock_lead``), counting an estimate of the buffer's wire, and puts the buffer
beside that net's nearest pin. In the same scratch run:

.. code-block:: text

   [INFO FLW-0031] u_triangle_store.vertex_sram.macro clocked at 470.4 ps (target 494.2) from clock_gate88_delay4_clk at 429.6 ps, 17.4 um away.
   [INFO FLW-0031] u_node_store.link_sram.macro clocked at 500.3 ps (target 494.2) from clock_gate120_delay1_clk at 430.8 ps, 56.2 um away.
   [INFO FLW-0031] u_node_store.g_box\[2\].sram.macro clocked at 454.4 ps (target 494.2) from clock_gate91_delay1_clk at 395.8 ps, 43.4 um away.
   [INFO FLW-0044] Register arrivals with the SRAMs hung: first 533.2, mean 544.5, last 562.5 ps.

The run was stopped at 18:08, the fix committed, and ``make signoff`` started again at 18:11; it rebuilt the top from
its tree stage and ran the tile's steps once more on the tile built above.

Top, second start
-----------------

The second start ran the tile's steps again on the tile built above, with the same results (SIGNOFF PASS rtu_tile,
27 passed; the stage report fails, the rest pass), and the top from its tree stage:

.. code-block:: text

   [INFO FLW-0034] Register arrivals: first 533.2, tenth percentile 536.4, mean 544.2, ninetieth 552.4, last 562.5 ps.
   [INFO FLW-0031] u_triangle_store.vertex_sram.macro clocked at 470.4 ps (target 494.2) from clock_gate88_delay4_clk at 429.6 ps, 17.4 um away.
   [INFO FLW-0031] u_triangle_store.id_sram.macro clocked at 488.0 ps (target 494.2) from clock_leaf0_237_delay5_clk at 450.1 ps, 10.4 um away.
   [INFO FLW-0031] u_node_store.link_sram.macro clocked at 500.3 ps (target 494.2) from clock_gate120_delay1_clk at 430.8 ps, 56.2 um away.
   [INFO FLW-0031] u_node_store.g_box\[2\].sram.macro clocked at 454.4 ps (target 494.2) from clock_gate91_delay1_clk at 395.8 ps, 43.4 um away.
   [INFO FLW-0031] u_node_store.g_box\[1\].sram.macro clocked at 457.5 ps (target 494.2) from clock_gate90_delay2_clk at 418.8 ps, 12.2 um away.
   [INFO FLW-0031] u_node_store.g_box\[0\].sram.macro clocked at 494.8 ps (target 494.2) from clock_leaf0_237_delay5_clk at 450.1 ps, 21.6 um away.
   [INFO FLW-0044] Register arrivals with the SRAMs hung: first 533.2, mean 544.5, last 562.5 ps.
   [INFO RSZ-0046] Found 4164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10700 hold buffers.                        (first start: 19,636)
   stage 6_cts, 67371 cells     setup at slow: wns -137.7 ps, tns -394.3 ps     hold: worst slack 10.0 ps
   [INFO FLW-0062] hold to aclk at fast, before repair: -48.0 ps       (47 buffers)
   [INFO FLW-0084] hold from 107 listed ports at fast under doilyn_rtu.shift.sdc, before repair: -85.3 ps   (after: 30.4 ps)

Its global route again left overflow after 30 extra iterations (about 70 minutes), took the non-default rule off a
trunk net (``clknet_0_clock_row0_tap1_clk``, GRT-0273) and began 30 more, then another round. A scratch global
route of the same database with three extra iterations (``-allow_congestion``) ended with 190 gcells over capacity,
102 on M6 and 74 on M7, and its congestion report put them in the tile array, at the channels between the tile rows
(y about 1 to 9, 107 to 126 and 245 to 254 um) and at x about 198 um, on broadcast nets, the tiles' reset and scan
nets and nets of the repair's buffers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             3930015        709930           18.06%             4 /  0 / 102
   M7             3952375        536678           13.58%             1 /  4 / 74
   Total         16012817       2773785           17.32%             7 /  5 / 190

The fifth tree's build had cleared its overflow after 17 extra iterations in 20 minutes; since then the flow adds
the M8 stripes through the tiles' centres, with their via stacks down to the tiles' M5 pins, at the power grid stage
(d6d7349), where that build had none until its second ECO. Whether they take the M6 and M7 capacity that the array's
channels lack has not been measured.

The main run's global route did clear its overflow in the third round of 30 extra iterations, about 3 hours after it
began, with the non-default rule taken off two clock nets (``clknet_0_clock_row0_tap1_clk`` and
``clknet_0_u_broadcast.g_lane\[0\].clk_lane``), 1,701,945 um of wire, and setup at -531.5 ps on the routed
estimate (``u_tile_2_3/bc_ray[136]``), hold -34.3 ps:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1701945 um
   [INFO FLW-0010] global route: setup -531.5 ps, hold -34.3 ps

A second scratch route of the tree stage's database, with M6 and M7 at a layer adjustment of 0.15 instead of 0.25
and three extra iterations, ended without overflow in 5 minutes, with 1,633,753 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             4520251        730983           16.17%             0 /  0 /  0
   M7             4545766        568290           12.50%             0 /  0 /  0
   Total         17196444       2676380           15.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1633753 um
   [INFO GRT-0303] Global routing runtime = 00:05:20

The run was stopped in the stage's repair. 9bb2bc2 gives the top's routing stages that adjustment
(``layer_adjustments`` in ``flow/doilyn_rtu/setup.tcl``, applied by ``set_routing_adjustments``); placement keeps
the uniform 0.25, and the tile sets none. Since the change reaches no stage before the top's global route, the build
folder's dates were set after the sources' (each file's order kept) so that make kept the tile and the top's stages
up to the tree, and ``make signoff`` was started a third time at 20:01 UTC.

Third start: the global route with M6 and M7 at 0.15 cleared its overflow after 14 extra iterations (about 19
minutes), with no non-default rule taken off, before the stage's repair:

.. code-block:: text

   M6         Horizontal    5830070       4520251          22.47%          (derated resources)
   M7         Vertical      5863146       4545766          22.47%
   [INFO GRT-0018] Total wirelength: 1718685 um
   [INFO FLW-0010] global route: setup -308.3 ps, hold -71.1 ps
      -308.3  s_axi_awready (output)         (the two-corner reading of aclk's paths, as in earlier builds)
      -202.5  u_tile_2_3/bc_ray[43]          (clk group: the broadcast into the far tiles of row 2)
      -125.6  u_tile_0_3/bc_lane[187]
       -71.1  u_collect.triangle_c35[65]$_DFF_P_/SI   (hold; the stage leaves hold to the tree's repair and the ECO)

The wire came out longer than in the scratch route (1,633,753 um with three iterations at two threads); the cause
was not looked into. The fifth tree's build read -185.1 ps at the AXI ready outputs and -115.0 ps next at this
point (``runs/top_route_5.rst``).

After the stage's repair (287 buffers in 200 nets, 113 cells resized) and its full second route (no overflow, M6
at 16.4% and M7 at 12.2% of their resources), the stage's report:

.. code-block:: text

   stage 7_global_route, 68125 cells
   setup at slow: wns -512.6 ps, tns -13030.4 ps        hold: worst slack -75.1 ps
      u_broadcast.bc_ray[128] to u_tile_2_3/bc_ray[128]: 745.3 ps on the last net, from wire26239 (BUFx16f)
      u_core_reset.rst to s_axi_arready: -186.7 ps
      slew: _26999_/A 726.6 ps, u_broadcast.g_lane[3].lane[268] D 700.7 ps (limit 320)

The cause of the 745 ps net delay was not looked into; the stage warned of routes missing to new pins (EST-0026)
after the repair, which would make the estimate of such nets unreliable. Extracted figures come after the detailed
route.

The detailed route (twelve threads, 20:41 to 21:33 UTC, 62.5 minutes, peak 30.4 GB) converged, violations after
each pass: 17191 2612 1518 45 8 5 5 0 (the fifth tree's build: 15608 2739 1175 48 4 1 1 0). The flow's report of
the routed stage, on its own extraction with both corners loaded:

.. code-block:: text

   stage 8_detail_route     setup at slow: wns -385.9 ps, tns -5552.4 ps     hold: worst slack -56.6 ps
      -385.9  u_broadcast.bc_ray[37] to u_tile_2_3
      -177.6  u_core_reset.rst to s_axi_arready
   [INFO FLW-0096] 0 clock nets get new guides and a new route.           (8_trunk: the trunk kept to its channels)

The first ECO's session (``hold_eco.tcl`` on 8_trunk, 21:35 to 21:40):

.. code-block:: text

   [INFO FLW-0070] routed: setup -385.9 ps at slow, hold -56.6 ps at fast
   [INFO RSZ-0038] Inserted 839 buffers in 876 nets.                      (88 slew violations)
   [INFO FLW-0070] after repair_design: setup -262.5 ps at slow, hold -56.6 ps at fast
   [INFO FLW-0070] after the threshold swaps: setup -177.6 ps at slow, hold -56.6 ps at fast    (255 cells)
   [INFO RSZ-0051] Resized 1316 instances: 1316 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0071] round 6: 0 buffers; hold -18.9 ps at fast, setup -177.6 ps at slow
   [INFO FLW-0072] 2059 hold buffers in all; 12 inputs left short of hold where setup had less than 40 ps

Its route of the changed nets was running when this record was last brought up to date (22:00 UTC), with the second
and third ECO stages, the GDS, the top's sign-off, flat timing and the top's own checks still to come. Whatever the
run reaches after that stays in the build folder until a later record. The tile's steps of the third start ended as in the
first (SIGNOFF PASS rtu_tile, 27 passed; stage report FAIL, the rest PASS).
