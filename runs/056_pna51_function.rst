.. ------------------------------------------------------------------
.. 056_pna51_function.rst  Function mends and layout of release 5.1
.. ------------------------------------------------------------------

==============================================================
Run 56: Function Mends and Layout of pna5 (Release 5.1)
==============================================================

1 Result
========

Release 5.1 is release 5.0's block with five function faults mended in the
RTL and the model, laid out again in the same die, rows, channel, pins, grid
and spare grid at ``clk`` = 6.666 ns. It reads base revision 0x05. Each fault
has a test that fails on release 5.0's RTL or layout (commit ``09502ba``) and
passes on release 5.1. The mends cost 255 flip-flops, which pushed the design's
own cells over the utilization limit of 66% at the synthesis effort used so
far, so the block is now synthesized at maximum effort. The first layout drew
39.42 mW on the workload against the goal of 38.0 mW; a change of the clock
stage's leaf ceiling brought it to 37.23 mW. Layouts ran on the main tree at 7
or 8 threads.

2 Faults, Mends and Tests
=========================

Table 1 lists the faults with their tests. Each "before" figure is the test
run on copies of release 5.0's files.

.. table:: Table 1. Faults and their tests

   ==============================  =======================================  ====================================================
   Fault                           Test                                     Release 5.0 / 5.1
   ==============================  =======================================  ====================================================
   Load lost behind a preamble     ``tests/unit/pna_estimate_tb.sv``,       spacing 33: record 0 word 1 ``0000000000000000``,
   reported 33 to 35 cycles later  spacings 31 to 48 (``phase.mk``)         expected ``00c0925300004db1``, 4 errors / PASS
   BURST_LEN taken at stage 9      correlator cases ``length_t24/32/48``    396 errors at TAPS 24 / PASS at 24, 32, 48
   KP and KF taken at the event    top-level case ``gains_timing``          382 error lines (records, markers) / PASS
                                   (``make -f tb/sim.mk bench-cases``)
   Status record of mixed states   ``tests/unit/pna_status_tb.sv``          round 0 matches no register state / PASS
   Status overtaken by a spectrum  order test of ``pna_readout_tb.sv``      ``b7 b7 b7 b7 5a c5`` / ``b7 b7 b7 b7 c5 5a``
   Table pins on the async reset   ``make table-reset`` (routed netlist,    slow: 2 wrong entries, 1,263 pin changes in the
                                   SDF, reset swept in 10 ps steps)         macro window; typ: 0 and 884 / 0 and 0 at both
   ==============================  =======================================  ====================================================

The estimator's valid pipeline no longer clears on a report, so an estimate
whose two CORDIC runs have ended completes within four cycles of the next
report, before the next run loads theta1. The register block raises a strobe
on each accepted GAINS and BURST_LEN write, the correlator keeps the value a
write replaced for four edges (two values a register, since a register can be
written at most twice in four edges), stage 9 reads the value of four edges
before, and the correlator holds KP and KF for the tracker from the burst's
start. The readout takes words 2 to 6 of a status record into a snapshot in the
cycle that pushes word 1 from the registers, so the record holds one state at
any host pace, and starts a pending status record when its turn comes. The
registers at the table macros' pins, the register block's table port and the
ingress's entry and data registers have no reset; RUN reaches the table port
through a copy without reset, and the FFT's gate opens in reset.

``make table-reset`` writes an SDF from the routed layout's SPEF with the
timer, runs the routed netlist with it in the simulator, and moves the fall of
``rst_n`` across each table write from -16.83 to +3.00 ns in 10 ps steps, 3,968
trials, comparing all 256 entries of both tables after each. On release 5.0's
layout at slow it printed::

   WRONG twiddle[248] = 18fc5903, old cb07a2f8, reset at -3.650 ns (load of twiddle[252] = 18fc5903)
   WRONG twiddle[194] = 92c66339, old 513d98c2, reset at -3.640 ns (load of twiddle[198] = 92c66339)
   WRONG ENTRIES 2, unknown writes 0, pin window violations 1263

At typ it found no wrong entry in the simulation but 884 pin changes inside the
macro's setup and hold window. On release 5.1's first layout both corners
printed ``WRONG ENTRIES 0, unknown writes 0, pin window violations 0`` and
``TABLE RESET PASS``, with each entry of the cut load written whole or left
old. The simulator runs the flops without notifiers, so true metastability is
not modelled, and the case of a table write that RUN drops, met by a reset in
the same edge, is not swept.

3 Area and Synthesis Effort
===========================

