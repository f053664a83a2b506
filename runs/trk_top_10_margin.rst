What limits the top's margin
============================

The top signs off with setup +0.030 ns in ``func`` at the slow corner and a
port-register skew of 0.470 ns against 0.5 ns. No closure round was run for
margin. We read the 20 worst setup endpoints and the port registers' clock
arrivals on the routed top (top run 26, the layout that the clean checkout
rebuilds), with flow/common/clock_report.tcl at the slow corner and the
top's own extraction, the partitions as their views (``make clock-reports``).

Worst setup endpoints
---------------------

The 20 worst endpoints fall into four groups. Columns are slack, cells and
buffers on the data path, data delay from the launching clock pin, clock
arrival at launch and capture, and the distance from start to end.

.. code-block:: text

    1  +0.030  17 cells 12 buffers  data 7.227  clock 4.316 to 4.168 (-0.148)  748 um  g_dump[0].u_dump_rx.record_valid/Q to u_estimator.u_multiplier.a_q[10]/D
    2  +0.088  22 cells 11 buffers  data 7.352  clock 4.316 to 3.988 (-0.328)  766 um  g_dump[0].u_dump_rx.record_valid/Q to u_sat_store.lock_bits[32]/D
    3  +0.089  33 cells  2 buffers  data 7.729  clock 4.156 to 4.176 (+0.020)  667 um  u_estimator.eps_sum[13]/Q to u_estimator.u_multiplier.a_q[29]/D
   11  +0.111  16 cells  3 buffers  data 7.180  clock 4.648 to 4.314 (-0.333)  564 um  g_dump[3].u_dump_rx.channel[1]/Q to u_estimator.u_rates.carrier_write[3]/D
   16  +0.125  17 cells 16 buffers  data 7.796  clock 4.475 to 4.479 (+0.004)  190 um  u_handover.generator_family[1]/Q to u_handover.register_b[2]/D

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Slack
     - What limits it
   * - Dump receiver 0's ``record_valid`` to the satellite store's
       ``lock_bits`` and the estimator's multiplier inputs
     - 15 (ranks 1, 2, 4 to 10, 12 to 15, 17 to 19)
     - +0.030 to +0.127 ns
     - Clock skew first. The launching register sits at x = 1,831 um and is
       clocked at 4.316 ns; the ``lock_bits`` registers sit 750 to 900 um west
       at x = 1,020 to 1,150 um and are clocked at 3.97 ns, so 0.32 to 0.35 ns
       of the period is lost to the tree. The wire across the strip comes
       second: 11 to 16 of the 33 to 38 stages are buffers. The logic depth
       (17 to 24 cells) is not the limit on its own.
   * - Estimator's ``eps_sum`` into the multiplier
     - 1 (rank 3)
     - +0.089 ns
     - Logic depth: 33 cells and 2 buffers over 667 um with no skew; the
       code-error sum and the multiplier's operand select form one cycle.
   * - Dump receiver 3's ``channel`` to the rate writer
     - 1 (rank 11)
     - +0.111 ns
     - Clock skew (-0.333 ns): the receiver beside band 4's partition is one
       of the latest sinks of the tree.
   * - Handover's ``generator_family`` to the code-register load
     - 2 (ranks 16, 20)
     - +0.125, +0.128 ns
     - Fanout: the two-bit family selects every bit of both code registers,
       and 16 of the 32 to 33 stages are repair buffers over 130 to 190 um.

Port-register skew
------------------

.. code-block:: text

   insertion clk      register    3732 pins  min 3.772  mean 4.266  max 4.768  spread 0.996
   insertion clk      partition      4 pins  min 1.776  mean 1.883  max 1.990  spread 0.214
   port registers clk       158 registers  min 3.772  mean 4.162  max 4.482  spread 0.710  largest distance from the mean 0.390
     u_ingress.data_stage1[30]                          3.772  (-0.390)  at   2839.9     17.0  port smp4_data[6]
     u_ingress.data_stage1[24]                          3.904  (-0.258)  at   2873.0     13.2  port smp4_data[0]
     u_meas_queue.held[0]                               3.778  (-0.384)  at   3135.6    190.9  port meas_ready
     u_handover.word[58]                                4.482  (+0.320)  at   1462.8     20.8  port ho_data[58]

The skew is set by the tree's reach along the 4 mm strip. Band 4's ingress
registers and the measurement queue, at x = 2,840 to 3,140 um on the south
edge, are among the earliest sinks (3.77 ns), and the handover registers at
x = 900 to 1,460 um are among the latest (4.48 ns). Sign-off measures the same
registers (``u_ingress.data_stage1[30]`` earliest, 0.470 ns from its mean);
our script's figure differs because it counts 158 registers (clock gates and
reset-only paths left out) and uses the late arrival, against sign-off's 161.
``reg_clk`` has 75 port registers within 0.022 ns.

The whole register tree spreads over 1.0 ns. The tree builder balances each
leaf cluster to its own branch and does not see which registers face the
ports or which pairs meet on a critical path, so both limits come from the
same source: the tree's arrival varies by position along the strip.

What would be tried first
-------------------------

If a faster speed grade or a derivative needs margin, the first step is the
clock, not the logic. Delaying the leaves of the satellite store's
``lock_bits`` registers by about 0.3 ns (``insert_buffer -load_pins`` on
those leaf nets after the tree, ahead of timing repair) would give the 15
endpoints of the first group about 0.3 ns, since their capture runs 0.35 ns
ahead of the launch; their hold slack and that of the paths leaving those
registers must be checked at the fast corner first. For the port skew, a
delay on band 4's ingress and measurement-queue leaves, or a trunk along the
south edge that the port registers share, would bring the earliest port
registers towards the mean. After that, the ``record_valid`` fanout would
be split with one register copy for the satellite store and one for the
estimator, an RTL change that the freeze does not allow now.

The reports show no defect in the flow: every path is timed with its
propagated clock and extraction, the partition views carry their own
insertion, and the ``reg_clk`` tree is balanced to 0.022 ns.
