Plan review
===========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases came from a later
reading of the plan. Each row gives the failing case, its severity, what we
changed (or why nothing), and the test or run that covers it. Bench runs are
named by their plusargs (``trk_top``'s bench unless ``trk_band`` is named).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A handover for channel 5 lands while band 3 replays channel 5; the
       write-back about 400 cycles later restores the old satellite's phases
       and LFSR state, so the new satellite never correlates. A handover
       inside the 56 cycles after the old satellite's dump is overwritten by
       its aiding, and one outside the replay can be referred to the wrong
       block.
     - high
     - The write-back of a channel ends before its dump leaves. A record for
       the channel under replay waits in the partition's aiding register
       until the write-back. The handover waits for the channel's band 4
       dump and for the estimator to finish that satellite, and refers its
       phases to the first sample of the block being filled.
     - ``handover``; ``trk_band`` ``aid_hold``
   * - R2
     - C/A gives the delay modulo 1 ms but L2C CM repeats every 20 ms, so 19
       handovers in 20 start L2C on the wrong millisecond; a band with no
       signal still feeds noise into the solution at full weight.
     - high
     - A lock bit per band from a prompt-power test; the weights are those of
       the locked bands; after a GPS handover only band 1 is locked; L2C
       steps 1 ms until it locks; L5, E5a and E5b search the handover's
       uncertainty in one-chip steps.
     - ``l2c_search``
   * - R3
     - Three carrier phases of a GPS satellite cannot be held by common
       Doppler and ionospheric delay alone; about a quarter of satellites
       settle with a band more than 45 degrees off.
     - high
     - A first-order carrier phase filter per locked band, driven by its own
       discriminator less its share of the common error, added to its
       carrier rate.
     - ``phase``
   * - R4
     - With all partitions starting together, a satellite's four dumps
       arrive in one cycle, and the loop takes 47 to 60 cycles against 56.
     - high
     - Same channel number in every band; replay starts 16 x ``band_id``
       cycles after the swap; the satellite state is read at band 1's dump;
       the estimator takes one band at a time.
     - ``workload`` (``FIGURE aiding_cycles``); the monitor test in
       tests/monitor
   * - R5
     - A Galileo satellite found on E1 has no E1 replica, so band 1 stays idle
       and the ionospheric estimate rests on E5a against E5b alone.
     - high
     - Not fixed: E1 needs a code memory of 16 x 4,092 chips that the set of
       14 SRAMs does not include. Listed as an open item in the README. The
       estimator handles any set of locked bands.
     - ``galileo``
   * - R6
     - After the blanking change, a channel powers up with a random
       threshold byte and blanks valid L1 samples.
     - medium
     - Each partition clears its 64 channel-state words after reset before it
       raises ``aid_ready``; handover keeps the byte.
     - ``trk_band`` ``reset``; the ECO's bench (``signoff run
       signoff/trk_band_eco.toml``), whose runs with no threshold written
       check dumps equal to the frozen design's, and its gate simulation from
       random memory contents
   * - R7
     - A 0 shifted through a reset synchronizer's last stage clears the whole
       domain in mid-shift.
     - medium
     - While ``test_mode`` is 1 each reset comes straight from its pin.
     - scan shift simulation through every chain from random synchronizer
       contents (tests/scan, ``make scan-band`` and ``make scan-top``)
   * - R8
     - A full measurement queue stalls the estimator, the dump buffers
       overflow and the replay overruns.
     - medium
     - ``dump_ready`` is low only in reset, the replay never waits, and the
       estimator drops and counts a record that finds the queue full.
     - ``meas_stall``
   * - R9
     - A strap-free TopMetal1 corridor leaves the inner half's Metal1 rails fed
       along 890 um, about 15 mV of the partition's 16 mV share.
     - high
     - TopMetal1 straps over the whole partition at about 100 um.
     - ``trk_band`` ``ir`` check (0.268% static drop in the partition's
       sign-off run) and the electromigration script (``make
       check-em-band``, worst Metal1 segment at 36% of its limit), both in
       runs/trk_band_5_final.rst
   * - R10
     - A lane band above the average cell density puts the blanking change's
       400 cells in the densest region.
     - medium
     - The lane band is held below the average density (about 30%).
     - tests/check_floorplan.py (lane band density); tests/eco/compare.py
       (99.4% of the frozen logical cells kept in place after the ECO)
   * - R11
     - An output budget of 70% from the partition's clock pin leaves 2.32 ns
       for a 1.7 ns tree plus clock-to-output.
     - medium
     - Partition budgets count from the mean clock arrival at its registers;
       the top's tree is balanced to the partition's insertion delay.
     - ``trk_band`` sdc and slack checks; ``make flat-timing`` on the
       partition alone gives its port paths +0.662 ns setup from inputs and
       +1.001 ns to outputs at the slow corner, and the same slack as its
       sign-off run. The flat run of the top (run 26) gives the paths into
       the partitions +0.436 ns of setup and those out of them +4.324 ns
       (func, slow), and +0.027 ns setup and +0.031 ns hold overall in every
       mode and corner (runs/trk_top_9_strip_slew.rst).
   * - S1
     - Channel 5 tracked a Galileo satellite on E5a and E5b; a GPS handover
       writes only bands 1 to 3, band 4 keeps the E5b replica near its peak
       and can lock, so Galileo delay enters the GPS solution.
     - high
     - Every handover writes all four partitions, unused bands as code
       family 0 (no replica, zero sums); the used mask in the satellite
       state bounds the lock test, search and weights.
     - ``handover``
   * - S2
     - The handover's code delay has no time reference; a word that waits
       one block for ``ho_ready`` is 108 chips old.
     - high
     - The delay and Doppler refer to the last sample presented at ``smp1``
       in the cycle ``ho_valid`` first presents the word; the top records
       that sample's number and advances the phases to the target block.
     - ``handover`` (word held waiting); the model's handover mapping tests
   * - S3
     - A handover that waits only for aiding in flight can still be
       overwritten by the old satellite's aiding, issued later, or by its
       satellite-state write-back.
     - high
     - The handover waits for the channel's band 4 dump and then for the
       estimator to finish that satellite (aiding issued and state written
       back) before it writes anything.
     - ``handover`` (satellite already tracked)
   * - S4
     - A Galileo satellite has no replica on band 1, yet only band 1 closes
       the loop after a handover, so noise drives the common solution while
       E5a and E5b search.
     - high
     - A Galileo handover locks no band; with no locked band the rates are
       held, and the first of E5a and E5b to lock closes the loop.
     - ``galileo``
   * - S5
     - ``run`` rises at an arbitrary phase of the three-cycle sample frame;
       if the bands' valids do not coincide, bands start one sample apart,
       a 7.7 m error taken for ionospheric delay.
     - medium
     - The front end presents the four bands' samples of one instant in the
       same cycle (specified in doc/interface.rst); the top flags any cycle
       in which the valids differ in ``STATUS.SMP_MISALIGN``.
     - ``registers`` (misaligned valids)

