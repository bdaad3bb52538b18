.. ------------------------------------------------------------------
.. 032_signoff.rst  Sign-off of pna2 with spare cells, release 2.1
.. ------------------------------------------------------------------

=======================================================
Run 32: Sign-off of pna2 with Spare Cells (Release 2.1)
=======================================================

1 Result
========

Run 32 is ``make signoff`` from a clean checkout of commit ``71e6d70``, at 8
threads. It rebuilt pna2 from its committed files on the updated kit to GDS,
gave SIGNOFF PASS for ``signoff/pna2.toml`` (30 checks passed, the lock
among them; frozen, rebuilt, levels and record not applicable, the record
written), and every project check passed. It then applied the metal-only
trial to the routed layout, whose own sign-off failed in this run and passed
in run 34 (``034_metal_trial.rst``). The excerpt is ``run32_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS pna2: 30 passed; not applicable: frozen, rebuilt, levels, record
   check_floorplan: utilization 56.08% (cells 732809 um2 as scan flops, SRAMs 417269 um2, core 1761.60 x 1164.24 um)
   check_floorplan: spares: 70 clusters, 980 cells, 14606 um2; farthest standard cell 119.8 um from a cluster
   check_floorplan: spares: 14606 um2 is 1.70% of the routed cell area of 860521 um2
   banned_cells: PASS no banned instance among 134157 in build/pna2/final.def
   hold_share: PASS 1142 hold buffers, 10660 um2 of 845915 um2 cell area, 1.26% against 8%
   slow   clk         6754      1.793      1.725      1.848      0.123
   typ    clk         6754      1.129      1.082      1.171      0.089
   fast   clk         6754      0.757      0.719      0.799      0.080
   check_revision: metal revision 0x00 from the ties
   scan-flush: PASS, 8 chains of 6854 flops flushed at their traced lengths

The final DEF of this run equals, byte for byte, that of the build of the
main tree from the same committed files. Sign-off's figures are the pna2
rows of ``signoff.csv``: setup +0.246 ns and hold +0.064 ns over both modes
and every corner, 38,139 synthesized cells, 860,521 um2 of routed cell area
with the spares, 43.1 mW on the workload and 0.067% of static drop.

2 What Changed from Release 2.0
===============================

Synthesis keeps the sixteen tie cells of the metal revision. After the first
global placement ``flow/spares.tcl`` laid 70 clusters on a 10 x 7 grid of
176.2 x 166.3 um, 69 with their flop on ``clk`` and one on ``host_clk``, and
placed the eight revision pairs beside their readers. The chains took the
spare flops (seven ``clk`` chains of 964 and 965 flops, and 100 on
``host_clk``). The route stage gave the double-spacing rule to 713 clock
nets above the leaves and kept it on 702 after three trial routes
(integration notes Section 12), and placed decap in every gap of four
sites or more (Section 13).

.. code-block:: text

   trim: round 0, 2759 leaves, 1.701 to 1.892 ns, spread 0.191 ns
   trim: window 1.725 to 1.845 ns, 472 moves planned, 0 registers outside
   trim: round 1, 2759 leaves, 1.725 to 1.848 ns, spread 0.123 ns
   trim: 33 leaves delayed, 431 leaf buffers removed, 8 leaf drivers sized up

The leaves came out of routing 0.191 ns apart, against 0.156 ns in release
2.0, and one round of the trim brought them to 0.123 ns. The SRAMs lead the
registers' mean by 0.704 (``bank1``) to 0.737 ns (``power1``) at slow.

3 Bench and Cases
=================

The top-level bench and its cases are no longer locked from release 2.1
on. ``git diff c614a72 -- tb tests/cases`` shows these changes to them:

.. code-block:: text

   -00c500000000000000      13 lines of config, reset_core and stop_load expect.hex
   +00c500000000000100
   -00C500000000000000      bench_smoke/expect.hex, and the word's line in its README
   +00C500000000000100
   tb/sim.mk                CELL_FILES gains tb/cells/sg13g2_tiehi.v and sg13g2_tielo.v
   tb/cells/sg13g2_tiehi.v, sg13g2_tielo.v   new models of the revision's tie cells

Each changed case line is word 0 of a status record, and ``tb/pna_tb.sv`` is
unchanged. The two cell models and the list that names them are there for
the tie cells that drive word 0's low byte. The other files of the diff
under ``tests/cases`` are bad inputs of the project's own checks and their
list in its ``README.rst``, which no bench run reads. Nothing else moved.

4 Attempts
==========

Run 31 was the trial of this flow in the main tree, from one clock-stage
database of the layout before the spare flops were fixed in place and
before decap, routed three ways. With the rule on every clock net above the
leaves, the trim ran three rounds and ended at 0.154 ns, over the bound of
0.15 ns, with setup +0.195 ns on the flow's extraction. Without the rule it
ended at 0.135 ns (+0.296 ns), and with the rule off the nets that drive
leaf buffers at 0.140 ns (+0.276 ns). The last was kept. The incremental
placement had moved the spare flops up to 70 um from their clusters, so
commit ``96ba2ce`` fixed them in place like the gates, and that layout is
this run's.

5 Not Run
=========

The worst path of each timing class and the hold classes are given in the
release notes from ``make path-record`` on this run's database, and mode
shift is in the reports of the run only.
