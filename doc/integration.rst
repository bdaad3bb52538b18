.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration of pna
.. ------------------------------------------------------------------

=====================
pna Integration
=====================

1 Design
========

``pna`` is one flat routed block on IHP SG13G2 with eight single-port SRAMs.
Its core clock ``clk`` runs at 133 MHz (7.518 ns) and its host clock
``host_clk`` at 100 MHz. Scan shifts at 25 MHz on both clocks. The die of
release 2.0 (level ``pna2``) is 1,792.71 x 1,195.14 um, with its long side
running west to east. Signals are routed on Metal1 to Metal5, the supplies
are brought out on TopMetal1, and TopMetal2 is left to the chip.

Release 2.0 is one design, built on the updated kit (Section 9) from its
first synthesis, and the chip receives its views. Its ports, packets and
timing budgets are those of release 1.0.1. Release 2.1 keeps the level,
outline, pins, grid and SRAM places of release 2.0, and adds 70 spare-cell
clusters, the block revision in word 0 of the status record, and a scripted
metal-only change (Section 14). It reads 0x0100 there.
Release 3.0 (``pna3``) runs ``clk`` at 6.666 ns in the same slot (Section
6.1), and release 4.0 (``pna4``) is that block in a die of 1,669.20 x
1,112.80 um with its SRAMs arranged again (Section 16). Release 4.0 reads
0x0300 there. Release 5.0 (``pna5``) is release 4.0's block in the same die,
slot, pins and grid with 38 more clock gates, drawing 37.4 mW on the
workload against 45.2 mW, and reads 0x0400 there. Release 5.1 is release
5.0's block in the same die, slot, pins and grid, with the burst settings
held from each burst's first sample, the status record taken at one instant
and the table ports off the asynchronous reset, and reads 0x0500 there.
Their ports and timing budgets are those of release 4.0.

The tables of measured figures marked "release 1.0.1" give the figures of
that release's run 12 layout and hand-off (die 1,908.03 x 1,272.02 um). They
show the method and the size of each figure, and are replaced by those of
``pna2`` when its hand-off is run. Release 1.0.1 delivered a frozen design
and an ECO design with equal layouts, which is why some of them have two
columns.

2 Views
=======

``make handoff`` writes the views to ``build/pna2/handoff/``. The folder
holds a ``MANIFEST.txt`` that lists every file with its size, its MD5 sum and
its design, and it is written only when every view is present and carries its marker. Every Liberty view is
then compared with the routed block (Section 10). The views are listed in
Table 1.

.. table:: Table 1. Views

   ========================  ========================================
   File                      View
   ========================  ========================================
   ``pna.gds``               layout, the routed DEF merged with the
                             cells' GDS
   ``pna.lef``               abstract, the same at every corner
   ``pna_slow.lib``          timing model of mode ``func``, 1.08 V,
                             125 C
   ``pna_typ.lib``           timing model of mode ``func``, 1.20 V,
                             25 C
   ``pna_fast.lib``          timing model of mode ``func``, 1.32 V,
                             -40 C (SRAMs at -55 C)
   ``pna_shift_slow.lib``    timing model of mode ``shift``, 1.08 V,
                             125 C
   ``pna_shift_fast.lib``    timing model of mode ``shift``, 1.32 V,
                             -40 C (SRAMs at -55 C)
   ``pna.v``                 routed netlist
   ``pna.spef``              the flow's nominal extraction
   ``pna_slow.spef``         extraction, capacitance x 1.12
   ``pna_typ.spef``          extraction, capacitance x 1.00
   ``pna_fast.spef``         extraction, capacitance x 0.88
   ``pna_func.sdc``          constraints of mode ``func``, written
                             on the routed layout, reading no file
   ``pna_shift.sdc``         constraints of mode ``shift``, written
                             on the routed layout, reading no file
   ``pna.def``               routed DEF, written before extraction
   ``pna.odb``               the layout tool's database, from which
                             a metal-only change starts
   ``pna_spares.txt``        spare-cell map (Section 14)
   ========================  ========================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. It
blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 free.
``pna.odb`` cannot be read by openroad, which reads ``pna.def`` instead.

Each Liberty view is written in a session of its own from the constraints of
its mode, without the inputs' driving cell and with propagated clocks. A view
is timed on the SPEF of its own corner, the one handed off beside it, which
carries the corner's capacitance spread as sign-off does. The views and their
wires are given in Table 2.

.. table:: Table 2. Liberty views and their wires

   ======================  =====  ======  ==================  =================
   View                    Mode   Corner  Library             Wires
   ======================  =====  ======  ==================  =================
   ``pna_slow.lib``        func   slow    ``pna_slow``        ``pna_slow.spef``
   ``pna_typ.lib``         func   typ     ``pna_typ``         ``pna_typ.spef``
   ``pna_fast.lib``        func   fast    ``pna_fast``        ``pna_fast.spef``
   ``pna_shift_slow.lib``  shift  slow    ``pna_shift_slow``  ``pna_slow.spef``
   ``pna_shift_fast.lib``  shift  fast    ``pna_shift_fast``  ``pna_fast.spef``
   ======================  =====  ======  ==================  =================

The views of mode ``func`` keep the names of release 1.0. That mode holds
``scan_en`` and ``test_mode`` at 0, yet its views have arcs at ``scan_in``
and ``scan_out``, because a scan flop checks its scan input whatever
``scan_en`` is, and the last flop of each chain drives ``scan_out``. Those
arcs are timed at the functional periods and budgets. The views of mode
``shift`` time the same ports at the 40 ns shift clocks with the shift
budgets. Exceptions written with ``-through`` or ``-to``, such as the bounds
between the two clocks, are left out of the models, which can make them
tighter than the block's own timing. The setup and hold arcs of every view
include the 5% derates of Section 6, while its clock-to-output arcs and
clock tree arcs include no derate, and no arc includes clock uncertainty.
The chip applies the uncertainty and the ``-cell_delay`` derates of
``pna_common.tcl`` to the block as usual, and must apply no ``-cell_check``
derate to it. Section 10 compares every view with the block.

The corner SPEFs are extracted in openroad from ``pna.def`` with the updated
kit's ``IHP_rcx_patterns.rules``. Coupling and ground capacitance are then scaled by the
factor of the corner, as sign-off spreads its rules, and resistance is kept.

3 Pins
======

The down-converter connects on the west edge, and the trigger block and the
host interface on the east edge. The test ports are on the south edge, and
the north edge has no pin. In release 2.0 the east pins stand in bus order
at a pitch of 7.98 um (``doc/pna.rst``, Table 7), and ``pna.lef`` gives every
pin of the routed layout. Table 3 gives the pins of release 1.0.1 for
comparison. A position is the pin's centre, measured from the
south edge for west and east pins and from the west edge for south pins.
West and east pins are 0.72 x 0.20 um, south pins 0.20 x 0.72 um.

.. table:: Table 3. Pins, release 1.0.1, run 12 layout

   ======================================================  =====  ======  ================
   Pins                                                    Edge   Layer   Position (um)
   ======================================================  =====  ======  ================
   ``rst_n``, ``clk``                                      west   Metal3  576.24 to 577.08
   ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``   west   Metal3  666.96 to 668.64
   ``s_axis_tdata[31:0]``                                  west   Metal3  669.48 to 695.52
   ``m_axis_tdata[63:0]``                                  east   Metal3  236.04 to 683.76
   ``m_axis_tlast``                                        east   Metal3  244.44
   ``host_rst_n``                                          east   Metal3  252.00
   ``m_axis_tuser``                                        east   Metal3  262.92
   ``m_axis_tready``, ``m_axis_tvalid``                    east   Metal3  267.12 to 267.96
   ``trig_holdover``                                       east   Metal3  327.60
   ``trig_burst_start``                                    east   Metal3  347.76
   ``host_clk``                                            east   Metal3  391.44
   ``trig_burst_end``                                      east   Metal3  489.72
   ``scan_in[4:0]``                                        south  Metal2  15.36 to 19.20
   ``scan_out[7:0]``                                       south  Metal2  427.20 to 437.76
   ``scan_in[7:5]``                                        south  Metal2  442.56 to 444.48
   ``test_mode``, ``scan_en``                              south  Metal2  446.40 to 447.36
   ======================================================  =====  ======  ================

In release 1.0.1 the bits of ``m_axis_tdata`` were not in order along the
edge. In release 2.0 the floorplan script places the east pins in bus order
and fixes each other group's edge and band, and ``scripts/check_floorplan.py``
checks both.

4 Supplies
==========

The block's supply pins ``VDD`` and ``VSS`` are its upright TopMetal1 straps,
each of which is a pin shape in the abstract. The straps come in pairs,
``VSS`` first and ``VDD`` 9.84 um east of it. Table 4 gives the grid of
``flow/pdn.tcl`` as found in the special nets of the run 12 layout. The
standard-cell rails are Metal1 and join the straps through via stacks. Over
the SRAMs, Metal5 straps every 15 um join the macros' Metal4 supply pins to
the TopMetal1 straps.

.. table:: Table 4. TopMetal1 straps, release 1.0.1, run 12 layout

   ======  ======  =========  =========  ==============  ==================  ============
   Net     Straps  Width      Pitch      First centre x  Extent y (um)       Short straps
   ======  ======  =========  =========  ==============  ==================  ============
   VDD     29      3.28 um    64.32 um   41.20 um        14.90 to 1255.18    1
   VSS     29      3.28 um    64.32 um   31.36 um        14.49 to 1255.59    2
   ======  ======  =========  =========  ==============  ==================  ============

