.. ------------------------------------------------------------------
.. runs.rst  Table of layout runs of pna
.. ------------------------------------------------------------------

==========
Runs
==========

Each row is one run of the flow on the full design. Timing is at the slow
corner (1.08 V, 125 C) in mode ``func``, with 5% derate and 0.22 ns setup
uncertainty. Before the clock tree the clocks are ideal and hold is not
repaired. Area is standard-cell area, macros excluded. A run that decided
something has a record of its own in this folder.

.. table:: Table 1. Runs

   ===  =======  =============  ===========  ========  ===========  ========  =====  ===========  =================================
   Run  Commit   Stage reached  WNS (ns)     TNS (ns)  Hold (ns)    Overflow  DRC    Area (um2)   Record
   ===  =======  =============  ===========  ========  ===========  ========  =====  ===========  =================================
   1    3dd9120  placement      about -0.2   n/a       n/a          n/a       n/a    n/a          ``001_placement_mode.rst``
   2    3dd9120  placement      +1.160       0.000     -0.632       n/a       n/a    n/a          ``001_placement_mode.rst``
   3    e793d50  placement      +0.881       0.000     -0.688       n/a       n/a    886,048      ``002_taps.rst``
   4    02d4411  GDS            +1.095       0.000     +0.084       0         0      975,460      ``003_clock_tree.rst``
   5    2371084  sign-off       +1.015       0.000     +0.087       0         0      975,460      ``004_signoff.rst``
   6    bebd3de  RTL check      n/a          n/a       n/a          n/a       n/a    975,460      ``004_signoff.rst``
   7    10e9b63  sign-off       +0.450       0.000     +0.086       0         0      965,687      ``005_clock_balance.rst``
   8    52bcfce  sign-off       +0.450       0.000     +0.086       0         0      965,687      ``005_clock_balance.rst``
   9    702955f  sign-off       +0.622       0.000     +0.080       0         0      984,976      ``006_closure.rst``
   10   92fc304  ECO sign-off   +0.451       0.000     +0.086       0         0      984,976      ``006_closure.rst``
   11   3044fe7  slack checks   +0.567       0.000     +0.067       0         n/a    1,001,464    ``006_closure.rst``
   12   85fd216  sign-off       +0.567       0.000     +0.067       0         0      1,001,464    ``006_closure.rst``
   12   85fd216  ECO sign-off   +0.361       0.000     +0.078       0         0      1,001,464    ``007_kit_update.rst``
   13   3cccc90  release        +0.567       0.000     +0.067       0         0      1,001,464    ``run13_release.txt``
   13   3cccc90  ECO release    +0.361       0.000     +0.078       0         0      1,001,464    ``run13_release.txt``
   14   98fb1b3  sign-off       +0.567       0.000     +0.067       0         0      1,001,464    ``run14_signoff.txt``
   14   98fb1b3  ECO sign-off   +0.361       0.000     +0.078       0         0      1,001,464    ``run14_signoff.txt``
   15   1881210  release        +0.567       0.000     +0.067       0         0      1,001,464    ``run15_release.txt``
   15   1881210  ECO release    +0.361       0.000     +0.078       0         0      1,001,464    ``run15_release.txt``
   17   c7680dd  synthesis      n/a          n/a       n/a          n/a       n/a    910,109      ``017_area_baseline.rst``
   18   7df275c  synthesis      n/a          n/a       n/a          n/a       n/a    910,109      ``018_area_mapping.rst``
   19   31d6255  synthesis      n/a          n/a       n/a          n/a       n/a    845,461      ``019_readout_levers.rst``
   20   55e77b5  synthesis      n/a          n/a       n/a          n/a       n/a    857,527      ``020_front_end_levers.rst``
   21   d60b2b8  synthesis      n/a          n/a       n/a          n/a       n/a    732,170      ``021_area_levers.rst``
   22   trial    sign-off       +0.063       0.000     +0.084       32        0      855,110      ``022_first_layout.rst``
   22   d86856f  GDS            +0.339       0.000     +0.065       n/a       0      835,778      ``022_first_layout.rst``
   23   ac7d6d1  sign-off       +0.385       0.000     +0.076       0         0      848,526      ``023_signoff.rst``
   25   5a573e7  hand-off       n/a          n/a       n/a          n/a       n/a    848,526      ``run25_handoff.txt``
   26   8590780  sign-off       +0.385       0.000     +0.073       0         0      848,466      ``026_signoff.rst``
   27   c614a72  release        +0.385       0.000     +0.073       0         0      848,466      ``run27_release.txt``
   28   c614a72  hand-off       n/a          n/a       n/a          n/a       n/a    848,466      ``run28_handoff.txt``
   29   1881210  sign-off       +0.567       0.000     +0.067       0         0      1,001,464    ``run29_release_build.txt``
   29   1881210  ECO sign-off   +0.361       0.000     +0.078       0         0      1,001,464    ``run29_release_build.txt``
   30   c614a72  sign-off       +0.385       0.000     +0.073       0         0      848,466      ``run30_release_build.txt``
   31   trial    GDS            +0.195       0.000     +0.082       0         0      n/a          ``032_signoff.rst``
   31   trial    GDS            +0.296       0.000     +0.083       0         0      n/a          ``032_signoff.rst``
   31   trial    GDS            +0.276       0.000     +0.076       0         0      n/a          ``032_signoff.rst``
   32   71e6d70  sign-off       +0.246       0.000     +0.064       0         0      860,521      ``032_signoff.rst``
   32   71e6d70  ECO sign-off   n/a          n/a       n/a          0         n/a    n/a          ``034_metal_trial.rst``
   33   71e6d70  GDS            +0.362       0.000     +0.077       0         0      n/a          integration notes, Section 12
   33   71e6d70  GDS            +0.228       0.000     +0.072       0         0      n/a          integration notes, Section 12
   34   28193ed  ECO sign-off   +0.246       0.000     +0.064       0         0      860,521      ``034_metal_trial.rst``
   35   74da0ce  sign-off       +0.246       0.000     +0.064       0         0      860,521      ``run35_signoff.txt``
   35   74da0ce  ECO sign-off   +0.246       0.000     +0.064       0         0      860,521      ``run35_signoff.txt``
   36   74da0ce  hand-off       n/a          n/a       n/a          n/a       n/a    860,521      ``run36_handoff.txt``
   37   74da0ce  release        +0.246       0.000     +0.064       0         0      860,521      ``run37_release.txt``
   38   74da0ce  sign-off       +0.246       0.000     +0.064       0         0      860,521      ``run38_release_build.txt``
   39   b0e2812  GDS            +0.347       0.000     +0.061       0         0      848,580      ``039_first_layout_150.rst``
   40   4e956ce  sign-off       +0.211       0.000     +0.059       0         0      n/a          ``041_signoff.rst``
   41   e476c04  sign-off       +0.254       0.000     +0.059       0         0      868,426      ``041_signoff.rst``
   42   cf55605  release        +0.254       0.000     +0.059       0         0      868,426      ``run42_release.txt``
   43   cf55605  hand-off       n/a          n/a       n/a          n/a       n/a    868,426      ``run43_handoff.txt``
   44   cf55605  sign-off       +0.254       0.000     +0.059       0         0      868,426      ``run44_release_build.txt``
   45   8a217cf  GDS            +0.540       0.000     +0.074       0         0      859,265      ``045_pna4_closure.rst``
   46   83c0e94  sign-off       +0.529       0.000     +0.049       0         0      873,871      ``run46_signoff.txt``
   47   bea2dbf  release        +0.529       0.000     +0.049       0         0      873,871      ``run47_release.txt``
   48   bea2dbf  hand-off       n/a          n/a       n/a          n/a       n/a    873,871      ``run48_handoff.txt``
   49   83c0e94  antenna deck   n/a          n/a       n/a          n/a       0      873,871      ``run49_antenna_strict.txt``
   50   bea2dbf  release build  +0.529       0.000     +0.049       0         0      873,871      ``run50_release_build.txt``
   51   bca28d0  GDS            +0.515       0.000     +0.076       5         0      888,225      ``051_pna5_power.rst``
   52   bca28d0  sign-off       +0.413       0.000     +0.047       5         0      888,225      ``run52_signoff.txt``
   53   4304467  release        +0.413       0.000     +0.047       5         0      888,225      ``run53_release.txt``
   54   4304467  hand-off       n/a          n/a       n/a          n/a       n/a    888,225      ``run54_handoff.txt``
   55   bca28d0  antenna deck   n/a          n/a       n/a          n/a       0      888,225      ``run55_antenna_strict.txt``
   56   bdb2a49  GDS            +0.527       0.000     +0.065       5         0      n/a          ``056_pna51_function.rst``
   56   trial    GDS            +0.553       0.000     +0.079       5         0      n/a          ``056_pna51_function.rst``
   56   3021ae6  GDS            +0.428       0.000     +0.074       3         0      904,328      ``056_pna51_function.rst``
   56   trial    GDS            +0.442       0.000     +0.071       3         0      n/a          ``056_pna51_function.rst``
   57   3e68236  metal checks   +0.391       0.000     +0.057       3         0      904,328      ``run57_signoff.txt``
   58   d453cc6  sign-off       +0.391       0.000     +0.057       3         0      904,328      ``run58_signoff.txt``
   59   9cc0cf4  release        +0.391       0.000     +0.057       3         0      904,328      ``run59_release.txt``
   60   9cc0cf4  hand-off       n/a          n/a       n/a          n/a       n/a    904,328      ``run60_handoff.txt``
   61   45dc198  antenna deck   n/a          n/a       n/a          n/a       0      904,328      ``run61_antenna_strict.txt``
   ===  =======  =============  ===========  ========  ===========  ========  =====  ===========  =================================

