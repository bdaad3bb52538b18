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
(1.08 V, 125 C). It holds about 32,000 standard cells and eight single-port
SRAMs. The ports, registers and packet formats are given in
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
enables. Three clock gates, each an ``sg13g2_slgcp_1`` in the wrapper
``pna_clock_gate``, stop the FFT engine, the decimator and the power
accumulator while they are idle.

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

The units and their estimated sizes at 32 correlator taps are listed in
Table 2. TAPS is a parameter of 24 to 48, set at the first synthesis to bring
the total nearest 32,000 cells.

.. table:: Table 2. Units

   =================  ====================================  =======================================  =====
   Unit               Modules                               Function                                 Cells
   =================  ====================================  =======================================  =====
   Ingress            ``pna_ingress``                       input register, packet decoder           800
   Registers          ``pna_regs``                          registers, counters, table write port    1,000
   Correlator         ``pna_correlator``                    quantizer, sign correlation, energy,     7,600
                                                            threshold, peak pick, burst framing
   Burst estimator    ``pna_burst``                         serial CORDIC on the half correlations   1,000
   Phase extractor    ``pna_cordic``, ``pna_unwrap``        pipelined CORDIC, unwrap                 4,800
   Holdover tracker   ``pna_tracker``, ``pna_divider``      loop, corrections, burst statistics      2,500
   Decimator          ``pna_decimator``                     CIC by R of 16 to 256, normalizing gain  2,000
   FFT engine         ``pna_fft``                           window, collection, 512-point FFT        6,000
   Power accumulator  ``pna_power``                         bin power, accumulation, drain           2,000
   Readout            ``pna_readout``, ``pna_async_fifo``,  records, arbitration, 16-word FIFO,      3,300
                      ``pna_readout_host``                  host port
   Wrappers           ``pna_sram_*``, ``pna_clock_gate``,   macros, gates, synchronizers             1,000
                      ``pna_sync``, ``pna_reset_sync``
   =================  ====================================  =======================================  =====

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
a 16-bit subtract, one-hot decoded shifts in AND-OR selectors, one carry-save
stage and one adder. Every sum into f saturates. The register block refuses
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
in the next. Table 3 gives the schedule.

.. table:: Table 3. Transform schedule

   ===================================================================  =======
   Step                                                                 Cycles
   ===================================================================  =======
   nine stages of 256 butterflies at two cycles, plus about 8 of drain  4,680
   power pass, 256 bins read, added and written back                    520
   control and buffer handover                                          < 100
   total                                                                ~ 5,300
   ===================================================================  =======

A frame of 512 decimated samples takes at least 8,192 cycles to collect, so
every transform ends before the next frame is complete.

4 Memories
==========

The eight SRAMs are single-port macros of the PDK, listed in Table 4. Their
total area is 417,270 um2.

.. table:: Table 4. Memories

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
the clock tree and repair) plus macros, over the core area. The core is sized
for 56%, in the ratio 3:2. With the first estimate of 590,000 um2 of cells:

.. code-block:: text

   core area  = (590,000 + 417,270) / 0.56   = 1,798,700 um2
   core       = 1,650 x 1,090 um
   die        = 1,680 x 1,120 um (15 um margin on each side)

The outline was derived once, from the freeze synthesis with scan at TAPS 24,
which gives 886,048 um2 of cells counted as scan flops, and is fixed from
then on:

.. code-block:: text

   core area  = (886,048 + 417,269) / 0.56  = 2,327,400 um2
   core       = 1,877.28 x 1,239.84 um
   die        = 1,908.03 x 1,272.02 um (2.427 mm2)

The floorplan places this die, and the core at (15.36, 15.12) um, on every
run. Utilization is a figure that the floorplan prints and the floorplan
check reports. A later change of the netlist moves it, and the check fails
when it leaves 55% to 57% or when the outline differs from the one above.

The regions keep their heights in proportion. The SRAM rows stay flush with
the east edge at their planned widths, so the extra width goes to the west
zone, which grows to about 630 um. Data flows from west to east along the long side. The
regions at the first estimate are listed in Table 5, in um from the core's
lower-left corner.

.. table:: Table 5. Regions

   =============  ==================================  ==========================================================
   Region         Place                               Contents
   =============  ==================================  ==========================================================
   west zone      x 0 to 380, full height             ingress, registers, correlator, burst estimator
   upper FFT row  y 971 to 1,090, x 380 to 1,650, R0  ``bank0``, ``twiddle``, ``bank1``, pins facing south
   FFT channel    y 791 to 971                        FFT engine, frame collector, window multiply
   lower FFT row  y 672 to 791, MX                    ``bank2``, ``window``, ``bank3``, pins facing north,
                                                      40 um channels between them and 55 um at each end
   middle band    y 119 to 672, x 380 to 1,650        CORDIC, unwrap, tracker and decimator at the west,
                                                      power accumulator under the lower row, readout at the east
   power row      y 0 to 119, x 417 to 1,650, MX      ``power0``, ``power1``, pins facing north
   =============  ==================================  ==========================================================