The mends add 255 flip-flops (6,784 to 7,039 in synthesis): 183 in the
readout's status snapshot, 62 in the correlator's held settings with their
ages, 9 for KP and KF and a copy of RUN. Table 2 gives the design's own cells,
flip-flops counted as scan flops, against the core.

.. table:: Table 2. Utilization of release 5.1's RTL by synthesis effort

   ======================================  ===========  ===========
   Synthesis                               Cells um2    Utilization
   ======================================  ===========  ===========
   release 5.0 (medium effort)             736,340      65.14%
   5.1, medium effort                      757,532      66.33%
   5.1, high effort                        755,572      66.22%
   5.1, high effort, area goal             752,635      66.06%
   5.1, maximum effort                     750,187      65.92%
   ======================================  ===========  ===========

The first held settings were a four-deep line of all 25 bits (102 flops),
which gave 66.05% at maximum effort; two held values a register, with their
ages, took 40 flops off. Word 1 of the status record leaves straight from the
registers, which took 10 more off.

4 Power and the Clock Stage
===========================

The first layout met timing (setup +0.527 ns on the flow's extraction, spread
0.141 ns) but drew 39.422 mW. ``make power-report`` put the difference to
release 5.0 in the clock network (13.42 against 11.24 mW), and by cell the
clock stage's leaf buffers (``clk_leaf_*``, 1,909 cells, 2.27 mW, against 913
and 0.95 mW) and the trim stage's (``clk_trim_*``, 456 cells, 1.82 mW against
154 and 0.10 mW). The clock stage delays every leaf more than 0.095 ns below
its ceiling, which was the latest leaf. Its leaves read::

   clock: 2755 leaves, 1.747 to 1.950 ns
   clock: 1909 early leaves delayed

with 7 leaves (19 registers) above 1.92 ns and 99% of the registers at or
below 1.915 ns. A probe of the trim stage on the same layout showed that its
window of 0.12 ns left 79 registers outside with 456 delays, against 6 outside
and 255 delays at 0.135 ns; layout x1, that wider window alone, drew 39.039
mW. Layouts x2 and x3 set the clock stage's ceiling at the arrival that 99% and
97% of the registers reach.

.. table:: Table 3. Layouts of run 56 (power from ``signoff run --only power``)

   ======  ============================================  ========  ==========  ==========  =======  =======
   Layout  Change                                        Power mW  Stage       Trim        Spread   Setup
                                                                   leaves      leaves      ns       ns
   ======  ============================================  ========  ==========  ==========  =======  =======
   p1      release 5.1's RTL, release 5.0's flow         39.422    1,909       456         0.141    +0.527
   x1      p1 with the trim window at 0.135 ns           39.039    1,909       255         0.142    +0.553
   x2      ceiling at 99% of the registers               37.228    1,093       224         0.137    +0.428
   x3      ceiling at 97% of the registers               37.295    730         587         0.137    +0.442
   ======  ============================================  ========  ==========  ==========  =======  =======

Setup and spread are the flow's own figures at slow after the trim. The
clock stage of x2 was committed (``3021ae6``); the layout rebuilt from it at 8
threads gave a final DEF equal to x2's, and ``signoff run --only
slack,electrical`` gave setup +0.391 ns and hold +0.057 ns. The last global
route before detailed routing ends with 3 gcell edges above their adjusted
capacity by one track each, against 5 in release 5.0.

5 Mutants and Proofs
====================

The sign-off's mutant check caught 28 of 30 and 19 of 20 in control logic,
with three survivors: ``u_burst.est_valid`` without reset (8),
``u_power.header_sequence`` without reset (27) and the FFT's ``run_start``
with ``~run_seen`` held at 0 (104). ``make mutant-proofs`` first failed on the
FFT's: the two copies of its miter started the table port registers, which
have no reset now, from values of their own, so an output differed in cycle
0, and even an equivalent rewrite of ``run_start`` failed. The miter now gives
a register that both copies leave without a reset one start value, shared and
held through its enable, while a register that only the mutant leaves without
a reset starts free; the FFT's proof then ends with no register left after
correspondence, and all four mutants are proved. In CI on a loaded machine
the estimate path's check ran past the script's 900 s, so the script now
waits for its whole budget and the four proofs run side by side.

The gated-unit proofs against release 4.0 and the burst estimator's proof
against release 1.0.1 read release 5.0's sources, since release 5.1 changes
those units on purpose. ``make coupling-bound`` on the released layout
stopped with ``coupling_bound: setup bound 4.4256 ns at u_fft_gate.u_gate/GATE
(path delay) is over the 4.4055 ns with the common clock path credited``: the
FFT gate's enable now takes the core reset, whose release is a
``set_max_delay`` path, and the script does not take such a path. No count
was made.
