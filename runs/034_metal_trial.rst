.. ------------------------------------------------------------------
.. 034_metal_trial.rst  Trial of the metal-only stage on release 2.1
.. ------------------------------------------------------------------

=======================================================
Run 34: Trial of the Metal-Only Stage on Release 2.1
=======================================================

1 Change
========

The trial changes two things of release 2.1 and is not released: the metal
revision goes from 0x00 to 0x01, so status word 0 reads 0x0101 in bits
[15:0], and THRESH resets to 0xB0 in place of 0xC0. Its RTL, model and case
changes are the patches ``eco/trial/rtl.patch``, ``model.patch`` and
``cases.patch``, which ``make metal-source`` applies to a copy under
``build/pna2_metal/source``. The cases change in 13 status words (0x0101)
and in 4 status records where THRESH stood at its reset value
(``eco/trial_status.py``). ``signoff/pna2_metal.toml`` takes the copy's
``design.json``, its synthesis as ``files.synth``, and freezes the base
layers, pins, pin order and outline of run 32's routed pna2.

The netlist patch, ``eco/trial/netlist.patch``, was written by hand from the
synthesis of the patched copy against that of release 2.1. Every flop of the
kit resets to 0, so synthesis holds a register that resets to 1 as its
complement. With 0xB0, ``u_regs.thresh[4]`` and ``[5]`` turn into such flops
and ``u_regs.thresh[6]`` into a plain one, and ``u_metal_rev.u_bit0_high``
drives ``metal_revision[0]`` in place of ``u_bit0_low``. The patch keeps
each of the three flops and puts a pair of spare inverters around it, one
between the D cone and D and one between Q and its loads, which turns its
reset value over. The scan chain stays on each flop's own output. Bit 0
moves to its tie-high, and the open net of the tie-high moves to the
tie-low.

.. table:: Table 1. Instances of the patch

   ===========================================  =============================================
   Instance                                     Change
   ===========================================  =============================================
   ``u_regs.thresh[6]$_DFFE_PP1P_``             D and Q through ``spare_33_inv_0`` and ``_1``
   ``u_regs.thresh[5]$_DFFE_PP0P_``             D and Q through ``spare_34_inv_0`` and ``_1``
   ``u_regs.thresh[4]$_DFFE_PP0P_``             D and Q through ``spare_43_inv_0`` and ``_1``,
                                                and its scan input on THRESH[6]'s own Q
   ``u_tracker.square_sum[37]$_DFFE_PP0P_``     scan input on THRESH[5]'s own Q
   ``u_readout.queue_word3[2][34]$_DFF_PP0_``   scan input on THRESH[4]'s own Q
   ``u_metal_rev.u_bit0_high``, ``_low``        ``metal_revision[0]`` moved to the tie-high
   ===========================================  =============================================

The patch has 46 lines. The stage touched 13 instances and 17 nets, and
routed 16 of them again; the 17th, the open output's net, has one pin and
no wire. Cluster 23 is nearer THRESH[4] than cluster 43, but a neighbour's
Metal2 runs over its inverters' outputs, and in the main tree the router
moved that net (``_08127_``) to reach them, which ``make metal-compare``
refused. Cluster 43 was then taken.

2 Result
========

Run 32 applied the patch by ``make signoff`` at ``71e6d70``, but the
trial's sign-off failed gatesim there: the copy's ``design.json`` named its
files from the copy's folder, sign-off read them from the project's root,
and its bench compiled the unpatched RTL and read the unpatched cases, which
the patched netlists did not match (word 0 0x0101 against 0x0100). Commit
``28193ed`` gives the copy's design.json and bench paths from the root
(``eco/metal_source.py``). Run 34 is ``make metal-signoff`` in run 32's
checkout brought to that commit, at 8 threads, in 35 minutes: the stage's
output and the patched synthesis were current, and the run signed off and
checked them (``run34_metal_signoff.txt``).

.. code-block:: text

   metal_eco_compare: 16 nets rerouted, 16 of them in the patch
   PASS  frozen       4 of 4 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  rtl          7 of 7 items passed, 1630 s
   PASS  gatesim      22 of 22 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1988 s
   SIGNOFF PASS pna2_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   check_revision: metal revision 0x01 from the ties
   trial_status: PASS 13 status records with word 0 0xC500000000000101, 4 of them with THRESH 0xB0 in place of 0xC0

Sign-off's frozen check compared the changed layout with run 32's routed
DEF and found the base layers, pins, pin order and outline unchanged, with
0 cells added, removed, resized or moved and 16 nets rerouted. Its equiv
check proved the changed netlist equal to the patched copy's synthesis,
register by register, and its rtl check matched it to the patched RTL. The
project's own checks passed on the changed layout: the clock report, the
hold-buffer share, banned cells, the revision check (0x01), the reset check
of the final netlist and the scan flush of 8 chains.

3 Against Release 2.1
=====================

The patch moved neither a cell nor a clock wire, so the clock report reads
what release 2.1's does within a picosecond, and the changed nets lie off
the critical paths. Table 2 compares the two sign-off runs.

.. table:: Table 2. The trial against release 2.1

   =============================================  =======================  ========================
   Figure                                         Release 2.1 (run 32)     Trial (run 34)
   =============================================  =======================  ========================
   Setup slack, worst mode and corner (ns)        +0.246                   +0.246
   Hold slack, worst mode and corner (ns)         +0.064                   +0.064
   clk register spread, slow / typ / fast (ns)    0.123 / 0.089 / 0.080    0.123 / 0.089 / 0.080
   Hold-buffer share of cell area                 1.26%                    1.26%
   Routed cell area, with the spares (um2)        860,521                  860,521
   Wire length (um)                               2,422,970                2,424,658
   Workload power (mW)                            43.14                    43.15
   Synthesized cells of the reference             38,139                   38,085
   Metal revision read from the ties              0x00                     0x01
   Cells added, removed, resized, moved           n/a                      0, 0, 0, 0
   Nets rerouted                                  n/a                      16
   =============================================  =======================  ========================

The slack figures agree to the femtosecond, and the hold slack at fast moved
by 1 fs. The synthesized cells are those of each configuration's reference
netlist: the patched synthesis folds THRESH's reset differently and has 54
cells fewer, which the layout does not follow, since the stage adds no cell.

4 Not Run
=========

The trial's patches leave the register block's unit bench, which expects
THRESH 0xC0 after reset, and the hand-written ``bench_smoke`` case as they
are, so ``make unit`` was not run in the patched copy. The sign-off faults
stay with ``signoff/pna2.toml``. No hand-off views were written of the
changed layout.
