# Alor-TRK

Alor-TRK is the four-band joint tracking subsystem of a GNSS receiver chip, in
IHP SG13G2 at 116.622 MHz. The acquisition engine hands over a satellite found
on L1/E1, and Alor-TRK tracks it on GPS L1 C/A, L2C, L5 and Galileo E5a and
E5b at once. Four copies of the band partition `trk_band` store each band's
samples in ping-pong SRAMs and correlate 16 channels through eight lanes. The
top `trk_top` holds the joint estimator, which combines the bands'
discriminators into common delay, common Doppler and ionospheric delay and
sends rate aiding back to every partition. After sign-off, a pulse-blanking
ECO for the L5 and E5 bands was made on the frozen partition's routed
database (doc/interface.rst, section Pulse blanking).

<img src="runs/trk_top_route.png" width="600" alt="trk_top routed, with the four partitions as macros">

## Targets and results

The partition figures come from the release run of 1.0: `make release
NUM_THREADS=12` on a fresh clone of commit d2ad445 into an empty build folder
(runs/release_1_0.rst). The partition has not changed since. Its rebuild in
the working build gave the same layouts, and its sign-off runs (trk_band,
trk_band_eco) passed again with figures equal to the recorded ones. The top
figures come from the top's final layout, in the working build at 12
threads: the flow from synthesis with its timing ECO stage, then `signoff
run --record` on trk_top and trk_top_eco and the own checks
(runs/trk_top_11_repair.rst). The top after both ECOs was made from the
top's final layout by its ECO stages and signed off the same way
(runs/trk_top_count_3_signoff.rst). No clean-checkout `make signoff` of the
top's final layout has been run. The Run column names the check or report.

| Target | Limit | Result | Run |
|---|---|---|---|
| Replay of 16 channels | at most 12,288 cycles | 9,182 (partition bench), 9,230 (top bench) | partition: release run d2ad445; top: sign-off `bench` of trk_top |
| Clock | 116.622 MHz (8.574 ns) at the slow corner with 5% OCV and 250 ps setup uncertainty | met at both levels, frozen partition and after its ECO (rows below) | sign-off `slack` |
| Aiding loop | at most 56 cycles | 39 | sign-off `bench` of trk_top, checked against probes in tests/monitor |
| Size as placed | about 77,000 cells and 14 SRAMs (16,000 per partition, 13,000 top) | 147,272 cells and 14 SRAMs placed: 28,166 per partition and 34,608 in the top; of them registers and logic gates 108,658 (21,123 and 24,166); 150,408 with the partition after its ECO | working build: `make size-report` |
| Outline | partition at most 1,535,000 um2, top at most 8,035,000 um2 | 1,970.40 x 778.68 um (1,534,311 um2); 4,001.28 x 2,007.18 um (8,031,289 um2) | sign-off `goals`, all four runs |
| Partition utilization | 54% | 54.06% routed; 54.68% after the ECO | release run d2ad445 |
| Partition routed timing, every mode and corner | no negative slack | setup +0.545 ns, hold +0.043 ns; after the ECO +0.367 ns, +0.046 ns | release run d2ad445, again in the working build: sign-off `slack`, trk_band and trk_band_eco |
| Top routed timing, every mode and corner | no negative slack | setup +0.027 ns, hold +0.051 ns, with the frozen partition and after its ECO; clock slew 63 ps (limit 150 ps) | sign-off `slack`, `clocks`, trk_top and trk_top_eco |
| Top port-register skew | at most 0.5 ns | 0.436 ns (`clk`, slow corner), 0.012 ns (`reg_clk`) | sign-off `clocks` |
| Flat timing, both levels | no negative slack | top with the partitions' own netlists and extraction: setup +0.027 ns, hold +0.034 ns with the frozen partition, +0.027 ns, +0.036 ns after its ECO | working build: `make flat-timing`, tests/flat_timing/run.py `--eco` |
| Static IR drop | 3% per rail, shared as 1.5% per level | partition 0.268% (0.269% after the ECO); top 0.117% `VDD`, 0.093% `VSS` | sign-off `ir` |
| DC electromigration | within the kit's limits | every grid segment within its limit, both levels, frozen and after the ECO | tests/check_em.py in `make final-checks`, `make eco-checks` |
| DRC and LVS | clean | clean at both levels, frozen and after the ECO | sign-off `drc`, `lvs` |
| Mutants | 26/30 and 14/20 | partition 27/30 and 18/20; top 27/30 and 17/20 (26/30 and 17/20 after the ECO) | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%; top 98.46% of lines, 97.07% of branches (98.47% and 96.86% after the ECO) | sign-off `coverage` |
| Own checks | pass | floorplan, scan shift of all five chains, flat timing with its self-test, four-state, monitor, EM, and the ECO comparison pass at both levels | working build: `make final-checks`, `make eco-checks` |
| ECO: outline and pins | unchanged | die, core, rows, 174 pins and 3 macros identical to the frozen partition | tests/eco/compare.py in `make eco-checks` |
| ECO: placement kept | at least 95% of the partition's instances | 28,004 of 28,166 frozen logical cells (99.43%): 0 moved, 162 removed (98 of them clock-tree load cells), 946 added | release run d2ad445: tests/eco/compare.py and sign-off `frozen` |
| Sign-off | SIGNOFF PASS at both levels, frozen and after the ECO | SIGNOFF PASS on trk_band and trk_band_eco; SIGNOFF OPEN on trk_top and trk_top_eco, and on trk_top_count (the top after both ECOs), each with `rtl` alone open (a tool row in signoff/pending) and every other check passed | working build, `signoff run --record`: commit 586bcf8 for trk_top and trk_top_eco, commit 80b968e for trk_top_count |

