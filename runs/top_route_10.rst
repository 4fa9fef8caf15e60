Top of the current RTL: second and third ECO stages, aclk later for the AXI ready outputs
=========================================================================================

This run continues the layout of ``runs/top_route_9.rst`` (RTL of e7c88df, the tile of ``runs/signoff_full_3.rst``)
from its first ECO stage (9_eco) through the second (10_eco) and third (11_eco), the Makefile's final stage.
``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 gds handoff`` at 161fd7d built 10_eco; the chain was
then stopped and went on from 10_eco with the flow of 0d5e31d and a15cdf7 (the build outputs restamped, since that
change acts in the third ECO only).

AXI ready outputs
-----------------

Sign-off of 9_eco read the three AXI ready outputs at -53.8 ps at SS, from the core reset's register
(``u_core_reset.rst``) through an AND3 to ``s_axi_arready``, ``awready`` and ``wready``. The cells on the path are
already SLVT, and the second ECO's sizing at the slow corner alone left the paths at -51.7 ps. The outputs' budget
follows aclk's mean arrival (``at_mean_arrival aclk`` in the SDC), and aclk's registers arrived 58 ps before the
reset's register, which sits 32 ps after the core clock's mean on its own leaf of nine delay stages. A stage ahead of
aclk's clock gate moves every aclk register, and so the outputs' budget, later.

In scratch sessions on 9_eco (slow corner alone), OpenSTA kept a generated clock's latency after a netlist edit (no
figure moved after three stages) and updated it once the constraints were read again. Each BUFx4 stage then gave
the outputs 20 to 23 ps, and took as much from the paths that aclk launches into the core clock (79.4 ps before any
stage, into ``u_axi.u_counters.g_counter[3].value[31]``) and from hold into aclk's registers (31.6 ps at fast, the
``u_axi.rdata`` inputs fed by the counters):

.. code-block:: text

   stages   outputs at slow   aclk to clk setup   clk to aclk hold at fast   aclk registers at slow
   0        -51.7             79.4                31.6                       504.4 to 524.7
   1        -31.5             54.6                17.4                       529.2 to 549.6
   2         -8.9             29.2                 2.7                       554.6 to 574.9
   3        +13.7              3.9                 -                         579.9 to 600.3

(The flow reads scan_en free, and its hold paths to the scan enables of aclk's registers read as hold between the
clocks; neither sign-off mode times them, since functional mode holds scan_en at 0 and shift at 1, so the check
holds it at 0.) The third ECO now does this by measurement (0d5e31d, ``flow/lib/trim_eco.tcl``): at slow, stages
go ahead of each generated clock's gate while its outputs miss 10 ps, kept only while aclk's launch paths into clk
keep 15 ps and its latest register stays before 580 ps (``skew_max_slow``); at fast, register inputs between the
clocks under 10 ps of hold get a BUFx2 each; the ECO session replays both.

Second ECO (10_eco)
-------------------

.. code-block:: text

   eco_sizing.tcl (slow alone)
     [INFO FLW-0080] before sizing: setup -96.2 ps at slow, 14 endpoints under 0
     [INFO FLW-0042] round 0: 742 cells swapped, setup -51.7 ps at slow
     [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
     [INFO FLW-0080] after upsizing: setup -51.7 ps at slow, 3 endpoints under 0     (the AXI ready outputs)
   skew_plan.tcl (fast alone)
     [INFO FLW-0084] 547 clock stages; the top's registers arrive at 313.1 to 400.2 ps at fast, 77 under 322.0
   hold_eco.tcl (both corners)
     [INFO RSZ-0034] Found 41 slew violations.   [INFO RSZ-0038] Inserted 121 buffers in 120 nets.
     [INFO FLW-0071] round 0: 1464 buffers; hold -22.0 ps at fast ... round 5: 0 buffers; hold 10.0 ps at fast
     [INFO FLW-0074] 2832 new cells and 11 resized; 7048 nets to route again

The sizing at slow took the broadcast paths into tiles 2_2 and 2_3 out of the misses (threshold swaps of 742 cells);
what stayed were the three AXI ready outputs. The ECO's route stopped with DRT-1231 in its third pass (violations
12,674 and 1,832 after the first two), on ``u_collect.g_row[3].row[2]$_DFF_P_/D``, a cell that the ECO had not
changed; the cell moved 1.08 um and the stage was routed in a new session (``flow/lib/eco_reroute.tcl``), which ran
its twelve passes in 86 minutes and ended at 8 violations (shorts on M2 and M3, one spacing on M3, one cut spacing on
V3):

