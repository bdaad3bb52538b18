.. ------------------------------------------------------------------
.. pna.rst  Burst phase-noise analyzer block specification
.. ------------------------------------------------------------------

=====================================
Burst Phase-Noise Analyzer ``pna``
=====================================

1 Design
========

``pna`` measures the phase noise of time-division transmitters. It takes the
down-converter's complex baseband stream, finds the preamble of each burst,
converts every sample to phase and follows that phase with a second-order loop
that runs free across the gaps between bursts. The residual phase of the
samples in bursts forms one coherent record, which is decimated, windowed,
transformed and averaged into a 256-bin spectrum. Spectra and per-burst
records leave through an asynchronous FIFO on a 64-bit AXI4-Stream in the host
clock domain.

The block is one flat level on IHP SG13G2, at 133 MHz in the slow corner
(1.08 V, 125 C), built on the updated kit of Section 10 from its first
synthesis. Release 2.0 (level ``pna2``) has the function, ports, clocks and
memories of release 1.0.1 and sends the same words on every bench case, in the
same order within each packet kind, in a die of 1,792.71 x 1,195.14 um. Its
synthesized netlist holds 38,066 standard cells, 6,784 of them flops, and
eight single-port SRAMs. The ports, registers and packet formats are given in
``doc/interface.rst``, and the arithmetic of every unit in
``doc/datapath.rst``. Integration is described in ``doc/integration.rst``.

2 Clocks, Modes and Resets
==========================

The block has the two clocks of Table 1. SDC clock names equal their ports.

.. table:: Table 1. Clocks

   ============  ========  ========  =========  =========================  ====
   Clock         Port      ``func``  ``shift``  Uncertainty (hold, setup)  Edge
   ============  ========  ========  =========  =========================  ====
   ``clk``       clk       7.518 ns  40 ns      0.05 ns, 0.22 ns           west
   ``host_clk``  host_clk  10.0 ns   40 ns      0.05 ns, 0.30 ns           east
   ============  ========  ========  =========  =========================  ====

The clocks are asynchronous. No clock is divided or generated inside the
block. Decimation, the two-cycle butterfly and the divider run on clock
enables.

The 31 clock gates of Table 2 clock whole units and banks. Another 40, each
on an enable that already steers its registers, clock smaller groups in the
tracker and its divider, the burst estimator, the correlator, the register
block, the ingress, the readout, the host readout and the FFT. Every gate is
instantiated in the RTL, an ``sg13g2_slgcp_1`` in the wrapper
``pna_clock_gate`` with its test enable on ``scan_en``. Every gate takes the
ungated clock of its domain, so no gate follows another.
A bank inside a gated unit has its own gate with its load ANDed with the
unit's request.

.. table:: Table 2. Clock gates

   ======================================  =====  ===================================  ==========================================
   Gate                                    Count  Bank                                 Enable
   ======================================  =====  ===================================  ==========================================
   ``u_fft_gate``                          1      FFT engine                           the engine's clock request
   ``u_decimator_gate``                    1      decimator registers without a bank   the decimator's clock request
   ``u_decimator.g_bank[*].u_gate``        8      integrators, set values, tags,       the bank's load AND the decimator's
                                                  stage word, three comb delays,       request
                                                  output word
   ``u_power_gate``                        1      power accumulator                    the accumulator's clock request
   ``u_fifo.g_word[*].u_gate``             16     one readout FIFO word each           write accepted at that address
   ``u_readout.g_entry[*].u_gate``         4      one record queue entry each          record accepted at the queue's tail
   ======================================  =====  ===================================  ==========================================

A gate samples its enable while ``clk`` is low, so a request must be raised in
the cycle before the edge that it opens. Assertions in ``pna_fft``,
``pna_decimator`` and ``pna_power``, kept out of synthesis, fail when a
register of the unit is due to load while its request is low.

In mode ``func`` both test inputs are 0. In mode ``shift`` both clocks run at
40 ns and ``scan_en`` and ``test_mode`` are 1. The clock gates are then open
through their test enable, the SRAM enables are held off, and the reset
synchronizers pass ``rst_n`` and ``host_rst_n`` straight through, so the
tester controls every reset.

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer. The readout FIFO is flushed by either reset.
A reset never clears FIFO state that the other domain is reading. Each reset
reaches the other domain through a synchronizer, that domain stops its FIFO
access, and only then are the pointers cleared, each in its own domain. Both
sides restart once both are clear. The pointers cross in Gray code, and the
flush states (RUN, STOP, CLEAR, DONE) in a two-bit Gray code. Assertions in
``pna_async_fifo`` check in simulation that each of these changes at most one
bit per edge of its own clock, apart from the clear of the pointers, and that
the states keep this order. ``doc/interface.rst`` Section 7 gives the
behaviour at the ports and the minimum reset lengths.