Table 4 gives the widest extent of each net, and ``pna.lef`` the shape of
every strap. The short straps of the run 12 layout are 137.34 um long and
stand beside SRAM ``bank3``, at x = 1857.56 um for ``VDD`` (y from 766.71 um)
and at x = 1401.56 um and 1868.96 um for ``VSS`` (y from 770.49 um).

The chip's TopMetal2 straps run west to east over the block and must join
every TopMetal1 strap of their net where they cross it. The block's drop was
computed for chip straps every 150 um for each net, ``VDD`` at y = 60 um +
k x 150 um and ``VSS`` 75 um above each, fed at those crossings alone. On the
run 12 layout these are 233 feed points of ``VDD`` on eight straps and 234 of
``VSS`` on eight straps (``signoff/pna_power.toml``, written by
``scripts/power_sources.py`` through ``make power-sources``). A coarser
TopMetal2 grid over the block raises the drop and must be checked again.

The static drop may reach 3% of 1.20 V (36 mV) from the chip's supply to a
cell of the block. Table 5 gives the share taken by the block itself, which
sign-off measures with ideal supplies at the feed points. The rest belongs to
the chip's grid.

.. table:: Table 5. Drop budget and power, release 1.0.1

   ==========================  ==================  =====================
   Figure                      Value               Source
   ==========================  ==================  =====================
   drop limit                  3% (36 mV)          specification
   block's own drop, worst     0.052% (0.63 mV)    run 12 sign-off, ir
   left to the chip's grid     2.948% (35.37 mV)   run 12, from the above
   power, workload, typical    62.0 mW             run 12 sign-off, power
   ==========================  ==================  =====================

5 Clocks
========

SDC clock names equal their ports. ``clk`` and ``host_clk`` are
asynchronous, and no clock is generated inside the block. ``clk`` enters on
the west edge and ``host_clk`` on the east edge. Table 6 gives the insertion
delay of each clock to its registers, the middle of early and late arrival,
on the extracted wires of the run 12 layout (``make clock-report``,
``scripts/clock_report.tcl``). The sinks are the registers, and the SRAMs and
clock gates are left out.

.. table:: Table 6. Register clock arrival, release 1.0.1, run 12 layout (ns)

   ======  ============  =====  =====  =====  =====  ======
   Corner  Clock         Sinks  Mean   Min    Max    Spread
   ======  ============  =====  =====  =====  =====  ======
   slow    ``clk``       7957   1.617  1.545  1.668  0.123
   slow    ``host_clk``  99     0.596  0.590  0.608  0.017
   typ     ``clk``       7957   1.021  0.979  1.052  0.073
   typ     ``host_clk``  99     0.376  0.372  0.382  0.010
   fast    ``clk``       7957   0.683  0.660  0.704  0.043
   fast    ``host_clk``  99     0.245  0.241  0.248  0.008
   ======  ============  =====  =====  =====  =====  ======

The eight SRAM clock pins hang on an early branch of their own, so that the
read data of the macros reach the registers earlier in the cycle. The planned
advance on the mean arrival at the ``clk`` registers is 0.6 ns at the slow
corner. Table 7 gives the least and the most advance measured by the same
report.

.. table:: Table 7. SRAM clock advance on the mean register arrival, release 1.0.1, run 12 layout

   ======  ==========  ==========  =========  ==========
   Corner  Least (ns)  SRAM        Most (ns)  SRAM
   ======  ==========  ==========  =========  ==========
   slow    0.569       ``power1``  0.613      ``bank3``
   typ     0.349       ``power1``  0.376      ``bank3``
   fast    0.223       ``power1``  0.250      ``bank3``
   ======  ==========  ==========  =========  ==========

In release 2.0 the registers behind each of the 31 clock gates form a group
of their own in the clock tree (``doc/pna.rst``, Section 7), and the same
report gives the arrival of every group. On the layout of run 26 (commit
``8590780``, after the routed trim) it reads:

.. code-block:: text

   corner clock      sinks  mean (ns)   min (ns)   max (ns)  skew (ns)
   slow   clk         6685      1.763      1.707      1.827      0.120
   slow   host_clk      99      0.659      0.652      0.663      0.011
   typ    clk         6685      1.110      1.063      1.155      0.092
   typ    host_clk      99      0.414      0.410      0.417      0.006
   fast   clk         6685      0.747      0.708      0.784      0.076
   fast   host_clk      99      0.278      0.277      0.280      0.003

The SRAM clock advance of that layout is 0.652 (``bank0``) to 0.683 ns
(``power1``) at slow, 0.400 to 0.414 ns at typical and 0.268 to 0.285 ns at
fast.

Release 2.1 adds the 70 spare flops to the trees, 69 on ``clk`` and one on
``host_clk``, and routes the upper clock nets with double spacing (Section
12). On the layout of run 32 (commit ``71e6d70``) the report reads:

.. code-block:: text

   corner clock      sinks  mean (ns)   min (ns)   max (ns)  skew (ns)
   slow   clk         6754      1.793      1.725      1.848      0.123
   slow   host_clk     100      0.623      0.618      0.626      0.009
   typ    clk         6754      1.129      1.082      1.171      0.089
   typ    host_clk     100      0.391      0.389      0.395      0.006
   fast   clk         6754      0.757      0.719      0.799      0.080
   fast   host_clk     100      0.260      0.257      0.263      0.007

Its SRAM clock advance is 0.704 (``bank1``) to 0.737 ns (``power1``) at
slow.

6 Port Timing
=============

Every port budget is the time used outside the block, counted from the
clock's mean arrival at the block's registers (Table 6). The SDC sets this
reference through ``at_mean_arrival`` of the sign-off helper
``/opt/signoff/sdc.tcl``. The clocks of the two modes are given in Table 8.
Both modes take 5% early and late derates on cell and net delays.

.. table:: Table 8. Clocks

   ============  ==============  ===============  =====================  ====================
   Clock         ``func`` (ns)   ``shift`` (ns)   Setup uncertainty      Hold uncertainty
   ============  ==============  ===============  =====================  ====================
   ``clk``       6.666           40.0             0.22 ns                0.05 ns
   ``host_clk``  10.0            40.0             0.30 ns                0.05 ns
   ============  ==============  ===============  =====================  ====================

The input and output delays of each port are given in Table 9, as maximum
and minimum. In mode ``shift`` both ``scan_en`` and ``test_mode`` are held
at 1, and in mode ``func`` at 0.

.. table:: Table 9. Port budgets (ns)

   ============================================  ===  ============  ==========  ==========
   Ports                                         Dir  Clock         ``func``    ``shift``
   ============================================  ===  ============  ==========  ==========
   ``s_axis_*``                                  in   ``clk``       3.0, 0.0    12.0, 0.0
   ``trig_*``                                    out  ``clk``       3.4, 0.0    12.0, 0.0
   ``m_axis_tready``                             in   ``host_clk``  5.0, 0.0    12.0, 0.0
   ``m_axis_*`` outputs                          out  ``host_clk``  5.0, 0.0    12.0, 0.0
   ``scan_en``, ``test_mode``, ``scan_in[6:0]``  in   ``clk``       3.0, 0.0    12.0, 0.0
   ``scan_out[6:0]``                             out  ``clk``       3.4, 0.0    12.0, 0.0
   ``scan_in[7]``                                in   ``host_clk``  3.0, 0.0    12.0, 0.0
   ``scan_out[7]``                               out  ``host_clk``  3.4, 0.0    12.0, 0.0
   ============================================  ===  ============  ==========  ==========

``rst_n`` and ``host_rst_n`` have no input delay. Their paths are bounded to
6.5 ns without clock latency and have no hold check, in both modes. The
paths between ``clk`` and ``host_clk`` carry the same 6.5 ns bound and no
hold check, so the chip need not relate the two clocks. The bound lies under
the faster clock's period of 6.666 ns, which a two-stage synchronizer needs.

Every input is timed with an ``sg13g2_buf_2`` driver and every output with a
20 fF load. With ``PNA_NO_DRIVER`` set in the environment the drivers are
left out, as for the Liberty views. The fanout limit is 8.
The project's ``constraints/pna_func.sdc`` and ``constraints/pna_shift.sdc``
source ``constraints/pna_common.tcl`` by that relative path and the sign-off
helper ``/opt/signoff/sdc.tcl``, so they are read from the project's root.
The hand-off SDCs of the same names read no file (Section 11).

6.1 Budgets at 150 MHz
----------------------

Release 3.0 runs ``clk`` at 6.666 ns in place of 7.518 ns, with the same
uncertainty, derates and port delays, so every ``clk`` path loses 0.852 ns.
Table 8a restates the budgets of the path classes at the new clock. A port
budget is the period less the outside delay and the setup uncertainty. An
internal class keeps the structure of release 2.1, and its placement budget
is the time from the launching clock edge to D with ideal clocks, less an
allowance for the tree and the routed wires.

