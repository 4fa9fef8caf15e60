Fifth tree: second ECO (sizing, clock delays for skew, supply stripes through the tiles' centres)
================================================================================================

This run starts from the first ECO's database of the fifth tree (9_eco, ``runs/top_route_6.rst``) and runs the
stage that d6d7349 and 99477e2 add, 10_eco (``flow/lib/block.mk``, SECOND ECO), at twelve threads:
``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 -o build/flow/doilyn_rtu/9_eco.odb -o
build/flow/doilyn_rtu/rtu_tile_top.lef build/flow/doilyn_rtu/10_eco.odb``, then the same without the target and
with ``gds``, and ``signoff run signoff/doilyn_rtu.toml -j 12`` (stage 10_eco). The tile is the one of
``runs/top_cts_5.rst``. A first sign-off, started after ``make ... -o build/flow/doilyn_rtu/10_eco.odb gds``, read
the first ECO's GDS (make took the -o target for old and kept the GDS) and failed LVS (gds/wires, gds/cells); it was
stopped and run again on the new GDS.

![routed top after the second ECO](top_route_7.png)

What 9_eco left
---------------

Sign-off of 9_eco: setup -74.6 ps at SS (broadcast into tiles 1_2, 0_2 and 2_3, and the core reset into the fill
unit's beat registers and the clock gate of ``g_node_beat[2]``), the AXI ready outputs at -19.3 ps, slew on 20 pins,
the VSS drop 2.08% against 2%. Flat timing: skew 103.3 ps at slow and 122.4 ps at fast. Read for this run:

- Clock arrivals of the top's registers, each corner in a session of its own (scratch script, sign-off SPEF of
  9_eco): 485.1 to 563.2 ps at slow and 294.6 to 377.0 ps at fast; 3,154 of them under 322 ps at fast (the
  collect unit's tag and id registers, 1,108; the grant unit's triangle registers; the fill unit's slot and beat
  registers). The tiles' registers come at 514.8 to 588.4 and 358.7 to 417.0 ps (flat timing). A window of 100 ps
  at fast therefore wants the top's registers at 317 ps or later.
- With both corners loaded, OpenSTA's arrivals at clock pins mix the corners: a tile clock pin read 228.6 ps as its
  min rise arrival and 374.9 ps as its max, against 273.7 ps with the fast corner alone (scratch sessions on 9_eco
  and the flow SPEF). A first attempt of this stage that planned the clock delays in the two-corner session added
  1,738 stages to nearly every register and was stopped before its route.
- The drop analysis reads each tile at one point: its voltage file has one line per tile, at (198.0, 311.5) um for
  u_tile_2_0, whose centre is (198.2, 311.5). The VSS drop there grew with the distance from the centre to the nearest VSS M8 stripe: 7.7, 11.8 and
  14.6 mV in rows 0, 1 and 2, with the stripe 1.4, 3.9 and 6.4 um off (the M8 pitch of 20 um does not divide the
  row pitch of 122.5 um). The sign-off's own VSS script, run by hand on 9_eco's sign-off database with one more VSS
  stripe through row 2's centres (its nearest stripe's stacks copied there), read 1.69% (11.9 mV); the copy was
  only given to the analysis, not checked for DRC.

The stage
---------

Three sessions, then the route (``flow/lib/eco_route.tcl``, ``eco_reroute.tcl`` with ECO_STAGE 10_eco):

- ``eco_sizing.tcl``, slow corner alone: threshold swaps (``swap_setup``, margin 50 ps, ports included) and the
  resizer's sizeup move, written as new masters; then each register's arrival and launch slack at slow, and the
  short setup ends, for the clock plan.

  .. code-block:: text

     before sizing: setup -74.6 ps at slow, 32 endpoints under 0
     round 0: 484 cells swapped, setup -53.5 ps at slow
     after the threshold swaps: setup -53.5 ps at slow, 9 endpoints under 0
     Resized 90 instances: 90 up
     after upsizing: setup -50.8 ps at slow, 8 endpoints under 0
     481 cells take a new master
     82 register clock pins of generated clocks are left alone.
     7721 registers and 5 short setup ends written

