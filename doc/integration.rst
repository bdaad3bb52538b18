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
``host_clk`` at 100 MHz. Scan shifts at 25 MHz on both clocks. The die is
1,908.03 x 1,272.02 um, with its long side running west to east. Signals are
routed on Metal1 to Metal5, the supplies are brought out on TopMetal1, and
TopMetal2 is left to the chip.

The block was signed off at RTL freeze. A later kit update removes the delay
cells and ``sg13g2_buf_1`` and raises the wire capacitance of Metal1 to
Metal5 by 10% (Section 9). It is absorbed by an ECO on the frozen routed
database. On the run 12 layout the ECO changes no instance, so the ECO
layout equals the frozen one. The chip receives the ECO design's views,
which differ from the frozen design's in the Liberty and the SPEF alone.

2 Views
=======

``make handoff`` writes the views of the frozen design to
``build/pna/handoff/`` and those of the ECO design to
``build/pna_eco/handoff/``, under the same file names. The ECO folder is the
one delivered to the chip. Each folder holds a ``MANIFEST.txt`` that lists
every file with its size, its MD5 sum and its design, and it is written only
when every view is present and carries its marker. The views are listed in
Table 1.

.. table:: Table 1. Views

   ==================  ========================================  ==========================================
   File                View                                      ECO view against the frozen one
   ==================  ========================================  ==========================================
   ``pna.gds``         layout, the routed DEF merged with the    the ECO's own stream, read with the
                       cells' GDS                                updated technology LEF
   ``pna.lef``         abstract, the same at every corner        same layout
   ``pna_slow.lib``    timing model, 1.08 V, 125 C               updated kit Liberty
   ``pna_typ.lib``     timing model, 1.20 V, 25 C                updated kit Liberty
   ``pna_fast.lib``    timing model, 1.32 V, -40 C (SRAMs at     updated kit Liberty
                       -55 C)
   ``pna.v``           routed netlist                            same netlist
   ``pna.spef``        the flow's nominal extraction             updated kit, Metal1 to Metal5
                                                                 capacitance x 1.10
   ``pna_slow.spef``   extraction, capacitance x 1.12            updated rules, then x 1.12
   ``pna_typ.spef``    extraction, capacitance x 1.00            updated rules, then x 1.00
   ``pna_fast.spef``   extraction, capacitance x 0.88            updated rules, then x 0.88
   ``pna_func.sdc``    constraints of mode ``func``              same file
   ``pna_shift.sdc``   constraints of mode ``shift``             same file
   ``pna_common.tcl``  uncertainty, derates, limits, loads and    same file
                       crossing exceptions
   ``pna.def``         routed DEF, written before extraction     same layout
   ``pna.odb``         the layout tool's database                same layout
   ==================  ========================================  ==========================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. It
blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 free.
``pna.odb`` cannot be read by openroad, which reads ``pna.def`` instead.

Each Liberty view is written in a session of its own from the ``func``
constraints, without the inputs' driving cell, with propagated clocks and on
the wires of ``pna.spef``. These wires carry no corner spread, so the slow and
fast views lack the 12% by which sign-off raises and lowers capacitance at
those corners. Mode ``shift`` is not modelled. Exceptions written with
``-through`` or ``-to``, such as the bounds between the two clocks, are left
out of the models, which can make them tighter than the block's own timing.

The corner SPEFs are extracted in openroad from ``pna.def``. The frozen
design uses the installed ``IHP_rcx_patterns.rules`` and the ECO design the
updated kit's rules. Coupling and ground capacitance are then scaled by the
factor of the corner, as sign-off spreads its rules, and resistance is kept.

3 Pins
======

The down-converter connects on the west edge, and the trigger block and the
host interface on the east edge. The test ports are on the south edge, and
the north edge has no pin. Table 2 gives the pins of the run 12 layout
(``build/pna/final.def``). A position is the pin's centre, measured from the
south edge for west and east pins and from the west edge for south pins.
West and east pins are 0.72 x 0.20 um, south pins 0.20 x 0.72 um.

.. table:: Table 2. Pins, run 12 layout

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

The bits of ``m_axis_tdata`` are not in order along the edge, and the
host-side control pins lie among them. ``pna.lef`` gives every pin. The
floorplan script fixes each group's edge and band, and
``scripts/check_floorplan.py`` checks them.

4 Supplies
==========

The block's supply pins ``VDD`` and ``VSS`` are its upright TopMetal1 straps,
each of which is a pin shape in the abstract. The straps come in pairs,
``VSS`` first and ``VDD`` 9.84 um east of it. Table 3 gives the grid of
``flow/pdn.tcl`` as found in the special nets of the run 12 layout. The
standard-cell rails are Metal1 and join the straps through via stacks. Over
the SRAMs, Metal5 straps every 15 um join the macros' Metal4 supply pins to
the TopMetal1 straps.

.. table:: Table 3. TopMetal1 straps, run 12 layout

   ======  ======  =========  =========  ==============  ==================  ============
   Net     Straps  Width      Pitch      First centre x  Extent y (um)       Short straps
   ======  ======  =========  =========  ==============  ==================  ============
   VDD     29      3.28 um    64.32 um   41.20 um        14.90 to 1255.18    1
   VSS     29      3.28 um    64.32 um   31.36 um        14.49 to 1255.59    2
   ======  ======  =========  =========  ==============  ==================  ============

Table 3 gives the widest extent of each net, and ``pna.lef`` the shape of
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
cell of the block. Table 4 gives the share taken by the block itself, which
sign-off measures with ideal supplies at the feed points. The rest belongs to
the chip's grid.

