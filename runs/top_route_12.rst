Top of the mended fill port: fifth ECO stage, the gate ahead of ``fill_ready``
==============================================================================

This run takes the routed top of ``runs/top_route_11.rst`` (12_eco, RTL of e7c88df) to the RTL of fde325b, in which
``fill_ready`` takes the core reset from the synchronizer's first ordinary flop instead of its asynchronous hold
(DR-18). It adds a fifth ECO stage on the routed database (13_eco, flow of 356438d), now the Makefile's final stage.
The stages up to 12_eco were not laid out again. Their netlist was synthesised from the RTL before fde325b, and the
rest of its logic is unchanged, so 13_eco carries the mend as a gate change. Sign-off proves the result equal to the
new synthesised netlist and to the RTL.

Cause and change
----------------

On 12_eco the port's cone ends in one gate ahead of three buffers, ``_29550_`` (AND4x2, SL), whose inputs are the
fill unit's ready flag, the reset's register, the synchronizer's ordinary flop and its asynchronous flop
(``u_core_reset.sync``). The mended RTL drops the last of these. ``flow/lib/fill_ready_eco.tcl`` traces the port back
through its buffers, replaces the AND4 by an AND3x2 of the other three inputs in the same place, checks that the
asynchronous flop no longer reaches the port, and gives the changed nets new guides. ``flow/lib/eco_route.tcl`` then
routes them. On a database synthesised from the current RTL the script finds the cone free of the flop and copies
the database (seen in a scratch session on 13_eco itself).

.. code-block:: text

   [INFO FLW-0120] fill_ready starts at 8 pins: u_core_reset.rst, u_core_reset.stage, u_core_reset.sync,
                   u_fill.completed_q, u_fill.pending_q, u_fill.slot_valid_q[0..2]
   [INFO FLW-0122] _29550_ (AND4x2_ASAP7_75t_SL) replaced by fill_ready_and3 (AND3x2_ASAP7_75t_SL);
                   input B on _08105_ left out
   total displacement 0.0 u
   [INFO FLW-0123] fill_ready now starts at 7 pins (the same less u_core_reset.sync)
   violations after each pass   319  310  310  4  0
   [INFO FLW-0070] after the ECO, extracted: setup -158.4 ps at slow, hold 0.7 ps at fast   (two-corner reading;
                   12_eco: -158.5 ps and 0.7 ps)
   [INFO FLW-0097] The ECO's route left 0 violations.

The route (twelve threads) took 43 minutes, 19 of them in its first pass over the whole top.

The project's checks on 13_eco
------------------------------

.. code-block:: text

   scripts/reset_fall.tcl (CHECK_STAGE=13_eco, extracted parasitics)
     rst_n     fall to req_ready      206.2 ps, at most 380: pass
     rst_n     fall to res_valid      242.2 ps, at most 380: pass
     axi_rst_n fall to s_axi_awready  206.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_wready   201.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_arready  208.2 ps, at most 344: pass
     axi_rst_n fall to s_axi_bvalid   209.7 ps, at most 344: pass
     axi_rst_n fall to s_axi_rvalid   210.0 ps, at most 344: pass
     rst_n     fall to fill_ready    no path: pass
   scripts/clone_list.tcl on 13_eco.v: 22 clones, PASS
   scripts/slvt_share.tcl on 13_eco.odb: SLVT 1314 of 53191 standard cells, 2.5%, PASS
   scripts/check_floorplan.tcl on 13_eco.odb: FAIL only on the starting utilization, 7.6% against 52%

On 12_eco the same script fails: ``FAIL: the fall of rst_n reaches fill_ready`` (237.8 ps through the
asynchronous flop and the AND4). The fall to ``req_ready`` is 6.4 ps shorter than on 12_eco, since the asynchronous
flop's output has one load less.

The top's scan shift simulation of 13_eco (``scripts/scan_shift.sh doilyn_rtu 13_eco``, 19:20 to 20:54, beside the
sign-off) passed: 16 chains of 6,181 to 6,182 flops, 98,900 in all, shifted 6,694 cycles.

.. image:: top_route_12.png

The picture is 13_eco, the final stage. It cannot be told from 12_eco at this size.

Top sign-off of 13_eco
----------------------

A first run, ``signoff run signoff/doilyn_rtu.toml -j 12 --out build/signoff/doilyn_rtu`` at 356438d (19:20 to
20:14), passed every check of the layout and failed two of the project's:

.. code-block:: text

   FAIL  levels       fail rtu_tile: build/signoff/rtu_tile/report.json says PASS, but changed since:
                      rtl/rtu_fill.sv, rtl/doilyn_rtu.sv
   FAIL  record       fail excepted_endpoints: 25, recorded as 26 (within 0.02)
   SIGNOFF FAIL doilyn_rtu (not signed off): 28 passed; failed: levels, record

