trk_top: column channel closed to cells
=======================================

Run 10's detailed route stalled at about 950 markers, nearly all TopMetal1
shorts at x 1,850 to 2,100 um and y 400 to 900 um, that is over the inner
edges of the south partitions and in the column channel between them. The
nets named in the markers of round 10 were the far dump links
(``g_dump[2].u_dump_rx.link_data``, 659 times), repair's wire repeaters
(``netNNNN``, 707) and clock nets (226):

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:g_dump\[2\].u_dump_rx.link_data\[51\] net:net3393
       bbox = (1901.6200, 397.1800) - (1903.2200, 398.8200) on Layer TopMetal1

The column channel was open to cells up to a fifth of its area, and it held
about 290 of them: wire repeaters, clock buffers, dump-receiver cells and hold
buffers. Each of them has its pins on Metal1 in a 40 um wide channel, so its
wires take the channel's vertical tracks right where the far partitions'
buses come down. The earlier attempt to close the channel failed in
legalization (DPL-0036), and the cause is now clear: the detailed placer's
reach is given in microns, so ``{2500 300}`` allows 300 um (79 rows)
vertically, less than half of a partition's 779 um height. A repeater that
repair put in the middle of a partition had no legal row in reach.

Changes (run 16)
----------------

- The column channel is a hard blockage above the strip (``column_cells 0``);
  its crossing with the row channel keeps its rows.
- ``repair_design`` buffers for slew and load only (``-max_wire_length
  2000``). A wire from a far partition's link register to the strip runs
  about 800 um over a near partition, where a repeater has no row.
