ECO thread count and repeatable hand-off files
==============================================

The release run made the partition's ECO at 12 threads and got setup
+0.367 ns, where ECO run 4 had got +0.316 ns at 8 threads, so we took the
ECO stage to depend on the thread count. The Makefile now sets
``ECO_THREADS := 12``, and every OpenROAD run of the ECO builds (the
partition's ECO stage, its final stage and abstracts, the top's ECO stage
and abstracts) takes it whatever ``NUM_THREADS`` says. The value goes to both
``-threads`` and the ``NUM_THREADS`` that init.tcl reads, as a private
target-specific variable, so the frozen stages that these targets depend on
keep ``NUM_THREADS``. flow/trk_band/eco.tcl and flow/trk_band/eco_edits.py
are unchanged.

Two rebuilds
------------

We rebuilt the ECO twice from the frozen database of a copy of the release
build. Each run's ECO folders and hand-off were kept in build/eco_threads/
before the next:

.. code-block:: text

   mv build/trk_band_eco build/trk_top_eco build/handoff_eco build/eco_threads/release_1_0/
   rm build/stamps/eco_source.sum build/stamps/eco_synth.sum build/stamps/eco_edit.sum build/stamps/top_eco.sum
   make handoff-eco NUM_THREADS=4          10 min 31 s
   cp -a build/trk_band_eco build/trk_top_eco build/handoff_eco build/eco_threads/threads_4/
   rm -rf build/trk_band_eco build/trk_top_eco
   rm build/stamps/eco_source.sum build/stamps/eco_synth.sum build/stamps/eco_edit.sum build/stamps/top_eco.sum
   make handoff-eco NUM_THREADS=8          11 min 21 s

Both runs started the ECO stages, final stage and abstracts of both levels
with ``-threads 12``, and in the first run the ECO stage's process was seen
to hold ``NUM_THREADS=12`` in its environment. The constraint writes of
``handoff-eco`` ran at 4 and 8 threads. No frozen stage was rerun.

The two rebuilds did not give the same layout, and neither gave the
release's. The edit list, the synthesis and every figure up to the repair
were the same. The runs part at the legalization after repair, or at the
track assignment of the detailed route.

.. code-block:: text

   release 1.0
   total displacement        591.7 u
   [INFO DRT-0186] Done with 13708 vertical wires in 6 frboxes and 14046 horizontal wires in 3 frboxes.
   NUM_THREADS=4
   total displacement        588.4 u
   [INFO DRT-0186] Done with 13676 vertical wires in 6 frboxes and 14050 horizontal wires in 3 frboxes.
   NUM_THREADS=8
   total displacement        591.7 u
   [INFO DRT-0186] Done with 13689 vertical wires in 6 frboxes and 14054 horizontal wires in 3 frboxes.

Checksums are the first 16 hex digits of SHA-256. For GDS and SPEF, the
checksum taken without the write date (flow/common/manifest.py) is given in
parentheses.

.. list-table::
   :header-rows: 1

   * - Partition after the ECO
     - Release 1.0 (12 threads)
     - ``NUM_THREADS=4`` (ECO at 12)
     - ``NUM_THREADS=8`` (ECO at 12)
   * - Flow report, slow setup and fast hold
     - +0.367 ns, +0.037 ns
     - +0.316 ns, +0.037 ns
     - +0.318 ns, +0.037 ns
   * - Wire length, vias
     - 1,682,770 um, 186,024
     - 1,682,917 um, 186,030
     - 1,682,814 um, 186,024
   * - Frozen logical cells kept (tests/eco/compare.py)
     - 28,004 of 28,166
     - 28,004 of 28,166
     - 28,004 of 28,166
   * - 6_2_route.odb and 6_final.odb
     - 1f911917b58e3c98
     - ff72d071c8997f7e
     - c336a6e0031df915
   * - 6_final.def
     - 73f8c22ce9228bca
     - 98ad18077d7f6983
     - 7582efeaf5ac7da8
   * - trk_band.v
     - 44117ef9627c2546
     - 44117ef9627c2546
     - 44117ef9627c2546
   * - trk_band.lef
     - 23fe3d0e5f093ca8
     - 23fe3d0e5f093ca8
     - 23fe3d0e5f093ca8
   * - trk_band_slow.lib
     - cbe1485e6e7e7c69
     - 6e04a7ffc7013320
     - 5237afbd74594249
   * - trk_band_typ.lib
     - 51ee506d1fe949e5
     - c2162a238533acd7
     - d8052863be179279
   * - trk_band_fast.lib
     - 81b90a7f250fa550
     - cec0f55c7970228a
     - 534888eac9b40d08
   * - trk_band_func.sdc, trk_band_shift.sdc
     - 785adf2b59e76c8b, f3f409a3bad8efe4
     - the same
     - the same
   * - trk_band_typ.spef
     - 89e7d147c2efb60e (22e182dd96b03ec2)
     - 07a254c9bd5c0cfb (d99b0c8285562a5e)
     - da8676efb33e6e94 (b11a5cf53bbac6c5)
   * - trk_band.gds
     - d390b9f4ed27bc07 (7dd77b8447abde1a)
     - f44274e3410d32ec (9c62d5bcfdbfcf77)
     - 98cee89bba9ad575 (7bb53ce01f02ea48)
   * - Top after the ECO: trk_top.odb, .v, .lef, both SDC
     - 1fad6aa4a69e35e9, 1dcc6c8a1e1eb900, 7ee274c4a7edb0b5, 513f774382a78eb1, 13d62351f4f0f12e
     - the same
     - the same
   * - Top after the ECO: trk_top_slow.lib
     - 33d609fadadcf20b
     - b09fde16606f935c
     - adc04410215cba48

