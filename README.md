# Alor-TRK

Alor-TRK is the four-band joint tracking subsystem of a GNSS receiver chip, in
IHP SG13G2 at 116.622 MHz. The acquisition engine hands over a satellite found
on L1/E1, and Alor-TRK tracks it on GPS L1 C/A, L2C, L5 and Galileo E5a and
E5b at once. Four copies of the band partition `trk_band` store each band's
samples in ping-pong SRAMs and correlate 16 channels through eight lanes. The
top `trk_top` holds the joint estimator, which combines the bands'
discriminators into common delay, common Doppler and ionospheric delay and
sends rate aiding back to every partition.

Both levels are signed off. The partition is routed to GDS and its whole
sign-off run (`signoff run signoff/trk_band.toml`) gives SIGNOFF PASS with 30
checks passed, slack, DRC, LVS and IR drop among them. The top is routed with
no detailed-routing marker and streamed to GDS with the four partitions, and
its whole sign-off run on run 26 (`signoff run signoff/trk_top.toml`) gives
SIGNOFF PASS with 30 checks passed: setup +0.030 ns and hold +0.041 ns in
every mode and corner, DRC and LVS clean, IR drop 0.12%. Nothing stands in
signoff/pending. `make signoff` from a clean checkout (commit 5fad219)
rebuilt both levels with the same figures, gave SIGNOFF PASS at both and
passed every own check (runs/signoff_clean_checkout.rst). The table says
what has been run.

The pulse-blanking ECO for the L5 and E5 bands (doc/interface.rst, section
Pulse blanking) is made as a script on the frozen partition's routed database,
with its RTL and bench change as a patch in eco/ that make applies to a copy
(`make eco`). The partition keeps its outline and pins, 99.4% of its frozen
logical cells keep their place, and its sign-off run
(`signoff run signoff/trk_band_eco.toml`) gives SIGNOFF PASS. The top keeps
its frozen database and takes the new partition, and its sign-off run after
the ECO (`signoff run signoff/trk_top_eco.toml`) gives SIGNOFF PASS with 31
checks, the frozen table among them: setup +0.030 ns, hold +0.041 ns, DRC and
LVS clean (runs/trk_band_eco_1_pulse_blanking.rst).

![trk_band after the ECO, added cells in green](runs/trk_band_eco_cells.png)

The RTL is frozen. The last RTL change before the freeze formed the code-error
sums ahead of the iono select (commit b954960), and the top meets setup and
hold in runs 25 and 26 with no RTL change after it. An RTL change now needs a
reason from a report, a review or a failing test, named in its commit. The
ECO leaves rtl/ as it is; its change is the patch. The outline was
derived from the measured areas (doc/plan.rst): the partition 1,970.40 x
778.68 um at 54.1% utilization, the top 4,001.28 x 2,007.18 um (1.99:1).

![trk_band routed](runs/trk_band_route.png)

