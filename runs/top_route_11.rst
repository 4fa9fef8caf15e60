Top of the current RTL: fourth ECO stage, the core reset's clock one stage earlier and a clock leaf halved
==========================================================================================================

This run continues the layout of ``runs/top_route_10.rst`` (RTL of e7c88df, the tile of ``runs/signoff_full_3.rst``)
from its third ECO stage (11_eco) to a fourth (12_eco), now the Makefile's final stage, with the flow of 3dba5d8
(``flow/lib/clock_plan.tcl``, ``flow/lib/clock_eco.tcl``). The stages up to 11_eco were not run again: their
inputs' content is unchanged, and the build outputs were restamped.

Causes
------

Sign-off of 11_eco left two misses.

The AXI ready outputs (``s_axi_arready``, ``awready``, ``wready``) missed setup by 5.9 ps at SS. They are launched by
the core reset's register ``u_core_reset.rst`` through an AND3 and two buffers, and budgeted to aclk's mean arrival.
The register sits at the end of a leaf of nine BUFx4 clock delay stages (``clock_leaf0_0_delay0`` to ``delay8``, about
25.6 ps each at slow), 515.6 ps after the clock's edge at slow. In a scratch session on 11_eco with the slow corner
alone, moving its clock pin onto the input net of the last stage gave the outputs +24.0 ps (-4.4 to +19.6 ps in the
flow), and left the register's own inputs 598.8 ps of setup; at the fast corner alone the hold of the paths it
launches fell by 12.7 ps, to -3.4 ps at ``u_grant.slot_q[19]/SI`` (a scan input, which the flow leaves free), which
the ECO's hold repair mends.

The clock slew at TT read 63.3 ps against 60 on eight registers of the result collector's tag 8
(``u_collect.g_tag[8].g_place.place[2]`` and seven others). Their leaf buffer ``clkbuf_2_1_0_u_collect.g_tag[8].clk_stage``
(BUFx12f) stood at (59.3, 151.2) and the registers at x = 98 to 103 um, 43 um away; the net's extracted wire has
13.3 fF and 2.6 kilohm (one segment of 1.07 kilohm), so the slew grew from 13.4 ps at the driver to 63 ps at the
registers. It is the only clock net over 55 ps at TT. The wire's slew grows with the square of its length, so the
buffer goes halfway to its registers, with the tree's dummy load on the same net (``clkload414``).

Fourth ECO (12_eco)
-------------------

``flow/lib/clock_plan.tcl`` plans both moves, each with one corner alone loaded, and ``flow/lib/hold_eco.tcl`` replays
them, repairs slew and hold as the third ECO did, and marks the changed nets for the route. The commands it wrote
(``reports/12_eco_clock.tcl``):

.. code-block:: text

   retap {u_core_reset.rst$_DFF_P_} CLK clock_leaf0_0_delay7_clk
   move {clkbuf_2_1_0_u_collect.g_tag\[8\].clk_stage} 80.394 153.510
   move clkload414 80.394 153.510

.. code-block:: text

   clock_plan.tcl (slow alone)
     [INFO FLW-0111] outputs at slow: worst setup -4.4 ps, target 15.0 ps
     [INFO FLW-0113] u_core_reset.rst$_DFF_P_/CLK onto clock_leaf0_0_delay7_clk: s_axi_arready -4.4 -> 19.6 ps,
                     its inputs 598.8 ps at slow: kept
     [INFO FLW-0119] req_ready: 7.1 ps from the input req_data[422], no register to move
     [INFO FLW-0114] 1 clock pins moved up; outputs at slow: worst setup 7.1 ps
   clock_plan.tcl (typical alone)
     [INFO FLW-0116] clock pins at typical: worst slew 63.3 ps; 1 drivers over 55.0 ps
     [INFO FLW-0117] clkbuf_2_1_0_u_collect.g_tag\[8\].clk_stage: 8 clock pins over the target, worst
                     u_collect.g_tag[8].g_place.place[2]$_DFF_P_/CLK at 63.3 ps; 8 loads; from (59.29, 151.20)
                     to (80.39, 153.51)
   hold_eco.tcl (both corners)
     [INFO FLW-0070] after 3 clock pins and clock buffers moved: setup -159.2 ps at slow, hold -3.7 ps at fast
     [INFO RSZ-0034] Found 2 slew violations.
     [INFO FLW-0071] round 0: 264 buffers; hold -14.3 ps at fast ... round 4: 0 buffers; hold 10.0 ps at fast
     [INFO FLW-0072] 274 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
     [INFO FLW-0074] 274 new cells and 0 resized; 817 nets to route again

