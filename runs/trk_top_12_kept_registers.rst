Top with the estimator's equal registers kept apart (trial, not adopted)
========================================================================

Sign-off's ``rtl`` check fails on the three tops because synthesis keeps
``u_estimator.u_rates.pick_a[1]`` and ``operand_b[16]`` as one register
(runs/trk_top_11_repair.rst). This trial keeps the two apart in synthesis and
lays the top out again from there. It ran at 12 threads in a build folder of
its own, with copies of the working build's partition and partition-ECO
folders, which it did not rebuild. Nothing of it is on the main line: the
top's layout, netlist and sign-off figures in the README are still those of
runs/trk_top_11_repair.rst.

What the trial changed
----------------------

- flow/common/synth.tcl: a block may list ``kept_registers``. For each, after
  ``proc``, the flop cell that the front end names ``$driver$<path>`` gets the
  ``keep`` attribute (``select -assert-min 1`` first, so that a name that
  matches nothing stops synthesis). With an empty list nothing runs: the
  partition's netlist came out byte for byte the same.
- flow/trk_top/setup.tcl: ``kept_registers`` names ``pick_a`` and
  ``operand_b`` of ``u_estimator.u_rates``.
- flow/trk_top/route.tcl: each detailed route stops after 20 rounds.
- flow/trk_top/route_repair.tcl: the wires of every net that a marker of the
  route stage's last report names are destroyed before the repair, so that
  the repair's detailed route lays them again around the rest.

Synthesis and the ``rtl`` check
-------------------------------

Synthesis gave 26,212 cells and 3,913 registers (3,911 with the merge); the
top's synthesized netlist is byte for byte the one of the first trial in
runs/runs.rst. ``signoff run --only rtl`` with the placed, scan-stitched
netlist of this trial (3_gplace.odb) in place of the final one passed in
213 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 213 s
     registers: 3969 of 3982 registers' next states proved equal to the RTL
     random:    0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 13 of 12789 compare points rest on 20000 random cycles

The same check on the merged netlist took 3,074 s and failed on the
multiplier's 32 operand registers. So the keep attribute answers the check;
what stopped the trial was the layout.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Top's final layout (runs/trk_top_11_repair.rst)
     - This trial
   * - Placement, setup / hold
     - +0.116 / -0.281 ns
     - +0.115 / -0.303 ns
   * - Clock tree, setup / hold
     - -0.023 / +0.049 ns
     - -0.443 / +0.067 ns
   * - Global route after repair, setup / hold
     - -0.090 / +0.121 ns
     - -0.097 / -0.632 ns
   * - Routed, before the repair round, setup
     - -0.407 ns
     - -0.334 ns (fast hold -0.286 ns)
   * - Before the timing ECO, setup
     - -0.071 ns
     - -0.116 ns
   * - Timing ECO's estimate, setup
     - +0.101 ns
     - -0.049 ns, stage stopped in its detailed route

The hold miss at global route runs from ``u_band2`` into dump receiver 1's
``link_data``; the repair round on the routed wires cleared it (+0.050 ns at
the fast corner in its estimate).

Detailed routing. The first route of the route stage ended with 0 markers
after its fifth round. The antenna check then found 110 nets (192 diodes),
and the route after the diodes held 8 to 13 TopMetal1 shorts from round 25
on, all among five nets that cross band 1 side by side at x 1,532 to
1,546 um, from the strip to the row channel (``_00284_``, ``_00309_``,
``net3671``, ``net3747``, ``net4473``); its 57th round had not ended after
20 minutes, and the run was stopped. The first trial, at 8 threads, had gone
the same way round for round and was stopped at 13 markers in round 43. With the
route capped at 20 rounds it left 27 markers on the same five nets. The
repair stage took their wires out and its detailed route laid them with 0
markers; its antenna round (20 nets, 67 diodes, 1 jumper) routed to 0 markers
as well and left 2 antenna nets. The timing ECO's detailed route then held 10
markers from round 20 to round 23, and the trial was stopped there.

Timing. The ECO's estimate ends on ``scan_in[2]`` into ``u_band1`` at
-0.049 ns. Its input budget counts from the mean clock arrival of the top's
registers, which that estimate puts at 4.67 ns, while band 1's clock pin
arrives at 1.52 ns; on the top's final layout the two are 4.24 ns and
1.98 ns. The
tree builder took the same partition view (insertion delay 0.402 to
2.340 ns) in both runs, so the difference comes from the placement, which the
two added registers change throughout.

Clock arrivals at the slow corner on the extracted wires after the repair
round (flow/common/clock_report.tcl on this trial's repaired database,
against the top's final layout), and grouped by the top's modules with the
same pins and property (``all_registers -clock_pins``,
``arrival_max_rise``) in a session of its own:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Final layout (ns)
     - This trial (ns)
   * - u_band1, u_band2, u_band3, u_band4
     - 1.983, 1.673, 1.689, 1.951
     - 1.671, 1.921, 2.131, 1.642
   * - registers, min / mean / max
     - 3.863 / 4.241 / 4.715
     - 3.809 / 4.628 / 5.337
   * - dump receivers (806 registers), mean
     - 4.508
     - 5.013
   * - estimator (1,226), mean
     - 4.082
     - 4.542
   * - aid links (360), mean
     - 4.252
     - 4.262

Every group of the top's registers but the aid links came 0.33 to 0.51 ns
later (0.39 ns on the mean of all 3,835), band 3's clock pin 0.44 ns later
and bands 1 and 4 0.31 ns earlier. This is consistent with a tree balanced to the latest
partition pin plus the partition's insertion delay (final layout: 1.983 +
2.340 = 4.32 ns against a register mean of 4.24 ns; this trial: 2.131 +
2.340 = 4.47 ns against 4.63 ns), which was not checked in the tree
builder's own report. The late register tree and band 1's early pin are what
the budget of ``scan_in[2]`` misses by.

What would be tried next: at the tree stage, before any routing, bring the
partitions' clock pins to one arrival (band 3's branch is the late one here)
so that the register tree is not balanced to the latest of them; and a cap on
every detailed route of the top, so that a stalled route leaves its nets to
the next stage instead of running for an hour.