.. table:: Table 8a. Path class budgets at the slow corner

   ==========================  ==============  ==============  ===============================================
   Class                       7.518 ns        6.666 ns        Basis at 6.666 ns
   ==========================  ==============  ==============  ===============================================
   ``s_axis`` to first flop    4.30 ns         3.45 ns         6.666 - 3.0 input delay - 0.22
   Last flop to ``trig_*``     3.90 ns         3.05 ns         6.666 - 3.4 output delay - 0.22
   ``m_axis`` both ways        4.70 ns         4.70 ns         ``host_clk`` unchanged
   Crossings, reset release    7.5 ns          6.5 ns          ``set_max_delay`` under the faster period
   Tracker update              5.0 ns placed   5.5 ns placed   6.07 ns required at D, 0.57 ns kept for routing
   SRAM read to flop           1.5 ns          1.5 ns          from read data, SRAM clock advance kept
   Correlator tree             full rate       full rate       two adder levels a register
   Butterfly                   two cycles      two cycles      operand and result flops at the bank pins
   ==========================  ==============  ==============  ===============================================

The tracker loop is one cycle: the wrapped 16-bit error, whose sign needs the
carry into bit 15, the one-hot gain selectors, a carry-save stage and one
adder. The scan flop's setup and the uncertainty leave 6.07 ns from the
clock edge to D at the slow corner with ideal clocks. Release 2.1 kept 2.5 ns
of its period for the tree and the routed wires, which at 6.666 ns would
leave 3.6 ns. The allowance is instead set from the loss between placement
and the routed extraction at the new clock, 0.37 ns on the loop in run 39,
with 0.2 ns more, so the loop's placement budget is 5.5 ns. Run 39 placed
it at 5.30 ns.

7 Resets
========

``rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in each domain that they reach.
Table 10 gives what each clears and what follows its release
(``doc/interface.rst`` Section 7).

.. table:: Table 10. Resets

   ==============  ================  ===================================  ====================================
   Reset           Held low for      Clears                               After release
   ==============  ================  ===================================  ====================================
   ``rst_n``       at least 4        every register of ``clk``'s          beats at the first three rising
                   cycles of         domain, and the readout FIFO. An     edges of ``clk`` are ignored. The
                   ``clk`` and 4     open packet on ``m_axis`` is         source must send one sample beat
                   of ``host_clk``   closed with an aborted-packet word   before its first configuration
                                                                          packet. RUN is 0
   ``host_rst_n``  at least 4        every register of ``host_clk``'s     the first word sent is an
                   cycles of         domain, the offered word and the     aborted-packet word. The next
                   ``clk`` and 4     readout FIFO. A spectrum, record     spectrum header sets
                   of ``host_clk``   or status record being sent is       ``host_reset_seen``
                                     abandoned and not sent again
   both            as above          the whole block                      the first word is an aborted-packet
                                                                          word
   ==============  ================  ===================================  ====================================

The four cycles of each clock let each domain see the other's reset through
its synchronizer. After a release the readout FIFO's flush can run on for at
most 16 cycles of either clock, while ``m_axis_tvalid`` stays low or holds its
word. The twiddle and window tables are not reset (``doc/interface.rst``
Sections 4.3 and 4.4), so the host must load them after power-up.
In mode ``shift`` the synchronizers are bypassed, and both resets reach the
registers straight from their ports.

8 Scan
======

The block has full scan in eight chains. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``host_clk``, both at 25 MHz (40 ns), with ``scan_en`` and
``test_mode`` high. In this mode the clock gates are open through their test
enable and the SRAMs are disabled. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Table 11 gives the chain lengths of the run 12 layout
(``make check-floorplan``, ``scripts/check_floorplan.py``).

.. table:: Table 11. Scan chains, release 1.0.1, run 12 layout

   ======  ============  =====
   Chain   Clock         Flops
   ======  ============  =====
   0       ``clk``       1,136
   1       ``clk``       1,137
   2       ``clk``       1,137
   3       ``clk``       1,136
   4       ``clk``       1,137
   5       ``clk``       1,137
   6       ``clk``       1,137
   7       ``host_clk``  99
   total                 8,056
   ======  ============  =====

No link in the chains passes an odd number of inverters, so each chain shifts
its data out unchanged.

9 Kit Update
============

The kit update is written from the installed kit by ``eco/kit_update.py`` into
``build/kit/``, whose log ``build/kit/kit_update.log`` gives the changes. It
removes the four cells of Table 12 from the standard-cell Liberty of every
corner, which then holds 80 cells instead of 84. The SRAM Liberty is used as
installed.

.. table:: Table 12. Cells removed by the kit update

   ========================  ============
   Cell                      Kind
   ========================  ============
   ``sg13g2_dlygate4sd1_1``  delay cell
   ``sg13g2_dlygate4sd2_1``  delay cell
   ``sg13g2_dlygate4sd3_1``  delay cell
   ``sg13g2_buf_1``          buffer
   ========================  ============

Wire capacitance rises by the same ratio in each file that the flow reads, as
Table 13 shows. Resistance is unchanged everywhere.

.. table:: Table 13. Capacitance ratios of the kit update

   ==========================  ===================================  ===========  =======================
   File                        Values                               Metal1 to 5  TopMetal1 and TopMetal2
   ==========================  ===================================  ===========  =======================
   ``sg13g2_tech.lef``         CPERSQDIST, EDGECAPACITANCE          1.10         1.00
   ``IHP_rcx_patterns.rules``  coupling and fringe of the OVER,     1.10         1.00
                               UNDER, OVER-UNDER and DIAGUNDER
                               tables
   ``setRC.tcl``               layer, signal and clock wire         1.10         not given
                               capacitance
   ==========================  ===================================  ===========  =======================

Every step of release 2.0 reads the updated kit, from the first synthesis to
the hand-off, so its views are those of the updated kit alone. The
banned-cell check fails a placed or routed design that holds one of the cells
of Table 12.

10 Timing View Comparison
=========================

Every Liberty view is compared with the routed block at the view's corner
and mode each time the hand-off is written (``scripts/compare_views.py``,
which runs ``scripts/compare_views.tcl`` in sta). The view side is a wrapper,
written into the build folder at each run, that holds one instance of the
view's cell ``pna`` and reads the kit's Liberty of the corner. The block side
is the routed netlist ``final.v`` with the corner's SPEF from the hand-off
folder and the kit's cell and SRAM Liberty of the corner. Both sides read the
mode's SDC without the driving cells while the clocks are still ideal, and
then propagate the clocks. Every port budget is therefore counted from the
clock port, not from the mean register arrival, and both sides carry the same
budgets, output load, case analysis, uncertainty, derates, crossing bounds
and reset exceptions.

The derates are counted once on each side. The views hold the 5% derates in
their setup and hold arcs but not in their clock-to-output arcs (Section 2).
The SDC sets its derates on cell and net delays alone, which act on the
wrapper's delay arcs and leave its check arcs as written. No arc holds clock
uncertainty, and the SDC applies it on both sides. Before the views are
compared, ``make handoff-derates`` checks this behaviour of the view writer
on a netlist of one register between four buffers
(``tests/cases/view_derates.v``), written once plain, once with the derates
and once with the clock uncertainty (``scripts/view_derates.py``). In the
hand-off run of d7f5c8b the derates changed all 4 check tables and both
pulse width tables and none of the 8 delay and 4 clock tree tables, and the
uncertainty changed no table.

The ports are compared in the groups of Table 14. Setup is compared at slow,
hold at fast and both at typ for mode ``func``, and both at slow and fast for
mode ``shift``. For each group and check the worst slack is taken on either
side. A view fails when its slack exceeds the block's by more than the
tolerance, because the chip would then see more margin than the block has.
It also fails when a group has a path on one side alone, when a file is
missing or empty, or when a session fails or prints a line that is not
understood. ``make handoff`` stops on any failure.

.. table:: Table 14. Port groups of the comparison

   =================  =======================================================  =========
   Group              Ports                                                    Direction
   =================  =======================================================  =========
   ``ingress``        ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,   in
                      ``s_axis_tlast``
   ``markers``        ``trig_burst_start``, ``trig_burst_end``,                out
                      ``trig_holdover``
   ``readout_in``     ``m_axis_tready``                                        in
   ``readout_out``    ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,   out
                      ``m_axis_tuser``
   ``test_controls``  ``scan_en``, ``test_mode``                               in
   ``scan_in_clk``    ``scan_in[6:0]``                                         in
   ``scan_in_host``   ``scan_in[7]``                                           in
   ``scan_out_clk``   ``scan_out[6:0]``                                        out
   ``scan_out_host``  ``scan_out[7]``                                          out
   ``rst_n``          ``rst_n``                                                in
   ``host_rst_n``     ``host_rst_n``                                           in
   =================  =======================================================  =========

``scan_en`` and ``test_mode`` are held constant in both modes, so they have
no check on either side. The resets have no hold check.

The tolerance is 4 ps. No driving cell is set, so every input and clock port
has zero slew, which is the first index of every table of the view and needs
no interpolation. The derates and the uncertainty are counted once on each
side. What remains is given in Table 15: the interpolation of the
clock-to-output arcs in their load index, the difference between the timer
that writes the views and the one that compares them, and the rounding of the
written values. The interpolation bound of a table is the curvature through
the two index points around the port's load (20 fF plus the pin's own load)
and the next point, times half the product of the load's distances to the
two points around it. The timer difference is the largest difference in a
group's worst slack when the same block, SPEF and SDC are timed in both.
Every run prints both figures for each view, and a view whose two figures and
the rounding exceed the tolerance fails, because its derivation would then no
longer hold.