The ECO session reads both corners, and its figures are the flow's two-corner readings (aclk's latency mixes the
corners there); the hold repair puts buffers where that reading is under 10 ps. With the fast corner alone and scan_en
free, 11_eco had 91 endpoints under 10 ps (70 in clk, 20 from clk into aclk, most of them scan enables of aclk's
registers, which no sign-off mode times).

A command that names a cell or a net the database does not hold, or an unknown command, stops the replay: seen on
a file naming ``no_such_register`` and on one with a ``shift`` command, in a scratch session.

The ECO's legaliser placed the leaf buffer at (80.4, 144.5) and its dummy load beside it. The route of the changed
nets (``flow/lib/eco_route.tcl``, twelve threads) ended at 0 violations in seven passes:

.. code-block:: text

   violations after each pass   2140  647  571  4  1  1  0
   [INFO FLW-0070] after the ECO, extracted: setup -158.5 ps at slow, hold 0.7 ps at fast   (two-corner reading)
   [INFO FLW-0097] The ECO's route left 0 violations.

The first run of this route (make, 13:14 to 14:26) ended at 0 violations too, but its session then stopped at its
last lines with a Tcl error: ``flow/lib/eco_route.tcl`` had been edited while the session ran (6874bdf), and OpenROAD
read the changed file there. make deleted 12_eco.odb. The edit was backed out (ccf2927), and the recipe's last two
commands (the route and ``eco_reroute.tcl``) were run again, with make's variables, from the ECO session's
12_eco_placed.odb; they gave the same result (0 violations, a SPEF of the same size, 141,582,488 bytes). The build
outputs were then restamped, and make built the GDS and the hand-off views from 12_eco.

