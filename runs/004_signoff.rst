.. ------------------------------------------------------------------
.. 004_signoff.rst  First whole sign-off of the routed design
.. ------------------------------------------------------------------

==============================
Run 5: Whole Sign-off
==============================

The routed design of run 4 (commit ``02d4411``, sign-off target of commit
``2371084``) went through one whole ``signoff run signoff/pna.toml --record``
in both modes at the slow, typical and fast corners. It took 27 minutes on 8
cores, and DRC, the longest check, ended at 1,609 s. The verdict was SIGNOFF
FAIL with 28 checks passed and one failed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 124 s
   PASS  lvs          12 of 12 items passed, 414 s
   PASS  gatesim      20 of 20 items passed, 566 s
   PASS  ir           2 of 2 items passed, 643 s
   FAIL  rtl          5 of 6 items passed, 803 s
           fail registers: 30 of 8033 registers' next states differ from the RTL:
           u_cordic.valid14, u_cordic.valid[0], u_cordic.valid[10], ...
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1609 s

The failing registers were exactly the CORDIC's valid and zero flags, held in
unpacked one-bit arrays whose elements are written from separate processes of
a generate loop. The equivalence proof of the same netlist against the RTL
passed, as did the sign-off's own equivalence with the synthesized netlist,
so the netlist was right and the difference lay in how the RTL was read.
The flags became packed vectors (commit ``bebd3de``). Synthesis of the changed
RTL gives a netlist identical to the one before, so the layout stands, and the
RTL check was run again on it alone (run 6 in ``runs.rst``).

.. table:: Table 1. Main figures of the run

   =========================  ==============
   Figure                     Value
   =========================  ==============
   setup slack, worst         +1.015 ns
   hold slack, worst          +0.087 ns
   clock latency, clk, slow   1.729 ns
   clock skew                 0.180 ns
   port skew                  0.062 ns
   power, workload            57.5 mW
   static IR drop             0.05% (0.6 mV)
   DRC and router violations  0
   die area                   2.427 mm2
   utilization, final         59.8%
   cells, synthesized         48,200
   =========================  ==============

The IR drop is computed with sources at the 233 and 234 crossings of an
assumed chip TopMetal2 grid of 150 um pitch with the block's TopMetal1 straps
(``doc/integration.rst``). DRC ran the main and the extra rules of the PDK
deck, without density, since no fill is drawn. The figures are written to
``runs/signoff.csv``.
