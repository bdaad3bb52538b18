.. ------------------------------------------------------------------
.. 041_signoff.rst  Sign-off of pna3, release 3.0
.. ------------------------------------------------------------------

=================================================
Run 41: Sign-off of pna3 at 150 MHz (Release 3.0)
=================================================

1 Result
========

Run 41 is ``make signoff`` from a clean checkout of commit ``e476c04`` in a
folder beside the project's own, at 8 threads, in 86 minutes. It rebuilt
pna3 from its committed files on the updated kit to GDS, gave SIGNOFF PASS
for ``signoff/pna3.toml`` (30 checks passed, the lock among them; frozen,
rebuilt, levels and record not applicable, the record written), and every
project check passed. It then applied the metal-only trial to the routed
layout and gave SIGNOFF PASS for ``signoff/pna3_metal.toml``. The excerpt
is ``run41_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS pna3: 30 passed; not applicable: frozen, rebuilt, levels, record
   check_floorplan: utilization 56.21% (cells 735645 um2 as scan flops, SRAMs 417269 um2, core 1761.60 x 1164.24 um)
   check_floorplan: spares: 14606 um2 is 1.68% of the routed cell area of 868426 um2
   banned_cells: PASS no banned instance among 133989 in build/pna3/final.def
   hold_share: PASS 1450 hold buffers, 13726 um2 of 853820 um2 cell area, 1.61% against 8%
   slow   clk         6754      1.662      1.603      1.723      0.120
   typ    clk         6754      1.050      1.000      1.102      0.102
   fast   clk         6754      0.704      0.664      0.757      0.093
   check_revision: metal revision 0x00 from the ties
   scan-flush: PASS, 8 chains of 6854 flops flushed at their traced lengths
   metal_eco_compare: 16 nets rerouted, 16 of them in the patch
   trial_status: PASS 13 status records with word 0 0xC500000000000201, 4 of them with THRESH 0xB0
   SIGNOFF PASS pna3_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Two earlier starts did not count. Run 40, ``make signoff`` from a clean
checkout of ``4e956ce`` with run 39's flow, gave SIGNOFF PASS for
``signoff/pna3.toml`` with setup +0.211 ns and hold +0.059 ns, but its
folder lay outside the project's parent, so the lock was not compared, and
it was stopped before the trial once the route stage changed. A first start
of ``41d988a`` in the same place was stopped in its sign-off for that
reason. The final DEF of run 41 equals, byte for byte, that of the build
of the main tree from the same files, on which the coupling bound and the
picture were made.

2 What Changed from Run 39
==========================

Run 39's layout passed sign-off's slack check at +0.211 ns, but its
coupling bound (integration notes Section 15) failed setup by 1.508 ns at
236 endpoints. The worst paths ran through weak drivers of long nets beside
the SRAM rows: the sign-off's worst path had an ``sg13g2_xor2_1`` driving
98 fF at a slew of 1.28 ns into ``u_power.power_din``, and
``u_power.acc_word[0][20]`` drove 0.102 pF from an ``sdfrbpq_1``. The route
stage now holds the repair on global routes to a slew of 0.5 ns of its own
(the SDC is unchanged). That buffered 1,242 nets and sized up 318 cells for
about 5,200 um2.

.. table:: Table 1. Run 39 against run 41

   ==================================  ==============  ==============
   Figure                              Run 39          Run 41
   ==================================  ==============  ==============
   Setup slack, sign-off               +0.211 ns       +0.254 ns
   Hold slack, sign-off                +0.059 ns       +0.059 ns
   Setup, flow extraction              +0.347 ns       +0.244 ns
   Setup bound, slow                   -1.508 ns       -0.446 ns
   Failing endpoints, setup bound      236             107
   Hold bound, fast                    -0.072 ns       -0.036 ns
   Failing endpoints, hold bound       125             30
   Routed cell area, design            848,580 um2     853,820 um2
   Hold buffers                        1.60%           1.61%
   clk spread before and after trim    0.154, 0.120    0.152, 0.119
   ==================================  ==============  ==============

Sign-off's figures of run 39 come from its slack check alone. The bound's
remaining setup failures all lie in the tracker loop, from
``u_tracker.p[16]`` and ``p[17]`` into ``f`` and ``p``, and its hold
failures at the ``twiddle`` and ``power0`` SRAM inputs and scan-data pins,
by 36 ps at most. ``make coupling-bound-negative`` on this layout doubled
the coupling of net ``_06482_`` and the bound lost 1.91 times what the
nominal slack lost.