The netlist, the abstract's geometry and the constraints come out the same
every time. The placement of the repair's cells and the routing do not, and
with them the extraction, the Liberty views of both levels and the GDS. Of
the release's four prefixes only the Verilog, LEF and SDC ones were met.

Cause
-----

flow/trk_band/eco.tcl orders two lists with ``lsort -unique`` on OpenROAD
object handles: the dead cells before they are destroyed (line 225) and the
nets whose wires are taken out (line 529). A handle such as
``_6824fa98df550000_p_odb__dbInst`` spells the object's address, and the
machine randomizes addresses (``randomize_va_space`` is 2), so the order
changes from one session to the next. We sorted the handles of 500 frozen
instances in three sessions and got three orders. The order in which cells
are destroyed decides which freed slots the later repair buffers, diodes and
fill take, which is the likely reason why the legalization and the track
assignment then differ. The difference between ECO run 4 and the release
therefore needs no change of thread count, and fixing the count does not make
the ECO repeat.

A copy of eco.tcl with only those two loops ordered by name, run twice from
the same database at 6 threads and once at 8, gave byte-identical
``eco_grt.odb`` and ``6_2_route.odb`` (273fc91118982064) all three times, and
logs that differ only in times and memory. Its final stage reports setup
+0.367 ns and hold +0.037 ns with 1,682,785 um of wire, which is a layout of
its own and not the release's. The two loops in the copy read:

.. code-block:: tcl

   foreach name [lsort -unique [lmap inst $doomed {$inst getName}]] {
     odb::dbInst_destroy [$block findInst $name]
   }
   ...
   foreach net [dict keys [dict create {*}[concat {*}[lmap net $touched_nets {list $net 1}]]]] {

That copy was a test only. Adopting it changes the partition's ECO layout,
which then needs its sign-off runs made again.

Dates in GDS and SPEF
---------------------

KLayout stamps the GDS library and every cell with the time of writing, and
``write_spef`` puts it in the ``*DATE`` line, so two identical databases gave
different checksums. flow/common/gds.py now saves with
``gds2_write_timestamps`` off, which leaves the date fields at zero, and
flow/common/final.tcl and flow/trk_top/route.tcl set the line to
``*DATE "not recorded"`` right after ``write_spef``. write_spef has no option
for it. We wrote each file twice from the same database with the flow's own
commands (the Makefile's ``band_gds`` and ``top_gds``, final.tcl, and the
extraction lines of route.tcl on the top's ``6_2_detail.odb``):

.. list-table::
   :header-rows: 1

   * - File
     - First write
     - Second write
     - Before the change, date removed
   * - Partition GDS
     - 7bb53ce01f02ea48
     - 7bb53ce01f02ea48
     - 7bb53ce01f02ea48
   * - Top GDS
     - 414233667be97b3a
     - 414233667be97b3a
     - 414233667be97b3a
   * - Partition SPEF, typ, slow, fast
     - b11a5cf53bbac6c5, e957626aaf8cf223, 7a5e30d000fa5b69
     - the same
     - b11a5cf53bbac6c5, e957626aaf8cf223, 7a5e30d000fa5b69
   * - Top 6_2_detail SPEF, typ
     - 5f30fb1125897976
     - 5f30fb1125897976
     - 5f30fb1125897976

The last column shows that the date was the only difference. KLayout reads the
new GDS back with the same top cell, 261 and 333 cells and outlines of
1,970.40 x 778.68 um and 4,001.28 x 2,007.18 um. ``read_spef`` takes the new
SPEF of both levels and gives the same annotation and the same worst paths
as with the dated file, and final.tcl reads its own slow and fast files as
before.

The hand-off views carry no other date. The Verilog, LEF and SDC came out
the same in all three ECO builds (the hand-off SDC is written with
``-no_timestamp``), the databases came out the same from two final stages,
and neither the Liberty files nor the DEF hold a date or time. manifest.py
now checks every GDS and SPEF for a write date and lists any it finds, with
a checksum taken without the date. On the release's hand-off it lists all
eight:

.. code-block:: text

   manifest: 24 files listed in .../manifest.txt, 8 of them dated: trk_band/trk_band.gds,
   trk_band/trk_band_fast.spef, trk_band/trk_band_slow.spef, trk_band/trk_band_typ.spef,
   trk_top/trk_top.gds, trk_top/trk_top_fast.spef, trk_top/trk_top_slow.spef, trk_top/trk_top_typ.spef

On the new files it writes ``# No file carries the time it was written.``
A GDS cut off at 5 MB stops it with ``is not a readable GDS``.

The top's comparison
--------------------

tests/eco/compare.py takes ``--block trk_top`` (by default the frozen
database's own name) and now also checks the pins' order and the macros'
outlines at both levels. The top after the ECO passes against the frozen
top, and ``make eco-compare-selftest-top`` damages it as follows:

.. code-block:: text

   MUTATED macro: macro u_band1 moved by 480 along x
   SELFTEST PASS control: trk_top, PASS  placement: 100.000% of 34153 logical cells kept, at least 95% needed; 0 moved, 0 removed
   SELFTEST PASS pin: FAIL  pins: 245 pins, 1 differ
   SELFTEST PASS pin_order: FAIL  pin_order: 245 pins, 245 positions differ
   SELFTEST PASS die: FAIL  die_area: 0 0 4001280 2007180, now 0 0 4001760 2007180
   SELFTEST PASS cells: FAIL  placement: 93.998% of 34153 logical cells kept, at least 95% needed; 2050 moved, 0 removed
   SELFTEST PASS macro: FAIL  macros: 6 macros, 1 differ
   SELFTEST PASS no_block: FAIL  .../eco_compare_selftest_top/no_block.odb holds no block
   SELFTEST PASS wrong_block: FAIL  block: trk_top and trk_top, trk_band expected
   SELFTEST PASS missing: FAIL  no file .../eco_compare_selftest_top/absent.odb
   SELFTEST PASS truncated: FAIL  the comparison did not finish (exit -6)
   SELFTEST PASS

The partition's self-test gained the same pin-order and block-name cases and
passes with its control and all nine bad inputs.

After the ordering fix
---------------------

flow/trk_band/eco.tcl now destroys the dead cells in the order of their names
and takes the touched nets' wires out in the order in which the edits touched
them. Nothing else in the stage changed: the edit list and the sweep are
1.0's, so the 98 clock-tree load cells are still removed. Two rebuilds of
both levels' ECO and hand-off, from the frozen databases, each with the ECO
stages at 12 threads:

.. code-block:: text

   make handoff-eco NUM_THREADS=4          (working build, 16 min with the frozen final stage)
   make handoff-eco NUM_THREADS=8          (a copy with the ECO folders removed, 15 min)

All 27 files of the two hand-off sets are identical, databases, GDS and SPEF
included. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Partition after the ECO
     - Release 1.0
     - Both rebuilds
   * - trk_band.odb
     - 1f911917b58e3c98
     - 273fc91118982064
   * - trk_band.v, trk_band.lef, trk_band_func.sdc
     - 44117ef9627c2546, 23fe3d0e5f093ca8, 785adf2b59e76c8b
     - the same
   * - trk_band_slow.lib
     - cbe1485e6e7e7c69
     - 98674ac854d4946f
   * - trk_band.gds
     - dated
     - 9e2f0c7822f451ee
   * - flow's final report, slow setup / fast hold
     - +0.367 / +0.037 ns
     - +0.367 / +0.037 ns
   * - Top after the ECO: trk_top.odb, trk_top_slow.lib
     - 1fad6aa4a69e35e9, 33d609fadadcf20b
     - 1fad6aa4a69e35e9, 33d609fadadcf20b

The partition's ECO now repeats in every session and at any ``NUM_THREADS``.
It keeps 1.0's netlist, pins and constraints, and 1.0's slack, but not 1.0's
exact placement of the repair cells and routing, which no rebuild of 1.0's
stage could give again. Its sign-off runs are therefore made again for 1.1.

Not done
--------

- The frozen hand-off set was not rewritten with the new writers here.
  final.tcl and route.tcl are inputs of the frozen final stages and of the
  top's detailed route, so a clean build reruns them with the new writers.
- The stage SDC files that ``save_stage`` writes (``6_final.sdc`` and the
  like) still carry a date. They are not part of the hand-off.
- No sign-off run was made on the rebuilt ECO layouts.
