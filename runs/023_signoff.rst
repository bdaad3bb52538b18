.. ------------------------------------------------------------------
.. 023_signoff.rst  Sign-off of pna2 from a clean checkout
.. ------------------------------------------------------------------

======================================
Run 23: Sign-off of pna2
======================================

1 Result
========

Run 23 is ``make signoff`` from a clean checkout of commit ``ac7d6d1``, at
8 threads, in 39 minutes. It rebuilt pna2 from its committed files on the
updated kit to GDS and gave SIGNOFF PASS for ``signoff/pna2.toml`` (30 checks
passed; frozen, rebuilt and levels not applicable; the record written). Of
the project's own checks, the floorplan (56.04%), banned cells (none among
132,117 instances), hold buffers (1.15%), the reset check on the RTL and the
placed netlist and the scan flush (8 chains, 6,784 flops) passed, and the
clock report failed:

.. code-block:: text

   corner clock      sinks  mean (ns)   min (ns)   max (ns)  skew (ns)
   slow   clk         6685      1.763      1.696      1.852      0.156
   clock_report: FAIL clk spread 0.156 ns at slow over 0.150

The same flow had given 0.141 ns on a build of ``d86856f`` (run 22). The
netlist of ``ac7d6d1`` differs from it only by the CORDIC's packed delay
line, and the placement that followed moved the register spread by 15 ps,
so the leaf trim of run 22 has no margin against an ordinary change of
placement. Run 25 wrote the hand-off of this layout, and every check of it
passed (``run25_handoff.txt``).

2 Further Attempts on the Spread
================================

Four more layouts were tried after run 23, on the build of the main tree,
and neither was kept:

.. table:: Table 1. Register spread of clk at slow

   ===============================================================  ===========
   Attempt                                                          Spread (ns)
   ===============================================================  ===========
   groups balanced by chains only (``d60b2b8``, run 22)              0.163
   skew bound 0.05 ns, leaves 0.11 ns early trimmed (run 22)         0.146
   leaves 0.095 ns early trimmed (``d86856f``, run 22)               0.141
   the same flow on the netlist of ``ac7d6d1`` (run 23)              0.156
   each leaf's mean over all its registers, 0.085 ns trim            0.153
   the decimator's eight bank gates taken out of the RTL             0.171
   ceiling at the 90th percentile of the leaves, not the latest      0.167
   a second trim round against the first round's ceiling             0.157
   ===============================================================  ===========

Every trim delays about 2,360 of 2,637 leaves, because the ceiling is the
single latest leaf. The last line is the plan's rule for a set of gates that
fails the clock report, tried in a scratch tree: without the decimator's bank
gates the synthesized area rose to 737,441 um2 (56.30%) and the spread grew,
so those gates are not its cause. The spread stays open in
``signoff/pending``. A ceiling at the 90th percentile of the leaves trimmed
1,268 leaves and left the latest ones late, which made the spread wider. A
second round of the trim against the first round's ceiling delayed 266 more
leaves and brought the leaves to 1.774 to 1.906 ns on global routes, but
extraction read 0.157 ns. A
balance of group means finer than a chain stage, such as a stage further
down each group's tree, is the next step.

3 Worst Paths by Class
======================

Table 2 gives the worst setup path of each class in mode func at the slow
corner, from sign-off's database and parasitics (``make path-record``),
beside release 1.0.1 on the same kit (run 12, ECO design).

.. table:: Table 2. Worst setup slack by class in ns, func, slow

   ================  ==========================  ===========================================
   Class             1.0.1 (run 12, ECO)         2.0 (run 23)
   ================  ==========================  ===========================================
   tracker loop      +0.835                      +0.556
   correlator tree   +0.862                      +0.944
   SRAM read         +1.590                      +1.677
   east inputs       +1.060                      +1.113
   east outputs      +2.716                      +2.441
   worst of all      +0.361 (FFT multiplier)     +0.385 (CORDIC, two iterations a stage)
   ================  ==========================  ===========================================

The worst path of release 2.0 is the CORDIC's two dependent add-subtracts,
33 cells from ``g_register[2].y_held[17]`` to ``g_register[3].y_held[15]``,
as review D7 expected. The FFT multiplier, the worst path of release 1.0.1,
is no longer the worst. The tracker loop lost 0.28 ns with its one-stage
square. Hold is worst at +0.076 ns (fast corner), and the scan chains' worst
hold at the fast corner is +0.076 ns.

4 Not Run
=========

``signoff run --release`` was not run on this layout, because the register
spread fails a project check that the release needs. The hold path classes
are in the reports of the run and not tabulated here.
