trk_top global route: TopMetal1 capacity and repair at global route
===================================================================

After run 7 (trk_top_6_routing_room) the overflow stayed in the column
channel between the south partitions, although the global router reported
TopMetal1 at 16% of its resources. The gcells are 7.2 um wide, so a gcell
holds two or three TopMetal1 tracks at the 3.28 um pitch. The router derates
each gcell's capacity by the layer adjustment and rounds down, so the
adjustment of 0.15 turned two tracks into one and three into two: TopMetal1
kept 172,297 of 308,603 resources. Over the south partitions TopMetal1 is the
only vertical layer that the far partitions' buses can use, and a count of
the routing guides across y = 800 um gave about 13 TopMetal1 wires per 100 um
of partition, against about 26 free tracks between the partition's own
straps.

TopMetal1 now has no adjustment; Metal4 and Metal5 keep 0.15. The detailed
router works on the real tracks, which the top makes at the layer's width
plus spacing.

.. list-table::
   :header-rows: 1

   * - Run (global route, five rip-up rounds)
     - TopMetal1 resources
     - Overflow
   * - run 7 as routed (TopMetal1 adjustment 0.15)
     - 172,297
     - 1,646
   * - router-only trial on run 7's clock-tree database, TopMetal1 adjustment 0
     - 308,603
     - 582
   * - run 8, placed and clocked again from synthesis, 4 threads
     - 308,603
     - 645

Run 8's synthesized netlist is byte-identical to run 7's, so run 7 already
had the RTL of commit 54a6b83, and placement (+0.087 ns) and the tree
(-0.027 ns, hold +0.039 / +0.026 ns) came out the same. At global route run 8
read setup -1.103 ns (TNS -127.3 ns) and hold -0.464 ns (slow) / -0.283 ns
(fast), before any repair at that stage.

The remaining overflow lies at x 1,800 to 2,200 um and y 400 to 700 um, the
lower half of the column channel: 344 of its 550 entries are horizontal
segments over a partition, where no horizontal layer is open, and 177 name
clock nets of the dump receivers and 189 the far dump links. Cells in the
column channel at run 7's clock tree: about 290 (8,462 um2), among them 88
wire repeaters, 66 clock buffers, 62 dump-receiver cells and 23 hold buffers.

Column channel closed to cells
------------------------------

A variant closed the column channel to cells with hard blockages (except
where it crosses the row channel). Placement failed: repair put wire
repeaters on the straight line of the far partitions' links, over the
partitions, and the detailed placer found no legal row within reach for some
of them (DPL-0036), also with a reach of 2,500 sites and 300 rows. The
channel stays open to a fifth of its area in global placement, as before, and
the setting ``column_cells`` in the top's setup keeps the variant.

Repair at global route
----------------------

The global-route stage now repairs with the global route's parasitics: hold
(margin 30 ps), then sizing-only setup repair, legalization, and an
incremental global route of the changed nets, whose overflow is bounded like
the first one. ``scan_en`` is false there as in the tree stage, because both
sign-off modes hold it constant.

Run 11 (the global-route stage rerun on run 10's tree, 12 threads) gave:

- first global route: overflow 645; setup -1.020 ns (TNS -92.7 ns) and hold
  -0.464 ns (slow) / -0.283 ns (fast), with ``scan_en`` false;
- repair inside an incremental global route stopped during hold repair with
  GRT-0232 (routing congestion too high), since the router's incremental
  update does not accept the overflow that is left. The stage now repairs
  without it and routes the repaired placement again in full;
- hold repair: 375 endpoints, 7 hold buffers, and setup repair by sizing
  (217 cells up, 43 buffers removed) reached setup -0.730 ns in the
  repair's own estimate;
- after the second global route: setup -0.714 ns (TNS -4.36 ns), hold
  -0.137 ns (slow) / -0.129 ns (fast), but overflow 1,426 instead of 645.
  Routing twice alone does not explain it: a router-only trial that routed
  run 10's clock-tree database twice in one session (without the diodes)
  gave 616 and then 607. The rise comes with the repair's changes or the
  legalization after them, and its cause is not found yet.

The worst setup paths at global route before repair run from
``u_estimator.channel`` to ``u_handover.word_sample`` (-1.02 ns) and from
``g_dump[0].u_dump_rx.record_valid`` to the satellite-state SRAM's inputs
(-0.98 ns).

Detailed route of run 10 (no repair at global route)
----------------------------------------------------

Run 10's global route (overflow 645) went to detailed routing at 10 threads
in the second build folder. Markers after rounds 0 to 10: 11,840, 3,032,
3,074, 1,247, 1,138, 1,098, 1,083, 1,073, 1,060, 1,058 and 946, about two
minutes a round; the run was stopped there. At round 5, 1,089 of the 1,098
markers are TopMetal1 shorts and spacing, all at x 1,800 to 2,200 um and
y 200 to 1,000 um, between the far partitions' dump links and other top nets.
The overflow that the global router leaves there is mostly horizontal over
the partitions' inner corners, where only TopMetal1, a vertical layer, is
open, so the detailed router puts wrong-way TopMetal1 jogs there.

The far partitions' buses still converge on the middle of the strip, where
the dump receivers sit beside the estimator. The plan's floorplan has the
buses reach the strip in the order of the partitions (band 1, band 3,
band 2, band 4), so that band 3's and band 2's buses come straight down over
the inner halves of bands 1 and 4. Placing each dump receiver under its
partition's pins in the strip is the next change to judge at global route.

Each global route here also repeats its rip-up rounds after every clock net
whose non-default rule the router drops for congestion (GRT-0273), which
makes the first route of the stage take several minutes.

Where the dump receivers sit
----------------------------

At run 10's clock tree the flops of all four dump receivers lie between
x 1,500 and 2,500 um, centred on the column channel; band 3's receiver (the
far west partition) has 94 of its flops east of x 2,250 um. Two trials tried
to keep the receivers under their partitions' pins in global placement, with
a region of the strip for bands 1 and 3 (x 1,000 to 1,960 um) and one for
bands 2 and 4 (x 2,040 to 3,000 um), as INCLUSIVE regions 346 um tall and as
EXCLUSIVE regions 116 um tall, each in the routability-driven and the plain
mode of the global placer. In all four the placer found no free area in the
regions (GPL-0302, target density set to zero) and diverged at its first
iteration (GPL-0304). A fifth trial (run 15) moved the receivers' flops after
global placement, scaled in x into the same two spans (684 and 687 flops,
from x 1,599 to 2,445 um and 1,576 to 2,434 um), and left their other cells,
the legalizer and the repairs to the flow. It was worse: after the tree setup
-0.466 ns (run 10: -0.027 ns), and at the first global route overflow 1,436
(run 10: 645), setup -1.602 ns and hold -0.571 ns, with the overflow moved
up the column channel to y 800 to 1,600 um. The run was stopped there.