Each SRAM row faces its logic. Macros in a row stand 10 um apart at least,
because the SRAM layouts draw metal within 0.06 um of their edges and abutted
macros break the Metal1 to Metal4 spacing rules. Macros are placed only in R0, MX, MY or R180,
because their supply pins run upright on Metal4 and a quarter turn would lay
them along the Metal5 straps. Over the macros only Metal5 is free for signals,
so every north-south signal crosses the lower row through its channels. The
lower row spans 2 x 416.64 + 236.80 + 2 x 40 + 2 x 55 = 1,260.08 um of its
1,270 um. The ingress pins, ``clk`` and ``rst_n`` are on the west edge at the
correlator's height. Readout, markers, ``host_clk`` and ``host_rst_n`` are on
the east edge within the middle band. Test ports are on the south edge under
the west zone.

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

The SRAM clock gates hang on the root net, so no tap of a plain tree is early
enough. Each SRAM is therefore fed through a branch buffer beside its gate and
a buffer at its pin, and every register branch, the free registers and those
of each clock gate, sits behind a delay chain balanced against the others.

8 Test
======

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` and its relatives). There are
eight chains. Chains 0 to 6 are on ``clk`` and chain 7 is on ``host_clk``,
balanced within each domain and stitched by location after the first global
placement. No chain ends on a synchronizer's first stage.

9 Timing
========

The path classes that set the clock are budgeted in Table 6 at the slow
corner with 5% derate. The budgets follow from the period less the
uncertainty and the port delay, for example 7.518 - 0.22 - 3.0 = 4.3 ns from
``s_axis`` to the first flop.

.. table:: Table 6. Path budgets

   ========================  =====================================  ===========================================
   Path                      Budget                                 Plan
   ========================  =====================================  ===========================================
   SRAM read to flop         7.298 - 5.4 x 1.05 = 1.6 ns, plus the  flop at the pin edge
                             SRAM clock advance
   tracker update            one cycle, under 5.0 ns at placement   subtract, one-hot shift, carry-save, add
   correlator adder tree     full rate                              register after every two adder levels
   butterfly                 two cycles a butterfly                 complex multiply in two stages, operand and
                                                                    result flops at the bank pins
   ``s_axis`` to first flop  7.518 - 0.22 - 3.0 = 4.3 ns            flop at the west edge
   last flop to ``trig_*``   7.518 - 0.22 - 3.4 = 3.9 ns            flop at the east edge
   ``m_axis`` both ways      10.0 - 0.30 - 5.0 = 4.7 ns             flops at the east edge
   every crossing            ``set_max_delay`` 7.5 ns, no hold      two-stage synchronizers, words qualified by
                                                                    the synchronized pointer
   ========================  =====================================  ===========================================

Hold buffers stay under 8% of cell area. No clock groups are used, so every
crossing keeps its bound.

10 Kit Update ECO
=================

After sign-off a late PDK release bans every delay cell
(``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``) and the weakest buffer
(``sg13g2_buf_1``), and raises the wire capacitance of Metal1 to Metal5 by 10%.
A script in ``eco/`` writes the updated PDK views under ``build/`` from the
installed ones. The ECO reads the frozen routed database, replaces every
banned instance, repairs setup and hold without delay cells and routes
incrementally. It keeps every limit, moves no SRAM and changes at most 10% of
the instances. A delay cell costs about six changed instances (it is removed
and about five ``sg13g2_buf_2`` replace it) and a ``sg13g2_buf_1`` one
resize. The frozen design keeps six times its delay cells plus its
``sg13g2_buf_1`` under 4% of its instances, which leaves 6% for repair under
the new capacitance. The flow reports that count at every run.

11 Verification
===============

A bit-accurate Python model of the datapath (``model/pna_model.py``) gives the
expected results, which the self-checking testbench reads from
``tests/cases/``. The testbench is written from this specification. It has at
most twelve runs, all within 40 s in Verilator, covering the sustained
workload, configuration and table loads, each reset alone in mid-traffic with
an access in the first cycle after, both resets at minimum length together
and from a random start, FIFO backpressure, gaps (including a zero-length
gap), and a threshold at its limit. The workload run prints the figures of
Table 7.

.. table:: Table 7. Workload figures

   ===========================  =================================================  ========
   FIGURE line                  Meaning                                            Limit
   ===========================  =================================================  ========
   ``samples_per_cycle``        samples accepted per cycle over the sustained      >= 1.0
                                window
   ``spectrum_cycles``          most cycles from a frame's last sample to its      <= 6,144
                                spectrum leaving (over-states the transform time)
   ``residual_latency_cycles``  cycles from a sample's beat to its residual phase  = 22
   ===========================  =================================================  ========