- ``skew_plan.tcl``, fast corner alone: BUFx4 stages ahead of registers under 322 ps at fast (or 492 at slow), and
  ahead of the five short setup ends (the clock gate of ``g_node_beat[2]`` and four beat registers, which the core
  reset reaches 12 to 51 ps late), in front of a clock gate where all its registers want one. A register whose
  launch paths would keep less than 15 ps at slow (a stage counted as 1.55 times its fast delay) gets none; a launch
  path into a short setup end counts that end's later clock (99477e2; without it the fill unit's pending_triangle_q
  and four reset_history_q registers stayed at 307.4 to 314.8 ps).

  .. code-block:: text

     7722 clock pins in the plan, 5 of them at short setup ends.
     112 clock gates with only planned registers below them.
     skew round 0: 3051 sinks short, 384 stages (0 at the late edge, 0 without launch slack)
     skew round 1: 301 sinks short, 64 stages (0 at the late edge, 1 without launch slack)
     skew round 2: 34 sinks short, 15 stages (0 at the late edge, 1 without launch slack)
     skew round 3: 19 sinks short, 7 stages (0 at the late edge, 1 without launch slack)
     470 clock stages; the top's registers arrive at 321.9 to 395.3 ps at fast, 2 under 322.0

- ``hold_eco.tcl``, both corners: the masters and the 470 stages replayed, slew repair at 10% margin, swaps (ports
  and aclk paths left alone), hold buffers, and ``pdn_extra`` (``flow/doilyn_rtu/centre_stripes.tcl``): a VSS M8
  stripe over each tile of row 2 at its centre (was 6.5 um off) and over each of row 1 at 2.5 um off (was 3.9; the
  VDD stripe there leaves no room nearer), each with 77 copied stacks and V8 vias. The slow setup figure of this
  session is the AXI ready outputs' two-corner reading.

  .. code-block:: text

     after 470 clock delay stages: setup -176.1 ps at slow, hold -14.3 ps at fast
     repair_design: 90 slew violations, 77 long wires, 158 buffers in 161 nets
     1097 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
     8 supply stripes through the tiles' centres.
     1096 new supply shapes; 347 nets under them are routed again.
     1725 new cells and 43 resized; 4687 nets to route again

- ECO route: violations after each pass 11795 1110 761 21 2 2 0 (57 minutes, peak 32.4 GB); the second session
  found none left. Wire 1,982,080 um. Extracted (flow, both corners): setup -176.3 ps at slow, TNS -524.9 ps (the
  three AXI ready outputs alone), hold +0.9 ps.

Other checks on 10_eco: SLVT share 2.7% (1,428 of 52,810 standard cells, ``scripts/slvt_share.tcl`` PASS); clone
list PASS (22 clones, ``scripts/clone_list.tcl``).

Sign-off of 10_eco
------------------

``signoff run signoff/doilyn_rtu.toml -j 12``, 58 minutes:

.. code-block:: text

   SIGNOFF OPEN doilyn_rtu (not signed off): 26 passed; open: ir, slack, electrical, record
   fail output_setup/func/SS: -0.021111 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_awready; 3 of 333 endpoints miss
   fail setup/func/SS: -0.001483 ns, u_core_reset.rst$_DFF_P_/QN to u_fill.g_triangle_beat[0].beat_q[57]$_DFF_P_/D;
        3 of 23197 endpoints miss, by 0.003542 ns in all
   fail slew/func/SS: 2 pins over; worst place23982/A 0.3251 ns (at most 0.32), place23578/A 0.324 ns
   fail drop/VDD: 2.0209 % (at most 2), 14.1 mV at _24143_ (1.863, 99.63)
   VSS: Percentage drop 1.75 %
   figures: cell_area_um2=7676.4 wire_length_um=1.9821e+06 power_mw=187.09 setup_slack_ns=-0.021111
            hold_slack_ns=0.002775 clock_latency_ns=0.4932 clock_skew_ns=0.1469 port_skew_ns=0.0368 clock_slew_ps=57.4

