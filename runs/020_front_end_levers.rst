.. ------------------------------------------------------------------
.. 020_front_end_levers.rst  Area levers of the front end, tracker and CORDIC
.. ------------------------------------------------------------------

==============================
Run 20: Front-End Area Levers
==============================

1 Changes
=========

Each lever below changes one unit of the sample path and keeps its outputs
at the same cycles as release 1.0.1. The residual latency stays 22 cycles
and the rate one sample a cycle.

.. table:: Table 1. Levers and the registers they remove

   ====================  ==============================================================  =====
   Unit                  Change                                                          Flops
   ====================  ==============================================================  =====
   ``pna_cordic``        two iterations a stage, phase delayed 8 cycles at 16 bits       -311
   ``pna_cordic``        stage registers cut to the bits that some input sets            -52
   ``pna_tracker``       gains kept as 4- and 5-bit event values, decoded off the loop   -39
   ``pna_tracker``       residual square in one stage from ``res_e``                     -49
   ``pna_tracker``       ``square_valid_a`` and ``last_a``, copies of output registers   -2
   ``pna_burst``         ``theta1_delta`` (a copy of ``theta1``), offset cut to 29 bits  -19
   ``pna_burst``         estimate registers, whose inputs hold while ``est_valid``       -44
   ``pna_correlator``    sums, power, energy and threshold at the widths of TAPS 24      -45
   ``pna_correlator``    sums of sixteen formed in stage 3, delayed in stage 4           -52
   ``pna_correlator``    reported half sums held at 8 bits, sign-extended at the ports   -16
   ====================  ==============================================================  =====

The port registers of the markers in ``rtl/pna.sv`` and the tracker's
``last_b``, which ``trig_burst_end`` repeats, are kept.

2 Area
======

Table 2 gives each unit synthesized alone on the updated kit at the slow
corner, with every flop counted as its scan twin, before and after. The
divider is counted in the tracker.

.. table:: Table 2. Unit area with scan flops, um2

   ==================  =========  =========  ========
   Unit                1.0.1      2.0        Change
   ==================  =========  =========  ========
   ``pna_cordic``      101,104    69,742     -31,362
   ``pna_tracker``     105,816    98,119     -7,697
   ``pna_burst``       29,332     24,964     -4,368
   ``pna_correlator``  89,185     78,738     -10,447
   ``pna_unwrap``      8,644      8,644      0
   ``pna_ingress``     11,030     11,030     0
   sum                 345,111    291,237    -53,874
   ==================  =========  =========  ========

The whole block, synthesized with ``tools/synth.tcl`` on the updated kit,
went from 910,109 to 857,527 um2 with scan flops (8,056 to 7,432 flops). Its
layout estimate meets the 7.518 ns clock with 0.23 ns to spare (0.24 ns
before). Before any repair and with ideal clocks, the deepest path is now the
CORDIC's first double stage, from ``g_register[0].y_held`` to
``g_register[1].y_held``, at -1.03 ns against -1.08 ns for the worst path of
release 1.0.1. Its placed timing is not yet measured.

3 Checks
========

Every changed unit passes its unit cases in both simulators (``cordic``,
``cordic_atan2``, the tracker's random, directed and saturation runs, the
burst estimator at TAPS 24, 32 and 48, the correlator's directed and random
cases at the same TAPS). The locked bench passes after each lever with
``bench_residual_latency_cycles`` = 22 and ``bench_spectrum_cycles`` = 5225.
``make cordic-bounds`` runs the CORDIC arithmetic on all 2^32 inputs and
finds every value within its register, and ``cordic-bounds-negative`` sees
one bit less fail for x and for the last y.

Table 3 gives the equivalence proofs against release 1.0.1 from reset
(``make front-end-proofs``).

.. table:: Table 3. Proofs against release 1.0.1

   ======================  ============================================  ============
   Unit                    Compared as                                   Answer
   ======================  ============================================  ============
   ``pna_burst``           TAPS 24 wrapper, estimate read under valid    equivalent
   ``pna_correlator``      TAPS 24 wrapper, widths only                  equivalent
   ``pna_correlator``      TAPS 24 wrapper, all levers                   no answer
   ``pna_cordic``          unit                                          no answer
   ``pna_tracker``         unit                                          no answer
   ======================  ============================================  ============

The burst estimator's outputs differ from the release's while ``est_valid``
is low, so its wrapper masks them with ``est_valid``, as the tracker reads
them. Compared as burst estimator and release tracker together, it gave no
answer within 600 s. The correlator with its narrower registers alone
(commit ``762a6ae``) was proved equal, but once the groups of four lose their
registers the tool gave no answer within 600 s, so the make target keeps
only the burst estimator's proof.

The CORDIC's registers no longer pair with the release's. Its phase also
differs while ``out_valid`` is low during the 16 cycles after a reset, which
the unwrap never takes, so the unit alone differs, and a wrapper that masks
the phase gave no answer within 600 s. The tracker's square and gain
registers have no partner either, and the tool gave no answer within 600 s.
The CORDIC, the tracker and the correlator's last two levers therefore rest
on the unit cases, the bench and, for the CORDIC, the bound check.

4 Not Kept
==========

A clock gate on the correlator's delay line and energy (205 flops, enable
``smp_valid``) saved 2,012 um2 in the unit, but the Yosys and ABC proof of
mutant ``tracker_record_first`` reads the correlator and cannot take the
gate cell, so the line keeps its enable. Gates on the unwrap's two banks saved
343 um2 together, too little for two gates and their clock branches. The
other banks of these units hold fewer flops or have several enables.
