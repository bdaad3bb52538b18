.. ------------------------------------------------------------------
.. 005_clock_balance.rst  Balancing the clock groups on global routes
.. ------------------------------------------------------------------

==============================
Run 7: Clock Balance
==============================

Run 4 left the clk register spread at 0.173 ns at the slow corner on
extracted wires, over the tree's own 0.15 ns bound. The clock path of each
register group was compared at the slow corner on the signed-off database in
three states of its wires:

.. table:: Table 1. Mean arrival of each register group, slow corner (ns)

   ======================  ==================  =====================  =========
   Group                   placement estimate  global-route estimate  extracted
   ======================  ==================  =====================  =========
   free registers          1.778               1.654                  1.624
   ``u_fft_gate`` group    1.780               1.714                  1.695
   ``u_power_gate`` group  1.798               1.734                  1.712
   ======================  ==================  =====================  =========

The delay chains and the gate cells matched extraction within 10 ps. The
placement estimate, with the platform's per-um clock wire RC, priced the free
registers' long tree wires 0.10 ns slower than extraction but the gated
groups' short trees only 0.02 ns slower, so groups balanced on it came out
apart. The global-route estimate tracked the offsets within about 0.01 ns.

Three attempts were made, each on a full build in a separate folder.
Balancing on global routes with the old stop rule (means within 60 ps) never
settled, because one buffer stage moves a group by 0.12 to 0.19 ns, and
insertion grew to 2.37 ns. Stopping within 0.1 ns and then resizing chain
stages met the bound, but a buf_16 stage loaded the FFT clock gate and made
its SRAMs 0.1 ns later. The kept version stops within 0.1 ns and resizes a
stage only if the SRAM advance stays at 0.55 ns or more (commit
``9e2bfcb``).

.. table:: Table 2. Before and after

   =============================  ==================  ==================
   Figure                         run 4               run 7
   =============================  ==================  ==================
   clk spread, slow/typ/fast      0.173/0.133/0.106   0.118/0.074/0.064
   SRAM advance, slow (ns)        0.577 to 0.642      0.539 to 0.622
   insertion mean, slow (ns)      1.643               1.604
   setup WNS, slow (ns)           +1.095              +0.544
   hold WNS, fast (ns)            +0.084              +0.073
   hold buffers                   948, 0.94%          1,244, 1.24%
   ECO count                      0                   0
   =============================  ==================  ==================

The lower setup slack comes from repair resting at its 0.05 ns margin from
the same starting point, not from a failing path. The six SRAMs behind
``u_fft_gate`` now lead by 0.539 to 0.556 ns, a little under the plan's
0.6 ns.

The whole sign-off of this layout (``make signoff``) passed every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  gatesim      20 of 20 items passed, 376 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  lvs          12 of 12 items passed, 539 s
   PASS  rtl          7 of 7 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1733 s
   SIGNOFF PASS pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its setup slack is +0.450 ns and its hold slack +0.086 ns, worst over both
modes and all corners, with a static drop of 0.05% and 57.4 mW on the
workload. The project's checks that followed it stopped at the scan flush,
whose netlist reader took the routed netlist's fill cells, which have no
pins, for a parse failure. The reader now passes over cells whose models
declare no port (commit ``4bc27e2``), and the checks, run again on the same
layout, all pass: utilization, ECO count, hold-buffer share, clock spread,
the reset X-check and the flush of all eight chains at their traced lengths.

``make signoff`` was then run from a clean checkout of commit ``52bcfce``
(run 8). It rebuilt the layout from the committed files, byte for byte equal
to that of run 7, gave ``SIGNOFF PASS pna: 29 passed`` and passed every
project check, including the flush of the routed netlist, in 33 minutes.