Run 1 was not kept, and its figure is the one printed at the time. The area of
run 3 is the synthesized area counted with scan flops, which the utilization
formula uses, and that of run 4 the final cell area. Run 4's timing is
extracted, with propagated clocks. Its hold figure is the fast corner's, the
worst, and its DRC count is the router's. Run 5 is the whole sign-off of the
same layout, whose slack is the worst over both modes and all corners and
whose DRC count is the PDK deck's. Run 6 is the RTL check alone on that
layout after the CORDIC's flags were rewritten, and it passed. Run 7 is the
whole sign-off of the layout with the clock groups balanced on global routes,
which gave SIGNOFF PASS with 29 checks passed. Its figures are in
``signoff.csv``. Run 8 is ``make signoff`` from a clean checkout, which
rebuilt the same layout byte for byte, gave SIGNOFF PASS again and passed the
project's own checks. Run 9 is the whole sign-off of the first layout after
the closure's changes, which passed every check but the record, while the
project's clock report failed on the register spread. Run 10 is the whole
sign-off of the ECO of that layout on the updated kit, a trial of the ECO's
configuration. Run 11 is the slack, electrical and clock checks of the
layout with 40 um clock clusters, for both configurations. Run 12 is ``make
signoff`` from a clean checkout, which signed off the frozen design and its
ECO (two rows) and passed the project's own checks. The ECO rows are on the
updated kit. Run 13 is ``signoff run --release`` of both configurations in
that checkout, brought to the release commit, which passed with the release
bars. Run 14 is ``make signoff`` from a clean checkout of
release 1.0's last commit, which rebuilt both layouts byte for byte, gave
SIGNOFF PASS for both configurations with the figures of run 12, and passed
the project's own checks, in 67 minutes on 8 threads. Run 15 is ``signoff run --release`` of both configurations
in that checkout, brought to the release commit of 1.0.1, which passed with
the release bars. Run 16 is ``make handoff`` and ``make handoff-negative``
there (``run16_handoff.txt``), which passed every hand-off check with the
figures of the hand-off run of ``d7f5c8b`` in the integration notes.

