Blanked counts at the register port: the top's ECO stage
========================================================

The top's functional ECO edits the routed top that carries the partition's
ECO views (build/trk_top_eco/6_final.odb) to the synthesis of the RTL with
both patches. It runs in three stages: flow/trk_top/eco_count.tcl edits,
places, routes the whole top and writes build/trk_top_count/6_2_detail.odb;
flow/trk_top/eco_count_repair.tcl repairs timing on the extracted wires and
writes 6_2_repair.odb, as the frozen top's route repair does; and
flow/trk_top/eco_count_reroute.tcl routes again any net left shorted to a
supply and writes 6_2_route.odb. ``make eco-count`` runs them, the final
stage and the views. This record keeps what the runs showed. Runs A to R
had the first two stages only.

The edits
---------

flow/trk_band/eco_edits.py, extended for the top, takes new registers by
name and copies the input cone of every frozen register, SRAM pin or port
whose cone holds a new register, back to frozen registers and to frozen nets
of the same function (proved by SAT). With the counts in a store of
registers (doc/plan.rst, section Blanked counts):

.. code-block:: text

   proof 1: 2130 of 2134 claims proved
   new registers 842
   changed registers 32       (the register file's read data)
   changed macro and gate pins 0
   copied cells 4438
   new nets 5315

The stage reports:

.. code-block:: text

   [INFO FLW-0155] ECO: 1067 buffers between new nets taken out
   [INFO FLW-0139] ECO: 4972 cells added
   [INFO FLW-0140] ECO: 291 frozen cells removed as dead logic
   [INFO FLW-0141] ECO cone of g_dump[0].u_dump_rx.record_valid$_DFFE_PN0P_: 2430 cells, 0 new, 0 new loads on frozen nets

Nothing new enters the cone of the top's worst paths, from the dump
receivers' ``record_valid``. The 291 removed cells are the register file's
old read multiplexer, which the copies replace; none is a clock-tree cell.

First version: counts in satellite-state word 6
-----------------------------------------------

The first patch kept the counts in word 6, written in an extra cycle of the
write-back and read through the host's port slot. Its registers
``count_write`` and ``count_read`` entered the memory port's request and
grant logic, so the edits copied the whole port select (156 new registers,
49 changed, 8 macro pins, 1,382 copied cells, 938 frozen cells removed).
That logic lies on the top's worst paths, and after repair the estimate was
setup -2.061 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage script
     - Reached
     - Figures
   * - trial, a register-file change of 48 registers only
     - incremental global routes, 8 threads
     - detailed route, stopped after 6 rounds
     - 13,228 to 3,268 markers
   * - A
     - as the trial, 12 threads
     - repair, stopped
     - ``ODB-0373 Attempt to connect iterm to dont_touch net``
   * - B
     - repair sizes and buffers only
     - incremental global route, stopped
     - ``GRT-0232 Routing congestion too high`` after 55 minutes
   * - C
     - bounded congestion rounds, tap buffers, 8 threads
     - detailed route, stopped
     - 23,684 markers in round 0, 1,150 after round 9

Second version: the count store
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Figures
   * - D
     - store placed by the cells' mean places in the free rows right of
       the estimator, spread by bisection; incremental global routes
     - detailed route, stopped
     - repair estimate -1.470 ns; 93,633 markers in round 0
   * - E
     - whole top routed again (global and detailed)
     - global route, stopped
     - overflow 43,346, all of it at x above 2,500 um
   * - F
     - store laid out in bit columns
     - detailed route and antenna rounds, 0 markers
     - overflow 0; repair estimate -2.982 ns; routed -3.984 ns, fast hold
       -0.013 ns
   * - G
     - count registers out of the store, clock leaves by unit and depth,
       tap buffers for far loads
     - repair, stopped
     - overflow 1; repair estimate -2.106 ns
   * - H to K
     - the store's logic chosen by its cone instead of by place
     - global route, stopped
     - overflow 7,732 and 8,055; K, the place rule back, repeats G and
       stopped in its antenna round with ``DRT-0352 Input route guides are
       congested``
   * - L
     - synthesis buffer trees of more than 16 loads kept
     - repair, stopped
     - repair estimate -2.171 ns
   * - N
     - slew in the strip held to 1.0 ns in the stage's repair, as at the
       frozen top's global route; ``-allow_congestion`` on antenna repair;
       repair on the extracted wires as a second stage
     - routed, 0 markers, both stages
     - overflow 0 and 1; repair estimate -0.139 ns, fast hold -0.203 ns;
       routed -0.639 ns (TNS -36.6 ns), hold -0.055 / -0.089 ns; after the
       second stage's repair +0.100 ns setup and +0.050 ns hold estimated,
       detailed route 0 markers
   * - N, signed off as far as it went
     - (as above)
     - ``signoff run`` on N's final stage
     - everything passes but electrical, slack and clocks: the store's
       clock leaves drive 11 registers (limit 8 fanout), three SRAM outputs
       of the satellite-state memory drive 71 to 77 fF (limit 64 fF), setup
       -0.009 ns on the frozen path from ``record_valid`` to the multiplier
       (+0.030 ns frozen), and the port registers' clock skew is 0.548 ns
       (limit 0.5 ns, 0.470 ns frozen)
   * - O
     - store leaves of at most 8 registers; the second stage's repair keeps
       30% of the load limit in hand
     - routed, both stages
     - first stage routed -0.460 ns, hold -0.123 / -0.075 ns
   * - O, signed off as far as it went
     - (as above)
     - ``signoff run`` on O's final stage, stopped in DRC
     - every other check passes, electrical and clock skew among them, but
       setup -0.012 ns on one frozen counter path (``u_meas_queue.drops``),
       which the second stage's estimate had put above +0.1 ns
   * - Q, the record run
     - as O, with the second stage's setup margin at 0.2 ns
     - routed, final stage, views and sign-off
     - second stage estimate +0.165 ns setup, +0.076 / +0.050 ns hold,
       94 frozen cells resized, detailed route 0 markers; the final stage's
       own report gives +0.13 ns on the worst path that sign-off times (the
       scan_en paths, which sign-off holds constant, aside); sign-off in
       runs/trk_top_count_3_signoff.rst
   * - P
     - as O, but the frozen nets that the edits leave alone keep their
       wires, with the whole top routed globally
     - detailed route, stopped
     - overflow 6; 15,272, 3,957 and 3,913 markers in rounds 0 to 2, the
       same slow convergence as the incremental runs

Causes and fixes
----------------

- The routed database keeps no global routes. The incremental router laid
  the new nets as if the frozen wires were not there, and the detailed router
  then spent its rounds on shorts against them (run D, and the first
  version's runs). The stage now keeps the placement and routes the whole top
  again, with the route stages' settings. That takes 2 minutes of global and
  about 10 minutes of detailed routing.
- The store's multiplexers read across the whole area when its registers
  were spread by bisection of their mean places (run E, overflow 43,346).
  Bit b of the 16 entries now forms a column of its own, and the logic
  between goes to the mean of its neighbours.
- Three causes of the repair estimate in run F: new flops on clock leaves
  with up to 1.8 ns less insertion delay than their unit's registers, a
  frozen inverter driving a new gate far away, and the register file's
  copied read multiplexer drawn towards the store by the count registers. A
  new flop now takes a leaf of its own unit at the median depth, a frozen
  net with a load farther than 100 um gets a tap buffer, and the count
  registers stay out of the store.
- Choosing the store's logic by its cone (runs H to K) went through shared
  address decoders into the register file's read multiplexer and moved it
  2 mm away from the registers that feed it. The store's logic is again the
  new cells that the placement leaves near the area.
- The copied read multiplexer is synthesis' unsized gates on 300 um wires
  (``a221oi_1`` 1.5 ns, ``nand4_1`` 1.9 ns, run L). The stage's repair now
  holds the strip's slew to 1.0 ns, as the frozen top's global route stage
  does, which took the estimate from -2.171 to -0.139 ns.
- Routing the whole top again moved frozen paths too: after the first
  stage, a frozen path from the handover unit to a far partition's aid link
  was at -0.62 ns and hold was -0.089 ns at the fast corner. The second
  stage repairs on the extracted wires, as the frozen top's route repair
  does: it may size any cell (79 frozen cells were resized) and buffer any
  net, removes no frozen cell, and legalization moves only new and resized
  cells.
- Antenna repair after detailed routing marked its guides congested and the
  detailed router stopped (run K); it now runs with ``-allow_congestion``.
- Routing the whole top again also re-lays the clock nets, and run N's port
  registers came out at 0.548 ns of skew against 0.470 ns frozen. Keeping
  the untouched frozen wires (run P) would hold them, but the detailed
  router then converges as slowly as in the incremental runs, so the stage
  keeps routing everything.

- Runs F and Q ended with status 1 after their last save. The stage script
  had been edited while OpenROAD was still reading it, and OpenROAD reads a
  script command by command, so it read a shifted tail. The saved databases
  were complete; the flow's scripts are not edited under a run any more.

The Makefile runs the two stages as ``make eco-count``. The record run's
databases were made by the same commands, the first stage with an experiment
switch for run P that was off and has since been taken out, and the second
stage with the comment of its margin reworded. No clean rebuild of the stage
was made in this session, so its repeatability at 12 threads rests on the
partition ECO's rebuilds (runs/eco_threads.rst), not on a rebuild of this
stage.

Run R: the stages on the repaired top
-------------------------------------

After the repair of the register crossing and the handover time base, the
top was laid out again (runs/trk_top_11_repair.rst) and the count patch was
rebased onto the repaired RTL and bench. Both stages then ran unchanged on
the new top at 12 threads. The edits were as before (842 new registers, 32
changed, 4,452 copied cells; run Q had 4,438).

- The first stage stopped at once: ``ECO: no net for fnet {scan_out[0]}``.
  The edits took the port net ``scan_out[0]`` for a register that the change
  reads, because on the new top the reg_clk-free chain 0 ends on that
  register and its copy drives the port through an output buffer. A net on a
  port keeps the port's plain name, so the stage now finds it by that name
  and puts the new loads on the buffer's input, off the wire to the pin.
- With that, the first stage routed with 0 markers (setup -0.573 ns before
  repair), and the second stage's estimate was +0.101 ns setup and +0.050 ns
  hold at the fast corner (run Q: +0.165 ns). Its final extraction read
  -0.673 ns only on ``scan_en``, which the flow leaves free and sign-off holds
  constant; the worst functional path had +0.06 ns.
- The second stage's detailed route left two shorts on TopMetal1 between
  ``net10791`` and VDD at x = 2,031 um, the first strap of the lower-right
  partition beside the column channel:

  .. code-block:: text

     violation type: Short
        srcs: net:VDD net:net10791
        bbox = (2031.1200, 497.1800) - (2035.1200, 498.8200) on Layer TopMetal1

  ``net10791`` runs from a max-capacitance buffer of the repair at (2,003,
  1,183) um down the column channel to a copied multiplexer at (2,233, 329)
  um, and jogs across the strap. Three attempts to route it again failed
  alike, each adding a step to the stage: the net's wire destroyed and its
  global route redone; the same with an obstruction on TopMetal1 along the
  strap, 200 um beyond the markers; and the same with TopMetal1's whole
  capacity taken for that reroute. Each gave the same jogs and a third
  marker at y = 474 um. The stage now stops with FLW-0164 when such shorts
  remain, so no top after both ECOs was finished, and no sign-off run was
  made on it. A next try would place the repair buffer beside its load in
  the strip, or split the net in the channel.

Runs S to V: the shorted net, the strap tracks and the load limit
-----------------------------------------------------------------

The three reroutes of run R never routed ``net10791`` globally again. The
incremental global router takes a dirty net again only when its pins have
moved, and a disconnected and reconnected pin does not move, so each attempt
kept the old guide. The guide put the net's whole run down the column
channel in the gcell column from x = 2,023.2 to 2,030.4 um on TopMetal1,
which holds the tracks at 2,025.40 and 2,028.68 um. Another net had the same
guide. A TopMetal1 wire on the track at 2,028.68 um ends 1.62 um from the
strap at 2,031.12 um, under the layer's 1.64 um spacing, so only one of the
two tracks can be used beside the partition, while the global router counted
both.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - S
     - a third stage replaces each net shorted to a supply by a new net of
       the same name on the same pins, which the incremental router must
       route, with the global router's capacity lowered at the tracks beside
       the straps
     - ``net10791`` routed on Metal3 and Metal4 (1,101 um), 0 markers;
       sign-off passed every check but electrical, with ``rtl`` open as a
       tool row: the frozen hold gate ``hold8702`` drove 305 fF, over the
       cell's 300 fF
   * - T
     - the second stage's repair holds the load to the first stage's
       250 fF with 30% in hand
     - 567 nets buffered (357 buffers); the detailed route stalled at 19 to
       26 TopMetal1 shorts for over 50 rounds and was stopped
   * - U
     - an obstruction on each TopMetal1 track within spacing of a
       partition strap (80 tracks), made at the start of the second stage;
       the load held to sign-off's 300 fF with 15% in hand
     - 0 markers and no short; 95 buffers of the smallest size on long
       wires, whose delay the estimate missed: the final extraction gave
       -4.22 ns from an aid link's ``return_far`` through three of them
       (0.88, 1.30 and 1.88 ns); sign-off stopped
   * - V
     - the obstructions kept, the load back at the library's limits; a
       fourth stage extracts the routed wires and lists every driver over
       its load limit, and a fifth puts a buffer beside each of them
     - repair route 0 markers and no short, estimate +0.101 ns; one
       driver over its limit (``hold8702``, 306 fF) buffered, 0 markers;
       sign-off OPEN with ``rtl`` alone (a tool row), setup +0.057 ns, hold
       +0.050 ns, 462 frozen cells displaced
       (runs/trk_top_count_3_signoff.rst)

The strap obstructions stay in the database. The third stage stays as the
step for a net that still ends shorted to a supply: in run V it found none.
Its net replacement first ran inside the repair's own session, where the
detailed route after it ended in a segmentation fault, so it runs in a
session of its own. The load check cannot share the routing session either:
extraction leaves wires that the detailed router rejects as non-orthogonal
(``DRT-1010``), so the fourth stage only extracts and lists, and the fifth
opens the third stage's database again. ``insert_buffer`` without names
ended in a segmentation fault while it made up the buffer's name, so the
stage names the buffer and its net.