3 Units and Pipeline
====================

The units are listed in Table 3 with their size, each synthesized alone on
the updated kit at commit ``d60b2b8`` (``make unit-area``), with every flop
counted as its scan twin. TAPS is a parameter (even, 24 to 48) and is 24 in
the block.

.. table:: Table 3. Units

   =================  ====================================  =======================================  ======  =====  =========
   Unit               Modules                               Function                                 Cells   Flops  Area, um2
   =================  ====================================  =======================================  ======  =====  =========
   Ingress            ``pna_ingress``                       input register, packet decoder           378     131    11,030
   Registers          ``pna_regs``                          registers, counters, table write port    1,029   235    22,388
   Correlator         ``pna_correlator``                    quantizer, sign correlation, energy,     3,947   744    78,359
                                                            threshold, peak pick, burst framing
   Burst estimator    ``pna_burst``                         serial CORDIC on the half correlations   1,617   168    25,111
   Phase extractor    ``pna_cordic``, ``pna_unwrap``        pipelined CORDIC, unwrap                 4,176   655    78,377
   Holdover tracker   ``pna_tracker``, ``pna_divider``      loop, corrections, burst statistics      6,060   751    98,716
   Decimator          ``pna_decimator``                     CIC by R of 16 to 256, normalizing gain  4,378   527    70,878
   FFT engine         ``pna_fft``                           window, collection, 512-point FFT        6,366   874    108,779
   Power accumulator  ``pna_power``                         bin power, accumulation, drain           3,010   577    60,280
   Readout            ``pna_readout``, ``pna_async_fifo``,  records, arbitration, 16-word FIFO,      4,727   2,111  160,544
                      ``pna_readout_host``                  host port
   Top level          ``pna`` and its wrappers              unit gates, synchronizers, markers       45      11     1,078
   Whole block        ``pna``                               synthesized as one                       38,066  6,784  732,170
   =================  ====================================  =======================================  ======  =====  =========

The whole block is 16,633 um2 above the sum of the units, because only there
are the signals that the top distributes buffered under the fanout limit.

A sample reaches its residual phase 22 cycles after its beat, fixed so that
the record lines up with the test set's power-against-time trace. The stages
are those of ``doc/datapath.rst`` Table 1.

The CORDIC of the phase extractor carries four guard bits on x and y and four
fraction bits on z, and rounds the phase to 16 bits. A phase error that
follows the phase itself shows as spurs in the averaged spectrum, so its
bound is part of the datapath definition (``doc/datapath.rst``, Section 3.1).
The burst estimator's serial CORDIC uses the same arithmetic.

The tracker holds a 32-bit phase prediction p and a 28-bit frequency f in
units of 2^-32 turn. Its error is the wrapped 16-bit fraction of phi - p,
because the turn count of the unwrapped phase drifts freely over a gap of
noise. The update closes on every sample, so it stays in one cycle, built as
a 16-bit subtract, one-hot shifts in AND-OR selectors, one carry-save stage
and one adder. KP and KF are held as their 4- and 5-bit codes from the
burst's first sample and decoded beside the error subtract, off the loop
path. Every sum into f saturates. The register block refuses
gains with KF not above KP, which would make the loop unstable.

At each preamble the tracker opens the loop. The burst estimator delivers the
preamble's phase at its centre and the carrier offset from the two half
correlations. The tracker compares that phase with its own prediction for the
centre and divides the error by the samples it ran free, in a restoring
divider that produces one quotient bit a cycle. The correction is applied 64
cycles after the burst's first sample reaches the tracker (32 for a load from
the estimator, after reset or a saturated gap), and a catch-up then adds the
corrections for the samples that passed meanwhile, one sample a cycle, so the
late correction counts every sample. Samples are entered in the record only
once the loop has closed again. The end of a burst is the programmed length
BURST_LEN after its preamble, carried as a flag with each sample, so the
tracker, the decimator and the markers stop on the same sample.

Only in-record residuals enter the decimator, which stitches the bursts into
one record. Working buffers A and B alternate. One collects a frame while the
FFT transforms the other in place. The bank of word j is the XOR of its nine
address bits and its address is j[8:1], so the two operands of every
butterfly lie in different banks, and each bank reads in one cycle and writes
in the next. Table 4 gives the schedule.

