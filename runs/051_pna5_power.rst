.. ------------------------------------------------------------------
.. 051_pna5_power.rst  Power recovery and closure of pna5, release 5.0
.. ------------------------------------------------------------------

==============================================================
Run 51: Power Recovery and Closure of pna5 (Release 5.0)
==============================================================

1 Result
========

Run 51 took release 4.0's block to 37.37 mW on the workload at the typical
corner, against 45.19 mW and the goal of at most 38.0 mW, in release 4.0's
die, rows, channel, pins, grid and spare grid, at ``clk`` = 6.666 ns. The
saving comes from 38 clock gates that the RTL instantiates on enables that
already steer their registers, and from the clock stage, which takes the
new gates as nodes of the free registers' tree. Layouts ran on the main tree
at 8 threads. Layout a, built from the files of commit ``a0b6dd1`` without
the FFT's reset term, is the released one: layout d, from commit
``bca28d0``, rebuilt its final DEF byte for byte, and run 52, ``make
signoff`` from a clean checkout of ``bca28d0``, signed it off.

2 Where Release 4.0's Power Went
================================

``make power-report`` splits the sign-off's per-instance power by class,
by unit and by idle register group. On run 46's sign-off of release 4.0 it
accounts for all 45.185 mW. The review's figure of 1,946 idle registers at
11.1 mW was not reproduced: the report counts an ungated register as idle
when its Q changes on fewer than 1% of its clock's edges and finds 1,547
drawing 9.080 mW (a threshold of about 7% would be needed for 1,946). The
review's 873 leaf buffers and 190 upper buffers were counted by name; the
report traces the network, so it adds the host tree (0.568 mW), the trunks,
the root and eight tree buffers that drove nothing (0.116 mW) to the classes.

.. table:: Table 1. Power by class, release 4.0 (run 46) and 5.0 (layout a)

   ==========================  ==========  ========  ==========  ========
   Class                       4.0 cells   4.0 mW    5.0 cells   5.0 mW
   ==========================  ==========  ========  ==========  ========
   gated flip-flops                 3,938     6.329       4,930     5.021
   ungated flip-flops               2,846    19.058       1,854    13.360
   ungated clock leaves               898     5.542         666     3.768
   ungated clock upper levels         216     3.707         216     4.396
   gated clock trees                3,006     2.454       3,521     2.710
   clock delay chains                 102     0.138         106     0.095
   clock gates                         31     0.085          69     0.193
   SRAM clock branch                   10     0.073          10     0.075
   combinational                   37,095     6.308      37,583     6.237
   SRAMs                                8     0.797           8     0.798
   hold buffers                     2,054     0.133       2,126     0.163
   spare cells                        980     0.537         980     0.534
   fill, decap and tie             56,425     0.023      55,859     0.022
   total                          107,609    45.185     107,928    37.372
   ==========================  ==========  ========  ==========  ========

.. table:: Table 2. Power by unit (mW), registers, clock cells below them and logic

   =================  ========  ========  ========
   Unit               4.0       5.0       change
   =================  ========  ========  ========
   u_cordic              7.956     8.117    +0.161
   u_fft                 7.903     6.682    -1.221
   u_tracker             7.573     4.256    -3.317
   u_correlator          6.423     6.056    -0.367
   clock (shared)        3.438     3.307    -0.131
   u_decimator           3.427     3.674    +0.247
   u_regs                1.948     0.519    -1.429
   u_burst               1.199     0.443    -0.756
   u_ingress             1.152     0.503    -0.649
   u_unwrap              0.945     1.008    +0.063
   spare cells           0.759     0.887    +0.128
   u_readout_host        0.638     0.050    -0.588
   u_readout             0.594     0.643    +0.049
   u_fifo                0.521     0.503    -0.018
   u_power               0.503     0.502    -0.001
   others                0.206     0.222    +0.016
   total                45.185    37.372    -7.813
   =================  ========  ========  ========

The decimator and the CORDIC gain clock power because the free tree is
built anew around the node gates, and the leaf trim delays a different set
of leaves; the CORDIC's pipeline stays ungated.

3 Enable Duty and the Gated Groups
==================================

``make enable-duty`` on release 4.0's RTL (commit ``d5490d2``) counted, in
the locked bench's workload run (68,083 ``clk`` and 45,384 ``host_clk``
edges), how often each register group's enable is high, and found 143
enable groups of 2,446 bits and 286 registers without an enable. Each gate
of Table 3 takes a group's own load enable, or a coarser one that the finer
loads sit under, with the registers' own enables kept. The duty is the share
of clock edges with the gate's enable high, from the same RTL run; a group
was gated only under 30%, and none under 8 bits, since a gate and its node
in the tree cost about what one ungated flip-flop draws. Every new gate but
the FFT's and the decimator's also opens while its unit's reset is low, so
that a reset that starts low still loads the reset values through an edge.
The FFT's and decimator's groups take gates of their own on the ungated
clock, their enable ANDed with the unit's request, so that no gate lies
behind another (``make gate-nesting``: 69 gates, none nested).

