Blanked counts at the register port: function
=============================================

Release 1.1 makes the partitions' blanked count readable at the top
(doc/interface.rst, section Blanked counts). The change is eco/blank_count.patch,
which make applies after eco/pulse_blanking.patch to a copy of the frozen
sources (``make count-source``). This record covers the RTL, the model and the
bench; the layout has a record of its own.

What changed
------------

The dump receivers keep the header's count byte, the estimator copies each
taken band's count at that band's lock test and ends its write-back with
satellite-state word 6, the satellite store keeps a copy of every
satellite's valid bit, and the register file gets ``BLANK_SAT``,
``BLANK_COUNTS`` and ``BLANK_BLOCK``. Every change to existing logic sits
behind one of the 156 new registers (the round's extra cycle behind
``count_write``, the port select behind ``count_write``, ``count_read`` and
``count_done``), so that the layout's ECO stage can find it from the names
alone. Synthesis of the patched top gives 26,274 cells against 25,648
(3,967 registers against 3,811).

The model keeps word 6 per satellite and gives what a count load reads. The
new case ``top_blank`` (10 blocks) carries DME pairs on band 3 and
TACAN-like pairs on band 4, thresholds set by raw writes on every channel,
GPS and Galileo satellites, an L1-only satellite on channel 6 whose band 4
dumps carry counts, and a second handover onto channel 6 at block 7 with its
seeds written during the run.

Bench
-----

``blank`` loads every channel's counts inside and between replays in blocks
1 to 9 and compares 169 loads with the model's reads of the rounds that can
have closed by then, and checks that a band's count never appears without
its valid bit, that the block is one of the latest two, and that reset clears
the valid copies. ``blank_poll`` makes the case's seed writes with a count
load after each write and between a satellite-state read command and its data
reads, then follows channel 6 through its handover: the old satellite's
counts, exactly zero after the handover, then the new satellite's counts.
``registers``, ``handover``, ``l2c_search``, ``galileo`` and ``phase`` now
expect word 6 as written by 1.1, and with thresholds at 0 every count reads 0.

.. code-block:: text

   signoff run signoff/trk_top_count.toml --only lock,design,bench,coverage,mutants
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_aiding_cycles=39 bench_replay_cycles=9230 lines_percent=98.50
            branches_percent=97.03 mutants_percent=90.0 control_mutants_percent=85.0

.. list-table::
   :header-rows: 1

   * - Figure
     - After the pulse-blanking ECO (trk_top_eco)
     - After both ECOs (trk_top_count)
   * - Mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Lines, branches
     - 98.45%, 96.65%
     - 98.50%, 97.03%
   * - Aiding loop, replay
     - 39, 9,230 cycles
     - 39, 9,230 cycles

Survivor 10 of trk_top_eco, a stuck bit in band 3's count adder, is now
caught, because the count reaches the register port. The other survivors are
those of 1.0. None of the 30 drawn mutants falls in the new logic, so the
evidence for it is our own: 14 hand-made faults in scratch copies of the RTL
(no masking of bands the round did not take, taken bits never cleared, the
load ignoring the valid copy, a count load writing ``SAT_ADDR``, word 6
never written, every satellite-state read reloading the count registers, the
handover skipping word 6, an early acknowledge, a lost reset of the valid
copies, and others) were all caught. Against the RTL before the change,
``blank``, ``blank_poll``, ``registers``, ``galileo``, ``l2c_search`` and
``handover`` fail.

Weaknesses
----------

- The block field cannot tell bands apart: all bands' dumps of one round carry
  the same block number, so a fault that takes it from band 1's receiver
  passes.
- A dropped round and a load that meets the write-back of the same satellite
  are not forced; 14 loads happened to fall in that window.
- The bench's window for a round's word 6 write is its own bound (band 1's
  slot start + 520 cycles to band 4's slot end + 150); a probe measured the
  RTL at 578 to 626 cycles.
- Verilator 5.046, which sign-off uses, folded a flag set in a loop inside a
  class method to a constant when a call to another method followed in the
  loop. The bench's new helpers are therefore plain tasks. The older class
  code was not searched for the same pattern.
