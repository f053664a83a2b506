Blanked counts at the register port: the top's ECO stage
========================================================

The top's functional ECO (flow/trk_top/eco_count.tcl, ``make eco-count``)
edits the routed top that carries the partition's ECO views
(build/trk_top_eco/6_final.odb) to the synthesis of the RTL with both
patches. No run of it has reached a routed database yet, so the top after
both ECOs is not signed off. This record keeps what the runs showed.

The edits
---------

flow/trk_band/eco_edits.py, extended for the top, takes new registers by
name and copies the input cone of every frozen register, SRAM pin or port
whose cone holds a new register, back to frozen registers and to frozen nets
of the same function (proved by SAT). On the real patch:

.. code-block:: text

   renamed registers 1        (u_handover.word_sample[8], found by its output net)
   new registers 156
   changed registers 49
   changed macro and gate pins 8
   copied cells 1382
   new nets 1581

The stage then reported, at 12 threads in the working build:

.. code-block:: text

   [INFO FLW-0139] ECO: 1732 cells added
   [INFO FLW-0140] ECO: 938 frozen cells removed as dead logic
   [INFO FLW-0141] ECO cone of g_dump[0].u_dump_rx.record_valid$_DFFE_PN0P_: 2512 cells, 467 new, 118 new loads on frozen nets
   [INFO FLW-0144] ECO: 22 clock buffers added, new flops on clock leaves up to 93 um from the leaf driver
   [INFO FLW-0147] ECO: 156 new flops go into the scan chains in 94 segments
   [INFO FLW-0148] ECO: wires of 2390 nets taken out
   timing eco_place slow: setup_wns -5.548 setup_tns -547.390 hold_wns -1.874 hold_tns -13.283

The sweep takes only cells whose loads the edits removed, and none of the 938
is a clock-tree cell. The 938 are the old port select of the satellite-state
memory and its address, data and mask multiplexers, which the 1,382 copied
cells replace.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage script
     - Reached
     - Figures
   * - trial, a register-file change of 48 registers only
     - first version, 8 threads
     - detailed route, stopped after 6 rounds
     - repair estimate setup -1.229 ns, fast hold -0.109 ns; 1,015 nets
       re-wired; 13,228, 7,079, 6,843, 4,772, 3,801 and 3,268 markers,
       8 to 15 minutes a round
   * - A, real patch
     - first version with the handle order fixed, 12 threads
     - repair, stopped
     - placement estimate above; ``repair_timing`` stopped with
       ``ODB-0373 Attempt to connect iterm to dont_touch net``, a net that the
       stage holds fixed
   * - B, real patch
     - repair without buffer removal, pin swaps and cloning, new quadratic
       placement, 12 threads
     - incremental global route, stopped
     - ``GRT-0232 Routing congestion too high`` after 55 minutes
   * - C, real patch
     - as B with more tap buffers on frozen nets and bounded congestion
       rounds in the incremental global routes, 8 threads
     - detailed route, still running when this was written
     - repair estimate setup -2.061 ns (TNS -133 ns), fast hold -0.100 ns;
       23,684, 6,118, 5,797, 1,811, 1,380, 1,255, 1,163, 1,161, 1,150 and
       1,150 markers in rounds 0 to 9

Cause
-----

The new registers ``count_write`` and ``count_read`` enter the request and
grant logic of the satellite-state memory, so the cone of every SRAM pin
holds a new register and the whole port select is copied. That logic lies on
the top's worst paths, from the dump receivers' ``record_valid`` through the
round's opening to the memory's address (+0.030 ns frozen), and the copy is
placed by the stage's own placer among routed rows, not by synthesis and a
full placement. The stage therefore rebuilds the top's most critical logic,
2 ns short after repair, and re-wires 2,390 nets in the most crowded part of
the die, which is why global routing overflows and detailed routing stalls at
about 1,150 markers.

Next attempt
------------

Keep the port select frozen. The estimator can carry the counts in a write
it already makes: word 1 is written every round with only its low 32 bits
(``F``), so the counts can fill its high 32 bits in the same cycle, with the
block number and valid bits in a word whose data cone alone changes. Then
only data and mask pins of the memory take new logic, no grant changes, and
the round keeps its length. The host's count load still needs the host
slot; its grant is the lowest priority and its address is the last
multiplexer input, so that copy is small. The specification's word 6 and the
plan's port occupancy change with it.
