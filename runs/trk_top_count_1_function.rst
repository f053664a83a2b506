Blanked counts at the register port: function
=============================================

Release 1.1 makes the partitions' blanked count readable at the top
(doc/interface.rst, section Blanked counts). The change is eco/blank_count.patch,
which make applies after eco/pulse_blanking.patch to a copy of the frozen
sources (``make count-source``). This record covers the RTL, the model and the
bench; the layout has a record of its own.

What changed
------------

The dump receivers keep the header's count byte, and the estimator copies
each taken band's count at that band's lock test. With the write-back of
word 0 it writes the satellite's entry of a new count store,
``trk_blank_store``: 16 entries of 44 bits in registers beside the
satellite-state memory, cleared by reset, by the handover's state write and
by a host write of word 0. The register file gets ``BLANK_SAT``,
``BLANK_COUNTS`` and ``BLANK_BLOCK``; a ``BLANK_SAT`` write loads the two
count registers from the selected entry in the cycle of the write.

A first version kept the counts in satellite-state word 6, written in an
extra cycle of the write-back and read through the host's port slot. Its
function passed the same bench, but its new registers entered the memory
port's request and grant logic, which the layout could not take
(runs/trk_top_count_2_eco_stage.rst). The store leaves the port, its grant
logic and its occupancy as in release 1.0, and word 6 stays reserved.

Synthesis of the patched top gives 35,623 cells against 25,648, of which
27,583 against 23,510 without buffers and ties, and 4,653 registers against
3,811. The edits that the layout takes are 842 new registers, 32 changed
registers (the register file's read data) and 4,438 new or copied cells.

The model keeps the count entry beside each satellite and models host writes
of word 0. The case ``top_blank`` (17 blocks, so that the block field sets
bit 4) carries DME pairs on band 3 and TACAN-like pairs on band 4, thresholds
set by raw writes on every channel, GPS and Galileo satellites, an L1-only
satellite on channel 6 whose band 4 dumps carry counts, a second handover
onto channel 6 with its seeds written during the run, channels made valid by
host writes of word 0 with no code, one of them later dropping two bands,
and channel 3 stopped in block 12.

Bench
-----

``blank`` loads every channel's entry inside and between replays and
compares the loads (292 in the run below) with the model's reads of the
rounds that can have closed by then. It checks that a band's count never
appears without its valid bit and that the block is one of the latest two.
It then writes word 6 (the entry stays), writes back channel 0's own word 0
(the entry reads 0 up to the channel's next round, then that round's block),
follows the stopped channel at 0 through every later block, checks that
``rst_n`` clears every entry, and requires every bit of both count registers
to be seen at 0 and at 1, block bits 7:5 aside. ``blank_poll`` makes the
case's own writes with a count load after each one (a load right after a
write of word 0 must read 0), loads between a satellite-state read command
and its data reads, then follows channel 6 through its handover: the old
satellite's counts, exactly zero after the handover, then the new
satellite's counts. Every other top test checks that word 6 reads 0, as in
release 1.0.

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
those of 1.0. One drawn mutant falls in the new logic (the handover's clear
stuck at 0), and ``blank_poll`` catches it. Faults made by hand in scratch
copies of the RTL were caught too: the RTL of the word-6 version, the host's
clear tied to 0, the valid bits without reset, a block bit stuck at 0, an
entry without valid bits read ungated, and the case cut to 10 blocks (the
bench then reports register bits never seen at 1).

Weaknesses
----------

- The rule that a write-back in the same cycle as a host's clear wins is not
  exercised: no host write of word 0 lands exactly one cycle before a round's
  write-back of the same channel. A copy with the opposite priority passes.
- Only the count registers' bits are required both ways. Inside an entry,
  count bits of bands whose threshold blanks nothing or saturates keep one
  value, and block bits 39:37 are never 1.
- The block field cannot tell bands apart: all bands' dumps of one round carry
  the same block number, so a fault that takes it from band 1's receiver
  passes.
- The model takes a timed write of word 0 at the start of its block, which
  holds only because the case writes it between the channel's rounds. The
  bench's window for a round's entry write is its own bound (band 1's slot
  start + 520 cycles to band 4's slot end + 150); the RTL writes it 572 to
  620 cycles after the slot start.
- Verilator 5.046, which sign-off uses, folded a flag set in a loop inside a
  class method to a constant when a call to another method followed in the
  loop. The bench's new helpers are therefore plain tasks. The older class
  code was not searched for the same pattern.
