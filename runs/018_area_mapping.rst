.. ------------------------------------------------------------------
.. 018_area_mapping.rst  Area-driven mapping measured on the 1.0.1 RTL
.. ------------------------------------------------------------------

==============================
Run 18: Area-Driven Mapping
==============================

1 Question
==========

The last lever of release 2.0 maps for area off the critical paths, while
the CORDIC, the tracker loop, the correlator tree and the FFT multiplier
keep timing-driven mapping. Every setting tried here keeps the registers and
their names, so only the logic between them changes. Each was measured on
the 1.0.1 RTL on the updated kit, as the whole block with the block's own
constraints and unit by unit with ``make unit-area``, against the baseline
of run 17. The settings are named in ``tools/README.rst``.

The synthesis already builds for the given clock and spends all spare time
on area, so the default mapping is area-driven wherever a path has slack.
It offers no goal or effort for a single module or path. A setting acts on
the whole block, and the only handle on one unit is a tighter constraint on
its paths.

2 Results
=========

Table 1 gives the whole block with scan flops. The margin is the
synthesis's estimate of the slow-corner slack after layout, with the clock
tree and port buffers estimated, for ``clk``, the clock with the least
margin. ``host_clk`` met in every row.

.. table:: Table 1. Whole block, updated kit

   ==================================  ============  ========  ======
   Setting                             Area, scan    Change    Margin
                                       flops (um2)   (um2)     (ns)
   ==================================  ============  ========  ======
   baseline (run 17)                   910,108.5     0         +0.24
   baseline, second and third draw     908,604.3     -1,504    +0.17
                                       909,085.2     -1,023    +0.17
   area goal                           907,762.5     -2,346    +0.17
   area goal, second and third draw    908,493.7     -1,615    +0.15
                                       909,085.2     -1,023    +0.17
   area goal, four units held tighter  909,428.1     -680      +0.18
   arithmetic rebuilt from the text    908,279.6     -1,829    +0.24
   all hand-written logic rebuilt      908,337.6     -1,771    +0.18
   several tries, the best kept        908,604.3     -1,504    +0.17
   more rewrites of small cones        910,108.5     0         +0.24
   no price on crowded pins            910,108.5     0         +0.24
   low effort                          912,204.1     +2,096    +0.28
   high effort                         905,929.9     -4,179    +0.04
   high effort and area goal           905,142.5     -4,966    +0.04
   maximum effort                      901,695.1     -8,413    +0.01
   ==================================  ============  ========  ======

The baseline itself moves by 1,500 um2 from one draw of the cell order to
the next. Over three draws the area goal is 819 um2 (0.09%) below the
balanced build, which is within that spread. The other settings at the
default effort also stay within it. In the row of four units held tighter,
the registers of the CORDIC, tracker, correlator and FFT are timed against
7.2 ns among themselves, 0.318 ns below the period. The unit syntheses agree. The area goal
saves 866 um2 in the sum of the units, all in the decimator (254), FFT
(352), power accumulator (158) and burst statistics (102), and leaves the
other units unchanged.

Higher effort returns more, but it takes the margin. Table 2 gives the
worst slack and the total negative slack of the protected units' endpoints
in the whole block, by ideal clocks and wires by fan-out before any repair,
as the synthesis reports them. These figures are negative in the baseline
too, and release 1.0.1 closed at +0.567 ns from such a netlist, so they
only rank the settings. They also move with the draw: the correlator's
worst slack ranges from -0.20 to -0.81 ns over three draws of the balanced
build.

.. table:: Table 2. Worst and total negative slack (ns) of the protected units

   ==================  ===============  ===============  ===============
   Unit                baseline         area goal        high effort
   ==================  ===============  ===============  ===============
   CORDIC              -1.084 / -30.9   -0.946 / -26.9   -1.328 / -63.8
   tracker             -0.599 / -30.7   -0.615 / -32.4   -1.131 / -87.3
   correlator          -0.202 / -0.6    -0.416 / -1.7    -0.968 / -4.7
   FFT                 -0.665 / -12.3   -0.659 / -16.4   -0.885 / -40.2
   ==================  ===============  ===============  ===============

At high effort the total negative slack of the CORDIC, the tracker and the
FFT rises two- to threefold, and the margin falls from +0.24 to +0.04 ns.
In the unit syntheses 5,623 um2 of its 8,571 um2 saving lies in the four
protected units. Maximum effort leaves +0.01 ns. Holding the protected
units tighter gives back what the area goal saves elsewhere.

3 Decision
==========

No setting is kept. The area goal and the rebuilds return less than the
spread between draws, and the higher efforts take their saving from the
paths that the plan protects. The lever's measured return is zero, and the
synthesis settings are those of run 17. The other levers must close the gap
of 177,100 um2 with its reserve.

4 Not Run
=========

Nothing was placed, so the effect of each setting on the placed timing of
the CORDIC class and on the layout's repair was not seen. The per-unit
slack was read only from the whole-block synthesis, and only for the draw
that each row names. Maximum effort was run once, without the per-unit
slack report.
