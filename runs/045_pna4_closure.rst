.. ------------------------------------------------------------------
.. 045_pna4_closure.rst  Floorplan and closure of pna4, release 4.0
.. ------------------------------------------------------------------

===================================================
Run 45: Floorplan and Closure of pna4 (Release 4.0)
===================================================

1 Result
========

Run 45 laid release 3.0's RTL, with the base revision 0x03, into the die of
release 4.0 (1,669.20 x 1,112.80 um, 65.10% with scan flops) at ``clk`` =
6.666 ns, on the main tree at 8 threads (6 where two layouts ran side by
side). The floorplan of integration notes Section 16 was fixed before the
first layout and judged at placement and global route. The closure then
changed only the route and trim stages, in four steps read from the
coupling bound and the hold-buffer share. The last layout (h) was built
from the files of commit ``8a217cf`` and is the released one; run 46,
``make signoff`` from a clean checkout of ``83c0e94``, rebuilt it.

A first start of run 46, from a clean checkout of ``9cc5baf`` with layout
g, rebuilt a final DEF equal to the main tree's byte for byte, and its
sign-off failed two checks: the drop check refused the supply feed points
of release 3.0's larger die, which ``make power-sources`` then wrote for the
new outline, and the hold-buffer share was 11.32% against 8%, which change
4 below answers. It was stopped before its metal-only trial.

2 Floorplan at Placement
========================

The first placement (layout a) gave +0.475 ns of setup slack with ideal
clocks, and the zone report read the densities of Table 1 with no
overflowing gcell. The density picture showed the cells spread evenly over
the rows, the FFT band and the channel mouths included, so the arrangement
was kept. Table 1 gives the zones at the placement of the released layout,
whose spare grid has 70 clusters in place of layout a's 60.

.. table:: Table 1. Zones at placement (``make zones``)

   ===========  =============  =================  =============  =================
   Zone         Layout a       Densest 100 um, a  Released       Densest 100 um
   ===========  =============  =================  =============  =================
   west zone    58.5%          68.5%              58.7%          68.7%
   middle band  62.0%          71.4%              61.9%          70.3%
   FFT band     59.5%          66.6%              59.6%          67.7%
   lower row    22.3%          65.7%              26.6%          59.0%
   power row    58.1%          64.4%              57.8%          62.0%
   upper row    55.4%          60.1%              56.5%          60.3%
   overflow     0 gcells       n/a                5 gcells       4 channel, 1 west
   ===========  =============  =================  =============  =================

The zone report's route allows congestion and stops early. The route stage's
own global route of the released layout ends its first route with 62 gcell
edges above the adjusted capacity, by 63 tracks, and its last, before
detailed routing, with 76 edges by one track each; none is short of tracks
(GRT-9010 "all have free tracks"), and detailed routing ends with no
violation. Release 3.0's run 41 read 33 and 16 edges.

3 Closure
=========

Layout a, with release 3.0's route stage, met timing on the flow's
extraction (+0.121 ns setup, +0.080 ns hold at fast) but failed the coupling
bound by -0.711 ns at 146 setup endpoints and by -0.041 ns at 68 hold
endpoints. Its worst setup paths were the butterfly's operand nets
(``u_fft.diff_im[2]`` into the multiplier, 0.84 ns of data coupling), the
tracker loop and the burst estimator, and the clock alone cost 0.205 ns at
slow. Table 2 gives the layouts that decided something.

.. table:: Table 2. Layouts of run 45 (flow extraction; bound in mode func)

   ======  =============================================  =========  =========  ===============  ===============  ==========
   Layout  Change                                         Setup      Hold fast  Setup bound      Hold bound       Spread
   ======  =============================================  =========  =========  ===============  ===============  ==========
   a       floorplan, release 3.0's route stage           +0.121     +0.080     -0.711 (146)     -0.041 (68)      n/a
   b       clock rule above the leaves, spacing within    +0.405     +0.083     -0.306 (57)      -0.052 (65)      n/a
           1.0 ns, setup margin 0.3 ns
   c       b with the rule on every leaf net              stopped    stopped    n/a              n/a              0.465
   d       c with setup margin 0.5 ns, spacing 1.2 ns     +0.407     +0.009     n/a              n/a              0.617
   e       b with hold margin 0.25 ns, 70 spare           +0.415     +0.153     -0.280 (9)       +0.015 (0)       0.208
           clusters, leaf rule where 10% room stays
   f       e, the trim keeping its best round             +0.415     +0.161     -0.280 (9)       +0.015 (0)       0.139
   g       f with spacing within 1.3 ns                   +0.419     +0.153     -0.182 (6)       -0.009 (1)       0.140
   h       g with hold margin 0.1 ns, 0.25 ns at the      +0.540     +0.074     -0.080 (4)       -0.007 (9)       0.147
           SRAM inputs
   i       g with hold margin 0.15 ns, 0.25 ns at the      +0.543     +0.092     -0.124 (17)      -0.005 (2)       0.138
           SRAM inputs
   ======  =============================================  =========  =========  ===============  ===============  ==========

Spread is the trim's measure of ``clk``'s registers at slow in the round it ends on. In c and d
the trim's reroutes could not fit the ruled leaf nets (26,292 tracks of
overflow in c's incremental route, 30,845 violations left) and the spread
rose round by round, so the rule stays off leaf nets in full gcells. In e
the trim's 16 moves of its first round raised the spread from 0.139 to
0.206 ns. So few moves can only do that through the reroute after them, which
also moves ruled clock nets beside the moved cells; the moves were not
traced one by one.
The trim therefore ends
on its round of least spread, which on f and g is the tree as built (0.139
and 0.140 ns). Layout c was stopped in the trim and d was not bounded.

Layout g moved the bound's worst setup endpoint out of the divider and the
butterfly, and left six failing setup endpoints and one hold endpoint, but
its hold margin of 0.25 ns on every endpoint had put 11,598 hold buffers
into it, 11.32% of the cell area against the bar of 8%. Layouts h and i
keep a smaller margin everywhere and more on the SRAM inputs only: h took
2,054 hold buffers (2.29%) and i 3,690 (3.98%). Layout h was kept, because
it fails 4 setup endpoints under the bound against i's 17, and its 9 hold
endpoints fail by 7 ps at most. Its register spread, 0.147 ns at slow, is
the trim's first round; the tree as built read 0.170 ns. What still fails
under the bound is listed in the integration notes, Section 16.4, with its
cause.

4 Clock Rule
============

On the released layout 1,570 clock nets lie above the leaf buffers, 1,138
of them driving leaf buffers. 1,559 keep the double-spacing rule, and the
11 whose route crossed a gcell above its adjusted capacity are named in the
route log. 347 of 2,569 leaf nets keep the rule where their gcells keep 10%
of their room. 4,782 of the 4,865 signal nets on the worst paths of the
endpoints within 1.3 ns of the clock keep the signal spacing rule; the
others lost it where their routes overflowed a gcell.