DRC, LVS, routing, clocks (port skew 36.8 ps against 46.85), crossings and the other checks pass. Against 9_eco:
setup -74.6 to -1.5 ps, the AXI ready outputs -19.3 to -21.1 ps, hold +8.7 to +2.8 ps at FF, slew 20 pins to 2,
VSS 2.08% to 1.75%, VDD 1.76% to 2.02%. Worst slack of each mode and corner (the reports' paths):

.. code-block:: text

   func  SS  setup -21.1 ps (AXI ready output)   hold +3.7 ps     shift SS  setup +1850.1 ps   hold +3.7 ps
   func  TT  setup +28.9 ps                      hold +7.9 ps     shift TT  setup +1885.2 ps   hold +7.9 ps
   func  FF  setup +57.8 ps                      hold +2.8 ps     shift FF  setup +1903.6 ps   hold +2.8 ps

The VDD drop's worst point is the west end of a row at the core's edge, with the clock delay buffer
clock_skew_0_13444170 of this stage at (3.753, 99.63) um beside it; the same point read 12.3 mV on 9_eco. The tiles'
VSS drop by row is now 7.7, 6.7 and 4.2 mV (7.7, 11.8, 14.6 before).

Flat timing
-----------

``NUM_THREADS=4 FLAT_OUT=build/flat_timing_slow bash scripts/flat_timing.sh slow``, and the same for fast, on the
sign-off's netlists and parasitics:

.. code-block:: text

   FIGURE setup_wns_slow              -57.3 ps  >= 0.0    FAIL at u_tile_0_2/lane4_s0[19]$_DFF_P_/D
   FIGURE setup_tns_slow             -559.9 ps
   FIGURE hold_wns_slow                 3.7 ps  >= 0.0    PASS at u_collect.g_tag[22].tag[1]$_DFF_P_/SI
   FIGURE clock_insertion_slow        649.8 ps  <= 595.0  FAIL at u_fill.g_node_beat[2].beat_q[4]$_DFF_P_/CLK
   FIGURE clock_skew_slow             155.5 ps  <= 100.0  FAIL earliest at u_broadcast.shear_c1[93]$_DFF_P_/CLK
   FIGURE setup_wns_fast               57.8 ps  >= 0.0    PASS at s_axi_awready
   FIGURE hold_wns_fast                 2.8 ps  >= 0.0    PASS at u_node_store.g_box[0].sram.macro/wd_in[77]
   FIGURE clock_insertion_fast        416.2 ps  <= 595.0  PASS at u_tile_0_3/det_pos_s27$_DFF_P_/CLK
   FIGURE clock_skew_fast              95.4 ps  <= 100.0  PASS earliest at u_broadcast.g_lane[3].lane[26]$_DFF_P_/CLK
   flat_timing fast: PASS

   clock arrivals, ps      slow earliest / latest      fast earliest / latest
   top                     494.4 / 649.8               320.8 / 400.7
   tiles                   513.8 / 587.7               (row 1 earliest) / 416.2

The fast corner now passes: the top's registers come at 320.8 ps or later (294.6 on 9_eco). At slow the stage went
too far at one place. The clock gate of ``g_node_beat[2]`` was a short setup end (the core reset 50.8 ps late), and
the plan gave it four stages ahead of the gate, counted at slow as 1.55 times their fast delay; at slow they came out
at 29.7, 23.2, 23.1 and 24.4 ps (a scratch timing report at SS on 10_eco), and the beat registers below the fill
unit's gates got stages of their own too. A scratch session with the slow corner alone on 10_eco and the sign-off's
SS parasitics reads the same late arrival as flat timing: 124 of the top's registers, all beat registers of the
``g_node_beat`` gates, come after 595 ps at slow (u_fill.g_node_beat[2].beat_q[4] at 649.8 ps, 400.3 ps at fast),
and no other top register comes after 595. Insertion at slow went from 588.4 ps (met) to 649.8 ps, and skew from
103.3 to 155.5 ps. The plan's slow delays have to be measured, not estimated from the fast ones: a later round can
take stages out below those gates, measured at slow in a session of its own.

Flat setup at slow, -57.3 ps, is the broadcast into tiles 0_2 and 0_3 (five paths) and the three AXI ready outputs;
sign-off through the tile's model reads those broadcast paths met. It was -125.7 ps on 9_eco.

Scan shift
----------

``bash scripts/scan_shift.sh rtu_tile 9_eco``, then ``SCAN_TIMEOUT=9000 bash scripts/scan_shift.sh doilyn_rtu
9_eco``, on the first ECO's netlists (the run of ``runs/top_route_6.rst`` had stopped at the default time-out):

.. code-block:: text

   PASS: 4 chains shifted 2410 cycles                  (tile, 9_eco)
   16 chains hold all 98895 scan flops
   PASS: 16 chains shifted 6693 cycles                 (top, 9_eco; about 70 minutes in Icarus)
   scan_shift: PASS

The same on the second ECO's netlist, ``SCAN_TIMEOUT=10800 bash scripts/scan_shift.sh doilyn_rtu 10_eco``:

.. code-block:: text

   16 chains hold all 98895 scan flops
   PASS: 16 chains shifted 6693 cycles
   scan_shift: PASS