Runs 17 to 21 are syntheses of release 2.0 on the updated kit, whose area is
the whole block's with every flop counted as its scan twin, the figure the
outline is taken from. Run 17 is release 1.0.1's RTL, run 18 the trial of
area-driven mapping, runs 19 and 20 two sets of levers each on their own,
and run 21 every lever merged, from which the outline was fixed. Run 22 is
the first layout of the merged levers, on a trial merge that was not kept,
whose whole sign-off failed on the RTL check and the feed points, and the
layout of the clock script that brought the register spread within its
bound. Its first row's area is sign-off's final cell area.

Run 23 is ``make signoff`` from a clean checkout of ``ac7d6d1``, which gave
SIGNOFF PASS for ``signoff/pna2.toml`` and passed every project check but
the clock report (``run23_signoff.txt``). Run 25 is
``make handoff`` and ``make handoff-negative`` on the layout of run 23, with
the view comparison of ``5a573e7``, which passed every hand-off check.

Run 26 is ``make signoff`` from a clean checkout of ``8590780``, whose flow
trims the clock leaves on the routed and extracted layout. It gave SIGNOFF
PASS for ``signoff/pna2.toml`` and passed every project check, with the
register spread of ``clk`` at 0.120 ns (``run26_signoff.txt``). Its figures
are the pna2 rows of ``signoff.csv``.
Run 27 is ``signoff run signoff/pna2.toml --release`` in that checkout,
brought to the release commit ``c614a72``, which passed with the release
bars and the recorded figures compared, in 16 minutes. Run 28 is ``make
handoff`` and ``make handoff-negative`` there, which passed every hand-off
check.