.. code-block:: text

   violations after each pass   20230  4169  3082  705  419  206  159  66  73  29  20  10  8
   [INFO FLW-0070] after the second route, extracted: setup -208.1 ps at slow, hold 2.6 ps at fast

The session writes the stage whatever the route leaves (a weakness of ``eco_reroute.tcl``: it fails only on a stop
without an access point); the third ECO's route below started from those 8 violations and ended at 0.

Third ECO (11_eco)
------------------

.. code-block:: text

   eco_sizing.tcl (slow alone)
     [INFO FLW-0080] before sizing: setup -49.9 ps at slow, 5 endpoints under 0
     [INFO FLW-0090] trim round 0: 8 registers over 590.0 ps at slow (latest 618.3), 8 without a stage; 0 stages go
     [INFO FLW-0101] aclk: outputs -49.9 ps, launch into clk 125.8 ps, latest register 524.7 ps at slow
     [INFO FLW-0102] aclk stage 0: outputs -29.3 ps, launch 101.0 ps, latest register 549.5 ps at slow: kept
     [INFO FLW-0102] aclk stage 1: outputs -6.7 ps, launch 75.6 ps, latest register 574.8 ps at slow: kept
     [INFO FLW-0102] aclk stage 2: outputs 15.9 ps, launch 50.3 ps, latest register 600.2 ps at slow: taken out
     [INFO FLW-0080] after 41 cells resized in 498 trials (greedy_sizing.tcl): setup -6.7 ps at slow, 3 endpoints under 0
   trim_check.tcl (fast alone)
     [INFO FLW-0104] gate hold round 0: 0 buffers; worst hold 5.2 ps at fast
   flat sizing (both levels' netlists, slow): 341 masters; flat setup -51.5 ps on the AXI ready outputs (read on
     10_eco's netlist, without the two stages), +7.1 ps otherwise (req_data[422] to req_ready)
   hold_eco.tcl (both corners)
     [INFO FLW-0070] after 2 cells ahead of the generated clocks' gates and between the clocks: setup -183.4 ps at slow
     [INFO RSZ-0034] Found 10 slew violations.   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
     [INFO FLW-0072] 285 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
     [INFO FLW-0074] 297 new cells and 278 resized; 1274 nets to route again
   route (84 minutes at twelve threads)
     violations after each pass   9180  1298  993  210  93  2  2  0
     [INFO FLW-0070] after the ECO, extracted: setup -181.6 ps at slow, hold -0.8 ps at fast

The third stage ahead of aclk's gate would have met the outputs (+15.9 ps) but took aclk's latest register to
600.2 ps at slow, past the 580 ps that the flow keeps inside the insertion limit of 595 ps, so two stages stand and
the outputs read -6.7 ps at slow in the flow. The trim found eight top registers over 590 ps at slow with no second
ECO stage above them. The flow's extracted figures after the route are its two-corner readings (the AXI outputs'
mixed aclk latency, and hold with aclk's paths set aside); sign-off reads each corner alone.

The project's own checks on 11_eco:

.. code-block:: text

   scripts/reset_fall.tcl (CHECK_STAGE=11_eco, extracted parasitics)
     rst_n     fall to req_ready      212.6 ps, at most 380: pass
     rst_n     fall to res_valid      248.6 ps, at most 380: pass
     rst_n     fall to fill_ready     237.8 ps, at most 330: pass
     axi_rst_n fall to s_axi_awready  206.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_wready   201.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_arready  208.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_bvalid   209.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_rvalid   210.0 ps, at most 344: pass
   scripts/clone_list.tcl on 11_eco.v: 22 clones, PASS
   scripts/slvt_share.tcl on 11_eco.odb: SLVT 1314 of 52917 standard cells, 2.5%, PASS
   scripts/check_floorplan.tcl on 11_eco.odb: FAIL only on the starting utilization, 7.6% against 52%
     (15.3% now with taps and repair)

.. image:: top_route_10.png

The picture is 11_eco, the final stage: the SRAM columns and the top's logic in the west region, and the 4 x 3 tile
array with its channels at the east.

Top sign-off of 11_eco
----------------------

``signoff run signoff/doilyn_rtu.toml -j 12 --out build/signoff/doilyn_rtu`` at a15cdf7, on 11_eco and the GDS
streamed from it, started at 08:38 beside the hand-off views, the top's scan shift simulation
(``scripts/scan_shift.sh doilyn_rtu 11_eco``) and the checks above.

Lines from its output:

.. code-block:: text

   PASS  size, design, equiv, structure, bench (15 of 15), gatesim (24 of 24), coverage, rtl, grid, placement,
         mutants, lvs, parasitics, corners, crossings, power, drc, exceptions, constrained, sdc, macros, ir
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row doilyn_rtu:electrical: remove the row
   OPEN  slack        41 of 42 items passed
         fail output_setup/func/SS: -0.005854 ns (at least 0), u_core_reset.rst$_DFF_P_/QN to s_axi_arready;
              3 of 333 endpoints miss, by 0.01059 ns in all
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 63.255 ps (at most 60), u_collect.g_tag[8].g_place.place[2]$_DFF_P_/CLK; 8 of 7800 pins over
         fail slew/shift/TT: (the same)
   PASS  routing      6 of 6 items passed
   OPEN  record       19 of 27 items passed
         setup -5.9 against -428.4 ps, hold +3.3 against -95.4 ps, cell area 7675.3 against 7017.1 um2, power
         185.85 against 174.37 mW, wire 1.7546e6 against 1.5694e6 um, 8 exceptions against 2 with 26 endpoints
         against 0, and max_delays_ns (1.76) not yet in runs/signoff.csv
   SIGNOFF FAIL doilyn_rtu (not signed off): 26 passed; failed: clocks, electrical; open: slack, record;
   not applicable: frozen, antenna, rebuilt, faults

The run took 92 minutes (5,538 s to the routing check).

From its timing reports (``sta.tsv`` of each mode and corner): register setup +20.1 ps at SS
(``u_broadcast.axis_y_c2[1]`` to ``u_broadcast.g_lane[3].lane[142]``), the AXI ready outputs -5.9 ps at SS, +31.0 ps
at TT and +51.9 ps at FF; hold +9.0 ps at SS (``u_collect.second_q[157]`` to ``u_collect.triangle_c34[27]``) and
+3.3 ps at FF (``u_fill.g_slot[0].link_q[57]`` to the link SRAM's ``wd_in[57]``). The slew on signal pins that 9_eco
missed on 12 pins is met, so the electrical check failed only on its pending row, now taken out. Two misses stand:
the AXI ready outputs by 5.9 ps at SS, which a third stage ahead of aclk's gate would have met at the cost of the
insertion limit, and the clock slew at TT on 8 clock pins of the result collector's tag registers (63.3 ps against 60;
9_eco read 58.5 ps there), which no ECO stage repairs. Both are rows in ``signoff/pending``; the clock slew's row was
added after this run, which therefore failed the clocks check on it. The record stays open (not re-recorded).

Flat timing (``scripts/flat_timing.sh`` on both levels' sign-off netlists and parasitics, three threads):

.. code-block:: text

   FIGURE setup_wns_slow              -17.5 ps  >= 0.0    FAIL at u_tile_0_3/lane1_s0[19]$_DFF_P_/D
   FIGURE setup_tns_slow              -50.6 ps
   FIGURE hold_wns_slow                 9.0 ps  >= 0.0    PASS at u_collect.triangle_c34[27]$_DFF_P_/D
   FIGURE clock_insertion_slow        621.5 ps  <= 595.0  FAIL at u_collect.uv_q[17]$_DFF_P_/CLK
   FIGURE clock_skew_slow             126.4 ps  <= 100.0  FAIL earliest at u_triangle_store.vertex_sram.macro/clk
   FIGURE setup_wns_fast               51.9 ps  >= 0.0    PASS at s_axi_arready
   FIGURE hold_wns_fast                 3.3 ps  >= 0.0    PASS at u_node_store.link_sram.macro/wd_in[57]
   FIGURE clock_insertion_fast        415.0 ps  <= 595.0  PASS at u_tile_2_1/g_adder[3].adder.valid_s1$_SDFF_PP0_/CLK
   FIGURE clock_skew_fast              97.7 ps  <= 100.0  PASS earliest at u_core_reset.rst$_DFF_P_/CLK
   flat_timing: FAIL