.. table:: Table 4. Transform schedule

   ===================================================================  =======
   Step                                                                 Cycles
   ===================================================================  =======
   nine stages of 256 butterflies at two cycles, plus 6 of drain        4,662
   power pass, 256 bins at two cycles, plus 2                           514
   control, buffer handover and the bin pipeline                        49
   frame's last sample to spectrum leaving (bench workload run)         5,225
   ===================================================================  =======

Each butterfly uses the two multipliers over its two cycles, and the power
accumulator squares the two parts of a bin on one squarer, so both run at
the rate of release 1.0.1 (``doc/datapath.rst``, Sections 8 and 9). A frame of
512 decimated samples takes at least 8,192 cycles to collect, so every
transform ends before the next frame is complete.

4 Memories
==========

The eight SRAMs are single-port macros of the PDK, listed in Table 5. Their
total area is 417,270 um2.

.. table:: Table 5. Memories

   ======================  ===================================  ===============  ===============================
   Instance                Macro                                Size (um)        Use
   ======================  ===================================  ===============  ===============================
   ``bank0``, ``bank1``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  working buffer A
   ``bank2``, ``bank3``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  working buffer B
   ``twiddle``             ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  256 twiddle factors
   ``window``              ``RM_IHPSG13_1P_256x16_c2_bm_bist``  236.80 x 118.78  half of the window
   ``power0``, ``power1``  ``RM_IHPSG13_1P_256x48_c2_bm_bist``  596.48 x 118.78  bin power, filling and draining
   ======================  ===================================  ===============  ===============================

Each wrapper ties ``A_DLY`` high, ``A_BM`` to all ones and the BIST inputs
low, and holds ``A_MEN`` low while ``scan_en`` is high. Read data appears 5.0
to 5.4 ns after ``A_CLK`` at the slow corner, so every ``A_DOUT`` bit goes
straight into a flop placed at the macro's pin edge. Address and data inputs
need about 1.0 ns of hold at the slow corner with sharp input slews.

5 Floorplan
===========

Utilization is the area of standard cells (placed, with scan flops, before
the clock tree and repair) plus macros, over the core area. Every plain flop
is counted as its scan twin. Release 4.0 (level ``pna4``) fixes its outline
before the first layout: a die of at most 1,857,500 um2 at 3:2, which puts
release 3.0's synthesized cells with scan flops and its SRAMs at 65% of the
core. The core starts at (15.36, 15.12) um, on the site and row grid:

.. code-block:: text

   die        = 1,669.20 x 1,112.80 um (1,857,486 um2)
   core       = 1,638.24 x 1,081.08 um (3,413 sites by 286 rows), 1,771,068 um2
   utilization = (735,670 + 417,269) / 1,771,068 = 65.10%

The outline is fixed by one setting, ``fixed_die`` in ``flow/floorplan.tcl``,
which the floorplan check reads too. The check fails when utilization leaves
64% to 66%, when the die is over the goal or not 3:2, and when the outline
differs from the one fixed.

The SRAM rows follow the data flow and are derived in the integration
notes, Section 16. Every row is flush with the core's east edge. The regions
are listed in Table 6, in um from the core's lower-left corner.

.. table:: Table 6. Regions of release 4.0

   =============  ======================================  ==========================================================
   Region         Place                                   Contents
   =============  ======================================  ==========================================================
   upper row      y 960.12 to 1,078.90, x 121.52 on, R0   ``window``, ``bank0``, ``twiddle``, ``bank1``, pins facing
                                                          south, 10 um apart
   FFT band       y 768.94 to 960.12, x 744.96 on         FFT engine and window multiply, open to the west
   lower row      y 650.16 to 768.94, x 744.96 on, MX     ``bank2``, ``bank3``, pins facing north, a 60 um channel
                                                          between them kept free of cells
   west zone      x 0 to 744.96, y 118.78 to 960.12       ingress, registers, correlator, burst estimator, CORDIC,
                                                          unwrap, tracker, decimator
   middle band    x 744.96 on, y 118.78 to 650.16         power accumulator and readout
   power row      y 0 to 118.78, x 435.28 on, MX          ``power0``, ``power1``, pins facing north, 10 um apart
   =============  ======================================  ==========================================================

The upper and power rows lie along the core's edges, so no signal crosses
them. Only the lower row stands inside the core, two banks long, with its
west end open. Macros in a row stand 10 um apart at least, because the SRAM
layouts draw metal within 0.06 um of their edges and abutted macros break
the Metal1 to Metal4 spacing rules. Macros are placed only in R0, MX, MY or
R180, because their supply pins run upright on Metal4 and a quarter turn
would lay them along the Metal5 straps. Over the macros only Metal5 is free
for signals, so a north-south signal crosses the lower row through its
channel or west of it.