.. table:: Table 15. Error sources of the comparison, release 1.0.1, hand-off run of d7f5c8b

   ===========================================  ============  =================================
   Source                                       Largest (ps)  Where
   ===========================================  ============  =================================
   load interpolation of clock-to-output arcs   2.1           ``pna_typ.lib``, ECO design
   timer of the views against the comparison's  1.4           typ, mode ``func``, ECO design
   rounding of the written values               0.01          every view (5 decimals of a ns)
   slew at the ports                            0             every view
   derates and uncertainty                      0             every view
   sum                                          3.5
   ===========================================  ============  =================================

The sum is rounded up to the next whole picosecond. Table 16 gives the worst
slacks of both designs in ns, and their differences (view less block) in ps.
Groups without a check on either side are left out. The slacks are those of
budgets counted from the clock ports, not the block's sign-off slacks, so
some hold slacks are negative for that reason alone. Only the differences are
judged.

.. table:: Table 16. Views against the block, release 1.0.1, hand-off run of d7f5c8b

   ======================  =================  =====  ============  ============  ===========  =========  =========  ========
   View                    Group              Check  Frozen model  Frozen block  Frozen diff  ECO model  ECO block  ECO diff
   ======================  =================  =====  ============  ============  ===========  =========  =========  ========
   ``pna_slow.lib``        ``ingress``        setup        4.9400        4.9401         -0.1     4.9743     4.9743      +0.0
   ``pna_slow.lib``        ``markers``        setup        1.0881        1.0885         -0.4     0.9901     0.9904      -0.3
   ``pna_slow.lib``        ``readout_in``     setup        1.7544        1.7547         -0.3     1.6035     1.6039      -0.4
   ``pna_slow.lib``        ``readout_out``    setup        3.1899        3.1906         -0.7     3.1333     3.1339      -0.6
   ``pna_slow.lib``        ``scan_in_clk``    setup        4.6971        4.6973         -0.2     4.6780     4.6779      +0.1
   ``pna_slow.lib``        ``scan_in_host``   setup        6.0939        6.0929         +1.0     6.0494     6.0484      +1.0
   ``pna_slow.lib``        ``scan_out_clk``   setup        0.4842        0.4850         -0.8     0.3437     0.3446      -0.9
   ``pna_slow.lib``        ``scan_out_host``  setup        2.9668        2.9686         -1.8     2.7366     2.7386      -2.0
   ``pna_slow.lib``        ``rst_n``          setup        5.7805        5.7912        -10.7     5.7328     5.7435     -10.7
   ``pna_slow.lib``        ``host_rst_n``     setup        6.3335        6.3441        -10.6     6.3014     6.3122     -10.8
   ``pna_typ.lib``         ``ingress``        setup        4.7175        4.7184         -0.9     4.7379     4.7387      -0.8
   ``pna_typ.lib``         ``ingress``        hold        -0.7793       -0.7794         +0.1    -0.8042    -0.8042      +0.0
   ``pna_typ.lib``         ``markers``        setup        2.1574        2.1574         +0.0     2.0997     2.0997      +0.0
   ``pna_typ.lib``         ``markers``        hold         1.4128        1.4127         +0.1     1.4560     1.4558      +0.2
   ``pna_typ.lib``         ``readout_in``     setup        2.9332        2.9329         +0.3     2.8943     2.8940      +0.3
   ``pna_typ.lib``         ``readout_in``     hold        -0.0320       -0.0319         -0.1    -0.0364    -0.0363      -0.1
   ``pna_typ.lib``         ``readout_out``    setup        3.7698        3.7703         -0.5     3.7366     3.7371      -0.5
   ``pna_typ.lib``         ``readout_out``    hold         0.5461        0.5461         +0.0     0.5540     0.5540      +0.0
   ``pna_typ.lib``         ``scan_in_clk``    setup        4.6019        4.6007         +1.2     4.5864     4.5850      +1.4
   ``pna_typ.lib``         ``scan_in_clk``    hold        -0.7896       -0.7896         +0.0    -0.8171    -0.8169      -0.2
   ``pna_typ.lib``         ``scan_in_host``   setup        6.3752        6.3746         +0.6     6.3459     6.3453      +0.6
   ``pna_typ.lib``         ``scan_in_host``   hold         0.1164        0.1163         +0.1     0.1363     0.1361      +0.2
   ``pna_typ.lib``         ``scan_out_clk``   setup        1.8041        1.8042         -0.1     1.7209     1.7210      -0.1
   ``pna_typ.lib``         ``scan_out_clk``   hold         1.3033        1.3036         -0.3     1.3341     1.3343      -0.2
   ``pna_typ.lib``         ``scan_out_host``  setup        4.3450        4.3461         -1.1     4.2146     4.2159      -1.3
   ``pna_typ.lib``         ``scan_out_host``  hold         1.6596        1.6608         -1.2     1.7672     1.7684      -1.2
   ``pna_typ.lib``         ``rst_n``          setup        6.4561        6.4612         -5.1     6.4280     6.4331      -5.1
   ``pna_typ.lib``         ``host_rst_n``     setup        6.7957        6.8008         -5.1     6.7774     6.7826      -5.2
   ``pna_fast.lib``        ``ingress``        hold        -0.5437       -0.5435         -0.2    -0.5586    -0.5583      -0.3
   ``pna_fast.lib``        ``markers``        hold         0.9225        0.9226         -0.1     0.9490     0.9491      -0.1
   ``pna_fast.lib``        ``readout_in``     hold        -0.0510       -0.0511         +0.1    -0.0539    -0.0540      +0.1
   ``pna_fast.lib``        ``readout_out``    hold         0.3540        0.3542         -0.2     0.3588     0.3589      -0.1
   ``pna_fast.lib``        ``scan_in_clk``    hold        -0.5504       -0.5501         -0.3    -0.5665    -0.5663      -0.2
   ``pna_fast.lib``        ``scan_in_host``   hold         0.0281        0.0282         -0.1     0.0396     0.0397      -0.1
   ``pna_fast.lib``        ``scan_out_clk``   hold         0.8623        0.8624         -0.1     0.8800     0.8800      +0.0
   ``pna_fast.lib``        ``scan_out_host``  hold         1.0094        1.0099         -0.5     1.0720     1.0726      -0.6
   ``pna_shift_slow.lib``  ``ingress``        setup       28.4220       28.4221         -0.1    28.4563    28.4563      +0.0
   ``pna_shift_slow.lib``  ``ingress``        hold        -1.2016       -1.2018         +0.2    -1.2447    -1.2448      +0.1
   ``pna_shift_slow.lib``  ``markers``        setup       24.9702       24.9705         -0.3    24.8722    24.8725      -0.3
   ``pna_shift_slow.lib``  ``markers``        hold         2.3122        2.3116         +0.6     2.3876     2.3870      +0.6
   ``pna_shift_slow.lib``  ``readout_in``     setup       24.7544       24.7547         -0.3    24.6035    24.6039      -0.4
   ``pna_shift_slow.lib``  ``readout_in``     hold        -0.0053       -0.0050         -0.3    -0.0115    -0.0112      -0.3
   ``pna_shift_slow.lib``  ``readout_out``    setup       26.1899       26.1906         -0.7    26.1333    26.1339      -0.6
   ``pna_shift_slow.lib``  ``readout_out``    hold         0.8882        0.8879         +0.3     0.9010     0.9009      +0.1
   ``pna_shift_slow.lib``  ``scan_in_clk``    setup       28.1791       28.1793         -0.2    28.1600    28.1599      +0.1
   ``pna_shift_slow.lib``  ``scan_in_clk``    hold        -1.2212       -1.2213         +0.1    -1.2673    -1.2673      +0.0
   ``pna_shift_slow.lib``  ``scan_in_host``   setup       27.0939       27.0929         +1.0    27.0494    27.0484      +1.0
   ``pna_shift_slow.lib``  ``scan_in_host``   hold         0.2979        0.2979         +0.0     0.3333     0.3335      -0.2
   ``pna_shift_slow.lib``  ``scan_out_clk``   setup       24.3662       24.3670         -0.8    24.2257    24.2265      -0.8
   ``pna_shift_slow.lib``  ``scan_out_clk``   hold         2.1013        2.1017         -0.4     2.1524     2.1527      -0.3
   ``pna_shift_slow.lib``  ``scan_out_host``  setup       24.3667       24.3685         -1.8    24.1364    24.1385      -2.1
   ``pna_shift_slow.lib``  ``scan_out_host``  hold         2.8766        2.8768         -0.2     3.0720     3.0723      -0.3
   ``pna_shift_slow.lib``  ``rst_n``          setup        3.8483        3.8636        -15.3     3.7742     3.7898     -15.6
   ``pna_shift_slow.lib``  ``host_rst_n``     setup        4.4013        4.4165        -15.2     4.3429     4.3585     -15.6
   ``pna_shift_fast.lib``  ``ingress``        setup       28.0665       28.0675         -1.0    28.0787    28.0796      -0.9
   ``pna_shift_fast.lib``  ``ingress``        hold        -0.5437       -0.5435         -0.2    -0.5586    -0.5583      -0.3
   ``pna_shift_fast.lib``  ``markers``        setup       26.6292       26.6299         -0.7    26.5964    26.5971      -0.7
   ``pna_shift_fast.lib``  ``markers``        hold         0.9225        0.9226         -0.1     0.9490     0.9491      -0.1
   ``pna_shift_fast.lib``  ``readout_in``     setup       26.5834       26.5834         +0.0    26.5619    26.5619      +0.0
   ``pna_shift_fast.lib``  ``readout_in``     hold        -0.0510       -0.0511         +0.1    -0.0539    -0.0540      +0.1
   ``pna_shift_fast.lib``  ``readout_out``    setup       27.0950       27.0956         -0.6    27.0767    27.0773      -0.6
   ``pna_shift_fast.lib``  ``readout_out``    hold         0.3540        0.3542         -0.2     0.3588     0.3589      -0.1
   ``pna_shift_fast.lib``  ``scan_in_clk``    setup       28.0361       28.0367         -0.6    28.0291    28.0297      -0.6
   ``pna_shift_fast.lib``  ``scan_in_clk``    hold        -0.5504       -0.5501         -0.3    -0.5665    -0.5663      -0.2
   ``pna_shift_fast.lib``  ``scan_in_host``   setup       27.5239       27.5244         -0.5    27.5079    27.5084      -0.5
   ``pna_shift_fast.lib``  ``scan_in_host``   hold         0.0281        0.0282         -0.1     0.0396     0.0397      -0.1
   ``pna_shift_fast.lib``  ``scan_out_clk``   setup       26.4195       26.4199         -0.4    26.3704    26.3710      -0.6
   ``pna_shift_fast.lib``  ``scan_out_clk``   hold         0.8623        0.8624         -0.1     0.8800     0.8800      +0.0
   ``pna_shift_fast.lib``  ``scan_out_host``  setup       26.5019       26.5030         -1.1    26.4331    26.4345      -1.4
   ``pna_shift_fast.lib``  ``scan_out_host``  hold         1.0094        1.0100         -0.6     1.0720     1.0727      -0.7
   ``pna_shift_fast.lib``  ``rst_n``          setup        6.0250        6.0281         -3.1     6.0011     6.0043      -3.2
   ``pna_shift_fast.lib``  ``host_rst_n``     setup        6.2518        6.2552         -3.4     6.2337     6.2370      -3.3
   ======================  =================  =====  ============  ============  ===========  =========  =========  ========