Release 1.1 review
------------------

The plan for release 1.1, which carries the blanked count from the dump
header to the register port as a functional ECO of the routed top, had one
reading of its own against the same rules. Its four findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An L1-only satellite closes its round about 40 cycles after band 1's
       dump, but band 4's dump of the channel leaves 48 cycles after band
       1's, so band 4's receiver still holds the previous channel's count,
       which a write-back of all four receivers would store for this
       satellite. An idle channel gets no write-back at all.
     - high
     - A count is kept only for the bands whose dumps the round took, each
       with a valid bit, copied when that band's lock test runs. The count
       store's entry of the satellite holds them and the block number;
       reset, handover and a host write of word 0 clear it.
     - ``blank`` (L1-only satellite with pulses on band 4); ``blank_poll``
       (handover of a channel in use)
   * - B2
     - A count poll through ``SAT_ADDR`` and ``SAT_DATA`` between the writes
       of a seed rewrites ``SAT_ADDR`` and reloads ``SAT_DATA``, so the seed
       goes to the wrong word and the next handover starts with a wrong
       family and seed.
     - high
     - Counts have their own select and data registers (``BLANK_SAT``,
       ``BLANK_COUNTS``, ``BLANK_BLOCK``); a count load touches no
       satellite-state register.
     - ``blank_poll`` (polls between the seed writes, then a handover)
   * - B3
     - Narrowing the dead-logic sweep in the partition's ECO stage changes
       the partition's ECO layout, so 1.1 would ship a new partition with
       no change of function and 1.0's configuration would no longer
       rebuild what 1.0 shipped.
     - medium
     - The partition's edits and sweep stay as released. The narrowed sweep
       is part of the top's new ECO stage only; the partition's removed
       clock-tree load cells stay listed as a weakness of 1.0. Rebuilding
       showed that 1.0's stage could not give 1.0's layout again at all: it
       ordered two lists by object handle, which changes from session to
       session. That order is now taken by name, so the partition's ECO
       keeps 1.0's netlist, LEF and constraints but not its exact placement,
       routing and Liberty, and its sign-off is made again.
     - runs/eco_threads.rst (partition ECO views against 1.0's checksums:
       Verilog, LEF and SDC equal, layout and Liberty not)
   * - B4
     - The partition's ECO gave +0.316 ns at 8 threads and +0.367 ns at 12.
       The top's ECO places and routes, and a move of 0.05 ns is larger
       than the top's +0.030 ns margin, so a rebuild at another thread
       count may not give the signed-off layout.
     - medium
     - Every ECO stage runs at 12 threads, whatever ``NUM_THREADS`` says,
       and no ECO stage orders anything by object handle.
     - runs/eco_threads.rst (two rebuilds at different ``NUM_THREADS``)
