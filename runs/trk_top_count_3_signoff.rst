Blanked counts at the register port: sign-off of the top after both ECOs
======================================================================

On the repaired top (run V)
---------------------------

After the repair of the register crossing and the handover time base, the
top after both ECOs was laid out again on the repaired top (run V of
runs/trk_top_count_2_eco_stage.rst, ``make eco-count`` at 12 threads) and
signed off in the working build with
``signoff run signoff/trk_top_count.toml -j 12 --record``. This is the
record run of the configuration; its figures are in runs/signoff.csv. It is
not the release run: no clean checkout was built for it. The frozen start
is the repaired top after the pulse-blanking ECO, whose 34,608 logical
cells set the goal of at most 1,730 displaced.

.. code-block:: text

   SIGNOFF OPEN trk_top_count (not signed off): 30 passed; open: rtl; not applicable: rebuilt, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3298 s
   OPEN  rtl          5 of 6 items passed
           fail registers: 32 of 4819 registers' next states differ from the RTL: u_estimator.u_multiplier.a_q[0], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - After the pulse-blanking ECO (trk_top_eco)
     - After both ECOs (trk_top_count)
   * - Setup slack, slow corner
     - +0.027 ns
     - +0.057 ns
   * - Hold slack
     - +0.051 ns
     - +0.050 ns
   * - Port-register skew, ``clk``, slow corner (limit 0.5 ns)
     - 0.436 ns
     - 0.385 ns
   * - Static IR drop, ``VDD``
     - 0.117%
     - 0.117%
   * - Frozen cells displaced (limit 1,730 of 34,608)
     - (frozen start)
     - 462
   * - Cell area
     - 588,419 um2
     - 708,431 um2
   * - Wire length
     - 2.68 m
     - 3.65 m
   * - Power
     - 149.4 mW
     - 157.7 mW
   * - Timed endpoints
     - 19,447
     - 23,051
   * - Coverage, lines and branches
     - 98.47%, 96.86%
     - 98.52%, 97.22%
   * - Mutants caught
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20

``rtl`` fails on the same 32 multiplier operand registers as on trk_top and
trk_top_eco, behind ``pick_a[1]``, which the patched synthesis merges with
``operand_b[16]`` as the unpatched one does. It stands in signoff/pending as
a tool row, as it does for the other two tops.

The project's own checks of this configuration, ``make count-checks`` after
the sign-off run, all passed:

.. code-block:: text

   FLOORPLAN CHECK PASS
   EM CHECK PASS: 501989 segments within their limits
   SCAN PASS: trk_top, every chain shifts exactly its length (252 s)
   FLAT TIMING PASS: trk_top, 6 sessions
   XCHECK PASS 14000 cycles, 6 dump beats
   XCHECK PASS trk_top: control outputs known for 15000 cycles after reset
   MONITOR PASS: 21 loops compared
   PASS  placement: 98.665% of 34608 logical cells kept, at least 95% needed; 70 moved, 392 removed
   ECO COMPARE PASS
   SELFTEST PASS      (the top comparison fails on each of its bad inputs)

Flat timing with the partitions' own netlists and extraction gives setup
+0.057 ns and hold +0.018 ns (func, slow and fast corners). The scan chains
of the top are 4,591, 4,483, 4,070, 4,103 and 82 flops long.

On the top before the repair (run Q)
------------------------------------

The top after the blanked-count ECO (run Q of runs/trk_top_count_2_eco_stage.rst)
was signed off in the working build with
``signoff run signoff/trk_top_count.toml -j 12 --record``, after
``make eco-count handoff-count``. The ECO stages ran at 12 threads. This is
the record run of the configuration; its figures are in runs/signoff.csv.
It is not the release run: no clean checkout was built for it.

.. code-block:: text

   SIGNOFF PASS trk_top_count: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  lvs          12 of 12 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - After the pulse-blanking ECO (trk_top_eco)
     - After both ECOs (trk_top_count)
   * - Setup slack, slow corner
     - +0.030 ns
     - +0.128 ns
   * - Hold slack
     - +0.041 ns
     - +0.048 ns
   * - Port-register skew, ``clk``, slow corner (limit 0.5 ns)
     - 0.470 ns
     - 0.489 ns
   * - Frozen cells displaced (limit 1,707 of 34,153)
     - (frozen start)
     - 345, of which 291 removed
   * - Cell area
     - 580,771 um2
     - 697,662 um2
   * - Wire length
     - 2.68 m
     - 3.65 m
   * - Power
     - 148.6 mW
     - 154.7 mW
   * - Timed endpoints
     - 18,995
     - 22,602

The setup slack is better than the frozen top's because the second stage
repairs every path on the extracted wires with 0.2 ns in hand, frozen ones
too, as the frozen top's own route repair did. 94 frozen cells were resized
for it, which the frozen-cells figure counts as moved. The port registers'
skew rose by 19 ps, since their clock nets were routed again; it is the
figure closest to its limit. The worst setup path is no longer the dump
receivers' ``record_valid`` path (+0.15 ns in the final stage's report).

The project's own checks of this configuration, ``make count-checks`` after
the sign-off run, all passed:

.. code-block:: text

   FLOORPLAN CHECK PASS
   EM CHECK PASS: 494355 segments within their limits
   SCAN PASS: trk_top, every chain shifts exactly its length (135 s)
   FLAT TIMING PASS: trk_top, 6 sessions
   XCHECK PASS 14000 cycles, 6 dump beats
   XCHECK PASS trk_top: control outputs known for 15000 cycles after reset
   MONITOR PASS: 21 loops compared
   PASS  placement: 98.990% of 34153 logical cells kept, at least 95% needed; 54 moved, 291 removed
   ECO COMPARE PASS
   SELFTEST PASS      (the top comparison fails on each of its bad inputs)

The comparison counts 54 moved cells, against the 345 displaced that
sign-off reports: sign-off also counts the 94 resized cells and the cells
that legalization moved beside them.