Outside the reset pins the views differ from the block by -2.1 to +1.4 ps,
within the tolerance. Run 16, the hand-off of release 1.0.1 at ``1881210``,
gave the same figures to the last digit (``runs/run16_handoff.txt``).
The reset pins are the exception by design. The view writer subtracts the
capture clock's insertion delay from every setup arc, but the SDC bounds the
reset paths with ``set_max_delay 7.5 -ignore_clock_latency``, under which the
insertion delay gives no credit. Written so, the views were 0.28 to 1.58 ns
optimistic on ``rst_n`` and ``host_rst_n``: 0.43 ns at slow in mode ``func``,
where the worst reset path ends at the host FIFO's reset synchronizer on
``host_clk``, and 1.53 ns in mode ``shift``, where the synchronizers are
bypassed and the paths end at registers of ``clk``. Each view session
therefore also writes the view with ideal clocks, and
``scripts/reset_arcs.py`` moves the two reset pins from it into the view,
with their tables, after checking that no moved arc is smaller than the arc
it replaces. The reset arcs then read 3 to 16 ps pessimistic against the
block, because with ideal clocks the capture registers see no clock slew.
Under the bound without clock latency the chip therefore reads the resets as
the block does. A chip that times them as ordinary setup paths, with
latency, reads them pessimistic by the insertion delay.

In mode ``func`` the reset bound also ends at the input of each reset
synchronizer's test bypass, where case analysis on ``test_mode`` stops the
path. That pin checks nothing and a view has no arc to it, but sta reports
it as an endpoint, and on pna2 it was the worst: the comparison read the
views 46 to 67 ps optimistic there while the layout tool did not. The
comparison therefore leaves out a path with no capture clock that ends
inside the block. On the hand-off of release 2.0 (run 25, commit
``5a573e7``, layout of run 23) every view lies within the tolerance, 72
checks in 5 views, and the reset arcs read 3 to 13 ps pessimistic. The
hand-off of the released layout (run 28, commit ``c614a72``, layout of run
26) gives the same: 72 checks within 4 ps, reset arcs 3 to 13 ps
pessimistic, and the SDCs within 1 ps inside the block and 5 ps at the
ports.

The slow view of release 1.0 was timed on the nominal extraction.
``make handoff-negative`` writes such a view again and requires the
comparison with the block on ``pna_slow.spef`` to fail, as it does in
Table 17. The view is up to 265 ps optimistic, at ``scan_out[7]``, because
it lacks the 12% of extra wire capacitance. It is 75 ps pessimistic at
``ingress``, where the missing capacitance shortens the capture clock's
insertion delay more than the data path. The same
target requires the comparison to fail on an empty SPEF and on a tolerance of
1 ps, which lies below the bounds of ``pna_typ.lib``, and the move of the
reset pins to fail when the view with ideal clocks and the view are swapped.
The tolerance of this bad input was 2 ps until release 2.0. On the release
2.1 layout the typical view's interpolation bound (1.1 ps) and timer
difference (0.8 ps) add up to less than 2 ps, so 2 ps no longer lies below
them.
Table 17 keeps the view's own reset arcs, as release 1.0 had them.

.. table:: Table 17. Slow view on the nominal extraction against the block, release 1.0.1, handoff-negative run of d7f5c8b

   =================  =====  ======  ======  =========
   Group              Check   Model   Block  Diff (ps)
   =================  =====  ======  ======  =========
   ``ingress``        setup  4.8651  4.9401      -75.0
   ``markers``        setup  1.2328  1.0885     +144.3
   ``readout_in``     setup  1.8405  1.7547      +85.8
   ``readout_out``    setup  3.2711  3.1906      +80.5
   ``scan_in_clk``    setup  4.6898  4.6973       -7.5
   ``scan_in_host``   setup  6.1301  6.0929      +37.2
   ``scan_out_clk``   setup  0.6805  0.4850     +195.5
   ``scan_out_host``  setup  3.2339  2.9686     +265.3
   ``rst_n``          setup  6.2543  5.7912     +463.1
   ``host_rst_n``     setup  6.7732  6.3441     +429.1
   =================  =====  ======  ======  =========

11 Hand-off SDC
===============

The hand-off folder holds one SDC of each mode, ``pna_func.sdc`` and
``pna_shift.sdc``, which a plain timing session reads with ``pna.v``, a
corner SPEF and the kit's Liberty alone. ``flow/handoff_sdc.tcl`` reads the
routed database with the three corner SPEFs of the hand-off, reads the
mode's own constraints as sign-off does, after the clock tree and with
propagated clocks, and writes them with ``write_sdc``. The file therefore
holds the clocks, uncertainty, derates, case analysis, crossing bounds,
reset exceptions, port budgets, driving cells, loads and limits as that
session resolved them, and no ``source`` line. Each port budget refers to
the register clock pin that the sign-off helper chose as nearest the mean
clock arrival, here with all three corners loaded at once, so one pin
serves every corner. The library name of ``set_driving_cell`` is taken off,
because it names the slow corner's cells, and each corner's session finds
``sg13g2_buf_2`` in its own Liberty.

When the chip times the block flat it keeps the clock uncertainty and
derates unless it sets its own, the case analysis of the mode, the bounds
of 7.5 ns without clock latency and without hold check between ``clk`` and
``host_clk``, and the same bound on ``rst_n`` and ``host_rst_n``. It
replaces the port budgets, the driving cells and the output loads by its
own paths to and from the block's ports.

``make handoff`` checks each SDC with ``scripts/check_handoff_sdc.py`` at
every corner of each mode that sign-off judges. A fresh openroad session
reads the technology and cell LEFs, the kit's Liberty of the corner,
``pna.v``, the hand-off SDC and the corner SPEF. A second session reads the
same netlist and SPEF with the project's own constraints, as sign-off
does. The check fails on any warning or error in either log, on any file
read from within the hand-off SDC, on a missing clock or a period other than
the specification's, on a different number of constrained endpoints, or
when the constraints that the two sessions write back differ other than in
the reference pins. It then compares the worst setup and hold slack of each
clock, apart for paths inside the block, from its inputs and to its
outputs. Paths inside the block must agree within 1 ps, the rounding of
the written values. Paths at the ports must agree within 5 ps, because the
own session, with one corner loaded, refers the budgets to the register
nearest the mean arrival at that corner, and the hand-off SDC to one
register for all three, so the two differ by the distance between those
registers' arrivals. The largest such distance measured is 2.3 ps.
``make handoff-negative`` gives the check the project's own
``pna_func.sdc`` as the hand-off SDC and requires it to fail on its first
``source`` line. Table 18 gives the worst slacks of both designs in ns and
the largest differences in ps.

.. table:: Table 18. Hand-off SDC against the own constraints, release 1.0.1, hand-off run of d7f5c8b

   =====  ======  ======  ===========  ===========  ==========  ==========  ==========  ===========
   Mode   Corner  Design  Setup, own   Setup, SDC   Hold, own   Hold, SDC   Ports (ps)  Inside (ps)
   =====  ======  ======  ===========  ===========  ==========  ==========  ==========  ===========
   func   slow    frozen        0.567        0.567       0.232       0.232         0.7          0.0
   func   typ     frozen        2.593        2.593       0.133       0.133         2.3          0.0
   func   fast    frozen        3.261        3.263       0.067       0.067         1.6          0.0
   shift  slow    frozen        3.732        3.732       0.263       0.263         0.7          0.0
   shift  typ     frozen        5.175        5.175       0.170       0.170         2.3          0.0
   shift  fast    frozen        5.987        5.987       0.096       0.096         1.6          0.0
   func   slow    eco           0.361        0.361       0.244       0.244         0.6          0.0
   func   typ     eco           2.546        2.546       0.154       0.154         0.3          0.0
   func   fast    eco           3.228        3.226       0.078       0.078         2.1          0.0
   shift  slow    eco           3.651        3.651       0.244       0.244         0.6          0.0
   shift  typ     eco           5.127        5.127       0.160       0.160         0.3          0.0
   shift  fast    eco           5.960        5.960       0.091       0.091         2.1          0.0
   =====  ======  ======  ===========  ===========  ==========  ==========  ==========  ===========