## Release 1.0

Release 1.0 is commit d2ad445. All four sign-off runs, the partition and the top,
frozen and after the ECO, give SIGNOFF PASS under the release bars, and every
own check passes on the rebuilt layouts; nothing stands in signoff/pending.
Release 1.0's top layouts are rebuilt only from commit d2ad445.
The frozen stages gave the same layouts at 8, 10 and 12 threads. The
partition's ECO stage did not repeat at all: it ordered two lists by object
handle, which changes from session to session, so no rebuild gives 1.0's
ECO placement and routing again (runs/eco_threads.rst). Release 1.1 fixes
the order; see below.

The hand-off views come from `make handoff` (frozen) and `make handoff-eco`
(after the ECO), written into build/handoff/ and build/handoff_eco/ with a
manifest of sizes and checksums. doc/integration.rst lists them with the
pins, clock insertion, power and routing rules for the chip. What stays open
is listed below.

The RTL was frozen at commit b954960; the ECO's change is the patch in eco/,
which make applies to a copy. The top's RTL has changed since, in the
register port's crossing and the handover's time base (doc/interface.rst,
sections Clocks and resets and Handover message).

## Release 1.1, in progress

Release 1.1 makes the partitions' blanked-lane count readable by software.
Each satellite's counts of its latest closed round, with that block's number
and a valid bit per band, are kept in a store of registers beside the
satellite-state memory (`trk_blank_store`, 16 entries of 44 bits) and read
through the new registers `BLANK_SAT`, `BLANK_COUNTS` and `BLANK_BLOCK`,
which touch no satellite-state access register (doc/interface.rst, section
Blanked counts; doc/plan.rst for why the counts stay out of the memory).
The change is eco/blank_count.patch, applied after the pulse-blanking patch
to a copy of the frozen sources, and it lands as a functional ECO of the
routed top in five scripted stages (flow/trk_top/eco_count.tcl, then the
repair, reroute, load and buffer stages in flow/trk_top/eco_count_*.tcl,
`make eco-count`), checked by its own sign-off configuration
signoff/trk_top_count.toml.

What stands:

