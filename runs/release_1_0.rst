Release 1.0: sign-off from a clean checkout under the release bars
==================================================================

``make release NUM_THREADS=12`` was run on a fresh clone of commit d2ad445
with an empty build folder. ``make release`` is ``make signoff`` with
``--release`` on all four sign-off runs. It rebuilt both levels from the RTL
to GDS and their hand-off views, made the pulse-blanking ECO of the partition
and the top, wrote the hand-off views after the ECO, ran the sign-off of
``trk_band``, ``trk_top``, ``trk_band_eco`` and ``trk_top_eco`` in that order
with the project's own checks after each pair, and ended with the clock and
size reports. It took 2 hours 16 minutes of wall time and ended with status
0. The clone sat beside the working copy, so the lock comparison ran and
passed in every run.

A first attempt on commit cae92c9 was stopped 35 minutes in, during the
top's routing, once the top's abstract was seen to obstruct TopMetal2 over
the whole macro, the layer of its supply pins; commit 5ac38df leaves that
layer open as the partition's abstract already did.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trk_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trk_band_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trk_top_eco: 32 passed; not applicable: rebuilt, faults
   FLOORPLAN CHECK PASS (both levels, frozen; partition after the ECO)
   EM CHECK PASS: 301357 segments within their limits      (partition)
   EM CHECK PASS: 437204 segments within their limits      (top)
   EM CHECK PASS: 305582 segments within their limits      (partition after the ECO)
   EM CHECK PASS: 437204 segments within their limits      (top after the ECO)
   SCAN PASS: trk_band, every chain shifts exactly its length      (frozen and after the ECO)
   SCAN PASS: trk_top, every chain shifts exactly its length       (frozen and after the ECO)
   FLAT TIMING PASS: trk_band, 6 sessions / trk_top, 6 sessions   (frozen and after the ECO)
   XCHECK PASS 14000 cycles, 6 dump beats / XCHECK PASS trk_top   (frozen and patched RTL)
   MONITOR PASS: 21 loops compared                                (frozen and patched RTL)
   ECO COMPARE PASS, and its self-test with seven bad inputs failing as they should

Every run's ``record`` check compared its figures with runs/signoff.csv and
passed (15 and 17 figures at the partition and the top). Nothing stands in
signoff/pending. The lock held both outline goals: die area 1,534,311 um2
against 1,535,000 for the partition and 8,031,289 um2 against 8,035,000 for
the top, frozen and after the ECO.

Figures against the working build
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Working build (recorded)
   * - Partition setup / hold slack
     - +0.545 / +0.043 ns
     - +0.545 / +0.043 ns
   * - Top setup / hold slack
     - +0.030 / +0.041 ns
     - +0.030 / +0.041 ns
   * - Top port-register skew, clock slew
     - 0.470 ns, 54 ps
     - 0.470 ns, 54 ps
   * - Partition after the ECO, setup / hold slack
     - +0.367 / +0.046 ns
     - +0.316 / +0.046 ns
   * - Partition after the ECO, wire length
     - 1,682,771 um
     - 1,682,838 um
   * - Top after the ECO, setup / hold slack
     - +0.030 / +0.041 ns
     - +0.030 / +0.041 ns
   * - Frozen cells displaced by the ECO
     - 162 (0 moved, 162 removed)
     - 162
   * - Flat timing, top (func slow setup, func fast hold)
     - +0.027 / +0.031 ns frozen, +0.027 / +0.033 ns after the ECO
     - the same
   * - Static IR drop, partition / top
     - 0.268% / 0.119%
     - 0.268% / 0.119%
   * - Mutants caught, partition / top
     - 27/30 and 18/20 / 27/30 and 17/20
     - 26/30 and 18/20 / 27/30 and 17/20

The frozen levels came out identical to the working build: same slack, cell
area, wire length and clock arrivals, and the same clock report to the
picosecond. The ECO stage did not. Its edits were the same (the edit list is
byte for byte the one of ECO run 4: 833 cells added, 162 removed, 104 from
repair), but ECO run 4 ran at 8 threads and the release at 12, and the
incremental detailed route came out different, with 0.051 ns more setup slack
and 68 um less wire. Both lie inside the record bar of 2% of the period. The
frozen stages repeat across thread counts, as the clean checkout at 10
threads showed for commit 5fad219; the ECO stage repeats only at the thread
count it was run with. The release figures are the ones quoted in the
README. The mutants differ because each run draws its own.

Worst items
-----------

.. code-block:: text

   trk_top      setup/func/slow    0.030071 ns, g_dump[0].u_dump_rx.record_valid/Q to u_estimator.u_multiplier.a_q[10]/D
   trk_top      hold/func/fast     0.040661 ns
   trk_top      port_skew/func/slow/clk  0.47027 ns (at most 0.5), u_ingress.data_stage1[30]/CLK at 3.593, mean 4.063
   trk_band     setup 0.545 ns, hold 0.043 ns; port skew 0.131 ns
   trk_band_eco setup 0.367 ns, hold 0.046 ns; port skew 0.133 ns
   trk_top_eco  setup 0.030291 ns, hold 0.040661 ns; port skew 0.47037 ns

Size as placed
--------------

.. code-block:: text

   # Size as placed (frozen)
   class       partition  4 partitions      top  subsystem
   register        3,105        12,420    3,846     16,266
   logic          18,018        72,072   19,657     91,729
   tie             3,623        14,492    2,956     17,448
   buffer          2,504        10,016    4,521     14,537
   clock             752         3,008    1,316      4,324
   hold              164           656    1,857      2,513
   placed         28,166       112,664   34,153    146,817
   sram                3            12        2         14
   (after the ECO: partition 28,950 placed, subsystem 149,953)

New scripts on bad input
------------------------

Each script added for this release was run once on a bad input and stopped
with an error:

.. code-block:: text

   flow/common/manifest.py on a folder with an empty file:   manifest: /tmp/mf/a/x is empty
   flow/common/count_cells.py with a partition as the top:  count_cells: the top holds 0 partitions, 4 expected
   flow/common/pin_summary.py on a LEF without a SIZE:      pin_summary: no SIZE in /tmp/bad.lef
   flow/common/clock_report.tcl without an extraction:      [ERROR FLW-0120] no extraction at .../6_final_slow.spef
   flow/common/abstract.tcl, partition database with a VDD pin shape added on Metal5:
      [ERROR FLW-0083] expected the supply pins on one layer, found 'Metal5 TopMetal1'
   flow/common/abstract.tcl, partition database with its supply pins moved to TopMetal2:
      [ERROR FLW-0084] supply pins on TopMetal2, but the straps are set on TopMetal1

tests/test_l2c_limits.py failed as it should with a measured count changed
(6 to 5 blocks) and with the estimator's L2C carrier weight doubled in a
patched copy of the model (4 of 5 tests failed). The abstract's older check
FLW-0080 (the supply layer's obstruction found other than once) was not
driven with a bad database in this release.

What was not run
----------------

- Sign-off's notes say that the kit's extra DRC rules were not run at either
  level ("this is a release of over 10,000 cells") and that density was not
  checked; the SRAMs are black boxes inside DRC and LVS.
- The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0, and
  leave 3 compare points of the partition and 13 of the top to 20,000 random
  cycles.
- The stricter antenna deck described in the tool notes was not run on the
  top's GDS.
- The top's abstract with TopMetal2 open was not read back by a chip-level
  flow; only its OBS section was inspected.
