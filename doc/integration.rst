Integration notes
=================

These notes are for the team that places ``trk_top`` in the receiver chip.
``trk_top`` is a hard macro of 4,001.28 x 2,007.18 um that holds the four band
partitions and two SRAMs of its own. Ports, registers and record formats are
in doc/interface.rst, and the timing budgets and floorplan in doc/plan.rst.

Clocks and resets
-----------------

``clk`` must be 116.622 MHz, three times the ADC rate, and in phase with the
RF front end's digital interface, which presents the four bands' samples of
one instant in the same cycle. ``reg_clk`` may be any clock up to 25 MHz with
no relation to ``clk``. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Either may be asserted
alone at any time, also during a register access. The host must keep to the
four-phase handshake through a reset as well, and change ``reg_we``,
``reg_addr`` and ``reg_wdata`` only while ``reg_req`` and ``reg_ack`` are
both 0. What each reset then does to an access is given in the interface
document, section Clocks and resets.

The chip's tree drives ``clk`` and ``reg_clk`` at the west pins and should be
balanced to the insertion delay below. It is the rising-edge arrival at the
clock pins of the top's own registers, from the final layout with its own
extraction at each corner (flow/common/clock_report.tcl, ``make
clock-reports``, on the top laid out again for the repair of the register
crossing and the handover time base, runs/trk_top_11_repair.rst). The port registers are the top's registers whose data
comes from an input port, or reaches an output port, through logic alone.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - All registers, min / mean / max (ns)
     - Port registers, min / mean / max (ns)
     - Port registers' largest distance from their mean (ns)
   * - ``clk``, slow (1.08 V, 125 C)
     - 3.863 / 4.241 / 4.715
     - 3.991 / 4.218 / 4.517 (158 registers)
     - 0.299
   * - ``clk``, typical (1.2 V, 25 C)
     - 2.465 / 2.713 / 3.011
     - 2.543 / 2.701 / 2.890
     - 0.189
   * - ``clk``, fast (1.32 V, -40 C)
     - 1.711 / 1.878 / 2.085
     - 1.762 / 1.879 / 2.003
     - 0.124
   * - ``reg_clk``, slow
     - 0.479 / 0.489 / 0.502
     - 0.479 / 0.489 / 0.502 (76 registers)
     - 0.013
   * - ``reg_clk``, typical
     - 0.299 / 0.309 / 0.321
     - 0.299 / 0.309 / 0.321
     - 0.012
   * - ``reg_clk``, fast
     - 0.199 / 0.209 / 0.220
     - 0.199 / 0.208 / 0.220
     - 0.012

The pulse-blanking ECO leaves these figures unchanged, because the top's
layout is kept. Sign-off measures the port-register skew of ``clk`` at the
slow corner as 0.436 ns against its limit of 0.5 ns (161 registers, early
arrival against the mean). The earliest port registers are band 4's sample
ingress and the measurement queue at the east end of the south edge, and the
latest are the handover registers at its west end.

Inside the top, the partitions' ``clk`` pins are reached at 1.67 to 1.98 ns
(slow), and each partition adds its own tree. Alone, the partition's registers
are clocked at 2.162 / 2.347 / 2.493 ns (slow), 1.383 / 1.496 / 1.591 ns
(typical) and 0.950 / 1.025 / 1.107 ns (fast) after its ``clk`` pin, and its
160 port registers lie within 0.068 ns of their mean at the slow corner.

Bring-up sequence
-----------------

1. Release both resets and wait until ``STATUS.READY`` reads 1 (at most 300
   ``clk`` cycles after ``rst_n``).
2. For each channel to be used, write its four band seed words (satellite
   state words 8 to 11: code family in bits 29:27, seed in bits 26:0; family
   0 for a band the satellite does not transmit) through ``SAT_ADDR``,
   ``SAT_DATA_LO``, ``SAT_DATA_HI`` and ``SAT_CMD``.
3. Write ``CTRL.RUN`` = 1. Capture starts with the next sample. If ``RUN``
   is cleared later, the satellites tracked then are handed over anew
   (interface document, section Where requests meet).