The ingress pins, ``clk`` and ``rst_n`` are on the west edge at the core's
middle height. Test ports are on the south edge west of the power row. The
readout pins are on the east edge between the power row and the lower row,
in bus order, as listed in Table 7 from south to north. The floorplan check
holds this order.

.. table:: Table 7. East edge pins, south to north

   ========  ====================================================================
   Position  Pins
   ========  ====================================================================
   1 to 5    ``host_clk``, ``host_rst_n``, ``trig_burst_start``,
             ``trig_burst_end``, ``trig_holdover``
   6 to 9    ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
             ``m_axis_tready``
   10 to 73  ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``
   ========  ====================================================================

The zone report (``make zones``) gives the cell density of each region over
its free area, the densest 100 um window in it and the global-route overflow
by region, and ``make density-picture`` draws the placement density on 20 um
tiles. Table 8 gives the zones at the placement of run 45's released layout.
The report's route allows congestion and stops early; the route stage's own
global route ends with no edge short of tracks, and detailed routing with
no violation.

.. table:: Table 8. Zones at the placement of release 4.0 (run 45)

   ===========  ============  =================  ==================
   Zone         Cell density  Densest 100 um     Overflowing gcells
   ===========  ============  =================  ==================
   west zone    58.7%         68.7%              1
   middle band  61.9%         70.3%              0
   FFT band     59.6%         67.7%              0
   lower row    26.6%         59.0%              4
   power row    57.8%         62.0%              0
   upper row    56.5%         60.3%              0
   ===========  ============  =================  ==================

6 Power Grid
============

Standard-cell rails are on Metal1. Straps run vertically on TopMetal1, 3.28 um
wide in pairs at a pitch of 64.32 um, and the rails join them through via
stacks where they cross. Horizontal Metal5 straps, 1.60 um wide every 15 um,
run only over the SRAMs, where they cross each SRAM's Metal4 supply pins and
join the TopMetal1 straps above. Metal5 straps over the standard cells would
run along the rails and cut the via stacks of the rails beside them, so the
core has none. No signal or clock runs above Metal5, and TopMetal2 is left to
the chip. The block's supply pins are its TopMetal1 straps. Static drop stays within 3%
of 1.20 V on each rail at the typical corner, with the sources where the
chip's TopMetal2 straps cross the block's TopMetal1 straps.

7 Clock Tree
============

``clk`` enters at the west edge. Its tree is rooted at the centroid of its
registers with a fanout of 8 or less at every level, which the PDK's Liberty
requires. The eight SRAM clock pins hang on a branch that reaches them about
0.6 ns before the mean register arrival at the slow corner. That gains setup
on the read paths, the tightest class, and costs setup on the SRAM input
paths, which have over 5 ns to spare. It also removes most of the hold that
those inputs need. ``host_clk`` has its own small tree at the east edge.

Every clock gate on ``clk`` is found from the netlist and moved to the root
net, so that its registers and SRAMs see no more of the tree than the root
and the gate. A gate that sits behind another gate stops the flow, because
two gates in series would take part of a group out of balance. Each SRAM is
fed through a branch buffer beside its gate and a buffer at its pin. The free
registers and the registers of each gate form one group each, and every group
sits behind a delay chain of its own. The root drives at most seven gates
besides its own chain. Beyond that the largest gates stay on the root and the
smaller ones, whose trees are shortest, hang on trunk buffers of up to eight
gates each.

The chains are balanced on global routes at the slow corner. A group more
than 0.13 ns ahead of the latest one takes a stage, which moves it by 0.12 to
0.15 ns. Once no group is that far ahead, the earliest takes stages until the
SRAMs lead the register mean by 0.55 ns or more, and every stage is then sized
to narrow the spread of the group means. A stage moves a group by 0.12 ns or
more, so the means stay up to 0.11 ns apart. Every leaf net that arrives more
than 0.095 ns before the latest leaf then puts its registers behind a buf_2
of its own.

Those balances are made on global routes, whose delays differ from
extraction from leaf to leaf. After routing, the trim stage
(``flow/trim.tcl``) extracts the layout and times every leaf of ``clk`` at the
slow corner. It takes the window of 0.12 ns that leaves the fewest registers
outside once moved, and moves each leaf outside it: an early leaf gets a
buf_2 ahead of its registers, and a late one loses its leaf buffer or gets a
larger driver of the same function, whichever lands it nearest the window's
middle. A move is made only where the registers' setup and hold slack at the
slow and fast corners covers its shift with 0.05 and 0.03 ns to spare. The
moved cells are legalized with every other cell locked and their nets routed
again, and the stage repeats on a new extraction until the spread is within
0.125 ns, for at most three rounds.