Run 29 is ``make release-build RELEASE=1.0.1`` in the main tree at
``c614a72``. It cloned release 1.0.1's commit ``1881210`` into
``build/releases/1.0.1`` and ran that commit's own ``make signoff``, which
rebuilt both layouts, gave SIGNOFF PASS for the frozen and ECO
configurations (the lock not applicable in the clone) and passed the
project's own checks, in 73 minutes on 8 threads. The figures it recorded
equal those committed at ``1881210``.

Run 30 is ``make release-build RELEASE=2.0`` in the main tree at
``c6260ee``. It cloned release 2.0's commit ``c614a72`` into
``build/releases/2.0`` and ran that commit's own ``make signoff``, which
rebuilt the layout, gave SIGNOFF PASS (the lock not applicable in the clone)
and passed the project's own checks, in 39 minutes on 6 threads. The figures
it recorded equal those committed at ``c614a72``.

Run 31 is the trial of the release 2.1 flow in the main tree before commit
``96ba2ce``, with the spare flops not yet fixed in place and plain fill: one
clock-stage database routed, trimmed and finished with the clock rule on
every net above the leaves (first row, register spread 0.154 ns after the
trim), without the rule (0.135 ns) and with the rule off the nets that drive
leaf buffers (0.140 ns), the flow kept. Its figures are the flow's own
extraction at slow, hold at fast. In runs 31 to 33 no gcell edge is short of
real tracks, and the tracks over the adjusted capacity are counted in the
integration notes, Section 12.

Run 32 is ``make signoff`` from a clean checkout of ``71e6d70``, release
2.1's flow, which gave SIGNOFF PASS for ``signoff/pna2.toml`` with every
project check passing (``run32_signoff.txt``). Its area is sign-off's
routed cell area with the spares. It then applied the metal-only trial,
whose sign-off failed gatesim: the trial's design.json named its files from
the copy's folder, and sign-off, which reads them from the project's root,
compiled the unpatched RTL and cases, which the patched netlists did not
match. The run was stopped in its DRC. Run 33 is ``make
clock-ndr-compare`` in the main tree at ``71e6d70``: both layouts from run
32's clock-stage database, without the clock rule (first row) and with it,
on the flow's extraction, hold at fast.

