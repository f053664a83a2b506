trk_top: slew limit in the strip, buffers at far clock pins
============================================================

Run 22 missed setup by 0.230 ns on three endpoints, and each of its worst
paths ended in a small gate that drove a long wire in the strip at a slew the
library still allowed (2.507 ns at the slow corner):

.. code-block:: text

   1.068   11.288 ^ _27830_/Y (sg13g2_o21ai_1)    (1968,178), 300 um to the multiplier
   1.755   10.509 v _26516_/Y (sg13g2_nand3_1)    (1653,359), 540 um towards the state SRAM
   0.970   12.499 v hold7642/X (sg13g2_dlygate4sd3_1)

Timing repair does not buffer such a net as long as the path meets its own
estimate, and on the routed wires it times its new nets with the wire load
model. After routing, 422 drivers stood over 1 ns of slew. The three clock
pins over the clock slew limit (265 ps at the typical corner against 150 ps)
all hung on trunk nets of the tree, up to 980 um from their driver and beside
the next level's buffers. ``g_dump[0].u_dump_rx.beat[0]`` was one of six
loads of ``wire6647``, which ``repair_clock_nets`` had put on a level-5 net.

Changes
-------

- Design repair at placement and at global route runs twice. The first pass
  keeps the library's slew limit and holds the load to 250 fF. The second
  holds the strip to 1.0 ns (``repair_slew``), with the wires that cross a
  south partition held out (``flow/trk_top/repair.tcl``).
- After the tree, a register or clock gate whose clock pin reads more than
  120 ps at the slow corner gets a ``sg13g2_buf_4`` beside it. A pin on a
  leaf net reads 35 to 80 ps there.
- The repair round on the routed wires holds slew to 1.5 ns, with the same
  exception.

Run 23a held every net to 1.0 ns. Placement repair then added 4,578 buffers
(3,270 before), and global routing overflowed in the east half of the row
channel (x 2,250 to 2,750 um, y 1,000 to 1,300 um), 651 gcells at the first
route and 741 after repair. That region held 146 wire repeaters against 29
in run 22. They sat on the wires from the strip to the link registers of the
north partitions, which cross a south partition, so repair could only place
them in the 40 um channel. The run was stopped at global route and the
crossing wires (157 nets at placement, 314 at global route) were left at the
library's limit in run 23b.

Results
-------

Same netlist as run 22, 12 threads. Run 23b's route repair was run again
from its detailed route as run 25, with the same timing figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23b / 25
   * - Buffers of design repair at placement
     - 3,270
     - 3,322 + 715
   * - Placement, slow setup WNS
     - +0.101 ns
     - +0.121 ns
   * - Clock pins buffered after the tree
     - none
     - 12
   * - Clock tree, slow setup WNS
     - -0.018 ns
     - -0.059 ns
   * - Global route overflow (first / after repair)
     - 0 / 0
     - 0 / 0
   * - Setup at global route, before / after repair
     - -0.697 / -0.283 ns
     - -0.705 / -0.071 ns (TNS -0.123 ns)
   * - Routed, before the repair round
     - -0.854 ns (run 19)
     - -0.296 ns (TNS -4.275 ns)
   * - Detailed route markers, antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup / hold, slow and fast
     - -0.230 ns (3 endpoints) / +0.034 ns
     - +0.042 ns / +0.028 ns
   * - Pins over the slew limit
     - 2
     - 0
   * - Pins over the load limit (slow)
     - 6
     - 3
   * - Clock slew at the typical corner
     - 265 ps (3 pins over)
     - 67 ps
   * - Port-register skew (slow)
     - 0.471 ns
     - 0.473 ns (limit 0.5 ns)

The flow's own final report reads -0.918 ns on ``scan_en`` into the
partitions, which the flow leaves free for hold repair. Both sign-off modes
hold ``scan_en`` constant, so sign-off does not time that path.

Load on wires across a partition
--------------------------------

The three pins over the load limit drive the links from registers in the row
channel to the strip:

.. code-block:: text

   capacitance/func/slow_1p08V_125C: 3 pins over; worst g_dump[2].u_dump_rx.link_valid$_DFF_PN0_/Q
     364 fF (at most 300), g_dump[1].u_dump_rx.link_data[41]$_DFF_P_/Q 313.9 fF (at most 300)

