.. ------------------------------------------------------------------
.. 022_first_layout.rst  First layouts and sign-off trial of pna2
.. ------------------------------------------------------------------

========================================
Run 22: First Layouts of pna2
========================================

1 Sign-off Trial
================

The first merge of the levers was laid out to GDS on the updated kit in
about three minutes at 8 threads and given a whole sign-off as a trial
(``signoff run signoff/pna2.toml -j 6``, 41 minutes). It passed 28 checks,
and failed three:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 26 of 7012 registers' next states differ from the RTL:
         u_cordic.phase_valid[0], u_cordic.phase_valid[1], ... and 21 more
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['TopMetal1', 1842.16, 60.0] lies on no wire of VDD
   ERROR record       runs/signoff.csv has no row for pna2

The CORDIC's new phase delay line was written as unpacked arrays, which the
RTL check does not pair with the netlist's registers, and the 26 registers
were the line and the unwrap registers behind it. The same fault had been
met in run 5. The line was rewritten in packed vectors (commit ``219e0df``),
and the RTL check then passed, with 384 of 21,716 points resting on random
simulation as before. The feed points still held release 1.0.1's outline,
and were written again from the pna2 layout (commit ``e4021b2``); the drop
check then passed on them. The record has no row until the first
``make signoff``.

2 Register Spread
=================

The same layout failed the project's clock report, which bounds the
arrival spread of every ``clk`` register at 0.15 ns:

.. code-block:: text

   corner clock      sinks  mean (ns)   min (ns)   max (ns)  skew (ns)
   slow   clk         6895      1.703      1.574      1.847      0.274
   slow   free                2851      1.728      1.644      1.847

The RTL then had 36 gates on ``clk``, five of them in the register block,
later taken out. Two things added up. The tree builder's skew bound of 0.15
ns let each group spread widely on its own (the free registers over 0.20 ns
there), and a delay stage moves a group's mean by 0.12 to 0.15 ns, too
coarse to bring 31 group means within the bound. The clock script now bounds
the tree's skew at 0.05 ns, samples each group's mean on at least 50 pins,
and after the chains are balanced puts a ``sg13g2_buf_2`` in front of every
leaf net that arrives more than 0.095 ns before the latest leaf (commits
``7df02a7``, ``d86856f``).

.. table:: Table 1. Clock report of the merged RTL (31 gates), slow corner unless named

   ===========================  ===========  ===========  ===========
   Figure                       ``d60b2b8``  ``7df02a7``  ``d86856f``
   ===========================  ===========  ===========  ===========
   clk spread, slow (ns)        0.163        0.146        0.141
   clk spread, typical (ns)     0.102        0.081        0.086
   clk spread, fast (ns)        0.080        0.067        0.068
   SRAM advance (ns)            0.539-0.605  0.588-0.627  0.597-0.634
   final setup WNS (ns)         +0.231       +0.334       +0.339
   final hold WNS, fast (ns)    +0.081       +0.070       +0.065
   hold buffers (% cell area)   1.46         1.26         1.23
   ===========================  ===========  ===========  ===========

Tried and dropped, each on a whole layout: the tighter skew bound alone
(0.182 ns, the group means out of balance); trimming leaves toward a moving
mean while sizing up late leaf drivers (0.181 ns, since a larger driver
delays its siblings); and a chain stage for every group more than 0.07 ns
behind the latest, whose chains grew without end and which was stopped. The
spread of 0.141 ns leaves 9 ps to the bound. A finer step for the group
means, such as a stage further down a group's tree, was not tried. The 1,072
leaf buffers add clock area and power.

3 Not Run
=========

Builds of each group's tree after moving the gates to the root, and balancing
on extracted wires in place of global routes, were not tried.
