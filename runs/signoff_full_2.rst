Second full sign-off run from an empty build folder
===================================================

The machine was replaced between two sessions, and with it the build folder that held the routed tile, the top up
to its second ECO (10_eco, ``runs/top_route_7.rst``) and the third ECO stage (11_eco), whose route was in progress.
The third ECO therefore has no routed database of its own yet. This run rebuilds both levels with ``make signoff``
from an empty build folder, at commit 01fc6dd (flow of 7dbfa2d with the hold ECO's fix for locked cells), RTL of the
freeze with the fill stage of 1c87d24's successor (unchanged since ``runs/top_route_7.rst``). It started at 14:32 UTC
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