4. Hand satellites over on the handover link. While capture runs,
   ``ho_ready`` returns within about 23,000 cycles (two blocks) after a word
   is taken, and up to about 23,000 cycles of capture after a restart if
   ``RUN`` was cleared meanwhile. A word may wait, or come before ``RUN`` is set, since its time
   reference is the cycle in which ``ho_valid`` first presented it.
5. Take measurement records from the measurement link. Keep ``meas_ready``
   high: records that find the 256-entry queue full are dropped and counted
   in ``MEAS_DROPS``.

Hand-off views
--------------

``make handoff`` writes the frozen views into build/handoff/ and ``make
handoff-eco`` the views after the pulse-blanking ECO into build/handoff_eco/,
one folder per level. ``make handoff-count`` writes the views after both
ECOs (the partition after its ECO, the top after the blanked-count ECO) into
build/handoff_count/. The top's pins and outline are those of release 1.0,
and the views after both ECOs are made from the top laid out again for the
repair. Each set carries manifest.txt, generated by
flow/common/manifest.py, with the size and SHA-256 checksum of every file.
GDS files are written without dates and SPEF files with a fixed ``*DATE``
line, so an identical rebuild gives identical checksums; the manifest names
any GDS or SPEF that still carries its write time.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Written by
   * - ``trk_top.gds``, ``trk_band.gds``
     - top with the four partitions merged; partition
     - n/a
     - ``make gds-band``, top GDS stage; copied by ``make handoff``
   * - ``trk_top.lef``, ``trk_band.lef``
     - both
     - n/a
     - abstract stage, one session at the slow corner
   * - ``trk_top_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and ``trk_band_*.lib``)
     - both
     - slow, typical, fast, each written in a session of its own
     - ``make abstract-band``, top abstract stage
   * - ``trk_top.v``, ``trk_band.v``
     - both
     - n/a (final netlist, scan and repair cells included)
     - final stage
   * - ``trk_top_slow.spef``, ``_typ.spef``, ``_fast.spef`` (and ``trk_band_*.spef``)
     - both
     - one extraction per corner
     - final stage
   * - ``trk_top_func.sdc``, ``trk_top_shift.sdc``, ``trk_band_func.sdc``, ``trk_band_shift.sdc``
     - both; the partition's files are its port budgets
     - ``func`` and ``shift``
     - ``make handoff`` (flow/common/constraints.tcl on the routed block)
   * - ``trk_top.odb``, ``trk_band.odb``
     - both
     - n/a (routed databases)
     - final stage

After the ECO the top keeps the frozen top's own placement, wiring, netlist
and constraints. Its GDS merges the new partition, and its timing views are
written again over the new partition views.

Pins
----

Every pin of ``trk_top`` is a 0.3 um wide, 1 um deep shape on the die edge.
Bits of a bus run in index order, bit 0 first (west on the south edge, south
on the west edge). The coordinates are in trk_top.lef and are listed by
flow/common/pin_summary.py.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins in order
     - Position (um)
   * - south, Metal4, west to east
     - ``ho_valid``, ``ho_ready``, ``ho_data[63:0]``
     - 52.8 to 1,729.4
   * -
     - ``smp1_valid``, ``smp1_data[7:0]``, then bands 3, 2 and 4 alike
     - 1,755.4 to 2,658.2
   * -
     - ``meas_valid``, ``meas_ready``, ``meas_data[47:0]``
     - 2,684.2 to 3,948.0
   * - west, Metal3, south to north
     - ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 23.1 to 321.7
   * -
     - ``reg_clk``, ``clk``, ``reg_rst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - 325.9 to 386.4

The north and east edges have no pins.

Power
-----

The top's supply pins are horizontal TopMetal2 straps, 5 um wide, across the
core from x = 10.08 to 3,991.2 um. ``VDD`` and ``VSS`` alternate every 50 um,
so each net repeats at a 100 um pitch, ``VDD`` from y = 108.84 um and ``VSS``
from y = 58.84 um, with one more ``VSS`` strap at y = 1,191.5 um (19 ``VDD``
and 21 ``VSS`` straps). The chip's grid must connect to them on TopMetal2 or from the layer
above, at the die boundary or over the straps. Inside, the top reaches each
partition's TopMetal1 straps (4 um wide, 200 um pitch per net, vertical) by
vias from its TopMetal2 straps.

