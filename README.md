# Alor-TRK

Alor-TRK is the four-band joint tracking subsystem of a GNSS receiver chip, in
IHP SG13G2 at 116.622 MHz. The acquisition engine hands over a satellite found
on L1/E1, and Alor-TRK tracks it on GPS L1 C/A, L2C, L5 and Galileo E5a and
E5b at once. Four copies of the band partition `trk_band` store each band's
samples in ping-pong SRAMs and correlate 16 channels through eight lanes. The
top `trk_top` holds the joint estimator, which combines the bands'
discriminators into common delay, common Doppler and ionospheric delay and
sends rate aiding back to every partition.

The design is not signed off as a whole. The partition is routed to GDS and its whole
sign-off run (`signoff run signoff/trk_band.toml`) gives SIGNOFF PASS with 30
checks passed, slack, DRC, LVS and IR drop among them. The top is routed with
no detailed-routing marker and streamed to GDS with the four partitions, and
its first whole sign-off run on that layout (run 19) passes 27 checks, DRC,
LVS, equivalence and IR drop among them, but misses setup by 0.336 ns on
three endpoints, the load limit on 13 pins and the clock slew limit on 3 pins.
The flow's repair round on the routed wires then took margins on slew and load
(run 22): setup -0.230 ns on three endpoints, timed with the sign-off command's
slack, electrical and clock checks only. The table says what has been run.

![trk_band routed](runs/trk_band_route.png)

![trk_top routed, with the four partitions as macros (TopMetal1 not drawn)](runs/trk_top_route.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Replay of 16 channels | at most 12,288 cycles | 9,182 (partition bench), 9,230 (top monitor) | `signoff --only bench`, both levels |
| Aiding loop | at most 56 cycles | 39 | top bench `+test=workload`, checked against probes in tests/monitor |
| Partition size | 16,000 cells planned, 32,000 limit | 21,127 cells without buffers and ties, 3,102 flops, `LANES` = 8 | flow synthesis; runs/trk_band_0_first_synthesis.rst |
| Top size | 13,000 cells planned, 26,000 limit | 23,510 cells without buffers and ties, 3,811 flops | flow synthesis, run 19 |
| Partition utilization | 54% | 54.06% routed, core 1,950 x 756 um | partition sign-off run |
| Partition placed timing (slow, OCV 5%, 250 ps) | WNS within -0.43 ns | +0.169 ns, TNS 0 | runs/trk_band_5_final.rst |
| Partition routed timing (sign-off, every mode and corner) | no negative slack | setup +0.545 ns, hold +0.043 ns; clock skew 0.315 ns | `signoff run signoff/trk_band.toml`; runs/trk_band_5_final.rst |
| Top placed timing (slow, OCV 5%, 250 ps) | WNS within -0.43 ns | +0.101 ns placed, -0.018 ns after the clock tree, hold met at both corners | top run 19; runs/trk_top_8_column_channel.rst |
| Top global route | no overflow | 0 overflowing gcells, before and after repair at global route (645 before the column channel was closed to cells) | top run 19; runs/trk_top_8_column_channel.rst |
| Top detailed route | no markers | 0 markers and 0 antenna violations, after detailed routing and after the repair round on the routed wires | top run 19; runs/trk_top_8_column_channel.rst |
| Top routed timing (sign-off, every mode and corner) | no negative slack | setup -0.230 ns on 3 of 8,206 endpoints (TNS -0.321 ns), hold +0.034 ns (run 22); whole run on run 19: -0.336 ns, port-register skew 0.471 ns against 0.5 ns | `signoff run signoff/trk_top.toml --only slack,electrical,clocks`, run 22; whole run, run 19 |
| Flat timing, both levels | no negative slack | top with the partitions' own netlists and extraction: setup -0.230 ns on 3 endpoints (func, slow), hold +0.031 ns (every mode and corner, run 22; -0.336 ns on run 19); partition alone: setup +0.579 ns, hold +0.043 ns | `make flat-timing`, top runs 19 and 22 |
| Static IR drop | 1.5% per level | partition 0.268% (3.2 mV at 32 mW); top 0.100% VDD, 0.090% VSS (148 mW in the workload) | sign-off runs; top run 19 |
| DRC and LVS | clean | partition clean (0 markers); top clean (862 KLayout rules, partitions as checked blocks), LVS 109,174 instances and 33,863 nets | sign-off runs; top run 19 |
| Mutants | 26/30 and 14/20 | partition 27/30, 18/20; top 27/30, 17/20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | partition 100%; top passes | `signoff --only coverage` |
| Sign-off | SIGNOFF PASS at both levels | trk_band: SIGNOFF PASS; trk_top: 27 checks pass on run 19, slack, electrical (load, and slew on 2 pins in run 22) and clocks (slew on 3 pins at the typical corner) fail, listed in signoff/pending | `signoff run signoff/trk_top.toml`, top run 19; runs/trk_top_8_column_channel.rst |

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

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's synthesis, floorplan and global placement with the
floorplan check, the top's synthesis, and `signoff run --early` on both
levels, the four-state and loop-monitor checks. `.ci/run` installs what it
needs and calls it; on a clean clone it took about 10 minutes at 8 threads on an idle machine, and under 25 minutes beside the top's sign-off run.

## Open items

- The top misses setup by 0.230 ns on three endpoints after routing (run 22),
  the multiplier's operand and the state SRAM's write data, which cross about
  500 um of the strip from the estimator. The load limit fails on 6 pins, the
  slew limit on 2 and the clock slew limit on 3 pins at the typical corner
  (signoff/pending). Run 22's layout has had no whole sign-off run yet; run
  19's had.
- The top's electromigration check (`make check-em-top`) finds every current
  within 2.9% of its limit but fails on 16 current segments at the
  partitions' TopVia2 that match no shape of the top's database.
- `make signoff` has not been run from a clean checkout; its steps were run
  one by one on run 19 (GDS, whole sign-off run, hand-off views, flat timing,
  scan shift simulation, floorplan check, electromigration).
- RTL freeze is not declared: the RTL still changes for the top's timing.
- L2C's carrier phase can sit near the Costas discriminator's null for many
  blocks (top_phase channel 2 ends at 0.23 cycle), and an L2C code error left
  when L5 joins decays slowly, because the 1/S_b^2 weights give L2C's own
  discriminator little weight. Both come from the model and are not yet
  addressed in the plan.
- Galileo E1 is not tracked: its memory codes need a code memory that the set
  of 14 SRAMs does not include. A Galileo satellite is tracked on E5a and E5b
  with band 1 idle.