.. table:: Table 3. Gated groups of release 5.0 (enable duty in the workload, RTL simulation)

   =======================================  =============  ====  ====================================  ==========  ============
   Gate                                     Unit           Bits  Enable at the gate                    Duty %      4.0 power mW
   =======================================  =============  ====  ====================================  ==========  ============
   ``u_tracker.u_event_gate``               tracker          54  ``event_now``                         0.031       0.313
   ``u_tracker.u_progress_gate``            tracker          15  ``event_now | apply_now | pending``   1.96        0.095
   ``u_tracker.u_terms_gate``               tracker          92  estimate or quotient taken            0.060       0.470
   ``u_tracker.u_catchup_gate``             tracker          35  ``apply_now`` or catch-up left        1.96        0.190
   ``u_tracker.u_estimate_gate``            tracker          44  ``est_valid``                         0.031       0.221
   ``u_tracker.u_record_gate``              tracker          28  ``push``                              0.031       0.166
   ``u_tracker.u_sequence_gate``            tracker          16  ``rec_push``                          0.031       0.096
   ``u_tracker.u_first_gate``               tracker          48  first residual of a record            0.062       0.255
   ``u_tracker.u_last_gate``                tracker          32  ``last21``                            0.031       0.187
   ``u_tracker.u_divider.u_step_gate``      divider          83  ``start`` or steps left               0.852       0.477
   ``u_tracker.u_divider.u_quotient_gate``  divider          28  ``finish & ~start``                   0.029       0.141
   ``u_burst.u_run_gate``                   burst           103  ``pre_report | running``              1.02        0.534
   ``u_correlator.u_settings_gate``         correlator       33  ``~burst_active``                     13.7        0.227
   ``u_correlator.u_report_gate``           correlator       32  ``burst_start``                       0.031       0.168
   ``u_regs.u_settings_gate``               registers        81  ``cfg_reg_we``                        0.007       0.539
   ``u_regs.u_register_gate``               registers        64  ``cfg_reg_we``                        0.007       0.423
   ``u_regs.u_table_drop_gate``             registers        16  ``table_dropped``                     0           0.103
   ``u_regs.u_unknown_gate``                registers        16  ``cfg_unknown``                       0           0.103
   ``u_regs.u_record_drop_gate``            registers        16  ``record_dropped``                    0           0.104
   ``u_ingress.u_decode_gate``              ingress          89  configuration beat                    0.77        0.589
   ``u_readout_host.u_word_gate``           host readout     67  ``load_abort | rd_pop`` (host_clk)    1.96        0.274
   ``u_fft.g_group[0]`` collect             FFT              52  ``dec_valid``                         5.16        0.158
   ``u_fft.g_group[1]`` frame               FFT              28  ``frame_done``                        0.01        0.102
   ``u_fft.g_group[2]`` butterfly           FFT             114  ``transform & cycle[0]``              20.6        0.512
   ``u_fft.g_group[3]`` rotation            FFT              16  ``transform & ~cycle[0]``             20.6        0.074
   ``u_fft.g_group[4]`` bins                FFT              40  power pass, slot selected             2.26        0.142
   ``u_fft.g_group[5]`` twiddle address     FFT               8  table write or twiddle read           20.7        0.031
   ``u_fft.g_group[6]`` window address      FFT               8  table write or sample                 5.53        n/a
   ``u_fft.g_group[7]`` table data          FFT              48  ``tab_we``                            0.75        0.207
   ``u_fft.g_bank_gate[0..3]`` address      FFT            4x8   fill, or the work buffer's access     22.0-22.3   0.132
   ``u_fft.g_bank_gate[0..3]`` data         FFT            4x32  fill, or the work buffer's write      11.3-11.6   0.525
   ``u_decimator.g_bank[8]`` position       decimator        24  ``run_start | emit``                  5.16        0.117
   =======================================  =============  ====  ====================================  ==========  ============

Groups not gated: the correlator's delay lines (192 bits) and the groups on
``valid8`` and ``smp_valid`` load on 98% of the edges; the twiddle words
load on 41%; and groups without an enable were not given one (Section 6).

4 Clock Stage and Trial Layouts
===============================