3 Release 2.1 against Release 3.0
=================================

Release 2.1 is run 32 at ``71e6d70`` (7.518 ns), and release 3.0 is run 41
at ``e476c04`` (6.666 ns). The worst paths by class are those of mode func
at the slow corner on each run's sign-off database (``make path-record``);
the west inputs of release 2.1 come from run 38, its rebuild, whose
recorded figures equal run 32's.

.. table:: Table 2. Before and after

   ==========================================  =====================  =====================
   Figure                                      2.1, run 32            3.0, run 41
   ==========================================  =====================  =====================
   ``clk`` period                              7.518 ns               6.666 ns
   Synthesized cells                           38,139                 38,594
   Spare cells                                 980 in 70 clusters     980 in 70 clusters
   Cell area, synthesized with scan flops      732,809 um2            735,645 um2
   Cell area, routed, design                   845,915 um2            853,820 um2
   Cell area, routed, spares                   14,606 um2 (1.70%)     14,606 um2 (1.68%)
   Die                                         2,142,539 um2          2,142,539 um2
   Utilization of the design's own cells       56.08%                 56.21%
   Setup slack, worst mode and corner          +0.246 ns              +0.254 ns
   Hold slack, worst mode and corner           +0.064 ns              +0.059 ns
   Hold-buffer share of cell area              1.26%                  1.61%
   Workload power                              43.1 mW                47.8 mW
   Static IR drop                              0.067%                 0.066%
   clk spread, slow / typ / fast               0.123 / 0.089 / 0.080  0.120 / 0.102 / 0.093
   Spectrum time                               5,225 cycles           5,226 cycles
   Worst path, tracker loop                    +0.387 ns              +0.268 ns
   Worst path, correlator tree                 +0.852 ns              +0.423 ns
   Worst path, SRAM read                       +1.693 ns              +0.971 ns
   Worst path, east inputs                     +0.983 ns              +0.611 ns
   Worst path, east outputs                    +2.498 ns              +1.954 ns
   Worst path, west inputs                     +2.913 ns (run 38)     +2.382 ns
   Worst path, all (CORDIC two-iteration)      +0.246 ns              +0.254 ns
   ==========================================  =====================  =====================

The worst path of release 3.0 runs from ``u_cordic.g_register[0].y_held[19]``
to ``g_register[1].x_held[20]``, through one two-iteration stage. The
classes inside ``clk`` lost between 0.12 and 0.72 ns of slack against the
0.852 ns that the period lost, since synthesis and repair mapped them for
the new clock. The east inputs are ``m_axis_tready`` on ``host_clk``, whose
budget did not change. The spectrum time is measured to the header on
``m_axis``, across the FIFO, so the faster core clock counts one more cycle
of it.


4 Metal-Only Trial
==================

The trial of release 2.1 was made again on this layout: metal revision
0x00 to 0x01 and THRESH's reset 0xC0 to 0xB0, by spare inverter pairs
around ``u_regs.thresh[6:4]``. ``make metal-patch`` wrote
``eco/trial/netlist.patch`` from the routed DEF and both syntheses and
chose clusters 43, 33 and 32 by the least wire. The patched copy ran the
bench, ``bench_smoke`` and the register unit bench in both simulators, and
the copy without ``tests.patch`` failed the register bench and
``bench_smoke`` as it must (row L1). The stage rewired 14 instances and
rerouted the 16 nets of the patch, and sign-off's frozen check found no
change to base layers, pins, pin order or outline.

.. table:: Table 3. Trial against release 3.0

   ==============================  ==============  ==============
   Figure                          3.0             Trial
   ==============================  ==============  ==============
   Setup slack                     +0.254 ns       +0.254 ns
   Hold slack                      +0.059 ns       +0.059 ns
   Synthesized cells               38,594          38,710
   Routed cell area                868,426 um2     868,426 um2
   Wire length                     2,441,497 um    2,442,828 um
   Workload power                  47.82 mW        47.82 mW
   Status word 0                   0xC500..0200    0xC500..0201
   ==============================  ==============  ==============

The synthesized cells of the trial are those of the patched copy's own
synthesis, the reference of its equivalence check, which maps the changed
RTL afresh. The changed layout keeps every cell of release 3.0.