The own constraints give the slacks of sign-off (Section 6). No message was
printed by any session, and the constraints as read were the same in both.
Run 16 at ``1881210`` gave the same slacks.

12 Clock Nets
=============

No crosstalk analysis is made on the block, and release 2.0 routed its clock
trees on the default rule. Release 2.1 gives the upper nets of the trees a
rule of double spacing where global routing has room.

A clock net lies above the leaves when it is reached from ``clk`` or
``host_clk`` through buffers, inverters and clock gates and none of its loads
is a register or SRAM clock pin. The rule ``clock_double_spacing`` of
``flow/clock_ndr.tcl`` keeps the default width and doubles the minimum
spacing on Metal2 to Metal5, from 0.21 to 0.42 um. The route stage gives it
to every net above the leaves except those that drive leaf buffers, ahead of
its global route. Those nets stay on the default rule because the trim stage
hangs registers on them when it removes a leaf buffer and routes them again.
With the rule on them as well, the trim of a trial layout of run 31 ended at
a spread of 0.154 ns, over the bound. A trial global route follows, the rule is taken off
each net whose route crosses a gcell used beyond its adjusted capacity, and
the trial is repeated, five times at most, until no net loses it. On the
release 2.1 layout, 713 of the 3,086 nets above the leaves took the rule,
2,373 drive leaf buffers, and after the third trial 702 kept it.
``PNA_CLOCK_NDR=0`` leaves every clock net on the default rule.

Run 33, ``make clock-ndr-compare LAYOUT_THREADS=6``, routes, trims and
finishes both layouts from one copy of the clock-stage database of release
2.1 (``build/pna2/clock.odb`` of commit ``71e6d70``), on three threads each, and
prints the figures of ``scripts/clock_ndr_compare.py``. Table 19 gives them,
with the report in each layout's folder that gives each figure. The overflow
is counted in tracks above the adjusted capacity of the route stage's layer
adjustments, and in both layouts no gcell edge is short of real tracks. The
wire capacitance is read from the extraction of the routed layout before the
trim (``trim_0.spef``), where both layouts have the same netlist, and from
the final one.

.. table:: Table 19. Clock nets without and with the rule, run 33

   ===========================================  =========  =========  =====================================
   Figure                                       Without    With       Source
   ===========================================  =========  =========  =====================================
   Nets with the rule                           0          702        ``final.def``
   Overflow, first global route (tracks)        3          9          ``logs/route.log``
   Overflow, last global route (tracks)         3          4          ``reports/congestion.rpt``
   Overflowing gcells, all                      3          4          ``reports/congestion.rpt``
   Overflowing gcells with a clock net          2          4          ``reports/congestion.rpt``
   Overflowing gcells with a ruled net          0          1          ``reports/congestion.rpt``
   DRC violations, detailed route               0          0          ``reports/route_drc.rpt``
   clk leaf spread before the trim, slow (ns)   0.206      0.191      ``logs/trim.log``
   clk register spread, slow (ns)               0.120      0.123      ``scripts/clock_report.tcl``
   clk register spread, typ (ns)                0.087      0.089      ``scripts/clock_report.tcl``
   clk register spread, fast (ns)               0.074      0.080      ``scripts/clock_report.tcl``
   Capacitance above the leaves, routed (pF)    21.867     21.227     ``trim_0.spef``
   of which coupling, routed (pF)               6.366      5.254      ``trim_0.spef``
   Capacitance of all clock nets, routed (pF)   32.864     32.239     ``trim_0.spef``
   Capacitance above the leaves, final (pF)     21.520     20.761     ``final.spef``
   of which coupling, final (pF)                6.280      5.126      ``final.spef``
   Capacitance of all clock nets, final (pF)    32.573     31.875     ``final.spef``
   Setup WNS, slow, route stage (ns)            +0.232     +0.230     ``reports/global_repair_timing.rpt``
   Hold WNS, slow, route stage (ns)             +0.233     +0.230     ``reports/global_repair_timing.rpt``
   Setup WNS, fast, route stage (ns)            +3.169     +3.212     ``reports/global_repair_timing.rpt``
   Hold WNS, fast, route stage (ns)             +0.100     +0.101     ``reports/global_repair_timing.rpt``
   Setup WNS, slow, final (ns)                  +0.362     +0.228     ``reports/final_timing.rpt``
   Hold WNS, slow, final (ns)                   +0.212     +0.244     ``reports/final_timing.rpt``
   Setup WNS, fast, final (ns)                  +3.146     +3.154     ``reports/final_timing.rpt``
   Hold WNS, fast, final (ns)                   +0.077     +0.072     ``reports/final_timing.rpt``
   ===========================================  =========  =========  =====================================

The layout with the rule is the release layout. The rule takes 1.15 pF
(18%) of coupling off the nets above the leaves, where a neighbour's
coupling would move every register behind them at once, and routes with no
DRC violation. One overflowing gcell of the final global route carries a
ruled net, by one track, with free tracks left on the edge. The trim brings
both layouts to about the same spread, 0.123 ns with the rule against 0.120
without. The cost is setup slack at slow on the flow's extraction, +0.228 ns
against +0.362 ns, after the trim removed leaf buffers in both. The rule is
kept, because the slack stays positive with margin and the spread within its
bound, while the coupling it removes is the part of the tree that no check
here reads.

13 Decoupling
=============

The rows of the block are filled with the kit's decap cells wherever four
sites or more are free, and with its plain fill cells in the narrower gaps
(``flow/route.tcl``, and ``flow/trim.tcl`` when it fills again). Release 2.0
placed plain fill alone, so its only decoupling capacitance was that of its
wells, its cells and the eight SRAMs. In the release 2.1 layout of run 32 the decap
cells are 45,424 ``sg13g2_decap_8`` and 11,467 ``sg13g2_decap_4``.

