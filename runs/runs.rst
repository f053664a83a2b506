Runs
====

Slack is setup at the slow corner unless marked, with 5% derates and 250 ps of
uncertainty. Times are wall-clock at 8 threads, with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Block
     - Run
     - Change
     - Result
     - Record
   * - trk_top
     - placement 1
     - floorplan from the abstract, die 4,258.56 x 2,029.86 um (2.10:1), 592 link flops placed under their pins
     - WNS -1.12 ns, 20 stacked ``buf_1`` on the worst path
     - trk_top_1_floorplan, trk_top_2_placement
   * - trk_top
     - placement 2 and 3
     - series buffers removed, then only those stacked within 25 um
     - WNS -2.41 ns, then -1.46 ns
     - trk_top_2_placement
   * - trk_top
     - clock tree 1
     - first tree
     - legalization failed in the 4-row channel
     - trk_top_1_floorplan
   * - trk_top
     - placement 4, clock tree 2 to 4
     - partition halo 5 um, SRAM clocks on ungated leaves, ``scan_in[4]`` on ``reg_clk``
     - placement -0.90 ns, tree -0.96 ns, hold met
     - trk_top_3_clock_tree
   * - trk_top
     - global route 1
     - placement 4 routed as it stood
     - overflow 12,821, TopMetal1 at 1.9%
     - trk_top_4_global_route
   * - trk_top
     - placement 5, clock tree 5
     - column channel at 20% in global placement, second repair pass with buffering, sizing after legalization
     - placement -0.449 ns (TNS -5.9), tree -0.109 ns with a 3 ns scan budget, -1.558 ns with 6 ns; hold 0.081 / 0.016 ns (slow / fast); 546,254 um2; 4 min global placement, 7 min placement, 10 min tree
     - trk_top_2_placement, trk_top_3_clock_tree
   * - trk_top
     - global route 2
     - clock tree 5, five rip-up rounds
     - overflow 22,544 (11,907 vertical), stopped
     - trk_top_4_global_route
   * - trk_top
     - placement 6
     - rate tail decoded a cycle ahead, Booth controls registered (RTL); clean clone, partition abstract from its clock tree, die 4,001 x 2,007 um, aspect 1.99
     - WNS -0.263 ns, TNS -2.08 ns; hold -0.192 / -0.115 ns before the tree; 23,032 cells
     - trk_top_5_rates_rtl
   * - trk_band
     - lane fence 1
     - lanes kept as modules, exclusive band of 72 rows under the sample buffers, lanes spread in a second placement run
     - 5_cts: WNS -0.273 ns, TNS -2.13 ns, hold +0.029 ns (fast); lane band 29.7%; utilization 53.6%; 2026-12-24
     - trk_band_1_lane_fence
   * - trk_band
     - clock tree 2
     - sample buffers' macro tree without delay buffers
     - 5_cts: WNS -0.062 ns, TNS -0.06 ns, hold +0.029 ns (fast); utilization 53.5%; 2026-12-24
     - trk_band_2_sram_clock
   * - trk_band
     - route 1
     - first global and detailed route, platform wire RC
     - 6_final: WNS -1.125 ns, TNS -18.70 ns, hold -0.055 ns (fast); overflow 0; 0 router markers, 2 antenna nets; utilization 54.0%; 16 min; 2026-12-24
     - trk_band_3_rc_fit
   * - trk_band
     - route 2
     - wire RC fitted to the extraction rules, ties of the buffers' pins in the band; first sign-off
     - 6_final: WNS -0.297 ns, TNS -0.69 ns, hold -0.031 ns (fast); overflow 0; 0 router markers, drc 0; utilization 53.9%; sign-off failed slack and electrical; 2026-12-24
     - trk_band_3_rc_fit, trk_band_4_route_cleanup
   * - trk_band
     - route 3
     - halo buffers join the fence, scan stitched after the spread, repair margins at global routing
     - 6_final: WNS +0.055 ns, TNS 0, hold -0.025 ns (fast); overflow 0; 0 router markers; utilization 54.2%; 15 min; 2026-12-24
     - trk_band_4_route_cleanup
   * - trk_band
     - route 4
     - timing-driven first placement
     - 6_final: WNS +0.068 ns, TNS 0, hold -0.010 ns (fast); overflow 0; 0 router markers; utilization 54.0%; 2026-12-24
     - trk_band_4_route_cleanup
   * - trk_band
     - final
     - channel-state SRAM clocked early, core of 200 rows; GDS and abstract
     - 6_final: WNS +0.579 ns (sign-off +0.545), TNS 0, hold +0.041 ns (fast); overflow 0; 0 router markers, drc 0, lvs clean; utilization 54.1%; 14 min; SIGNOFF PASS (30 checks) once the stale pending row was gone; 2026-12-24
     - trk_band_5_final
   * - trk_band
     - rebuild
     - abstract without the TopMetal1 obstruction (the supply straps are pins); the partition rebuilt from synthesis at 4 threads
     - 6_final and the whole sign-off run unchanged: setup +0.545 ns, hold +0.043 ns, SIGNOFF PASS (30 checks); 22 min to the abstract
     - trk_top_6_routing_room
   * - trk_top
     - placement 7, clock tree 6
     - scan chains turn back at the partitions, stitched after spreading; rebuffer chains removed after setup repair, sizing-only second repair
     - placement WNS -0.098 ns (TNS -0.82); tree -0.587 ns (TNS -42.3), hold met at both corners
     - trk_top_6_routing_room
   * - trk_top
     - global route 3
     - partition Metal5 obstruction moved to the top's own obstructions, top straps off the partitions, five rip-up rounds
     - overflow 1,021, all in the column channel; setup -1.578 ns without ``scan_en``, hold -0.487 ns (slow)
     - trk_top_6_routing_room
   * - trk_top
     - route 1
     - first detailed route, kit TopMetal1 pitch, 10 threads
     - 3,643 markers after 10 rounds, nearly all TopMetal1 shorts and spacing; stopped
     - trk_top_6_routing_room
   * - trk_top
     - placement 8 to route 2
     - TopMetal1 tracks at 3.28 um, scan return nets renamed; 8 threads
     - placement +0.087 ns; tree -0.027 ns, hold met; global route overflow 1,646, setup -1.125 ns; detailed route 642 markers after 13 rounds, 487 after 17, 860 after 18; not converged when recorded
     - trk_top_6_routing_room
   * - trk_top
     - global route 4 (router only)
     - run 7's clock-tree database, TopMetal1 without layer adjustment
     - overflow 582 (1,646 with the adjustment); TopMetal1 resources 308,603 instead of 172,297
     - trk_top_7_toplayer_capacity
   * - trk_top
     - placement 9
     - column channel closed to cells by hard blockages
     - placement failed: repeaters over the partitions with no legal row in reach (DPL-0036)
     - trk_top_7_toplayer_capacity
   * - trk_top
     - placement 10 to global route 5
     - TopMetal1 without layer adjustment, from synthesis; 4 threads
     - placement +0.087 ns; tree -0.027 ns, hold met; global route overflow 645, setup -1.103 ns, hold -0.464 ns before repair
     - trk_top_7_toplayer_capacity
   * - trk_top
     - global route 6 (run 11)
     - repair at global route: hold, then sizing, legalization and a second full global route
     - before repair overflow 645, setup -1.020 ns, hold -0.464 / -0.283 ns; after: setup -0.714 ns (TNS -4.36), hold -0.137 / -0.129 ns, overflow 1,426
     - trk_top_7_toplayer_capacity
   * - trk_top
     - route 3
     - detailed route of run 10's global route (overflow 645), 10 threads
     - 11,840 markers after round 0, 1,098 after round 5, 946 after round 10 (stopped), nearly all TopMetal1 shorts at the column channel's lower half
     - trk_top_7_toplayer_capacity
   * - trk_top
     - placement 11 to 14 (global placement only)
     - dump receivers in regions of the strip under their partitions' pins; INCLUSIVE and EXCLUSIVE, routability-driven and plain
     - global placement diverged in all four (GPL-0302 zero free area in the regions, then GPL-0304)
     - trk_top_7_toplayer_capacity
   * - trk_top
     - placement 15 to global route 7
     - dump receivers' flops moved after global placement into the strip under their partitions' pins
     - tree -0.466 ns; global route overflow 1,436, setup -1.602 ns, hold -0.571 ns before repair; stopped
     - trk_top_7_toplayer_capacity
   * - trk_top
     - global route 8 (router only)
     - run 10's clock-tree database routed twice in one session, no diodes
     - overflow 616, then 607
     - trk_top_7_toplayer_capacity
   * - trk_top
     - placement 16 to final 1
     - column channel closed to cells, blocked cells lifted before legalization, clock nets on default rules; same netlist as run 10
     - placement +0.046 ns; tree -0.081 ns, hold met; global route overflow 6, then 5; detailed route 0 markers (round 6), antennas 0; routed setup -1.483 ns, hold -0.086 ns (sign-off constraints)
     - trk_top_8_column_channel
   * - trk_top
     - sign-off 1 (run 16)
     - first whole sign-off run of the top
     - shorts, slew, LVS placement of the mirrored partitions, scan inputs in equivalence, routing LEF and reserved inputs failed; 16 checks passed
     - trk_top_8_column_channel
   * - trk_top
     - synthesis 19 to final 2
     - code error sums before the select, rows off the partitions' halos, scan after the partitions, design repair at global route, one timing repair round on the routed wires
     - 23,510 cells; placement +0.101 ns; tree -0.018 ns; global route overflow 0, setup -0.283 ns; routed -0.854 ns before and -0.336 ns after the repair round (3 endpoints), hold met
     - trk_top_8_column_channel
   * - trk_top
     - final 3 (run 19, second round)
     - a second timing repair round without margins
     - -0.36 ns, 10 endpoints; the round's new buffers were timed with the wire load model and added misses on the aiding links
     - trk_top_8_column_channel
   * - trk_top
     - route repair 20 (run 19's detailed route)
     - design repair at 40% margins on slew and load in the repair round
     - 292 buffers; estimate +0.104 ns, but 6 to 12 TopMetal1 shorts over the last 20 detailed-route rounds; stopped
     - trk_top_8_column_channel
   * - trk_top
     - route repair 21 (run 19's detailed route)
     - margins of 10% on slew and 15% on load
     - 77 buffers; 0 markers; setup -0.23 ns (3 endpoints, TNS -0.32 ns), hold met; 2 antenna violations left; not adopted
     - trk_top_8_column_channel
   * - trk_top
     - sign-off 2 (run 19)
     - whole sign-off run of the routed top
     - see the record; LVS, routing, equivalence, IR, antenna and gate simulation pass; setup -0.336 ns, load and clock slew fail
     - trk_top_8_column_channel
   * - trk_top
     - route repair 22 (run 19's detailed route)
     - margins of 10% on slew and 15% on load, up to two antenna rounds (the flow as landed)
     - 77 buffers; 0 markers, 0 antenna violations; setup -0.230 ns (3 endpoints, TNS -0.321 ns), hold +0.034 ns; slew 2 pins, load 6 pins, clock slew 3 pins
     - trk_top_8_column_channel
   * - trk_top
     - placement 23a to global route
     - slew limit of 1.0 ns on every net in design repair, buffers at far clock pins
     - 4,578 buffers at placement; global route overflow 651, then 741, in the east half of the row channel; setup -1.779 ns; stopped
     - trk_top_9_strip_slew
   * - trk_top
     - placement 23b to final
     - slew limit of 1.0 ns in the strip, wires across a partition at the library's limit
     - placement +0.121 ns; tree -0.059 ns; overflow 0 and 0, setup -0.071 ns at global route; routed -0.296 ns before and +0.042 ns after the repair round, hold +0.028 ns; 0 markers; load 3 pins
     - trk_top_9_strip_slew
   * - trk_top
     - route repair 24 (run 23b's detailed route)
     - load held to 300 fF in the repair round
     - 47 buffers on wires across a partition; setup -2.565 ns on 29 endpoints, load 17 pins; not adopted
     - trk_top_9_strip_slew
   * - trk_top
     - route repair 25 (run 23b's detailed route)
     - run 23b's repair round again (the flow as landed)
     - same timing as run 23b; whole sign-off run: 27 checks pass, load fails on 3 pins; flat timing +0.039 ns, hold +0.028 ns
     - trk_top_9_strip_slew
   * - trk_top
     - placement 26 to final
     - drivers of wires across a partition take drive 2 at placement
     - placement +0.121 ns; tree -0.109 ns; overflow 0 and 0, setup -0.067 ns at global route; routed -0.421 ns before and +0.030 ns after the repair round, hold +0.041 ns; 0 markers; no load, slew or clock slew miss
     - trk_top_9_strip_slew
   * - trk_top
     - sign-off 3 (run 26)
     - whole sign-off run of the routed top
     - SIGNOFF PASS, 30 checks; DRC and LVS clean, IR 0.119%; flat timing +0.027 ns setup, +0.031 ns hold
     - trk_top_9_strip_slew
   * - both
     - sign-off from a clean checkout (commit 5fad219)
     - ``make signoff`` on a fresh clone with an empty build folder
     - both levels rebuilt to GDS with the same figures as the working build; SIGNOFF PASS at both levels; every own check passes; 2 h 6 min at 10 threads
     - signoff_clean_checkout
   * - trk_band
     - ECO 1
     - blank test on the buffer word, first places at the mean of placed neighbours
     - placed setup -20.7 ns after repair, -7.1 ns with the flags registered; stopped
     - trk_band_eco_1_pulse_blanking
   * - trk_band
     - ECO 2
     - quadratic placement pass of the new cells
     - placed +0.154 ns after repair; routed -1.028 ns on the select-to-lane paths; DPL-0033 on a resized frozen register
     - trk_band_eco_1_pulse_blanking
   * - trk_band
     - ECO 3
     - blank test inside each lane, on its first-stage sample
     - routed +0.316 ns, hold +0.037 ns; sign-off: 2 antenna nets at SRAM data inputs
     - trk_band_eco_1_pulse_blanking
   * - trk_band
     - ECO 4
     - widening diode rounds, then buffers beside SRAM inputs still over the rule
     - routed +0.316 ns; 0 markers, 0 antenna nets; 99.43% of frozen logical cells in place; SIGNOFF PASS (trk_band_eco); top flat timing +0.027 ns, +0.033 ns
     - trk_band_eco_1_pulse_blanking
   * - trk_top
     - ECO 4 sign-off
     - frozen top with the ECO partition's views and layout
     - SIGNOFF PASS, 31 checks; netlist, clock tree and placement as frozen; setup +0.030 ns, hold +0.041 ns; DRC and LVS clean
     - trk_band_eco_1_pulse_blanking
   * - trk_top
     - margin read (top run 26 layout)
     - 20 worst ``func`` setup endpoints and the port registers read at the slow corner with flow/common/clock_report.tcl
     - 15 of 20 endpoints lose 0.32 to 0.35 ns to clock skew between dump receiver 0 and the satellite store; port skew set by the tree's arrival along the strip; no flow defect found
     - trk_top_10_margin
   * - both
     - release 1.0 (commit d2ad445)
     - ``make release NUM_THREADS=12`` on a fresh clone, all four sign-off runs under the release bars; the top's abstract leaves TopMetal2 open (commit 5ac38df)
     - SIGNOFF PASS on trk_band, trk_top, trk_band_eco and trk_top_eco; every own check passes; frozen figures identical to the working build, ECO setup +0.367 ns against +0.316 ns at 8 threads; 2 h 16 min
     - release_1_0
   * - trk_band
     - ECO thread count (release 1.0 build)
     - every ECO stage at ``ECO_THREADS`` (12) whatever ``NUM_THREADS`` says; ``make handoff-eco`` rebuilt at ``NUM_THREADS`` 4 and 8
     - setup +0.316 and +0.318 ns against the release's +0.367 ns; netlist, abstract LEF and SDC as released, databases, Liberty, SPEF and GDS differ; cause: two ``lsort`` on object handles in eco.tcl; a copy ordered by name gave the same bytes three times; 10 and 11 min
     - eco_threads
   * - trk_band
     - ECO with the ordering fix (working build)
     - eco.tcl takes dead cells by name and touched nets in the order touched; ``make handoff-eco`` at ``NUM_THREADS`` 4 and 8, ECO at 12
     - both hand-off sets identical to the byte (27 files); flow report setup +0.367 ns, hold +0.037 ns; netlist, LEF and SDC as 1.0, layout and Liberty new; 16 and 15 min
     - eco_threads
   * - both
     - sign-off of the rebuilt partition ECO (working build)
     - ``signoff run`` on trk_band_eco and trk_top_eco after the ordering fix, without the release bars
     - SIGNOFF PASS, 31 and 32 checks; partition setup +0.367 ns, hold +0.046 ns, 162 frozen cells displaced (as 1.0)
     - eco_threads
   * - trk_top
     - release 1.1 function (blanked counts)
     - eco/blank_count.patch after the pulse-blanking patch; ``signoff run signoff/trk_top_count.toml --only lock,design,bench,coverage,mutants``
     - bench 14 of 14 (``blank``, ``blank_poll`` new); coverage 98.50% lines, 97.03% branches; mutants 27 of 30 and 17 of 20 (1.0's count survivor caught); aiding loop 39 cycles; 14 hand-made faults of the new logic caught
     - trk_top_count_1_function
   * - trk_top
     - release 1.1 ECO stage, runs A to C
     - flow/trk_top/eco_count.tcl on the routed top with the partition's ECO views; edits of the patched synthesis
     - not routed: the edits copy the memory's whole port select (1,382 cells, 938 frozen removed), on the top's worst paths; repair estimate -2.061 ns; global route congestion (GRT-0232), or detailed route stalled at 1,150 markers after 10 rounds
     - trk_top_count_2_eco_stage
   * - trk_top
     - release 1.1 function, count store
     - counts in a store of registers beside the satellite-state memory; bench, model and case updated
     - bench 14 of 14; coverage 98.50% lines, 97.02% branches; mutants 27 of 30 and 17 of 20; aiding loop 39 cycles
     - trk_top_count_1_function
   * - trk_top
     - release 1.1 ECO stage, runs D to Q
     - store in bit columns right of the estimator, whole top routed again with the placement kept, second stage repairing on the extracted wires
     - run Q routed with 0 markers; second stage estimate +0.165 ns setup, +0.050 ns hold (fast); 94 frozen cells resized, 291 removed
     - trk_top_count_2_eco_stage
   * - trk_top
     - release 1.1 sign-off, record run (working build)
     - ``signoff run signoff/trk_top_count.toml -j 12 --record`` on run Q, then ``make count-checks``
     - SIGNOFF PASS, 31 checks; setup +0.128 ns, hold +0.048 ns, port skew 0.489 ns, 345 frozen cells displaced, 154.7 mW; every own check passes
     - trk_top_count_3_signoff
   * - trk_top
     - repair of the register crossing and the handover time base, function
     - RTL of trk_reg_front, trk_reg_file, trk_ingress, trk_handover and the top; new bench runs ``rst_access`` and ``capture_gap`` (six gap cases against the model)
     - 10 bench runs pass on the repaired RTL, the new runs fail on the RTL before it; coverage 98.46% lines, 97.07% branches; mutants 27 of 30 and 17 of 20
     - trk_top_11_repair
   * - trk_top
     - repaired top, layout run 1
     - the flow as released, from synthesis (26,370 cells)
     - stopped after global route: setup -1.613 ns behind a chain of 60 rebuffer cells that the global-route repair strung
     - trk_top_11_repair
   * - trk_top
     - repaired top, layout run 2
     - rebuffer chains taken out after the global-route repair, a resizing pass on the new routes
     - global route -0.090 ns; routed -0.407 ns, after the repair round -0.071 ns (5 endpoints), hold met
     - trk_top_11_repair
   * - trk_top
     - repaired top, timing ECO
     - new stage route_eco.tcl on the extracted routed wires; first resize and swap pins, then resize only
     - swaps: estimate +0.049 ns, final -0.094 ns; resizing only: 10 cells, final +0.019 ns, hold +0.051 ns, 0 markers
     - trk_top_11_repair
   * - trk_top
     - repaired top, sign-off (working build)
     - ``signoff run --record`` on trk_top and trk_top_eco
     - SIGNOFF FAIL, rtl alone (32 multiplier operand registers, behind a register that synthesis merged; tool row); setup +0.027 ns, hold +0.051 ns, port skew 0.436 ns, IR 0.117%, DRC and LVS clean
     - trk_top_11_repair
   * - trk_top
     - release 1.1 ECO stages on the repaired top, run R
     - count patch rebased; port net taken by its plain name; three reroutes of one shorted net
     - first stage routed with 0 markers; second stage estimate +0.101 ns; 2 to 3 TopMetal1 shorts of net10791 to VDD left, stage stops; no sign-off run
     - trk_top_count_2_eco_stage
   * - trk_top
     - repaired top, sign-off again with the pending row (working build)
     - ``signoff run`` on trk_top and trk_top_eco at commit 586bcf8
     - SIGNOFF OPEN on both, rtl alone open; record check passed
     - trk_top_11_repair
   * - trk_top
     - release 1.1 ECO stages on the repaired top, run S
     - third stage: each net shorted to a supply replaced by a new net on the same pins, so that the incremental router routes it again
     - ``net10791`` on Metal3 and Metal4, 0 markers; sign-off failed electrical alone (``hold8702`` 305 fF, limit 300 fF), rtl open
     - trk_top_count_2_eco_stage
   * - trk_top
     - release 1.1 ECO stages, runs T and U
     - T: repair load held to 250 fF with 30% in hand; U: strap tracks obstructed, load held to 300 fF with 15% in hand
     - T: 357 buffers, detailed route stalled at 19 to 26 TopMetal1 shorts, stopped; U: 0 markers but -4.22 ns after extraction behind drive-1 wire buffers, stopped
     - trk_top_count_2_eco_stage
   * - trk_top
     - release 1.1 ECO stages, run V
     - strap tracks obstructed, library load limits in the repair; fourth and fifth stages buffer each driver over its limit on the extracted wires
     - routed with 0 markers; ``hold8702`` (306 fF) buffered; ``signoff run --record``: SIGNOFF OPEN, rtl alone open (tool row), setup +0.057 ns, hold +0.050 ns, port skew 0.385 ns, 462 frozen cells displaced, DRC and LVS clean; ``make count-checks`` passes
     - trk_top_count_2_eco_stage, trk_top_count_3_signoff
   * - trk_top
     - synthesis trial: the estimator's merged registers kept apart
     - keep attribute on ``pick_a`` and ``operand_b`` of trk_est_rates (in a separate build)
     - 3,913 flops (3,911 before), ``pick_a[1]`` and ``operand_b[5]`` kept; its layout was stopped in detailed routing at 13 markers after 43 rounds, for lack of time; not in the tree
     - (this table only)
   * - trk_top
     - second trial of the kept registers, laid out (separate build, 12 threads)
     - keep attribute on ``pick_a`` and ``operand_b``; route stage capped at 20 rounds; repair stage routes the nets named by the route's markers again
     - ``rtl`` passes on the placed netlist (213 s); route after the antenna diodes stalled on five nets across band 1, rerouted clean by the repair stage; timing ECO estimate -0.049 ns (``scan_in[2]`` into ``u_band1``, mean register arrival 4.67 ns against band 1's clock pin at 1.52 ns), its route stalled at 10 markers; stopped, not adopted
     - trk_top_12_kept_registers
