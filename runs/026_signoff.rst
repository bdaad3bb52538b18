.. ------------------------------------------------------------------
.. 026_signoff.rst  Sign-off of pna2 with the routed clock trim
.. ------------------------------------------------------------------

=================================================
Run 26: Sign-off of pna2 with the Routed Clock Trim
=================================================

1 Result
========

Run 26 is ``make signoff`` from a clean checkout of commit ``8590780``, at
8 threads, in 33 minutes. It rebuilt pna2 from its committed files on the
updated kit to GDS, gave SIGNOFF PASS for ``signoff/pna2.toml`` (30 checks
passed; frozen, rebuilt, levels and record not applicable, the record
written), and every project check passed: the floorplan (56.04%), banned
cells (none among 132,100 instances), hold buffers (1.15%), the clock report,
the reset check on the RTL and the placed netlist, and the scan flush (8
chains, 6,784 flops). The excerpt is ``run26_signoff.txt``.

.. code-block:: text

   corner clock      sinks  mean (ns)   min (ns)   max (ns)  skew (ns)
   slow   clk         6685      1.763      1.707      1.827      0.120
   typ    clk         6685      1.110      1.063      1.155      0.092
   fast   clk         6685      0.747      0.708      0.784      0.076
   clock_report: PASS

Synthesis, placement, the clock stage and routing have the same inputs as
in run 23, and the first extraction of the new trim stage
(``flow/trim.tcl``, commit ``bc72068``) read the same spread as run 23's
clock report, 0.156 ns; the trim then changed only the clock leaves below.
The final DEF and SPEF of this run equal, byte for byte, those of the build
of the main tree at the same commit.

2 The Routed Trim
=================

Run 23 left the register spread of ``clk`` at 0.156 ns at the slow corner.
The leaves' arrivals, read per register on its extraction, were within 1.707
to 1.827 ns for all but 94 of the 6,685 registers: 65 arrived later and 29
earlier, on a few dozen leaf nets. The 15 latest leaves all sat behind a
leaf buffer of the clock stage, and the 15 earliest drove 1 to 3 registers
each. The clock stage times the leaves on global routes, which differ from
extraction leaf by leaf.

The trim stage reads the routed database, extracts it, and times every leaf
at the slow corner. It chooses the window of 0.12 ns that leaves the fewest
registers outside once the possible moves are made, and moves each leaf
outside it: an early leaf gets a buf_2, and a late one loses its leaf buffer
or gets a larger driver of the same function. Each leaf takes the move that
lands it nearest the window's middle, and only where its registers' setup
and hold slack at the slow and fast corners covers the shift with 0.05 and
0.03 ns to spare. A buf_2's delay is taken as the median of the clock stage's
leaf buffers that drive as many registers, and a larger driver is timed in
place on the present wires. The moved cells are legalized with every other
cell locked, the nets whose pins changed are routed again, and the stage
extracts again.

.. code-block:: text

   trim: round 0, 2637 leaves, 1.696 to 1.852 ns, spread 0.156 ns
   trim: window 1.707 to 1.827 ns, 47 moves planned, 0 registers outside
   trim: round 0 made 47 moves
   trim: round 1, 2637 leaves, 1.707 to 1.827 ns, spread 0.121 ns
   trim: 15 leaves delayed, 28 leaf buffers removed, 4 leaf drivers sized up

One round was enough. The stage's own timing on the extraction was the same
before and after (setup +0.372 ns at slow, hold +0.066 ns at fast), and the
clock report read 0.120 ns on the finished layout. Sign-off's hold slack
moved from +0.076 to +0.073 ns, its setup slack stayed at +0.385 ns, and the
cell area fell by 60 um2 to 848,466 um2.

.. table:: Table 1. Register spread of clk at slow, every attempt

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
   routed trim on the extraction (``8590780``, run 26)              0.120
   ===============================================================  ===========

The first eight lines are those of ``023_signoff.rst``. The trim has 30 ps
to the bound on this layout. It moves a leaf only where the slack allows,
and prints every move that it left out, so a layout whose late or early
leaves have no slack to spare would show it in the stage's log and in the
clock report.

3 Worst Paths by Class
======================

The worst setup path of each class in mode func at the slow corner, from
this run's sign-off database and parasitics (``make path-record`` in the
same checkout), is the same as in run 23: tracker loop +0.556 ns,
correlator tree +0.944 ns, SRAM read +1.677 ns, east inputs +1.113 ns, east
outputs +2.441 ns, and worst of all +0.385 ns in the CORDIC, from
``g_register[2].y_held[17]`` to ``g_register[3].y_held[15]`` (33 cells).
The trim left each of these figures as it was, to the picosecond. The
worst hold path in mode func is +0.073 ns at the fast corner, from
``u_decimator.valid_pipe[0]`` to ``u_fft.bank_word[2][29]``.

4 Not Run
=========

The hold path classes and mode shift are in the reports of the run and not
tabulated here.