The tile's bench is the top's, with the tile's netlist in place of one tile, so its run reads both changed files.
The constraints' max delay from the synchronizer no longer names ``fill_ready``, which takes one endpoint out of the
exceptions. The tile's sign-off was run again (``signoff run signoff/rtu_tile.toml -j 4 --out
build/signoff/rtu_tile``, 20:20 to 20:50: SIGNOFF PASS, 27 passed, record 27 of 27), and the top's with ``--record`` beside it (``-j 10``).
That top run read the tile's report while the tile's run had emptied its folder. It counted no power for the tiles
(81.69 mW in all, against 185.87 mW with the tiles' 8.68 mW each), failed levels (``no run of its own has judged
this GDS``), and wrote the wrong power to ``runs/signoff.csv``. The top's run must not start before the tile's has
ended. It was run again with ``--record`` alone on the machine:

``signoff run signoff/doilyn_rtu.toml -j 12 --record --out build/signoff/doilyn_rtu`` at 356438d, 21:22 to 22:33:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, gatesim, coverage, rtl, mutants, lvs, power, crossings,
         placement, electrical, parasitics, slack, corners, drc, exceptions, clocks, constrained, sdc, grid, ir,
         routing, macros, levels, goals
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doilyn_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote setup +7.1 ps, hold +2.7 ps, cell area 7,695.22 um2, power 185.87 mW, 25 excepted endpoints and 22,967
synthesised cells to ``runs/signoff.csv``, in place of 12_eco's figures (hold +2.6 ps, 26 endpoints, 22,923 cells).

From its items (``report.json``), the same as in the first run:

.. code-block:: text

   output_setup/func/SS   +7.1 ps    req_data[422] to req_ready        (TT +38.9, FF +55.6)
   setup/func/SS         +19.6 ps    u_broadcast.axis_y_c2[1] to u_broadcast.g_lane[3].lane[142]
   hold/func/SS           +8.6 ps    u_collect.g_tag[8].g_place.place[7] to u_collect.g_tag[9].g_place.place[7]
   hold/func/FF           +2.7 ps    the same path                     (TT +7.4)
   output_hold/func/FF   +20.2 ps    u_core_reset.rst to s_axi_wready
   slew/func/TT          45.9 ps     at most 60, u_fill.g_slot[0].link_q[34]/CLK; 0 of 7800 pins over
   port_skew/func/SS/clk 43.9 ps     at most 46.85, u_core_reset.rst/CLK at 459.6 ps, mean 503.5 ps
   ir drop               VDD 1.81%, VSS 1.68% (at most 2%)
   power                 185.9 mW (workload run, TT)
   routing               0 violations, 0 shorts, 0 of 55,328 signal nets open
   equiv, rtl, gatesim   pass: 13_eco equals the synthesised netlist of fde325b and its RTL, and the bench
                         (24 runs) passes on both netlists

A second run without ``--record`` (``signoff run signoff/doilyn_rtu.toml -j 12 --out
build/signoff/doilyn_rtu_confirm``, at 356438d, 22:34 to 23:47) compared those figures:

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS doilyn_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing (``scripts/flat_timing.sh`` on both levels' sign-off netlists and parasitics of the first run, two
threads) is as on 12_eco within 1.1 ps:

.. code-block:: text

   FIGURE setup_wns_slow              -17.0 ps  >= 0.0    FAIL at u_tile_0_3/lane1_s0[19]$_DFF_P_/D
   FIGURE setup_tns_slow              -54.4 ps
   FIGURE hold_wns_slow                 8.6 ps  >= 0.0    PASS
   FIGURE clock_insertion_slow        622.4 ps  <= 595.0  FAIL at u_collect.uv_q[17]$_DFF_P_/CLK
   FIGURE clock_skew_slow             130.6 ps  <= 100.0  FAIL earliest at u_core_reset.rst$_DFF_P_/CLK
   FIGURE setup_wns_fast               55.6 ps  >= 0.0    PASS at req_ready
   FIGURE hold_wns_fast                 2.7 ps  >= 0.0    PASS
   FIGURE clock_insertion_fast        416.0 ps  <= 595.0  PASS
   FIGURE clock_skew_fast             112.7 ps  <= 100.0  FAIL earliest at u_core_reset.rst$_DFF_P_/CLK
   flat_timing: FAIL

A reading for the flat skew at the fast corner, in a scratch session on 13_eco (slow corner alone, not applied):
with the core reset's register back on its clock tap before the fourth ECO (``clock_leaf0_0_delay8_clk``), the AXI
ready outputs read -5.6 ps (``arready``), -4.4 ps (``awready``) and +0.2 ps (``wready``). On the way from the
register, the AND3x1 ahead of the outputs takes 47.6 ps of the 171.0 ps to ``s_axi_arready``. A larger AND3 there
would leave room to put the register back, which took the flat skew at fast to 97.7 ps on 11_eco.

Not run again
-------------

The tile is unchanged and keeps its sign-off of ``runs/signoff_full_3.rst``. A make from an empty build folder lays
out the current RTL from synthesis, and its fifth ECO then copies the fourth's database; that run has not been made.