Run 34 is ``make metal-signoff`` in run 32's checkout brought to
``28193ed``, whose trial copy names its files from the project's root. It
gave SIGNOFF PASS for ``signoff/pna2_metal.toml`` on run 32's layout with
the trial patch applied, and every project check of the changed layout
passed (``run34_metal_signoff.txt``). Its figures are the pna2_metal rows of
``signoff.csv``.

Run 35 is ``make signoff`` from a clean checkout of the release commit
``74da0ce``, at 8 threads, in 74 minutes. It rebuilt pna2 with its spares,
gave SIGNOFF PASS for ``signoff/pna2.toml``, passed every project check,
applied the trial by the metal-only stage and gave SIGNOFF PASS for
``signoff/pna2_metal.toml`` with every project check of the changed layout
passing (``run35_signoff.txt``). Its final DEF equals run 32's, and the
figures it recorded equal those of runs 32 and 34. Run 36 is ``make
handoff`` and ``make handoff-negative`` in that checkout, which passed every
hand-off check with the spare map as the 17th view, and run 37 is
``signoff run signoff/pna2.toml --release`` there, with the release bars and
the recorded figures compared.

Run 38 is ``make release-build RELEASE=2.1`` in full: the clone of
``74da0ce`` ran its own ``make signoff`` (4 threads, beside other runs),
which gave SIGNOFF PASS for ``signoff/pna2.toml`` and
``signoff/pna2_metal.toml`` (the lock not applicable in the clone) and
passed every project check; the 16 figures of each configuration equal
those committed in its ``runs/signoff.csv`` (``run38_release_build.txt``).

Run 39 took release 2.1's RTL with the base revision 0x02 through the whole
flow at 6.666 ns, with figures on the flow's extraction and its area the
routed cell area without the spares (``039_first_layout_150.rst``). Run 40
is ``make signoff`` from a clean checkout of ``4e956ce`` with run 39's flow,
in a folder where the lock could not be compared; its figures are
sign-off's, and it was stopped before the trial once the route stage
changed. Run 41 is ``make signoff`` from a clean checkout of ``e476c04``,
release 3.0's flow, with SIGNOFF PASS for ``signoff/pna3.toml`` and
``signoff/pna3_metal.toml`` and every project check passing
(``run41_signoff.txt``).

Run 42 is ``signoff run signoff/pna3.toml --release`` in run 41's checkout
brought to the release commit ``cf55605``, which changes no input of the
layout: SIGNOFF PASS with the release bars, 31 checks with the lock and the
recorded figures compared (``run42_release.txt``). Run 43 is ``make
handoff`` and ``make handoff-negative`` there: 17 views with the spare map,
72 view checks within 4 ps, the hand-off SDCs within 1 ps inside the block
and 5 ps at the ports, and every bad input failing (``run43_handoff.txt``).

Run 44 is ``make release-build RELEASE=3.0`` in full: the clone of
``cf55605`` ran its own ``make signoff`` (4 threads, beside other runs),
which gave SIGNOFF PASS for ``signoff/pna3.toml`` and
``signoff/pna3_metal.toml`` (the lock not applicable in the clone) and
passed every project check; the 16 recorded figures of each configuration
equal those committed in its ``runs/signoff.csv``
(``run44_release_build.txt``).

Run 45 is the floorplan and closure of release 4.0 on the main tree,
layouts a to i, of which h is the released one; its row gives layout h on
the flow's extraction, with the routed cell area without the spares
(``045_pna4_closure.rst``). Run 46 is ``make signoff`` from a clean
checkout of ``83c0e94``, which rebuilt layout h byte for byte, with SIGNOFF
PASS for ``signoff/pna4.toml`` and ``signoff/pna4_metal.toml`` and every
project check passing; a first start of ``9cc5baf`` failed the drop check
on stale feed points and the hold-buffer share, and was stopped
(``run46_signoff.txt``). Run 49 is ``make antenna-strict`` on the released
layout's GDS, with no violation (``run49_antenna_strict.txt``).