In the workload of the top testbench at the typical corner (1.2 V, 25 C),
sign-off puts the subsystem's power at 149.4 mW after the ECO (149.0 mW
frozen), of which the four partitions take 128.7 mW. That is about 124 mA drawn on ``VDD`` and
returned on ``VSS``. Static IR drop in the top is 0.117% on ``VDD`` and 0.093%
on ``VSS`` with the supplies ideal at the straps, and 0.269% inside a
partition (sign-off runs after the ECO); the chip's own drop up to the
straps adds to these.

Routing over the block and keep-outs
------------------------------------

Signals inside ``trk_top`` use Metal1 to TopMetal1, and the LEF obstructs
those layers over the whole macro. TopMetal2 carries only the supply straps,
which are pins, so the LEF leaves that layer open: the chip may route over the
macro on TopMetal2 between the straps, in 45 um channels running east to
west, and lays its own grid onto the straps there. There is no
keep-out beyond the outline, but the south and west pins need the chip's
routing to reach them on Metal4 and Metal3 from outside the edge, so the
chip should leave room below the south edge for 152 pins over 3.9 mm and
beside the west edge for 91 pins over 0.36 mm.

Test
----

In the ``shift`` mode, both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` at 1. Chains 0 to 3 run on ``clk`` through the top and all four
partitions; chain 4 runs on ``reg_clk``. While ``test_mode`` is 1 the resets
come straight from their pins. The chains hold the lengths below, each of
them shifted exactly its length in a gate-level simulation of the routed
netlists (tests/scan/run.sh). The ECO's 42 new registers join
chains 0 and 1 inside the partitions.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length, frozen
     - Length after the ECO
     - Segments in scan order
   * - 0
     - ``clk``
     - 4,062
     - 4,126
     - ``u_band1``, ``u_band3``, ``u_band2``, ``u_band4`` (776 each, 792 after
       the ECO), then the top (958)
   * - 1
     - ``clk``
     - 4,062
     - 4,166
     - partitions 776 each (802 after the ECO), top 958
   * - 2
     - ``clk``
     - 4,062
     - 4,062
     - partitions 776 each, top 958
   * - 3
     - ``clk``
     - 4,051
     - 4,051
     - partitions 774 each, top 955
   * - 4
     - ``reg_clk``
     - 82
     - 82
     - top only

Functional limitations
----------------------

These are known and not planned to change in this release:

- Galileo E1 is not tracked. Its memory codes need a code memory that the
  set of 14 SRAMs does not include, so a Galileo satellite is tracked on E5a
  and E5b with band 1 idle for it.
- The blanked-lane count of the pulse-blanking ECO is not readable at the
  top of release 1.0. The partitions send it in the dump header's spare
  byte, but the top's dump receivers drop that byte. Release 1.1 adds the
  registers ``BLANK_SAT``, ``BLANK_COUNTS`` and ``BLANK_BLOCK``
  (doc/interface.rst, section Blanked counts). Its views come from the
  working build; no clean release run of 1.1 has been made yet.
- L2C's carrier can stay near the Costas discriminator's null for several
  blocks after lock. In the model's top_phase case the L2C channel ends 16
  blocks at 0.2275 cycle of phase error, 6 of its 13 blocks after handover
  beyond 0.2 cycle; run on to 48 blocks it settles below 0.1 cycle 10 blocks
  after lock (tests/test_l2c_limits.py).
- An L2C-only code error is not corrected once L5 has joined the fit. The
  fixed 1/S_b^2 weights give L2C's own discriminator little weight, so a 0.2
  chip L2C error keeps 96.5% of its size after 32 blocks, while without L5 it
  falls within 10% in 10 blocks (tests/test_l2c_limits.py).
