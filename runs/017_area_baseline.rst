.. ------------------------------------------------------------------
.. 017_area_baseline.rst  Area by unit of the 1.0.1 RTL on the updated kit
.. ------------------------------------------------------------------

==============================
Run 17: Area Baseline of pna2
==============================

1 Measurement
=============

Release 2.0 is built on the updated kit from its first synthesis, and its
outline is taken from the synthesized netlist with every flop counted as its
scan twin. This run gives that figure for the unchanged 1.0.1 RTL, as a
whole block and unit by unit, so that each lever of release 2.0 is measured
against it. It was made at commit ``c7680dd`` with

.. code-block:: text

   make unit-area

which synthesizes each of the 13 units that ``rtl/pna.sv`` instantiates on
its own, the top's own logic with those units as black boxes (``glue``),
and the whole block with the block's own synthesis script and constraints,
all on the updated kit (``build/kit``). ``scripts/cell_area.py`` counts the
netlists from the cell LEF. The 15 syntheses ran 4 at a time at 2 threads
each and took 15 s of wall time.

A unit alone is constrained by ``constraints/pna_unit.sdc``: the block's
clocks, uncertainty, derates, fan-out limit, driving cell and load, with
1.5 ns of input and output delay on ``clk`` ports (2.0 ns on ``host_clk``
ports), about a fifth of the period at each edge. The units with ``TAPS``
are built with ``TAPS=24``, as the top sets it.

2 Results
=========

Table 1 gives the result. Area is standard-cell area in um2, and the SRAMs
are counted apart.

.. table:: Table 1. Area of the 1.0.1 RTL on the updated kit

   ================  ======  =====  ===========  ===============
   Unit              Cells   Flops  Area         Area, scan flops
   ================  ======  =====  ===========  ===============
   ingress              378    131      9,128.2         11,029.7
   regs               1,029    235     18,976.8         22,387.9
   correlator         4,364    857     76,257.4         88,696.9
   burst              1,759    231     26,248.9         29,601.9
   cordic             5,005    920     87,905.9        101,259.8
   unwrap               331     98      7,261.2          8,683.7
   tracker            6,359    840     93,606.7        105,799.5
   decimator          5,099    672     76,493.3         86,247.5
   fft                8,949  1,175    133,768.5        150,823.8
   power              4,042    691     65,897.2         75,927.2
   readout            4,770  1,033     84,422.2         99,416.4
   async_fifo         4,429  1,096     85,913.7        101,822.3
   readout_host         236     70      4,824.5          5,840.6
   glue                  45     11        918.1          1,077.8
   sum of the rows   46,795  8,060    771,622.6        888,615.1
   whole block       50,021  8,056    793,174.0        910,108.5
   ================  ======  =====  ===========  ===============

The whole block is 21,493 um2 (2.4%) above the sum of its parts. Units
alone see their neighbours only as port delays, and the signals that the
top distributes to many units are buffered under the fan-out limit only in
the whole block. The difference was not broken down further, and neither
were the four flops that the sum holds beyond the block. The lever figures
of release 2.0 are taken from the whole block, and the unit rows show where
a lever acts.

3 Comparison with Release 1.0.1
===============================

The same whole-block synthesis on the installed kit (``make synth``) gives
49,837 cells and 907,430.4 um2 with scan flops, exactly the figure of
release 1.0.1. That figure is therefore the floorplan's count of the
synthesized netlist, before placement, so it holds no placement or timing
repair buffers, no tie cells added by the layout and no clock tree. The
layout adds these later (1,001,464 um2 of standard cells at sign-off, run
15).

The updated kit alone adds 184 cells and 2,678 um2 (0.3%). The weakest
buffer and the delay cells were never used by the synthesis, so the change
comes from the 10% higher wire capacitance, which moves cells to stronger
sizes: 26 more ``dfrbpq_2`` flops, 53 more ``inv_2`` and 108 more NAND, NOR
and AOI gates of size 2, while 118 ``buf_2`` and 143 ``o21ai_1`` went.

.. table:: Table 2. Whole block on both kits

   ===========================  ==========  ==========
   Figure                       installed   updated
   ===========================  ==========  ==========
   cells                        49,837      50,021
   flops                        8,056       8,056
   area (um2)                   790,496.0   793,174.0
   area, scan flops (um2)       907,430.4   910,108.5
   slack by the estimate (ns)   +0.18       +0.24
   ===========================  ==========  ==========

The slack by the estimate is the synthesis's own figure for the layout,
with the clock tree and port buffers estimated. The same synthesis reports
-1.25 ns (installed) and -1.08 ns (updated) by ideal clocks and fan-out
wires before any repair. On the updated kit that path runs between the
CORDIC stage registers ``u_cordic.g_register[2].y_held[21]`` and
``g_register[3]``. Release 1.0.1
closed at +0.567 ns after layout from a netlist with the same report, so
that figure is not the timing goal of a lever, but a lever must not make it
worse.

4 Levers
========

The goal of about 733,000 um2 with scan flops is 177,100 um2 (19.5%) below
the whole block of Table 1. Table 3 holds the levers of release 2.0 in order
of the expected return. The measured return is the change of the whole
block's area with scan flops from Table 1, and is filled in as each lever is
merged.

.. table:: Table 3. Levers against the baseline

   =====================================  ======================  ========  ========
   Lever                                  Where                   Expected  Measured
   =====================================  ======================  ========  ========
   Clock gates on banks with a shared     record queue,           50,000    48,405
   load enable                            statistics, decimator,            (run 21)
                                          power, FIFO word store
   Constant and duplicate registers       every unit              30,000    59,652
   removed in the RTL                                                       (run 21)
   Arithmetic time-shared                 FFT multipliers, power  25,000    49,100
                                          squarer                           (run 21)
   CORDIC with two iterations a stage     phase extractor         20,000    17,779
                                                                            (run 21)
   Area-driven mapping off the critical   every unit but CORDIC,  unknown   0 (run
   paths                                  tracker loop,                     18)
                                          correlator tree, FFT
                                          multiplier
   =====================================  ======================  ========  ========

5 Not Run
=========

Nothing was placed. The unit figures are not timed against their neighbours,
and the slack of a unit alone depends on the assumed port delays, so only
the whole block's timing is read. The bench and the unit tests were not run,
because the RTL is that of release 1.0.1.