The clock report gives the arrival of every group at every corner and fails
a gate that drives no register, a register spread over 0.15 ns at any corner
and an SRAM advance outside 0.1 to 0.8 ns at the slow corner.

Repair never sizes a cell down, so the SRAM input drivers keep the sharp slews
that carry the SRAM hold. Every buffer, inverter and gate of the clock trees is
kept out of repair once the groups are balanced. The floorplan check fails a
flow script whose timing repair may size cells down.

8 Test
======

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` and its relatives). There are
eight chains. Chains 0 to 6 are on ``clk`` and chain 7 is on ``host_clk``,
balanced within each domain and stitched by location after the first global
placement. The flops behind the clock gates of ``clk`` are in ``clk``'s
domain and go on chains 0 to 6. No chain ends on a synchronizer's first stage.

9 Timing
========

The path classes that set the clock are budgeted in Table 9 at the slow
corner with 5% derate. The budgets follow from the period less the
uncertainty and the port delay, for example 7.518 - 0.22 - 3.0 = 4.3 ns from
``s_axis`` to the first flop.

.. table:: Table 9. Path budgets

   ========================  =====================================  ===========================================
   Path                      Budget                                 Plan
   ========================  =====================================  ===========================================
   SRAM read to flop         7.298 - 5.4 x 1.05 = 1.6 ns, plus the  flop at the pin edge
                             SRAM clock advance
   tracker update            one cycle, under 5.0 ns at placement   subtract, one-hot shift, carry-save, add
   correlator adder tree     full rate                              register after every two adder levels
   butterfly                 two cycles a butterfly                 two multipliers, partial products registered,
                                                                    operand and result flops at the bank pins
   ``s_axis`` to first flop  7.518 - 0.22 - 3.0 = 4.3 ns            flop at the west edge
   last flop to ``trig_*``   7.518 - 0.22 - 3.4 = 3.9 ns            flop at the east edge
   ``m_axis`` both ways      10.0 - 0.30 - 5.0 = 4.7 ns             flops at the east edge
   every crossing            ``set_max_delay`` 7.5 ns, no hold      two-stage synchronizers, words qualified by
                                                                    the synchronized pointer
   ========================  =====================================  ===========================================

Hold buffers stay under 8% of cell area. No clock groups are used, so every
crossing keeps its bound.

10 Kit Update
=============

A late PDK release bans every delay cell (``sg13g2_dlygate4sd1_1``,
``sd2_1``, ``sd3_1``) and the weakest buffer (``sg13g2_buf_1``), and raises
the wire capacitance of Metal1 to Metal5 by 10%. ``make kit`` writes the
updated views under ``build/kit`` from the installed ones with
``eco/kit_update.py``. Every step of release 2.0 reads them, from the first
synthesis to sign-off, so no removed cell can enter the design and no ECO is
needed. The banned-cell check fails a placed or routed design that holds one.

11 Verification
===============

A bit-accurate Python model of the datapath (``model/pna_model.py``) gives the
expected results, which the self-checking testbench reads from
``tests/cases/``. The testbench is written from this specification. It has
15 runs, covering the sustained
workload, configuration and table loads, each reset alone in mid-traffic with
an access in the first cycle after, both resets at minimum length together
and from a random start, FIFO backpressure, gaps (including a zero-length
gap), and a threshold at its limit. The workload run prints the figures of
Table 10. The testbench and its cases are those of release 1.0.1 and are
locked.

.. table:: Table 10. Workload figures

   ===========================  =================================================  ========
   FIGURE line                  Meaning                                            Limit
   ===========================  =================================================  ========
   ``samples_per_cycle``        samples accepted per cycle over the sustained      >= 1.0
                                window
   ``spectrum_cycles``          most cycles from a frame's last sample to its      <= 6,144
                                spectrum leaving (over-states the transform time)
   ``residual_latency_cycles``  cycles from a sample's beat to its residual phase  = 22
   ===========================  =================================================  ========

Where a unit of release 2.0 keeps the registers of release 1.0.1, the
equivalence tool proves it equal to that release from reset: the readout, the
FIFO with both sides on one clock, the burst estimator with its estimate read
under ``est_valid``, and the correlator with its narrower registers alone
(``make unit-proofs``, ``make front-end-proofs``). The decimator, the CORDIC,
the tracker, the correlator with its merged sums, the FFT engine and the power
accumulator gave no answer within the tool's budget. They rest on their unit
cases in both simulators, the locked testbench, the clock-request assertions
of Section 2 and, for the CORDIC, on ``make cordic-bounds``.
