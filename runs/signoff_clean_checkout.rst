Sign-off from a clean checkout
==============================

``make signoff NUM_THREADS=10`` was run on a fresh clone of commit 5fad219
with an empty build folder, beside other jobs on the machine. It rebuilt both
levels from the RTL to GDS and their hand-off views, ran the whole sign-off
run of the partition and then of the top, and then ``make final-checks``. It
took 2 hours 6 minutes and ended with status 0.

.. code-block:: text

   SIGNOFF PASS trk_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FLOORPLAN CHECK PASS   (both levels)
   EM CHECK PASS: 301357 segments within their limits
   EM CHECK PASS: 437204 segments within their limits
   SCAN PASS: trk_band, every chain shifts exactly its length
   SCAN PASS: trk_top, every chain shifts exactly its length
   FLAT TIMING PASS: trk_band, 6 sessions
   FLAT TIMING PASS: trk_top, 6 sessions
   XCHECK PASS 14000 cycles, 6 dump beats
   XCHECK PASS trk_top: control outputs known for 15000 cycles after reset
   MONITOR PASS: 21 loops compared

The rebuilt layouts give the same figures as the working build that was
signed off (partition commit a7e932f, top run 26), so the flow repeats
exactly with its pinned thread count:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout
     - Working build
   * - Partition setup / hold slack
     - +0.545 / +0.043 ns
     - +0.545 / +0.043 ns
   * - Top setup / hold slack
     - +0.030 / +0.041 ns
     - +0.030 / +0.041 ns
   * - Top cell area, wire length
     - 5.8077e5 um2, 2.6773e6 um
     - 5.8077e5 um2, 2.6773e6 um
   * - Flat timing, top (func slow setup, func fast hold)
     - +0.027 / +0.031 ns
     - +0.027 / +0.031 ns

The lock comparison had no locked limits to compare in the clone's folder and
reads as not applicable; the working copy's runs compare them and pass. The
run predates the pulse-blanking ECO, which ``make signoff`` has
included since.
