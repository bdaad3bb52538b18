.. ------------------------------------------------------------------
.. 021_area_levers.rst  Return of each area lever on the whole block
.. ------------------------------------------------------------------

======================================
Run 21: Return of the Area Levers
======================================

1 Measurement
=============

Each commit of release 2.0 that changed the RTL was synthesized as a whole
block on the updated kit with ``make unit-area``, the flow of run 17, and
counted with every flop as its scan twin. The three sets of levers were
measured apart, each on the RTL of release 1.0.1 with only its own units
changed, by checking out the commit's ``rtl/`` over commit ``d60b2b8`` in a
scratch tree. Each figure below is the change of the whole block from the
commit before. Synthesis moves a figure by up to about 2,000 um2 from one
draw to the next (run 18), so a single step below that size is not told from
noise. The FFT and power steps were also measured on the units alone, in
``build`` scripts that were not kept; those unit figures are in the commit
messages.

2 Steps
=======

Table 1 gives the steps in the order of their commits, with the whole-block
area with scan flops after each.

.. table:: Table 1. Whole-block area after each step, um2 with scan flops

   ==========  =========================================================  ==========  ========
   Commit      Step                                                       Area        Change
   ==========  =========================================================  ==========  ========
   547a91c     release 1.0.1 RTL on the updated kit (run 17)              910,108.5
   ad45ef3     FFT: four butterfly products on two multipliers            872,214.7   -37,894
   2c47e51     power: one squarer for both parts of a bin                 861,009.0   -11,206
   7f23d25     FFT: butterfly sum held in two registers, not four         854,580.6   -6,428
   6019019     FFT: three bank gates (taken out again in a884a54)         850,775.8   -3,805
   5a943f4     power: squarer without its sum register                    852,993.0   -1,588
   8e07d55     FFT: multipliers without their sum register                850,342.1   -2,651
   e21a42b     multiplier: low partial product one bit narrower           852,401.5   +2,059
   c8dadba     CORDIC: two iterations a stage, 8-cycle phase delay        892,329.2   -17,779
   3017162     tracker: gain codes, one-stage square, duplicate flag      886,466.9   -5,862
   7a83d17     burst: offset register cut to the product's width          883,005.0   -3,462
   762a6ae     correlator: registers cut to their largest values          879,982.2   -3,023
   0d5e480     CORDIC: stage registers keep only the bits set             865,751.8   -14,230
   9676176     burst: estimate outputs without their own registers        861,252.1   -4,500
   b7d2b58     correlator: sums of sixteen formed in stage 3              857,699.5   -3,553
   55e77b5     correlator: report halves at their own width               857,527.2   -172
   a7daeb8     FIFO: each store word on its own clock gate                885,204.0   -24,905
   9b6980d     record queue: entry gates, constant bits left unstored     860,858.4   -24,346
   51b1bfb     decimator: bank gates from the ungated clock               854,337.5   -6,521
   70ee466     decimator: one stage word through combs and scaling        845,461.4   -8,876
   8f09dca     register block: five gates (taken out again in 92ce17e)    842,215.4   -3,246
   d60b2b8     every lever kept, merged                                   732,170.3
   ==========  =========================================================  ==========  ========

The FFT and power steps start from 910,108.5, the front-end steps from the
same figure again, and the readout steps likewise. Measured alone, the three
sets return 57,707, 52,581 and 64,647 um2, 174,935 um2 together. Merged
they return 177,938 um2 (19.6%), since the block's buffering of the signals
that the top distributes shrinks with the units.

3 Levers
========

Table 2 sorts the kept steps by the levers of the plan. The record-queue
step holds a gate and a register lever, and is split by the unit figures of
run 19 (17,816 of 25,545 um2 for the gates).

.. table:: Table 2. Return of each lever, whole block, um2 with scan flops

   ========================================  ========  ========  ==========================================
   Lever                                     Expected  Measured  Where it acts
   ========================================  ========  ========  ==========================================
   Clock gates on banks with a shared        50,000    48,405    FIFO word store, record queue, decimator
   load enable                                                   banks
   Constant, duplicate and oversized         30,000    59,652    every unit but the ingress, unwrap,
   registers removed in the RTL                                  FIFO, register block and readout host
   Arithmetic time-shared                    25,000    49,100    FFT multipliers (four to two), power
                                                                 squarer
   CORDIC with two iterations a stage        20,000    17,779    phase extractor
   Area-driven mapping off the critical      unknown   0         none kept (run 18)
   paths
   Sum                                       125,000   174,936   177,938 merged
   ========================================  ========  ========  ==========================================

Gates that were measured and not kept: three in the FFT (3,805 um2) and one
on the correlator's delay line (2,012 um2 on the unit), because the mutant
proofs of those units elaborate them alone on Yosys, whose flow cannot take
the gate cell; five in the register block (3,246 um2), because its
registers are read from reset, the gates then had to open during reset, and
the equivalence tool then found the unit different from release 1.0.1, a
result that was not traced; and two on the unwrap (343 um2 on the unit),
which do not pay for their branches. The burst statistics stay at full rate
and ungated, because their square runs on every in-record sample.

4 Outline
=========

The goal die of 2,184,300 um2 holds about 753,000 um2 of cells with scan
flops at 56% beside the SRAMs' 417,269 um2. The merged RTL synthesizes to
732,170 um2, which leaves 20,830 um2 in reserve, so the outline was fixed
from it at commit ``d60b2b8``: 3:2 at 56.04%, a die of 1,792.71 x 1,195.14
um (2,142,539 um2, 88.3% of release 1.0.1's).

5 Not Run
=========

The steps were synthesized once each, at one draw. No step was placed on
its own, so the timing of each step rests on the synthesis's layout estimate
until the layout of the merged RTL.
