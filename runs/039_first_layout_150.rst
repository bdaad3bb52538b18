.. ------------------------------------------------------------------
.. 039_first_layout_150.rst  First layout of pna3 at 6.666 ns
.. ------------------------------------------------------------------

==============================================
Run 39: First Layout at 150 MHz and RTL Freeze
==============================================

1 Result
========

Run 39 took release 2.1's RTL, with only the base revision changed to 0x02,
through the whole flow at ``clk`` = 6.666 ns (commit ``b0e2812``, 8 threads):
synthesis with the new constraints, floorplan, scan, spares, placement,
clock tree, clock rule, routing, trim, finish and GDS. Every class met
timing at every stage, so no RTL change was needed for the new clock, and
the RTL was frozen at that commit. The layout took 14 minutes from
synthesis to GDS.

.. code-block:: text

   FLOW-040 38602 cells, 6784 of them registers; the clock of 6.67 ns is met with 0.03 ns to spare
   check_floorplan: utilization 56.21% (cells 735645 um2 as scan flops, SRAMs 417269 um2)
   clock:          slow  setup WNS   0.180 ns  TNS     0.000 ns      0 failing
   global_repair:  slow  setup WNS   0.369 ns  TNS     0.000 ns      0 failing
   final:          slow  setup WNS   0.347 ns  TNS     0.000 ns      0 failing
   final:          fast  hold  WNS   0.061 ns  TNS     0.000 ns      0 failing
   trim: round 0, 2773 leaves, 1.587 to 1.740 ns, spread 0.154 ns
   trim: round 1, 2773 leaves, 1.612 to 1.732 ns, spread 0.120 ns
   hold_share: PASS 1434 hold buffers, 13581 um2 of 848580 um2 cell area, 1.60% against 8%

``signoff run signoff/pna3.toml --only slack,electrical,clocks`` on this
layout passed with setup +0.211 ns and hold +0.059 ns over both modes and
every corner. Its worst setup path runs from ``u_power.fill_buffer`` to
``u_power.power_din[0][33]``, where an ``sg13g2_xor2_1`` drives 98 fF with a
1.28 ns slew on sign-off's extraction.

2 Release 2.1's Layout at the New Clock
=======================================

The same constraints at 6.666 ns on release 2.1's routed layout (run 35),
on the flow's extraction at the slow corner (``make endpoint-units
STAGE=final BUILD=build/pna2``), fail 132 ``clk`` endpoints, as the plan
expected. The layout had been sized and repaired for 7.518 ns, and the
failures are what synthesis and repair at the new clock remove.

.. table:: Table 1. Worst setup slack by unit at the slow corner, flow extraction (ns)

   ================  ==========================  ==========  =============  ==============
   Unit              2.1 layout at 6.666 ns      Failing     Run 39 placed  Run 39 routed
   ================  ==========================  ==========  =============  ==============
   ``u_cordic``      -0.624                      53          +0.595         +0.353
   ``u_tracker``     -0.426                      42          +0.669         +0.407
   ``u_fft``         -0.326                      20          +0.617         +0.347
   ``u_decimator``   -0.186                      9           +0.686         +0.497
   ``u_burst``       -0.144                      7           +0.687         +0.546
   ``u_power``       -0.006                      1           +0.475         +0.371
   ``u_correlator``  +0.018                      0           +0.785         +0.541
   ``u_unwrap``      +0.068                      0           +0.850         +0.767
   ================  ==========================  ==========  =============  ==============

Placed figures have ideal clocks and the placement estimate, and routed
figures the propagated tree and the flow's extraction. No endpoint of any
unit fails at any stage of run 39.

3 Classes and the Changes Planned
=================================

Each class of the timing plan was read at placement and after routing
(``make path-classes``) before any RTL change. Table 2 gives the worst path
of each and the change that the plan held ready for it.

.. table:: Table 2. Path classes in run 39 (ns, slow corner)

   ===================  ===========  ===========  ===============================================================
   Class                Placed       Routed       Change held ready, and whether made
   ===================  ===========  ===========  ===============================================================
   Tracker loop         +0.772       +0.407       none needed; arrival 5.30 ns against the 5.5 ns budget (Table 8a)
   SRAM read            +0.475       +0.965       none
   Correlator tree      +0.785       +0.541       register between the sums of four and sixteen, not made
   Butterfly            +0.657       +0.348       none needed
   ``s_axis`` inputs    +2.700       +2.363       none
   ``trig_*`` outputs   +2.243       +1.521       none
   ``m_axis`` ports     +1.774       +0.825       none
   CORDIC stages        +0.595       +0.353       one iteration a stage, not made
   ===================  ===========  ===========  ===============================================================

The CORDIC's two-iteration stages meet the new clock once synthesis maps
them for it, so no stage went back to one iteration, and the 17,779 um2 of
release 2.0's lever is kept. Moving the correlator's register back between
the sums of four and of sixteen would register the 84 bits of the groups
of four in place of the 32 of the sums of sixteen (TAPS = 24), about 3,300
um2 of scan flops, for a class that is already 0.54 ns inside the clock, so
it was not made. The tracker stays one cycle as it is, with the wrapped error's carry
into bit 15 on the loop, and its unit test now runs every Kp and Kf with the
phase crossing half a turn.

4 Area at the New Clock
=======================

``make unit-area`` synthesized each unit on its own and the whole block at
6.666 ns, with every flop counted as its scan twin. The whole block grew
by 2,836 um2 over release 2.1 at 7.518 ns, and 16,113 um2 of the 57.0%
budget (751,758 um2) remain.

.. table:: Table 3. Synthesized area at 6.666 ns, flops as scan flops

   ================  ======  ======  ==============
   Unit              Cells   Flops   Area (um2)
   ================  ======  ======  ==============
   ingress           378     131     11,027.9
   regs              1,024   235     22,362.5
   correlator        3,953   744     78,347.6
   burst             1,632   168     25,363.5
   cordic            4,008   557     70,754.3
   unwrap            331     98      8,672.8
   tracker           6,113   751     98,941.0
   decimator         4,407   527     71,191.6
   fft               6,403   874     109,774.8
   power             3,015   577     60,604.6
   readout           2,332   945     73,909.6
   async_fifo        2,188   1,096   80,993.0
   readout_host      236     70      5,840.6
   glue              53      11      1,135.8
   whole block       38,594  6,784   735,644.9
   ================  ======  ======  ==============

The whole block holds 16,725 um2 more than the sum of the units, the cost
of the ports and wires between them, as in release 2.0.

5 RTL Freeze
============

The RTL is frozen at ``b0e2812``: release 2.1's RTL with the base revision
0x02. ``git diff 74da0ce b0e2812 -- rtl`` changes only ``BASE_REVISION``.
Later RTL changes need a reason from a report, a review row or a failing
test.