- Before every legalization, a cell that repair left inside a hard blockage
  (a partition's halo or the closed channel) moves to the nearer edge of that
  blockage (``flow/trk_top/legalize.tcl``). The placement stage moved 610
  cells so, the clock-tree stage 138, the global-route stage 119, and the
  detailed placer then found a row for every one of them.
- Clock nets take the default routing rule (``-apply_ndr none``). With the
  wider rule the global router dropped it net by net (GRT-0273) and restarted
  its rip-up rounds each time.

Results
-------

Same netlist as runs 7 and 10 (1_synth.v byte-identical), 8 threads to
global route, 12 threads for detailed routing; synthesis to global route took
about 9 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 16
   * - Placement, slow setup WNS
     - +0.087 ns
     - +0.046 ns
   * - Clock tree, slow setup WNS / hold slow, fast
     - -0.027 ns / met
     - -0.081 ns / +0.052, +0.030 ns
   * - Global route overflow (first / after repair)
     - 645 / 1,426
     - 6 / 5
   * - Setup at global route, before repair
     - -1.020 ns (TNS -92.7 ns)
     - -1.136 ns (TNS -106.1 ns)
   * - Setup and hold at global route, after repair
     - -0.714 ns; -0.137 / -0.129 ns
     - -0.698 ns (TNS -5.97 ns); +0.038 / -0.084 ns
   * - Detailed route markers
     - 946 after 11 rounds (stopped)
     - 9,037, 1,611, 1,479, 14, 1, 1, 0 (round 6)

Run 16 held the detailed route at zero markers from round 6, and the two
antenna rounds that followed ended with none either (108 nets, then 5). It is
the top's first routed database.

First sign-off run of the routed top
------------------------------------

A whole ``signoff run`` on run 16's layout (4 jobs) found these faults, each
fixed in the flow or the configuration for the next run:

.. list-table::
   :header-rows: 1

   * - Check
     - What it printed
     - Cause and fix
   * - routing
     - 2 shorts, VDD and VSS to the obstruction of u_band1 on Metal1 at
       1456.56 / 400.68 and 404.46 um
     - ``cut_rows`` left two row segments over the partition's edge where the
       state SRAM's halo meets u_band1's, and their rails were drawn. Rows
       that reach into a partition's halo are now removed (3 in run 19).
   * - electrical, slack
     - 52 pins over the slew limit, worst 4.898 ns at
       ``g_aid[2].u_aid_link.aid_data[74]``; setup -1.483 ns on the same path
     - The global router took wires from the strip to a far link register
       through the column channel on Metal2 and Metal3, about 1,600 um for a
       straight 820 um, on an ``a21oi_1``. The global-route stage now runs
       ``repair_design`` on the global route's parasitics, and a new stage
       repairs timing on the extracted routed wires.
   * - lvs
     - u_band2 and u_band4 not at their places in the GDS
     - KLayout took the partition's LEF path relative to the DEF's folder, did
       not find it, and mirrored the east partitions without their width. The
       path is now absolute.
   * - equiv
     - u_band1/scan_in[0] to [3] differ from the synthesized netlist
     - The flow put a segment of top flops ahead of u_band1. The top's flops
       now follow the partitions' chains.
   * - macros
     - the obstructions on Metal5 differ from the LEF the layout was made with
     - The configuration now names the routing copy of the abstract.
   * - structure
     - ho_data[63:60] unread
     - Reserved bits of the handover word, now listed with their reason.
   * - clocks
     - 155 ps at ``ready$_DFF_PN0_/CLK`` at the typical corner (limit 150 ps)
     - Not addressed in run 19's flow; judged again on its layout.

Passed on run 16: design, size, placement, grid, antenna, crossings, bench,
coverage, parasitics, power, corners, constrained, gatesim, exceptions, sdc
and ir.

Run 19: repair on the routed wires
----------------------------------

Run 19 took the fixes above from synthesis (the RTL change of the code error
sums gave 23,510 cells). Global routing left no overflow, before and after
repair at global route, and read -0.283 ns. The routed wires, extracted,
read -0.854 ns (TNS -10.4 ns) and hold -0.120 ns. One round of repair on
those parasitics (39 buffers for slew and load, 41 hold buffers, 58 cells
sized up, then legalization and an incremental global and detailed route) ended with no marker and no antenna
violation, and the sign-off constraints read:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.33563 ns, u_estimator.write_slot[1]$_DFFE_PN0P_/Q
     to u_sat_store.u_memory.u_macro/A_DIN[14]; 3 of 8206 endpoints miss, by 0.5464 ns in all

The path ends in two small gates that each drive about 500 um of wire towards
the state SRAM, at the slew limit:

.. code-block:: text

     1    0.127    2.501    1.979   10.126 ^ _26866_/Y (sg13g2_a221oi_1)
     1    0.149    1.847    2.315   12.441 v _26867_/Y (sg13g2_o21ai_1)

Repair takes the nets that it changes with the wire load model until the next
extraction, and it did not buffer these two. Two further trials, not kept:

- a second repair round without margins (on run 19's first round) ended at
  -0.36 ns on 10 endpoints, its new buffers on the aiding links having been
  timed without wires;
- design repair with 40% margins on slew and load (run 20) added 292 buffers,
  and the detailed route then held 6 to 12 TopMetal1 shorts over its last 20
  rounds; it was stopped.

- one round with design repair at margins of 10% on slew and 15% on load
  (run 21) added 77 buffers and read -0.23 ns on 3 endpoints (TNS -0.32 ns)
  with the sign-off constraints, but its single antenna round left 2 nets in
  violation, so the flow was not changed to it. It shows the next step: a
  margin on the slew of small gates in the repair round, with a second
  antenna round.

Whole sign-off run of run 19
----------------------------

``signoff run signoff/trk_top.toml`` on run 19's layout (GDS streamed with the
partition's layout) passed 26 checks and failed three, which stand in
signoff/pending:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
   FAIL  slack        38 of 39 items passed
   PASS  drc          3 of 3 items passed, 2695 s
   PASS  lvs          12 of 12 items passed, 886 s
   FAIL  clocks       14 of 16 items passed
   setup/func/slow_1p08V_125C: -0.33563 ns, 3 of 8206 endpoints miss
   capacitance/func/slow_1p08V_125C: 13 pins over; worst wire8664/X 358.4 fF (at most 300)
   slew/func/typ_1p20V_25C: 233.45 ps (at most 150), g_dump[0].u_dump_rx.beat[0]$_DFFE_PN0P_/CLK
   drop/VDD: 0.099917 % (at most 1.5); drop/VSS: 0.090083 %
   port_skew/func/slow_1p08V_125C/clk: 0.4711 ns (at most 0.5)

The project's own checks on the same layout:

- scan shift simulation (``make scan-top SCAN_STAGE=6_final``): every chain
  shifts exactly its length, 4,037 flops on chains 0 to 2, 4,029 on chain 3
  and 79 on chain 4;
- floorplan check at the final stage: passes, with the scan items rewritten
  for the chains that now run straight into u_band1 (it fails on run 16's
  layout);
- flat timing with the partitions' netlists and extraction: setup -0.336 ns
  on the same 3 endpoints (func, slow), hold +0.019 ns at worst, every mode
  and corner;
- electromigration: every current within 2.9% of its limit, but the check
  fails on 16 segments at the partitions' TopVia2 that it cannot place on a
  shape of the top's database;
- ``make handoff`` built GDS, LEF, Liberty at three corners, netlist, SPEF and
  the SDC of both modes for both levels.

Run 22: margins in the repair round, two antenna rounds
-------------------------------------------------------

The repair round now runs design repair with margins of 10% on slew and 15% on
load, and up to two antenna rounds. From run 19's detailed route it added 77
buffers for slew and load and ended with 0 markers and 0 antenna violations
(the first antenna round left 2 nets, the second none). The sign-off command's
slack, electrical and clock checks on it:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.23002 ns, u_estimator.eps_sum[13]$_SDFFE_PP0P_/Q
     to u_estimator.u_multiplier.a_q[28]$_DFF_P_/D; 3 of 8206 endpoints miss, by 0.3205 ns in all
   slew/func/slow_1p08V_125C: 2 pins over; worst wire3970/A 2.555 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 6 pins over; worst wire8697/X 347.1 fF (at most 300)
   slew/func/typ_1p20V_25C: 265.16 ps (at most 150), g_dump[0].u_dump_rx.beat[0]$_DFFE_PN0P_/CLK

Flat timing on run 22 reads the same -0.230 ns, and hold +0.031 ns at worst.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off constraints, slow corner)
     - Run 16
     - Run 19
     - Run 22
   * - Routed setup WNS / TNS
     - -1.483 / -19.4 ns
     - -0.336 / -0.546 ns
     - -0.230 / -0.321 ns
   * - Endpoints that miss setup
     - 126
     - 3
     - 3
   * - Pins over the slew / load limit
     - 52 / 40
     - 0 / 13
     - 2 / 6
   * - Detailed-route markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Not run on run 22: the whole sign-off run (DRC, LVS, IR, equivalence and the
rest stand on run 19), the scan simulation and the electromigration check.
