Top of the current RTL: fill unit accept, reset synchronizers without hold delay on the fall
==========================================================================================

This run lays out the top once more, with the RTL change of e7c88df (the fill unit's own accept follows its ready
flag and the reset's clocked stages) and the constraint and flow changes of 48b23f7 and 90a04ef. The tile is the one
of ``runs/signoff_full_3.rst`` (sources of 822068a); its views were not rebuilt, since nothing that the tile is built
from has changed. The tile's sign-off was run again on it with the new bench (below).

Reset synchronizers
-------------------

On the routed top of ``runs/top_route_8.rst`` the core synchronizer had been clocked 140 ps ahead of the registers so
that the removal check of the pin's release put no delay on the pin's way, and the sign-off failed its port skew
(131.0 ps at SS against 46.85). The conflict went away once the removal check was read for what it guards. The second
asynchronous flop takes the first one's output, which the same pin sets, so at the edge next to its release it takes
the value it is set to, however early or late the release is. The functional SDC therefore leaves the second flop of
each synchronizer out of the removal check (with that reason). Recovery at both flops and removal at the first stay
timed.

With that alone, the tree stage's hold repair still put three BUFx2 between ``rst_n`` and its input buffer, which
feeds both flops (fall to ``fill_ready`` 344.4 ps at that stage, against 330). ``flow/doilyn_rtu/clock.tcl`` now
gives each first flop a buffer of its own on the pin's net (``removal_buffer``) and marks the nets from the pin to the
second flop dont-touch, so the repair lengthens only the first flop's branch. ``reset_clock_lead`` is 0: both
synchronizers are clocked with the registers.

Floorplan to global route
-------------------------

``make top NUM_CORES=12``, from synthesis (the tile's stages and views restamped, being unchanged in content):

.. code-block:: text

   [INFO FLW-0011] Die 567.216 x 378.000 um, top region 141.1 um, central strip 9.22 um.
   [INFO FLW-0044] Register arrivals with the SRAMs hung: first 531.8, mean 546.2, last 565.9 ps.
   [INFO FLW-0047] u_core_reset.meta$_DFF_PN1_ set through u_core_reset.removal_buffer; the way from rst_n to
                   u_core_reset.sync$_DFF_PN1_ is kept from repair.         (and the same for u_axi_reset)
   [INFO FLW-0045] u_core_reset.sync$_DFF_PN1_ clocked at 543.5 ps (target 546.2, registers' mean 546.2)
   [INFO RSZ-0032] Inserted 9260 hold buffers.                                   (tree stage)
   [INFO FLW-0063] hold to aclk at fast, after repair: 10.6 ps                   (13 buffers)
   [INFO FLW-0085] hold from the listed ports at fast under doilyn_rtu.shift.sdc, after repair: 30.0 ps   (231 buffers)
   tree stage:    setup at slow: wns -231.1 ps, tns -720.5 ps; hold: worst slack 10.0 ps
   global route:  setup at slow: wns -243.3 ps, tns -904.6 ps; hold: worst slack -32.4 ps; wire 1,856,369 um

``scripts/reset_fall.tcl`` on the tree stage (estimated parasitics) passes on every port. The hold buffers for the
removal at the first flops stand on their own branch (``u_core_reset.removal_buffer`` and three BUFx2 before
``meta``'s SETN; removal +44.1 ps at fast for the core, +17.9 ps for the AXI synchronizer):

.. code-block:: text

   rst_n     fall to req_ready      261.5 ps, at most 380: pass
   rst_n     fall to res_valid      290.5 ps, at most 380: pass
   rst_n     fall to fill_ready     261.1 ps, at most 330: pass
   axi_rst_n fall to s_axi_awready  210.4 ps, at most 344: pass
   axi_rst_n fall to s_axi_wready   204.6 ps, at most 344: pass
   axi_rst_n fall to s_axi_arready  213.9 ps, at most 344: pass
   axi_rst_n fall to s_axi_bvalid   230.0 ps, at most 344: pass
   axi_rst_n fall to s_axi_rvalid   230.6 ps, at most 344: pass

   rst_n (in) 3.25, input28311 (BUFx2) 25.50, u_core_reset.sync SETN to QN 58.29, AND4x2, BUFx10, BUFx16f and the
   output buffer: 261.13 ps at fill_ready

Detailed route
--------------

The detailed route converged in seven passes and 69.9 minutes at twelve threads (peak 30.9 GB; the CI ran beside it
at nice 19), and the trunk route gave no clock net a new guide:

.. code-block:: text

   violations after each pass   15510  2410  1430  32  2  2  0
   stage 8_detail_route, flow report (both corners loaded):
     setup at slow: wns -209.9 ps (u_core_reset.rst to s_axi_arready, the AXI ready outputs' two-corner reading)
     next worst: u_tile_0_3 to u_collect.g_id[25].id[13]    -50.26 slack
     hold: worst slack -42.4 ps (no hold repair after the tree stage)

Apart from the AXI ready outputs, the worst setup path is -50.3 ps, against -192.6 ps on the fill unit's registers in
``runs/top_route_8.rst``. ``scripts/reset_fall.tcl`` on the routed database with its parasitics passes:

.. code-block:: text

   rst_n     fall to req_ready      212.2 ps, at most 380: pass
   rst_n     fall to res_valid      248.6 ps, at most 380: pass
   rst_n     fall to fill_ready     242.3 ps, at most 330: pass
   axi_rst_n fall to s_axi_awready  196.6 ps, at most 344: pass
   axi_rst_n fall to s_axi_wready   192.8 ps, at most 344: pass
   axi_rst_n fall to s_axi_arready  198.9 ps, at most 344: pass
   axi_rst_n fall to s_axi_bvalid   215.8 ps, at most 344: pass
   axi_rst_n fall to s_axi_rvalid   215.1 ps, at most 344: pass

First ECO (9_eco)
-----------------

The ECO session (``flow/lib/hold_eco.tcl``) on the extracted routed database:

.. code-block:: text

   [INFO FLW-0070] routed: setup -209.9 ps at slow, hold -37.5 ps at fast
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 749 buffers in 747 nets.
   [INFO FLW-0042] round 0: 88 cells swapped, setup -209.9 ps at slow
   [INFO FLW-0071] round 0: 1220 buffers; hold -38.1 ps at fast, setup -209.9 ps at slow
   [INFO FLW-0071] round 6: 0 buffers; hold 10.0 ps at fast, setup -209.9 ps at slow
   [INFO FLW-0072] 1714 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 2463 new cells and 1 resized; 6142 nets to route again

The ECO's route stopped once more with DRT-1231, after its second pass (68 minutes in), on a cell that the ECO had
not changed:

.. code-block:: text

   violations after each pass   21032  2252
   [ERROR DRT-1231] Pin u_fill.stage_data_q\[25\]$_DFF_P_/D does not have access point
   [WARNING FLW-0073] No access point on u_fill.stage_data_q\[25\]$_DFF_P_/D: the cell moved by (0.054, 0.000) um,
                      and its nets lost their wires.

The stage was written unfilled, and ``flow/lib/eco_reroute.tcl`` routed it in a new session (215e16f), which
converged in nine passes and 95.6 minutes:

.. code-block:: text

   violations after each pass   19135  3448  2268  353  123  17  16  16  0
   [INFO FLW-0070] after the second route, extracted: setup -209.8 ps at slow, hold 4.1 ps at fast

The chain was stopped there, before the second ECO, so that this stage could be signed off in the session;
``make -f flow/lib/block.mk BLOCK=doilyn_rtu FINAL_STAGE=9_eco gds handoff`` wrote its GDS and hand-off views.

The project's own checks on 9_eco:

.. code-block:: text

   scripts/reset_fall.tcl (CHECK_STAGE=9_eco, extracted parasitics)
     rst_n     fall to req_ready      212.8 ps, at most 380: pass
     rst_n     fall to res_valid      248.7 ps, at most 380: pass
     rst_n     fall to fill_ready     241.0 ps, at most 330: pass
     axi_rst_n fall to s_axi_awready  197.5 ps, at most 344: pass
     axi_rst_n fall to s_axi_wready   194.0 ps, at most 344: pass
     axi_rst_n fall to s_axi_arready  200.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_bvalid   216.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_rvalid   216.8 ps, at most 344: pass
   scripts/clone_list.tcl on 9_eco.v: 22 clones, PASS
   scripts/slvt_share.tcl on 9_eco.odb: SLVT 524 of 49788 standard cells, 1.1%, PASS
   scripts/check_floorplan.tcl on 9_eco.odb: FAIL only on the starting utilization, 7.6% against 52%
     (14.8% now with taps and repair)

.. image:: top_route_9.png

The picture is 9_eco: the SRAM columns and the top's logic in the west region, and the 4 x 3 tile array with its
channels at the east.

Tile sign-off
-------------

``signoff run signoff/rtu_tile.toml -j 3 --out build/signoff/rtu_tile`` at 86b2ff9 (the tile of
``runs/signoff_full_3.rst``, the current bench with ``reset_fill`` as the first part of ``reset_pulse``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       27 of 27 items passed
   figures: ... setup_slack_ns=0.03001 hold_slack_ns=0.00349 ...
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

An earlier start of it, with a bench of thirteen runs and an assertion that read a flop inside the design, failed
``design`` (at most twelve runs, and the bench must not reach inside the design); the assertion was taken out, and
``reset_fill`` became part of ``reset_pulse``.

Top sign-off of 9_eco
---------------------

``signoff run signoff/doilyn_rtu.toml -D stage=9_eco -j 12 --out build/signoff/doilyn_rtu_9_eco`` at 1d23375's
sources, on 9_eco and the GDS streamed from it (make ``FINAL_STAGE=9_eco gds``). Lines from its output:

.. code-block:: text

   PASS  design, equiv, structure, bench (15 of 15), gatesim (24 of 24), coverage, rtl, mutants, placement, power,
         crossings, grid, lvs, parasitics, corners, drc, exceptions, constrained, sdc, macros
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst place22395/A 0.4236 ns (at most 0.32), place22275/A 0.3892 ns
   OPEN  slack        39 of 42 items passed
         fail output_setup/func/SS: -0.05375 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_arready; 3 of 333 endpoints miss
         fail setup/func/SS: -0.096248 ns, u_broadcast.bc_ray[214]$_DFF_P_/QN to u_tile_2_3/bc_ray[214];
              11 of 23207 endpoints miss, by 0.3257 ns in all
         fail output_setup/func/TT: -0.004021 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_arready
   FAIL  ir           fail pending/*: nothing fails under the pending row doilyn_rtu:ir: remove the row
         (VDD 1.78%, VSS 1.66% against 2%)
   FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending row doilyn_rtu:clocks:port_skew/*:
         remove the row
   PASS  routing      6 of 6 items passed
   OPEN  record       19 of 27 items passed
         setup -96.2 against -428.4 ps, hold +4.2 against -95.4 ps, cell area 7397.4 against 7017.1 um2, power
         184.84 against 174.37 mW, wire 1.7491e6 against 1.5694e6 um, 8 exceptions against 2 with 26 endpoints
         against 0, and max_delays_ns not yet in runs/signoff.csv
   SIGNOFF FAIL doilyn_rtu (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical, record

Hold is met (+4.2 ps at SS, +8.8 ps at FF), and the port skew passes with both synchronizers clocked with their
registers. The two rows that no longer fail (IR drop and port skew) were taken out of ``signoff/pending``, so those
checks fail only on the rows as the run read them. The misses left are the ones that the second and third ECO stages
were written for: eleven setup endpoints, mostly broadcast paths into tiles 2_2 and 2_3, the AXI ready outputs'
budget from the core reset, and slew on twelve pins. Those stages were not run on this layout.