![trk_top routed, with the four partitions as macros (TopMetal1 not drawn)](runs/trk_top_route.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Replay of 16 channels | at most 12,288 cycles | 9,182 (partition bench), 9,230 (top monitor) | `signoff --only bench`, both levels |
| Aiding loop | at most 56 cycles | 39 | top bench `+test=workload`, checked against probes in tests/monitor |
| Partition size | 16,000 cells planned, 32,000 limit | 21,127 cells without buffers and ties, 3,102 flops, `LANES` = 8 | flow synthesis; runs/trk_band_0_first_synthesis.rst |
| Top size | 13,000 cells planned, 26,000 limit | 23,510 cells without buffers and ties, 3,811 flops | flow synthesis, runs 19 to 26 |
| Partition utilization | 54% | 54.06% routed, core 1,950 x 756 um | partition sign-off run |
| Partition placed timing (slow, OCV 5%, 250 ps) | WNS within -0.43 ns | +0.169 ns, TNS 0 | runs/trk_band_5_final.rst |
| Partition routed timing (sign-off, every mode and corner) | no negative slack | setup +0.545 ns, hold +0.043 ns; clock skew 0.315 ns | `signoff run signoff/trk_band.toml`; runs/trk_band_5_final.rst |
| Top placed timing (slow, OCV 5%, 250 ps) | WNS within -0.43 ns | +0.121 ns placed, -0.109 ns after the clock tree, hold met at both corners | top run 26; runs/trk_top_9_strip_slew.rst |
| Top global route | no overflow | 0 overflowing gcells, before and after repair at global route (651 with the 1 ns slew limit on every net, run 23a) | top run 26; runs/trk_top_9_strip_slew.rst |
| Top detailed route | no markers | 0 markers and 0 antenna violations, after detailed routing and after the repair round on the routed wires | top run 26; runs/trk_top_9_strip_slew.rst |
| Top routed timing (sign-off, every mode and corner) | no negative slack | setup +0.030 ns, hold +0.041 ns; no pin over the slew or load limit; clock slew 54 ps (limit 150 ps); port-register skew 0.470 ns against 0.5 ns | `signoff run signoff/trk_top.toml`, run 26 |
| Flat timing, both levels | no negative slack | top with the partitions' own netlists and extraction: setup +0.027 ns, hold +0.031 ns, every mode and corner (run 26); partition alone: setup +0.579 ns, hold +0.043 ns | `make flat-timing`, top run 26 |
| Static IR drop | 1.5% per level | partition 0.268% (3.2 mV at 32 mW); top 0.119% VDD, 0.088% VSS (148 mW in the workload) | sign-off runs; top run 26 |
| DRC and LVS | clean | partition clean (0 markers); top clean (862 KLayout rules, partitions as checked blocks), LVS 108,695 instances and 34,702 nets | sign-off runs; top run 26 |
| Mutants | 26/30 and 14/20 | partition 27/30, 18/20; top 27/30, 17/20 | `signoff --only mutants`; top sign-off run 26 |
| Coverage | 90% lines and branches | partition 100%; top 98.4% of lines and 96.9% of branches | `signoff --only coverage`; top sign-off run 26 |
| ECO: outline and pins | unchanged | die, core, rows, 174 pins and 3 macros identical to the frozen partition; utilization 54.7% (frozen 54.1%) | tests/eco/compare.py (`make eco-compare`), ECO run 4 |
| ECO: placement kept | at least 95% of the partition's instances | 28,004 of 28,166 frozen logical cells (99.43%): 0 moved, 162 removed; 946 added | tests/eco/compare.py and sign-off `frozen`, ECO run 4 |
| ECO: partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.316 ns, hold +0.046 ns, DRC and LVS clean, IR 0.269%, mutants 27/30 and 18/20, coverage 100% | `signoff run signoff/trk_band_eco.toml --record`, ECO run 4 |
| ECO: top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks: netlist, clock tree and placement as frozen; setup +0.030 ns, hold +0.041 ns, port-register skew 0.470 ns, clock slew 54 ps, DRC and LVS clean, IR 0.119%, mutants 26/30 and 17/20, coverage 98.5% and 96.6% | `signoff run signoff/trk_top_eco.toml --record`, ECO run 4 |
| ECO: flat timing | no negative slack | top with the ECO partitions: setup +0.027 ns, hold +0.033 ns; partition alone +0.316 ns, +0.046 ns | `tests/flat_timing/run.py --eco`, ECO run 4 |
| Sign-off | SIGNOFF PASS at both levels, frozen and after the ECO | trk_band: SIGNOFF PASS; trk_top: SIGNOFF PASS, 30 checks; trk_band_eco and trk_top_eco: SIGNOFF PASS (runs/signoff.csv) | `signoff run ... --record`: top run 26 (runs/trk_top_9_strip_slew.rst); ECO run 4 (runs/trk_band_eco_1_pulse_blanking.rst) |

Top run 26 is the flow at commit c5279a3, run 25 the flow at fa4710b and run
24 the flow at e41d1ce. Run 23b had fa4710b's settings, whose repair round
run 25 repeated with the same figures.
The partition's layout and sign-off record come from commit a7e932f, and its
inputs are unchanged since, so make finds every partition stage current.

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

- `make signoff` includes the ECO since the clean-checkout run of 5fad219.
  Its ECO steps (`make eco`, `make handoff-eco`, both ECO sign-off runs and
  `make eco-checks`) were run one by one on the working build, not yet as one
  run from a clean checkout.
- The blanked count reaches no output of the top (its dump receiver drops
  the header's spare byte), so only the partition bench checks it; a top
  mutant of the count survives for that reason.
- The top's port-register skew (0.470 ns) and setup slack (+0.030 ns) leave
  little margin; the ECO left both unchanged.
- L2C's carrier phase can sit near the Costas discriminator's null for many
  blocks (top_phase channel 2 ends at 0.23 cycle), and an L2C code error left
  when L5 joins decays slowly, because the 1/S_b^2 weights give L2C's own
  discriminator little weight. Both come from the model and are not yet
  addressed in the plan.
- Galileo E1 is not tracked: its memory codes need a code memory that the set
  of 14 SRAMs does not include. A Galileo satellite is tracked on E5a and E5b
  with band 1 idle.
