.. ------------------------------------------------------------------
.. 003_clock_tree.rst  Clock tree with the early SRAM branch
.. ------------------------------------------------------------------

==============================
Run 4: Clock Tree and Routing
==============================

The plan hangs the eight SRAM clock pins on a branch that reaches them about
0.6 ns before the mean register arrival at the slow corner. The tree builder
ignores latency set on pins, and the two SRAM clock gates (``u_fft_gate`` and
``u_power_gate``) hang on the root net, so no early tap exists in a stock
tree. ``flow/clock.tcl`` therefore builds the tree from the registers'
centroid (863, 594 um) with fanout 8 or less and a 0.15 ns skew bound, feeds
each SRAM through a branch buffer beside its gate and a buffer at its pin, and
puts every register branch (free registers and each gate's registers) behind a
delay chain. Four balancing rounds moved the estimated advance from 0.529 to
0.570 ns:

.. code-block:: text

   clock: round 0, registers 1.739 ns, latest SRAM 1.210 ns, advance 0.529 ns
   clock: round 3, registers 1.780 ns, latest SRAM 1.209 ns, advance 0.570 ns

On extracted wires the SRAMs are 0.577 to 0.642 ns early at the slow corner,
0.35 to 0.40 ns at typical and 0.23 to 0.26 ns at fast. The cost is insertion
delay, 1.64 ns at the slow corner, and a register spread of 0.173 ns, because
the gated groups land 0.07 to 0.09 ns after the free registers once routed
(``scripts/clock_report.tcl``; the estimate had them within 0.02 ns). That
spread misses the tree's own 0.15 ns bound and stays open in
``signoff/pending``. Sign-off's port skew is 0.116 ns against its 0.5 ns
limit.

Table 1 compares the first two sign-off timing runs on the routed design,
whose slack is the worst over both modes and all corners. The first
(``layout-1``) failed
electrical with 8 pins over their slew limit (worst 2.682 ns against 2.507)
and 72 ports meeting logic without a buffer. Two causes were found in the
paths. The route stage estimated wires from the technology LEF, which gives
about half the routed capacitance, so repair left weak drivers; it now uses
the platform's calibrated layer RC, with 20% slew margin. The ports get
buffers (``buffer_ports``). The next run (``layout-2``) passed slack, clocks
and electrical.

.. table:: Table 1. Before and after

   ======================  ==============  ==============
   Figure                  layout-1        layout-2
   ======================  ==============  ==============
   slew violations         8               0
   unbuffered ports        72              0
   setup slack (ns)        +0.402          +1.015
   hold slack (ns)         +0.090          +0.087
   ======================  ==============  ==============

Global routing ended with no overflow, the tightest spot at 85% in the lower
row's channel between ``window`` and ``bank3``. Detailed routing ended with no
violation and no antenna fault. Hold repair added 948 buffers, 0.94% of cell
area (``scripts/hold_share.py``), and no delay cell or ``sg13g2_buf_1``, so the
ECO count is 0 of 152,950 instances. The upper and power SRAM rows keep 10 um
between macros, because the router found Metal1 to Metal4 spacing faults
between ``power0`` and ``power1`` when they stood 0.16 um apart.
