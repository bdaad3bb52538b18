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