The clock stage of release 4.0 gave every gate a group with its own delay
chain and stopped beyond 56 gates. Gates of the units on gated clocks keep
that treatment (32 group gates); the 36 others on ``clk`` are nodes of the
free registers' tree, which the tree builder balances. Table 4 gives the
layouts of the run.

.. table:: Table 4. Layouts of run 51 (power from ``signoff run --only power``)

   ======  ======================================================  ========  ========  =======  =======  =========
   Layout  Change                                                  Power mW  Leaves    Spread   Setup    GR edges
                                                                             delayed   ns       ns       over
   ======  ======================================================  ========  ========  =======  =======  =========
   t1      20 new gates of the first units, as nodes of the tree   40.623    1,628     0.152    +0.373   3
   t2      t1 with the root's chain lifting the mean               38.771    1,172     0.136    +0.557   5
   a       all 38 gates, the registers' settings gated             37.372    913       0.130    +0.515   5
   b       FFT gates open in reset, last route drops rules         n/a       2,299     n/a      +0.451   6
   c       b's clock tree with the route stage of a                40.537    2,299     0.139    +0.427   10
   x14     c with late node gates moved up the tree                38.379    1,697     0.139    +0.345   2
   d       the files of a (commit ``bca28d0``)                     37.372    913       0.130    +0.515   5
   ======  ======================================================  ========  ========  =======  =======  =========

Setup and spread are the flow's own figures at slow after the trim. Layout
t1 ran before the root rule: the free tree came out 0.12 ns shorter with the
node gates in it, single stages on small groups never lifted the registers'
mean to the SRAM advance, and the leaf trim then delayed 1,628 leaves (4.80
mW of trim buffers). With the FFT's reset term (layouts b and c) the
synthesis changed, the free tree came out early against the group gates, and
the trim delayed 513 free leaves; the term was taken out again. Moving late
node gates one level up the tree (x14) narrowed the leaves by 34 ps but
left 1,697 delayed, so it was not kept. Two trials of a narrower trim window
(0.12 and 0.13 ns) still delayed 1,896 and 1,695 leaves of layout b's tree
and were stopped.

The released layout's trim began at 0.162 ns and ended at 0.130 ns at slow,
20 ps inside the bar, against 3 ps in release 4.0 (V3).

5 Global Routing
================

The last global route before detailed routing ends with 5 gcell edges above
their adjusted capacity, by one track each and none short of tracks,
against 76 in release 4.0. Layout b tried to reach none by taking the rule
off every ruled net on the edges still over and routing again, five times:
each route moved the overflow (6 to 7 edges), and the rules came off 83
nets, so the step was dropped. Across the layouts of Table 4 the count
ranged from 2 to 10 with the same route stage. No layout reached zero (V4).

6 Registers Still Idle and Ungated
==================================

On layout a, 559 of the 1,854 ungated registers change on fewer than 1% of
their clock's edges and draw 3.409 mW: among the largest, the correlator's
flag line (33 bits, 0.211 mW), the table data and index of the registers
(40 bits), the burst estimator's offset, phase and delta (61 bits), the
correlator's low products (17 bits), the CORDIC's valid and zero flags, and
the upper bits of busy words such as the tracker's gap, sum of squares and
frequency, whose enables are high on 83 to 98% of the edges. None of the
first has an enable in the RTL; no new enable was added, since the goal was
met without one and each would have needed the mutant bar's room.

7 Function
==========

Each changed unit is proved equal to release 4.0's by ``make gated-proofs``
(eight units, EQUAL), and ``gated-proofs-negative`` refutes the register
block with its settings gate closed. ``make unit``, ``make bench`` (39
runs), ``make mutant-proofs``, ``make front-end-proofs`` and ``make xcheck``
pass. The sign-off's mutant check with the gates caught 29 of 30 mutants
and 19 of 20 in control logic, against bars of 26 and 14, both in a partial
run on the working tree with the FFT's reset term and in run 52; the two
survivors of run 52 are ``u_power.header_sequence`` without reset (27) and
the FFT's ``run_start`` with ``~run_seen`` held at 0 (102), survivors of
earlier releases that ``make mutant-proofs`` proves change no output of
their unit.

8 Coupling Bound
================

``make coupling-bound`` on the released layout fails setup at 19 distinct
endpoints in mode ``func``, by 0.549 ns at most (``u_fft.work_buffer``
into the butterfly's halves, outside every class), with 6 in the tracker
update and 3 in the butterfly, and hold at 7 scan-data endpoints by 52 ps
at most in both modes. The data term carries most of the setup loss (mean
-0.683 ns against -0.235 ns of clock). Release 4.0's layout failed at 4 and
9. No change was made against it in this run; it stays listed (README).