Readings of 12_eco with one corner alone loaded (a scratch session of the flow, functional mode, scan_en at 0,
12_eco's extracted parasitics):

.. code-block:: text

   slow      AXI ready outputs +18.8 (arready), +20.0 (awready), +24.5 ps (wready); worst setup +7.1 ps
             (req_data[422] to req_ready); setup into the reset's register 599.2 ps
   fast      worst hold +2.6 ps; paths from the reset's register: +15.5 ps at u_grant.slot_q[19]/SI, +19.0 ps and
             more at the AXI ready outputs
   typical   no register clock pin over 55 ps; u_collect.g_tag[8].g_place.place[2]/CLK 29.3 ps (63.3 on 11_eco)

The project's own checks on 12_eco:

.. code-block:: text

   scripts/reset_fall.tcl (CHECK_STAGE=12_eco, extracted parasitics)
     rst_n     fall to req_ready      212.6 ps, at most 380: pass
     rst_n     fall to res_valid      248.6 ps, at most 380: pass
     rst_n     fall to fill_ready     237.8 ps, at most 330: pass
     axi_rst_n fall to s_axi_awready  206.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_wready   201.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_arready  208.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_bvalid   209.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_rvalid   210.0 ps, at most 344: pass
   scripts/clone_list.tcl on 12_eco.v: 22 clones, PASS
   scripts/slvt_share.tcl on 12_eco.odb: SLVT 1314 of 53191 standard cells, 2.5%, PASS
   scripts/check_floorplan.tcl on 12_eco.odb: FAIL only on the starting utilization, 7.6% against 52%
     (15.4% now with taps and repair)

The top's scan shift simulation of 11_eco (``scripts/scan_shift.sh doilyn_rtu 11_eco``, started 12:12, ended 14:27)
passed: 16 chains of 6,181 to 6,182 flops, 98,900 in all, shifted 6,694 cycles. That of 12_eco (``scripts/scan_shift.sh doilyn_rtu
12_eco``, started 15:32 beside the sign-off, ended 17:09) passed in the same way: ``scan_shift: PASS``, 16 chains
shifted 6,694 cycles.

.. image:: top_route_11.png

The picture is 12_eco, the final stage.

Top sign-off of 12_eco
----------------------

``signoff run signoff/doilyn_rtu.toml -j 12 --record --out build/signoff/doilyn_rtu`` at ccf2927, on 12_eco and the
GDS streamed from it, started at 15:49 and took 55 minutes (3,306 s to the routing check). The pending rows of the
slack, the clock slew and the record had been taken out of ``signoff/pending`` before it, since the readings above
meet the first two. A first start of the same run without ``--record``, and a second with those rows still listed,
were stopped in their first minutes. Lines from its output:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench (15 of 15), crossings, coverage, gatesim (24 of 24), rtl,
         mutants, placement, power, parasitics, electrical (13 of 13), slack (42 of 42), corners, lvs, exceptions,
         clocks (13 of 13), constrained, sdc, grid, ir, macros, drc, routing, levels, goals
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doilyn_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its items (``report.json``):

.. code-block:: text

   output_setup/func/SS   +7.1 ps    req_data[422] to req_ready        (TT +38.9, FF +55.6)
   setup/func/SS         +19.6 ps    u_broadcast.axis_y_c2[1] to u_broadcast.g_lane[3].lane[142]
   hold/func/SS           +8.5 ps    u_collect.g_tag[8].g_place.place[7] to u_collect.g_tag[9].g_place.place[7]
   hold/func/FF           +2.6 ps    the same path                     (TT +7.4)
   output_hold/func/FF   +20.2 ps    u_core_reset.rst to s_axi_wready
   slew/func/TT          45.9 ps     at most 60, u_fill.g_slot[0].link_q[34]/CLK; 0 of 7800 pins over
   port_skew/func/SS/clk 43.9 ps     at most 46.85, u_core_reset.rst/CLK at 459.6 ps, mean 503.4 ps
   port_skew/func/FF/clk 33.4 ps     at most 46.85
   ir drop               VDD 1.81%, VSS 1.68% (at most 2%)
   power                 185.9 mW (workload run, TT)
   routing               0 violations, 0 shorts, 0 of 55,328 signal nets open

The AXI ready outputs no longer set the worst output slack; the worst is the input-to-output path from ``req_data``
to ``req_ready`` (+7.1 ps at SS). The reset's register, now one stage earlier, sets the worst port skew at SS
(43.9 ps against 46.85), so a second stage up its chain would break that limit. ``--record`` wrote the run's
figures to ``runs/signoff.csv`` (setup +7.1 ps, hold +2.6 ps, cell area 7695.2 um2, power 185.87 mW, wire
1.757e6 um, 8 exceptions with 26 endpoints, max_delays_ns 1.76), replacing figures of an earlier top of the RTL
before f53fb77 (setup -428.4 ps, hold -95.4 ps).

A second run without ``--record`` (``signoff run signoff/doilyn_rtu.toml -j 12 --out
build/signoff/doilyn_rtu_confirm``, at ccf2927, 16:49 to 17:45, beside the flat timing) compared those figures:

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS doilyn_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing (``scripts/flat_timing.sh`` on both levels' sign-off netlists and parasitics, two threads):

.. code-block:: text

   FIGURE setup_wns_slow              -17.1 ps  >= 0.0    FAIL at u_tile_0_3/lane1_s0[19]$_DFF_P_/D
   FIGURE setup_tns_slow              -55.7 ps
   FIGURE hold_wns_slow                 8.5 ps  >= 0.0    PASS at u_collect.g_tag[9].g_place.place[7]$_DFF_P_/D
   FIGURE clock_insertion_slow        622.3 ps  <= 595.0  FAIL at u_collect.uv_q[17]$_DFF_P_/CLK
   FIGURE clock_skew_slow             130.6 ps  <= 100.0  FAIL earliest at u_core_reset.rst$_DFF_P_/CLK
   FIGURE setup_wns_fast               55.6 ps  >= 0.0    PASS at req_ready
   FIGURE hold_wns_fast                 2.6 ps  >= 0.0    PASS at u_collect.g_tag[9].g_place.place[7]$_DFF_P_/D
   FIGURE clock_insertion_fast        415.0 ps  <= 595.0  PASS at u_tile_2_1/g_adder[3].adder.valid_s1$_SDFF_PP0_/CLK
   FIGURE clock_skew_fast             111.6 ps  <= 100.0  FAIL earliest at u_core_reset.rst$_DFF_P_/CLK
   flat_timing: FAIL

The reset's register was already the earliest clock pin on 11_eco (skew 97.7 ps at fast, 126.4 ps at slow). The
fourth ECO moved it one stage earlier, and that took the fast corner's skew over the 100 ps limit. The ECO chose
sign-off's output setup over the flat skew. The plan does not guard the skew window: the register lay under its
early edge already (``skew_min_fast``). Insertion and setup at slow are as on 11_eco (621.5 ps and -17.5 ps
there).

A way out of both that was not tried: speed up the ready outputs' data path instead. From the register's QN
through a BUFx12f of fanout 5, 18.5 ps of wire, an AND3x1, a BUFx6f of fanout 3 and the port's buffer, it takes
171 ps at slow. The register would then go back to its old tap, and the AND3 would drive the output buffer directly.