Runs 47 and 48 ran in a fresh clone of the release commit ``bea2dbf``,
which rebuilt the final DEF of run 46 byte for byte. Run 47 is ``signoff
run signoff/pna4.toml --release``: SIGNOFF PASS with the release bars, 31
checks with the lock and the recorded figures compared
(``run47_release.txt``). Run 48 is ``make handoff`` and ``make
handoff-negative``: 17 views with the spare map, 72 view checks within 4 ps,
the hand-off SDCs within 1 ps inside the block and 5 ps at the ports, and
every bad input failing (``run48_handoff.txt``).

Run 50 is ``make release-build RELEASE=4.0``: release 4.0's own ``make
signoff`` in a clone of ``bea2dbf``, with SIGNOFF PASS for both of its
configurations, every project check passing and its recorded figures
unchanged (``run50_release_build.txt``). Run 51 is the power recovery and
closure of release 5.0 on the main tree, layouts t1, t2, a to d and x14,
of which a is the released one; its row gives layout a on the flow's
extraction (``051_pna5_power.rst``). Run 52 is ``make signoff`` from a
clean checkout of ``bca28d0``, which rebuilt layout a byte for byte, with
SIGNOFF PASS for ``signoff/pna5.toml`` (the power goal among its checks)
and ``signoff/pna5_metal.toml`` and every project check passing
(``run52_signoff.txt``).

Runs 53 and 54 ran in a fresh clone of the release commit ``4304467``,
which rebuilt the final DEF of run 52 byte for byte. Run 53 is ``signoff
run signoff/pna5.toml --release``: SIGNOFF PASS with the release bars, 31
checks with the lock, the power goal and the recorded figures compared
(``run53_release.txt``). Run 54 is ``make handoff`` and ``make
handoff-negative``: 17 views with the spare map, 72 view checks within 4 ps,
the hand-off SDCs within 1 ps inside the block and 5 ps at the ports, and
every bad input failing (``run54_handoff.txt``). Run 55 is ``make
antenna-strict`` on the released layout's GDS, with no violation
(``run55_antenna_strict.txt``).

Run 56 is the function mends and layout of release 5.1 on the main tree:
layout p1 from the mended RTL with release 5.0's flow, x1 with a wider trim
window, and x2 and x3 with the clock stage's leaf ceiling at 99% and 97% of
the registers, of which x2 is the released one (``056_pna51_function.rst``).
Run 57 is ``make signoff`` from a clean checkout of ``3e68236``, which
rebuilt layout x2 byte for byte and gave SIGNOFF PASS for
``signoff/pna5.toml`` with every project check passing, the table reset among
them, and failed ``metal-source-check`` and ``metal-tests-negative``, whose
expectations still named base revision 0x04 (``run57_signoff.txt``). Run 58
is ``make signoff`` from a clean checkout of ``d453cc6``, which mends them,
with SIGNOFF PASS for ``signoff/pna5.toml`` (the power goal among its checks)
and ``signoff/pna5_metal.toml`` and every project check passing
(``run58_signoff.txt``).

Runs 59 and 60 ran in a clone of the release commit ``9cc0cf4``, cloned
at ``45dc198``, where ``make gds`` built a final DEF equal to run 58's byte
for byte, and brought to ``9cc0cf4``, which changes no input of the
layout. Run 59 is ``signoff
run signoff/pna5.toml --release``: SIGNOFF PASS with the release bars, 31
checks with the lock, the power goal and the recorded figures compared (``run59_release.txt``). Run 60 is
``make handoff`` and ``make handoff-negative``: 17 views with the spare map,
72 view checks within 4 ps, the hand-off SDCs within 1 ps inside the block
and 5 ps at the ports, and every bad input failing (``run60_handoff.txt``).
Run 61 is ``make antenna-strict`` on the released layout's GDS, with no
violation (``run61_antenna_strict.txt``).