.. table:: Table 4. Drop budget and power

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
the west edge and ``host_clk`` on the east edge. Table 5 gives the insertion
delay of each clock to its registers, the middle of early and late arrival,
on the extracted wires of the run 12 layout (``make clock-report``,
``scripts/clock_report.tcl``). The sinks are the registers, and the SRAMs and
clock gates are left out.

.. table:: Table 5. Register clock arrival, run 12 layout (ns)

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
corner. Table 6 gives the least and the most advance measured by the same
report.

.. table:: Table 6. SRAM clock advance on the mean register arrival, run 12 layout

   ======  ==========  ==========  =========  ==========
   Corner  Least (ns)  SRAM        Most (ns)  SRAM
   ======  ==========  ==========  =========  ==========
   slow    0.569       ``power1``  0.613      ``bank3``
   typ     0.349       ``power1``  0.376      ``bank3``
   fast    0.223       ``power1``  0.250      ``bank3``
   ======  ==========  ==========  =========  ==========

The clock report of ``make eco-project-checks`` gives the same figures for
the ECO design on the updated kit, which is the design that the chip
receives.

6 Port Timing
=============

Every port budget is the time used outside the block, counted from the
clock's mean arrival at the block's registers (Table 5). The SDC sets this
reference through ``at_mean_arrival`` of the sign-off helper
``/opt/signoff/sdc.tcl``. The clocks of the two modes are given in Table 7.
Both modes take 5% early and late derates on cell and net delays.

.. table:: Table 7. Clocks

   ============  ==============  ===============  =====================  ====================
   Clock         ``func`` (ns)   ``shift`` (ns)   Setup uncertainty      Hold uncertainty
   ============  ==============  ===============  =====================  ====================
   ``clk``       7.518           40.0             0.22 ns                0.05 ns
   ``host_clk``  10.0            40.0             0.30 ns                0.05 ns
   ============  ==============  ===============  =====================  ====================

The input and output delays of each port are given in Table 8, as maximum
and minimum. In mode ``shift`` both ``scan_en`` and ``test_mode`` are held
at 1, and in mode ``func`` at 0.

.. table:: Table 8. Port budgets (ns)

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
7.5 ns without clock latency and have no hold check, in both modes. The
paths between ``clk`` and ``host_clk`` carry the same 7.5 ns bound and no
hold check, so the chip need not relate the two clocks.

Every input is timed with an ``sg13g2_buf_2`` driver and every output with a
20 fF load. With ``PNA_NO_DRIVER`` set in the environment the drivers are
left out, as for the Liberty views. The fanout limit is 8.
``pna_func.sdc`` and ``pna_shift.sdc`` source ``constraints/pna_common.tcl``
by that relative path and ``/opt/signoff/sdc.tcl``, so they must be read
from a folder in which that path holds ``pna_common.tcl``.

7 Resets
========

``rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in each domain that they reach.
Table 9 gives what each clears and what follows its release
(``doc/interface.rst`` Section 7).

.. table:: Table 9. Resets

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
                   ``clk`` and 4     readout FIFO. A spectrum or record   spectrum header sets
                   of ``host_clk``   being sent is abandoned              ``host_reset_seen``
   both            as above          the whole block                      the first word is an aborted-packet
                                                                          word
   ==============  ================  ===================================  ====================================

The four cycles of each clock let each domain see the other's reset through
its synchronizer. After a release the readout FIFO's flush can run on for at
most 16 cycles of either clock, while ``m_axis_tvalid`` stays low or holds its
word. No reset changes the twiddle and window tables, whose contents are
undefined after power-up, so the host must load them after power-up.
In mode ``shift`` the synchronizers are bypassed, and both resets reach the
registers straight from their ports.

8 Scan
======

The block has full scan in eight chains. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``host_clk``, both at 25 MHz (40 ns), with ``scan_en`` and
``test_mode`` high. In this mode the clock gates are open through their test
enable and the SRAMs are disabled. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Table 10 gives the chain lengths of the run 12 layout
(``make check-floorplan``, ``scripts/check_floorplan.py``).

.. table:: Table 10. Scan chains, run 12 layout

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

9 Kit Update and ECO
====================

The kit update is written from the installed kit by ``eco/kit_update.py`` into
``build/kit/``, whose log ``build/kit/kit_update.log`` gives the changes. It
removes the four cells of Table 11 from the standard-cell Liberty of every
corner, which then holds 80 cells instead of 84. The SRAM Liberty is used as
installed.

.. table:: Table 11. Cells removed by the kit update

   ========================  ============
   Cell                      Kind
   ========================  ============
   ``sg13g2_dlygate4sd1_1``  delay cell
   ``sg13g2_dlygate4sd2_1``  delay cell
   ``sg13g2_dlygate4sd3_1``  delay cell
   ``sg13g2_buf_1``          buffer
   ========================  ============

Wire capacitance rises by the same ratio in each file that the flow reads, as
Table 12 shows. Resistance is unchanged everywhere.

.. table:: Table 12. Capacitance ratios of the kit update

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

The run 12 layout holds no instance of the removed cells among its 155,788
instances (``scripts/eco_count.py``). The ECO re-extracts and re-times that
layout on the updated kit and finds nothing failing, so it adds, removes,
resizes and moves no instance. Its timing before and after is given in the
kit-update run record in ``runs/``. The ECO design therefore differs from the
frozen one in its Liberty and SPEF alone (Table 1).