``link_valid`` sits at (1,590, 1,206) um and its loads at about (1,840,
330) um, 1,100 um away across u_band1. A repeater has no row on the way.
Run 24 held the load to 300 fF in the repair round on the routed wires. It
put 47 buffers on such wires, the legalizer moved them into the channels, and
routed setup fell to -2.565 ns on 29 endpoints with 17 pins over the load
limit, so that setting was dropped. The 300 fF limit belongs to a cell of
drive 1 (``sg13g2_sdfrbpq_1``); drive 2 allows 600 fF. Run 26 therefore
gives every driver of a wire across a partition its drive-2 variant at
placement, before design repair (228 cells). A first attempt also did so in
the later repair passes, and global-route repair then stopped with EST-0104
(inconsistent parasitics state) after ``replace_cell``, so it runs at
placement only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Placement, slow setup WNS
     - +0.121 ns
     - +0.121 ns
   * - Clock pins buffered after the tree
     - 12
     - 14
   * - Global route overflow (first / after repair)
     - 0 / 0
     - 0 / 0
   * - Setup at global route, after repair
     - -0.071 ns
     - -0.067 ns (TNS -0.123 ns)
   * - Routed, before the repair round
     - -0.296 ns (TNS -4.275 ns)
     - -0.421 ns (TNS -10.471 ns)
   * - Design-repair and hold buffers of the repair round
     - 21 and 39
     - 15 and 31
   * - Detailed route markers, antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup / hold
     - +0.042 / +0.028 ns
     - +0.030 / +0.041 ns
   * - Pins over the load limit (slow)
     - 3 (364 fF)
     - 0 (worst 61 fF of 64 fF at the state SRAM's ``A_DOUT[17]``)
   * - Clock slew at the typical corner
     - 67 ps
     - 54 ps
   * - Port-register skew (slow)
     - 0.473 ns
     - 0.470 ns (limit 0.5 ns)

Whole sign-off run of run 25
----------------------------

``signoff run signoff/trk_top.toml --record`` on run 25's layout (6 jobs, 51
minutes) passed 27 checks, DRC (862 rules), LVS (108,714 instances, 34,766
nets), equivalence, IR drop, routing, antenna and gate simulation among them:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.041879 ns, u_handover.generator_band[0]$_DFFE_PN0P_/Q
     to g_aid[1].u_aid_link.aid_data[1]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.028031 ns
   slew/func/typ_1p20V_25C: 67.478 ps (at most 150); 0 of 3811 pins over
   port_skew/func/slow_1p08V_125C/clk: 0.47277 ns (at most 0.5)
   drop/VDD: 0.10833 % (at most 1.5); drop/VSS: 0.0885 %
   SIGNOFF FAIL trk_top (not signed off): 27 passed; failed: slack, clocks, electrical

Slack and clocks failed only because their pending rows no longer matched a
miss ("nothing fails under the pending row"). Those rows, and the slew row,
are removed. Electrical fails on the load of the 3 pins above, which stays in
signoff/pending.

The project's own checks on the same layout:

- flat timing (``make flat-timing``): setup +0.039 ns, hold +0.028 ns, every
  mode and corner, with the partitions' own netlists and extraction;
- scan shift simulation (``make scan-top SCAN_STAGE=6_final``): every chain
  shifts exactly its length;
- floorplan check at the final stage: passes;
- electromigration (``make check-em-top``): 437,178 segments, worst TopVia2 at
  2.9% and worst Metal1 at 28.6% of its limit. The 16 TopVia2 segments whose
  IR nodes lie 2 to 5 um off the via onto a partition's TopMetal1 pin now take
  the nearest via of their cut layer within 5 um. With one such segment moved
  47 um from any via, the check fails.

Not run on run 25: the hand-off views and ``make signoff`` from a clean
checkout.

Whole sign-off run of run 26
----------------------------

``signoff run signoff/trk_top.toml --record`` on run 26's layout (12 jobs, 45
minutes), with signoff/pending removed:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.030071 ns
   hold: 0.040661 ns at worst, every mode and corner
   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_sat_store.u_memory.u_macro/A_DOUT[17] 61.18 fF (at most 64)
   slew/func/typ_1p20V_25C: 54.234 ps (at most 150); 0 of 3811 pins over
   port_skew/func/slow_1p08V_125C/clk: 0.47027 ns (at most 0.5)
   drop/VDD: 0.11883 % (at most 1.5); drop/VSS: 0.088 %
   PASS  drc          3 of 3 items passed, 2706 s
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on run 26: flat timing +0.027 ns setup and +0.031 ns
hold in every mode and corner (paths into the partitions +0.436 ns, out of
them +4.324 ns, func slow); every scan chain shifts exactly its length; the
floorplan check passes; the EM check passes (437,204 segments, worst TopVia2
at 2.9%, Metal1 at 31.3%); ``make handoff`` wrote every view of both levels;
``make final-checks``, the last step of ``make signoff``, passed on the same
build in 11 minutes. ``make signoff`` was not run from a clean checkout.