The kit has the two decap cells of Table 20, each one NMOS and one PMOS gate of
1 um length tied across the supplies (the kit's SPICE netlist). Neither the
Liberty nor the LEF gives their capacitance. The Liberty marks them as decap
cells and ``dont_use``.

.. table:: Table 20. Decap cells of the kit

   ==================  ==========  ===============  ==================
   Cell                Width (um)  Gate area (um2)  Leakage, typ (pW)
   ==================  ==========  ===============  ==================
   ``sg13g2_decap_4``  1.92        1.42             395.6
   ``sg13g2_decap_8``  3.36        2.84             791.2
   ==================  ==========  ===============  ==================

Release 2.0 left them out because they were taken to break rule M1.b
(Metal1 space, 0.18 um) of the kit's deck. ``make decap-drc`` runs that deck through
its ``run_drc.py`` on rows laid as the placer lays them, N and FS in turn with
shared rails, from the kit's own cell layouts (``scripts/decap_row.py``). The
decap rows hold both decap cells abutting each other in every orientation,
each of the 50 standard-cell masters of the run 26 layout in N, FN, FS and S
with a decap cell on either side in both orientations of its row, and each
decap cell alone. The fill rows hold the same with the four fill cells, and
no cell alone, since a lone ``sg13g2_fill_1`` breaks pSD.k of the extra rules.
They are the control and must be clean. Each run counts the markers by rule
and by the placed cells that a marker touches (``scripts/decap_drc.py``), and
fails when the deck does not run or leaves no report holding M1.b.
``make decap-drc-negative`` requires a fill row with Metal1 0.10 um from its
rail to fail as a control on M1.b.

``make decap-drc-routed`` replaces the fill of the routed database of run 26
(``route.odb``) by decap after detailed routing, with fill cells only in gaps
narrower than ``sg13g2_decap_4`` (``scripts/decap_fill.tcl``). The layout is
merged to GDS as ``make gds`` merges it. The deck then runs on the window
x = 450 to 600 um, y = 300 to 450 um, the densest in Metal1 wiring, and its
Metal1 table on the whole block. The routed layout with its own fill is the
control. In the window run every cell that reaches into the window is kept
whole and the wires run 2 um past it, and only markers inside the window are
counted. The deck runs as sign-off runs it on a block of this size, without
density and, unless stated, without the extra rules. The runs and their
results are given in Table 21.

.. table:: Table 21. The kit's DRC on decap cells

   ===============================  ==============  ===========  =======  ========
   Layout                           Rules           Cells        Markers  Time (s)
   ===============================  ==============  ===========  =======  ========
   decap rows                       main            2,472        0        44
   fill rows, control               main            5,056        0        53
   decap rows                       main and extra  2,472        0        103
   fill rows, control               main and extra  5,056        0        146
   routed with decap, window        main            3,174        0        52
   routed with fill, window         main            2,461        0        45
   routed with decap, whole block   Metal1 table    169,910      0        244
   routed with fill, whole block    Metal1 table    132,117      0        172
   ===============================  ==============  ===========  =======  ========

Cells are the placed cells, fill and decap included. Each run ends on
one verdict line, as in this excerpt of ``make decap-drc`` and
``make decap-drc-routed``:

.. code-block:: text

   decap_drc: decap row, main rules: clean, 590 rules of the main rules on 2472 placed cells, 44 s
   decap_drc: decap row, main and extra rules: clean, 862 rules of the main and extra rules on 2472 placed cells, 103 s
   decap_drc: routed decap, window, main rules: clean, 590 rules of the main rules on 3174 placed cells in window 450 300 600 450, 52 s
   decap_drc: routed decap, block, table metal1: clean, 6 rules of the table metal1 on 169910 placed cells, 244 s

The deck passes the decap cells in every case run: alone, abutting each
other, beside every master of the block in every orientation, and in the
routed block when they replace its fill after detailed routing. No run gave
a marker of M1.b or of any other rule. Markers outside the window, where the
window cuts wires and leaves pins without their cells, were the same in
number and rule with decap and with fill.

The flow therefore places them as the fill they can replace, ahead of
detailed routing, so that the router sees them. The 56,891 decap cells of
the run 32 layout cover 660,144 um2 and hold 145,287 um2 of gate, for a
leakage of 40.5 uW at the typical corner, which the fill did not draw. The
kit gives no capacitance for them, so the decoupling they add is not
quantified here, and the block's own drop analysis (Section 4) is static
and takes no credit for it. Sign-off's DRC of the whole layout checks them
with every other cell.

14 Spare Cells and Metal-Only Changes
=====================================

The block carries 70 spare clusters, so that a change of function or a
timing repair found after the base layers are made can be done in metal and
via layers alone. ``flow/spares.tcl`` lays them on a grid of 10 by 7 over the
rows after the first global placement, each at the nearest place clear of
the SRAMs, their halos and the placement blockages, so that every standard
cell has a cluster within 150 um. Each cluster holds the cells of Table 22 in
two abutting rows and keeps its place through every later stage.

.. table:: Table 22. Cells of a spare cluster

   =====================  ======  ==========================================
   Cell                   Count   Connections as built
   =====================  ======  ==========================================
   ``sg13g2_inv_2``       2       input on the cluster's tielo, output open
   ``sg13g2_nand2_2``     2       inputs on the tielo, output open
   ``sg13g2_nor2_2``      2       inputs on the tielo, output open
   ``sg13g2_mux2_2``      1       inputs on the tielo, output open
   ``sg13g2_a21oi_2``     1       inputs on the tielo, output open
   ``sg13g2_o21ai_1``     1       inputs on the tielo, output open
   ``sg13g2_xor2_1``      1       inputs on the tielo, output open
   ``sg13g2_buf_4``       1       input on the tielo, output open
   ``sg13g2_sdfbbp_1``    1       D on the tielo, SET_B and RESET_B on the
                                  tiehi, scan enable on ``scan_en``, in a
                                  scan chain of its clock, clock on an
                                  ungated leaf of ``clk`` or ``host_clk``
   ``sg13g2_tielo``       1       net ``spare_N_low``
   ``sg13g2_tiehi``       1       net ``spare_N_high``
   =====================  ======  ==========================================

The gates and ties are kept from every repair by a do-not-touch. The flop is
a working scan flop: it takes the clock of its nearest register before the
tree is built, and the cluster nearest the ``host_clk`` registers takes
``host_clk``, so the tree balances the spare flops with the free registers
and no spare flop sits behind a clock gate or on the SRAM branch. A change
that needs a load enable on a spare flop builds it with the cluster's
``mux2_2``, and uses the flop on the clock and in the chain it was built with.

``pna_spares.txt`` of the hand-off gives each cluster's box, the clock net of
its flop, and the master, place and orientation of each cell, as
``scripts/spare_map.py`` reads them from the routed DEF. The eight pairs of
tie cells of the metal revision (``u_metal_rev.u_bit0_high`` and
``u_bit0_low`` to ``u_bit7_high`` and ``u_bit7_low``) stand side by side beside
the cell that reads each bit. A metal-only change adds one to the metal
revision in bits [7:0] of status word 0 by moving bit nets to the other cell
of their pairs.

14.1 Patch Format
-----------------

A metal-only change is a patch read by ``flow/metal_eco.tcl``: one change a
line, in the order given, with names as the routed DEF writes them and ``#``
starting a comment. Table 23 gives the three kinds of line.

.. table:: Table 23. Lines of a patch

   ====================================  ===================================================
   Line                                  Meaning
   ====================================  ===================================================
   ``net NAME``                          makes a new net, which must not exist
   ``disconnect INST PIN NET``           breaks the pin off the net, which must be the one
                                         the pin is on
   ``connect INST PIN NET``              joins a free pin to an existing net
   ====================================  ===================================================

The stage refuses a patch that names an unknown instance, pin or net, joins
an output of a design cell whose outputs were all open, or leaves an input
open. No instance is added, removed, moved, resized or turned. The patch is
written from the synthesis of the changed RTL, cone by cone: each register
keeps its name, so the cones of the changed registers are compared between
the two netlists and rebuilt from spare cells near them. For a change of
reset values and revision bits, as in the trial, ``eco/trial/netlist_patch.py``
writes it from the routed DEF and both syntheses (``make metal-patch``).
A change to a test or a case goes into the trial's ``tests.patch`` with the
RTL, and the stage's make target runs the bench, ``bench_smoke`` and the
register unit bench in the patched copy.

14.2 Running the Stage
----------------------

The stage starts from the routed database of the release, ``pna.odb`` of the
hand-off (``build/pna3/final.odb``). It applies the patch, takes the wires off
the nets that the patch touched, and routes those nets on Metal1 to Metal5
with every other net held under a do-not-touch, then extracts and writes
DEF, netlist, SPEF and GDS under ``build/pna3_metal``. A spare whose pins a
neighbouring wire covers can make the router move that wire, so
``scripts/metal_eco_compare.py`` compares the new DEF with the released one
and fails when a net outside the patch was rerouted; another cluster is then
taken. The change has its own sign-off configuration, which takes the
synthesis of the patched RTL as its reference and freezes the base layers,
pins, pin order and outline of the released layout, and runs the project's
clock, hold-buffer, banned-cell, revision, reset and scan checks on the new
layout (``make metal-signoff``).

15 Coupling Bound
=================

``make coupling-bound`` times the routed block on the flow's extraction with
every coupling capacitance grounded at 0, 1 and 2 times its value, one
session each, and joins the slacks of every endpoint. Setup at the slow
corner takes the launch clock and the data at 2 and the capture clock at 0,
and hold at the fast corner the reverse. The common part of the two clock
paths is counted at both factors at once, which is the pessimistic reading.
The bound takes no timing windows, so every aggressor is taken to switch
against every victim. It shows where crosstalk could matter and is not a
sign-off figure. ``make coupling-bound-negative`` doubles the coupling of one
net on the worst path in a copy of the extraction and requires the bound to
name it and to lose about twice what nominal timing loses.

On the first layout at 6.666 ns (run 39) the setup bound was -1.508 ns with
236 failing endpoints. Most of them started at a few registers and gates
whose weak drivers ran long nets beside the SRAM rows, with slews of 0.6 to
1.3 ns at slow, where coupling is a large share of the load. The route stage
now repairs to a slew of 0.5 ns of its own before routing (the SDC is
unchanged), which buffered 1,242 nets and sized up 318 cells for about
5,200 um2. Table 24 gives the bound before and after that change.

.. table:: Table 24. Worst slack by class, nominal and under the bound (ns)

   ===================  ==========  ==========  ==========  ==========  ==========  ==========
   Class                Setup, 39   Bound, 39   Setup, 41   Bound, 41   Hold, 41    Bound, 41
   ===================  ==========  ==========  ==========  ==========  ==========  ==========
   Whole block          +0.348      -1.508      +0.244      -0.446      +0.060      -0.036
   Tracker loop         +0.407      -0.431      +0.304      -0.446      +0.288      +0.184
   SRAM read            +0.965      +0.656      +0.972      +0.710      +1.476      +1.391
   Correlator tree      +0.541      +0.005      +0.408      -0.097      +0.131      +0.051
   Butterfly            +0.348      -0.514      +0.353      -0.249      +0.341      +0.211
   ``s_axis`` inputs    +2.363      +2.056      +2.365      +2.089      +0.129      +0.031
   ``trig_*`` outputs   +1.521      +0.769      +1.905      +1.517      +0.153      -0.004
   ``m_axis`` ports     +0.825      +0.256      +0.694      +0.191      +0.147      +0.129
   ===================  ==========  ==========  ==========  ==========  ==========  ==========

Nominal figures are the flow's extraction at slow for setup and at fast for
hold. The mean insertion delay of ``clk`` moves by -0.101 and +0.096 ns at
slow and by -0.039 and +0.041 ns at fast between factors 0, 1 and 2.

The report counts the failing endpoints of each check by class from one
list. An endpoint counts in every class whose own worst path to it fails,
and in "other" when its worst path lies in no class, so the classes
overlap: the tracker loop lies within the tracker update. On the released
layout of release 3.0 the bound fails 107 distinct setup endpoints, which
Table 24a splits by class. The worst of them, -0.446 ns, lies in the
tracker loop from ``u_tracker.p[16]`` and ``p[17]`` into ``f`` and ``p``,
but most failing endpoints lie outside the loop, in the CORDIC, the burst
estimator, the decimator and the FFT. Earlier text that put all 107 in the
tracker loop was wrong. The 30 hold endpoints fail by 36 ps at most.

.. table:: Table 24a. Failing endpoints by class under the bound, release 3.0 layout (mode func)

   ===================  =====  =====================  ====
   Class                Setup  Also in another class  Hold
   ===================  =====  =====================  ====
   Tracker loop         31     31                     0
   Tracker update       39     31                     0
   Correlator tree      4      0                      0
   Butterfly            8      0                      0
   ``trig_*`` outputs   0      0                      1
   SRAM inputs          0      0                      15
   Scan-data pins       0      0                      12
   Other                56     0                      2
   Sum                  138                           30
   Distinct endpoints   107                           30
   ===================  =====  =====================  ====


16 Floorplan of Release 4.0
===========================

Release 4.0 (level ``pna4``) holds release 3.0's block in a die of at most
1,857,500 um2 at 3:2. On the site and row grid that is a die of
1,669.20 x 1,112.80 um (1,857,486 um2) and a core of 1,638.24 x 1,081.08 um
(3,413 sites by 286 rows, 1,771,068 um2). The synthesized cells with scan
flops (735,645 um2) and the SRAMs (417,269 um2) fill 65.10% of it. The SRAMs
and their 5 um halos take about 26% of the core, so the routed cells fill
about two thirds of the rest, twelve points more than in release 3.0.

16.1 Arrangement
----------------

The arrangement follows the data flow from west to east. Samples enter on
the west edge, where the front end (ingress, correlator, burst estimator,
CORDIC, unwrap, tracker and divider) takes the west zone at full height.
The decimator and the window multiply lie east of it, under the window
table. The FFT works in a band between two SRAM rows whose pins face it,
and the power accumulator drains its two buffers east to the readout on the
east edge. Table 25 gives the rows.

.. table:: Table 25. SRAM rows of release 4.0 (um from the core's lower-left corner)

   =====  =============================================  ======  ==================  =========================  ===============
   Row    SRAMs, west to east                            Orient  Bottom              Length                     West of the row
   =====  =============================================  ======  ==================  =========================  ===============
   upper  ``window``, ``bank0``, ``twiddle``, ``bank1``  R0      960.12, at the top  1,516.72, gaps of 10       121.52
   lower  ``bank2``, ``bank3``                           MX      650.16              893.28, one channel of 60  744.96
   power  ``power0``, ``power1``                         MX      0                   1,202.96, gap of 10        435.28
   =====  =============================================  ======  ==================  =========================  ===============

Every row is flush with the core's east edge. The upper and power rows lie
along the core's top and bottom edges, so no signal crosses them, and their
macros stand 10 um apart, which their halos close to cells. Only the lower
row stands inside the core. Its two banks face the upper row's three, so
that a butterfly reads two banks and writes two across the FFT band without
crossing a row, and the band's west end stays open to the decimator and the
window table. The window table goes to the upper row's west end, which
leaves the lower row two SRAMs long and its west 745 um open for the
north-south traffic of the rest of the block.

The FFT band is 181 um high between the halos and 893 um long over the
lower row. It holds about 157,000 um2 of free rows, a little less than the
FFT and window multiply need once repaired at two thirds' density, so that
the placer fills it with the FFT and not with other logic whose nets would
cross the lower row. The rest of the FFT spreads west under ``bank0``.

16.2 Lower Row's Channel
------------------------

The nets that cross the lower row are those between the FFT band and the
middle band below it. Table 26 counts them from the unit ports. The
decimator's 53 nets into the FFT arrive from the west and need no
channel.

.. table:: Table 26. Nets that may cross the lower row

   ===============================================  =====
   Nets                                             Count
   ===============================================  =====
   FFT bins to the power accumulator                68
   Table writes from the registers                  42
   ``run``, reset, ``scan_en``, clock enable        4
   Clock branches of ``clk`` and the FFT's gate     about 8
   Scan chains through the band, both ways          16
   All                                              about 138
   ===============================================  =====

The vertical tracks are Metal2 and Metal4 at a pitch of 0.48 um. After the
global router's adjustments (0.65 on Metal2, 0.15 on Metal4) they give
0.73 + 1.77 = 2.5 tracks per um. A pair of TopMetal1 straps stands every
64.32 um, and its via stacks take about 6.6 um of a channel's width on the
lower layers. A channel of 60 um therefore gives (60 - 6.6) x 2.5 = 133
tracks, about every net of Table 26 even if none went round the row's open
west end. The channel and the row are kept free of cells by soft placement
blockages. The east end needs no gap, because the readout and the power
accumulator both lie below the row.

16.3 Pins, Grid and Placement
-----------------------------

``clk``, ``rst_n`` and the ingress pins stand on the west edge at the core's
middle height. The readout pins stand in bus order on the east edge between
the power row and the lower row, less their halos (138.90 to 660.28 um
from the die's south edge). The test ports stand on the south edge west of
the power row. The supply grid is that of Section 4 laid over the new
outline, with Metal5 straps only over the SRAMs. The spare grid is that of
Section 14 laid over the new core.

With one site of padding each side, the 38,602 synthesized cells take
875,800 um2 of the 1,308,000 um2 of rows outside the SRAMs and halos, 67%.
The placement density target is 0.72, five points above that fill, as
release 3.0's 0.60 stood above its 55%. The floorplan check
(``scripts/check_floorplan.py``) holds the utilization at 65% within one
point, the outline, the rows of Table 25 with the lower row's bottom and
its 60 um channel under a blockage, and the pins' edges and bands. The zone
report (``make zones``) cuts the core into the west zone, the middle band,
the lower row, the FFT band and the two edge rows.

16.4 Crosstalk
--------------

The coupling bound of Section 15 was run on each layout of run 45 in modes
``func`` and ``shift``. The first layout of the floorplan, with release
3.0's route stage, failed it by -0.711 ns at 146 setup endpoints and by
-0.041 ns at 68 hold endpoints in mode ``func``. Four changes of the route
stage followed, each read from the bound's terms by class, and Table 27
gives the bound after each.

1. The clock rule goes on every clock net above the leaf buffers, those
   that drive them included, and comes off only a net whose route crosses
   an overflowing gcell. Leaf nets take it where their gcells keep 10%
   room. Every net on the worst path of an endpoint within 1.0 ns of the
   clock after the repair on global routes takes a double-spacing rule of
   its own, kept where its route overflows no gcell, and the repair keeps
   0.3 ns of setup margin.
2. The repair keeps 0.25 ns of hold margin in place of 0.1 ns. The trim
   keeps the leaf buffers below ruled nets and ends on its round of least
   spread, because its reroutes moved ruled clock nets and raised the
   spread from 0.14 to 0.28 ns.
3. The spacing rule reaches every endpoint within 1.3 ns of the clock. The
   divider's saturation path, more than 1.0 ns inside the clock on the
   global routes, had ended 0.415 ns inside it and lost 0.70 ns under the
   bound without the rule.
4. The hold margin of 0.25 ns on every endpoint had put 11,598 hold buffers
   into the layout, 11.3% of the cell area against the bar of 8%. The
   repair keeps 0.1 ns on every endpoint again and 0.15 ns more on the SRAM
   inputs only, by a hold uncertainty on the SRAMs' clock pins in the route
   stage's session: 2,054 hold buffers, 2.29%. A second candidate with
   0.15 ns everywhere and 0.1 ns more at the SRAMs took 3.98% and left 17
   setup and 2 hold endpoints failing.

.. table:: Table 27. Coupling bound of the layouts of run 45 (mode func, ns)

   =================  ==============  ==================  ==============  ==================
   Layout             Setup bound     Setup endpoints     Hold bound      Hold endpoints
   =================  ==============  ==================  ==============  ==================
   First              -0.711          146                 -0.041          68
   After change 1     -0.306          57                  -0.052          65
   After change 2     -0.280          9                   +0.015          0
   After change 3     -0.182          6                   -0.009          1
   After change 4     -0.080          4                   -0.007          9
   =================  ==============  ==================  ==============  ==================

The layout after change 4 is the released one. 1,559 of its 1,570 clock
nets above the leaf buffers keep the rule, and the 11 that cross an
overflowing gcell are named in the route log. 347 of 2,569 leaf nets keep
it, and 4,782 of the 4,865 signal nets selected keep the spacing rule. The
bound then fails setup at 4 distinct endpoints: the divider's saturation
flag from ``u_tracker.eps[2]`` (-0.080 ns, outside every class), the
tracker loop from ``p[24]`` into ``f[16]`` and ``f[0]`` (-0.046 and -0.041
ns, counted in the loop and the update) and one butterfly product
(-0.005 ns). Hold fails at 9 endpoints by 7 ps at most in both modes: 7
scan-data pins, chain links inside ``u_fifo`` and the first links from
``scan_in``, and 2 ``s_axis_tdata`` inputs. The clock term is unchanged,
because the leaf nets carry most of the clock's coupling and most of them
keep no rule: the mean insertion delay of ``clk`` still moves by -0.103
and +0.099 ns at slow and by -0.041 and +0.039 ns at fast, and takes
about 0.2 ns from every setup path under the bound. These failures stay
listed with their figures; the bound has no timing windows and is no
sign-off bar.