| Item | State | Run |
|---|---|---|
| RTL, model and bench | the count reads correctly through the register port against the model in the top bench (`blank`, `blank_poll`); the patch applies to the top's current RTL and bench, whose runs it keeps: bench 12 runs, coverage 98.52% of lines and 97.22% of branches, mutants 28 of 30 and 17 of 20, aiding loop 39 cycles | sign-off of trk_top_count (runs/trk_top_count_3_signoff.rst); `make bench-count` (runs/trk_top_count_1_function.rst), also in CI |
| ECO thread count | every ECO stage runs at `ECO_THREADS` (12) whatever `NUM_THREADS` says | runs/eco_threads.rst |
| Partition ECO repeats | the stage no longer orders by object handle; two rebuilds at `NUM_THREADS` 4 and 8 gave identical hand-off sets; netlist, LEF and SDC equal 1.0's, placement, routing and Liberty do not; SIGNOFF PASS again on trk_band_eco (+0.367 ns, +0.046 ns) and trk_top_eco (+0.030 ns, +0.041 ns) | runs/eco_threads.rst, working build |
| GDS and SPEF | written without dates, so an identical rebuild gives identical files; the manifest lists any file that still carries one | runs/eco_threads.rst |
| Top comparison | tests/eco/compare.py reads the top too and its self-test fails on each of nine bad inputs | `make eco-compare-selftest-top` |
| Top ECO layout | routed with 0 markers: the store (704 registers in bit columns) sits in the free rows right of the estimator, nothing new enters the worst paths' cone, the whole top is routed again with the placement kept, then repaired on the extracted wires; TopMetal1 tracks within spacing of a partition strap are obstructed, and one driver over its load limit after extraction gets a buffer | runs/trk_top_count_2_eco_stage.rst, runs R to V; picture runs/trk_top_count_place.png |
| Top after both ECOs, sign-off | SIGNOFF OPEN trk_top_count, 30 checks passed and `rtl` open as a tool row: setup +0.057 ns, hold +0.050 ns, port-register skew 0.385 ns (limit 0.5), IR 0.117%, 462 frozen cells displaced (limit 1,730; 98.7% of the top's 34,608 keep their place), DRC and LVS clean, 157.7 mW; the views after both ECOs in build/handoff_count/ with their manifest | record run in the working build, runs/trk_top_count_3_signoff.rst and runs/signoff.csv |
| Own checks after both ECOs | `make count-checks` passes: floorplan, EM, scan shift of all five chains, flat timing (setup +0.057 ns, hold +0.018 ns), four-state and monitor simulations, and the top comparison (98.665% of the top's cells keep their place) with its self-test | runs/trk_top_count_3_signoff.rst |
| Release 1.1 run | not started: a clean-checkout `make release` of all five configurations | |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbenches of `trk_band` and `trk_top` |
| model/ | bit-exact Python reference model and the case generator |
| tests/ | generated cases (tests/cases), model unit tests, own checks |
| flow/ | Tcl flow library: synthesis, floorplan, grid, placement, per-block setup, clock and ECO files, and the SDC of each mode |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| doc/ | specification (plan.rst, interface.rst), integration notes, plan review |
| runs/ | table of runs, run records and layout pictures |

## Tools

The project needs the machine's EDA set: Yosys (with read_slang), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off.

## Test command

    make ci

It runs the model's unit tests and the L2C limit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels and on the top after both
ECOs (with the model's tests on those sources), the partition's synthesis,
floorplan and global placement with the floorplan check, the top's
synthesis, and `signoff run --early` on both levels, the four-state and
loop-monitor checks and the proof of the merged estimator registers.
`.ci/run` installs what it needs and calls it; on a clean clone of commit
80b968e it took 19 minutes at 8 threads.

## Open items

- The `rtl` check of trk_top, trk_top_eco and trk_top_count fails on the
  multiplier's 32 operand registers, whose next state depends on
  `pick_a[1]`, a register that synthesis of the top merges with the equal
  `operand_b[16]`.
  It stands in signoff/pending as a tool row; tests/rtl_merge/prove.sh
  proves the pair equal from reset (`make rtl-merge-proof`, in CI), and
  `equiv` and `gatesim` pass. With a keep attribute on both registers,
  synthesis keeps them apart (3,913 flops against 3,911) and `rtl` passes
  on that placed netlist, but the top's layout from it did not close: its
  clock tree put the registers' mean arrival 0.39 ns later and band 1's
  clock pin 0.31 ns earlier than the final layout's, the timing ECO's
  estimate ended at -0.049 ns, and detailed routing stalled on a few
  TopMetal1 nets across band 1 (runs/trk_top_12_kept_registers.rst). The
  top's layout therefore still merges them.
- The top's setup slack (+0.027 ns) and port-register skew (0.436 ns against
  0.5 ns) leave little margin. Both come from the clock tree's arrival along
  the 4 mm strip: the satellite store's registers are clocked 0.35 ns ahead
  of the dump receiver that launches into them, and band 4's ingress
  registers 0.39 ns ahead of the port registers' mean
  (runs/trk_top_10_margin.rst, with what would be tried first).
- In release 1.0 the blanked-lane count reaches no output of the top,
  because its dump receivers drop the header's spare byte. Release 1.1
  carries it to the register port; it is not released until the clean
  `make release` run of all five configurations has been made.
- The partition ECO's dead-logic sweep also removed the partition's 98
  clock-tree load cells (`clkload*`), whose outputs are unconnected by design.
  They are 98 of the 162 removed frozen cells; the partition's register clock
  arrival moved by 7 ps on the mean (slow corner), and sign-off passes. The
  partition's ECO keeps this sweep, so that its netlist stays as released;
  the top's ECO stage sweeps only cells whose loads its edits removed.
- L2C's carrier can stay near the Costas discriminator's null after lock: in
  the top_phase case the L2C channel ends its 16 blocks at 0.2275 cycle of
  error, 6 of 13 blocks beyond 0.2 cycle, and settles below 0.1 cycle 10
  blocks after lock when run on to 48 blocks.
- An L2C-only code error is not corrected once L5 is in the fit: the fixed
  1/S_b^2 weights pass back only about 4% of it, so a 0.2 chip error keeps
  96.5% of its size after 32 blocks, against 10 blocks to fall within 10%
  without L5. Both L2C figures are measured by tests/test_l2c_limits.py on
  the model and are not addressed in the plan.
- Galileo E1 is not tracked: its memory codes need a code memory that the set
  of 14 SRAMs does not include. A Galileo satellite is tracked on E5a and E5b
  with band 1 idle.
