.. ------------------------------------------------------------------
.. 007_kit_update.rst  Kit update absorbed by ECO, timing before and after
.. ------------------------------------------------------------------

==============================
Run 12: Kit Update
==============================

1 Update and ECO
================

The late kit release bans the delay cells ``sg13g2_dlygate4sd1_1``,
``sd2_1`` and ``sd3_1`` and the weakest buffer ``sg13g2_buf_1``, and raises
wire capacitance on Metal1 to Metal5 by 10%. ``eco/kit_update.py`` writes the
updated views under ``build/kit`` from the installed ones. Its log of run 12
reads:

.. code-block:: text

   kit_update: cells removed from the stdcell Liberty: sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
               sg13g2_dlygate4sd3_1 sg13g2_buf_1
   liberty   sg13g2_stdcell_slow_1p08V_125C.lib   removed ... (4 cells, 84 -> 80)
   lef       sg13g2_tech.lef   Metal3  CPERSQDIST 1.20E-05 -> 1.320000E-05  EDGECAPACITANCE 4.48E-05 -> 4.928000E-05
   lef       sg13g2_tech.lef   unchanged: TopMetal1 TopMetal2
   rules     IHP_rcx_patterns.rules   Metal3  layer 3: 19 tables (3 OVER, 4 UNDER, 8 OVERUNDER, 4 DIAGUNDER),
                                      15 coupling and 180 fringe values x 1.10
   layer_rc  setRC.tcl   signal wires  capacitance 1.73072E-04 -> 1.903792E-04  ratio 1.10

The ECO stage (``flow/eco.tcl``) read the frozen routed DEF of run 12 onto
the updated technology LEF and Liberty, extracted it with the updated rules,
timed both modes at every corner and found nothing failing, so it changed
nothing. The frozen design holds no banned instance, because synthesis never
used those cells. The ECO layout is the frozen one, and ``eco_check.py``
reads:

.. code-block:: text

   eco_check: frozen 60365 instances, 95423 fill cells left out
   eco_check: banned 0
   eco_check: SRAMs 8 of 8 in place
   eco_check: changed 0 of 60365 frozen instances without fill, 0.00% against 10%
   eco_check: PASS

Sign-off's own comparison (``[frozen]`` in ``signoff/pna_eco.toml``) found
0 changes in ports, pins, pin order, outline, placement, clock tree and
logic, and 0 cells added, removed, resized or moved.

2 Timing Before and After
=========================

Table 1 gives sign-off's worst slack for each mode and corner of the frozen
design on the installed kit (the closure sign-off) and on the updated kit.
With no change made, the second column is both what the update alone does
and the ECO's result. Every endpoint meets, so the total negative slack is
0 in every cell of the table, and no slew, capacitance or fanout limit is
broken in either.

.. table:: Table 1. Worst slack in ns, run 12

   =====  ======  ===============  ===============  ===============  ===============
   Mode   Corner  setup, old kit   setup, new kit   hold, old kit    hold, new kit
   =====  ======  ===============  ===============  ===============  ===============
   func   slow    +0.567           +0.361           +0.232           +0.244
   func   typ     +2.593           +2.546           +0.133           +0.154
   func   fast    +3.261           +3.228           +0.067           +0.078
   shift  slow    +3.732           +3.651           +0.263           +0.244
   shift  typ     +5.175           +5.127           +0.170           +0.160
   shift  fast    +5.987           +5.960           +0.096           +0.091
   =====  ======  ===============  ===============  ===============  ===============

Table 2 gives the other figures of both sign-offs.

.. table:: Table 2. Other figures, run 12

   ==================================  ==============  ==============
   Figure                              old kit         new kit (ECO)
   ==================================  ==============  ==============
   slew, capacitance, fanout misses    0, 0, 0         0, 0, 0
   worst slew (ns), slow               0.275           0.298
   worst load of a pin (fF), slow      36.06           39.40
   clock latency, slow (ns)            1.693           1.738
   clock skew (ns)                     0.149           0.170
   instances changed                   n/a             0
   cell area (um2)                     1,001,464       1,001,464
   hold buffers                        1.15%           1.15%
   power, workload (mW)                62.04           62.56
   static IR drop, worst rail          0.052%          0.054%
   ==================================  ==============  ==============

3 Cause
=======

Only the setup slack at the slow corner moved by more than 0.1 ns. Its worst
path is the same in both, from ``u_fft.twiddle_re[9]`` through the FFT
multiplier ``u_mult_ir`` to ``partial_high[23]``, 30 cells deep:

.. code-block:: text

   old kit   1.346    3.989 ^ _071655_/Y (sg13g2_a22oi_1)
             8.091   data arrival time
   new kit   1.468    4.169 ^ _071655_/Y (sg13g2_a22oi_1)
             8.342   data arrival time

The data path grew by 0.251 ns, 0.122 ns of it in one ``sg13g2_a22oi_1``
that drives a long net across the FFT's partial products, and the launch
clock came 0.051 ns later against 0.042 ns at the capture, so the slack fell
by 0.206 ns. Power rose by 0.5 mW with the wire capacitance, and the drop
with it. Hold improved at the fast corner (+0.011 ns), since the slower
wires delay data more than they delay the balanced clock trees. Table 3 gives
the worst path of each class on the updated kit next to the old one (func,
slow setup). Every class lost between 0.015 and 0.206 ns.

.. table:: Table 3. Worst setup slack by class in ns, func, slow

   ================  ========  ========
   Class             old kit   new kit
   ================  ========  ========
   tracker loop      +0.950    +0.835
   correlator tree   +0.944    +0.862
   SRAM read         +1.605    +1.590
   east inputs       +1.223    +1.060
   east outputs      +2.768    +2.716
   worst of all      +0.567    +0.361
   ================  ========  ========

4 Not Checked
=============

The updated Liberty lacks the banned cells, so a path through one of them
would go untimed. The ECO stage counts such instances before timing, and
there are none. The strict antenna deck was not run on either GDS.
