.. ------------------------------------------------------------------
.. 006_closure.rst  Closure at RTL freeze and the signed-off timing
.. ------------------------------------------------------------------

==============================
Runs 9 to 12: Closure
==============================

1 Changes
=========

The design signed off in run 8 was changed in four places before the
kit-update ECO. The floorplan now places the outline fixed at RTL freeze
instead of deriving it from the netlist (F1). The CORDIC gained four guard
bits on x and y and four fraction bits on z (F2), which added 1,637 cells and
raised the utilization at placement from 56.00% to 56.91%. The readout FIFO
carries assertions on the coding of its crossings (F4), and the bench gained
the run ``reset_pair`` (F3). The review table holds each finding.

Run 9 signed off the first layout of that RTL. Every check passed but the
record, whose figures had moved, while the project's clock report failed:

.. code-block:: text

   clock_report: FAIL clk spread 0.168 ns at slow over 0.150

The tree builder had left 97 ps of skew in the free registers' tree on its
own estimates (CTS-0901), and routing added the rest. A bound of 80 ps on the
builder's skew gave the same tree. Sink clusters of at most 40 um cut the
tree's own skew to 60 ps and the routed spread to 0.123 ns, and moved the
SRAM clock advance at the slow corner from 0.641 to 0.688 ns to 0.569 to
0.613 ns, nearer the plan's 0.6 ns. The smaller clusters take more leaf
buffers, and clock power rose from 13.9 mW (run 9) to 17.1 mW. Run 11 is the slack, electrical and clock
checks of that layout. Run 12 is ``make signoff`` from a clean checkout of
commit ``85fd216``, which rebuilt the same layout byte for byte, signed off
the frozen design and its ECO, and ran the project's scripts.

2 Results
=========

Table 1 compares the signed-off layouts before and after the closure. Slack
is the worst over both modes and every corner.

.. table:: Table 1. Run 8 and run 12

   ===============================  ==================  ==================
   Figure                           run 8               run 12
   ===============================  ==================  ==================
   synthesized cells                48,200              49,837
   utilization at placement         56.00%              56.91%
   setup slack (ns)                 +0.450              +0.567
   hold slack (ns)                  +0.086              +0.067
   clk register spread, slow (ns)   0.118               0.123
   SRAM clock advance, slow (ns)    0.539 to 0.622      0.569 to 0.613
   hold buffers                     1.24%               1.15%
   utilization after routing        n/a                 60.95%
   power, workload (mW)             57.4                62.0
   static IR drop, worst rail       0.05%               0.052%
   ===============================  ==================  ==================

3 Worst Paths by Class
======================

Table 2 gives the worst path of each class of the timing plan on sign-off's
database and parasitics of this layout (``make path-record``, one mode and
corner a session). Depth counts the cells after the startpoint. The wire
share is the part of the data path's delay that lies in interconnect, from a
driver's output to the next input pin. The load of a wire shows up in its
driver's delay and is not counted there, so the share is small on every
class.

.. table:: Table 2. Worst paths, func mode (slow corner setup, fast corner hold)

   ================  =============  =====  =====  =============  =====  =====
   Class             setup (ns)     depth  wire   hold (ns)      depth  wire
   ================  =============  =====  =====  =============  =====  =====
   tracker loop      +0.950         31     0.5%   +0.295         2      0.7%
   correlator tree   +0.944         30     0.3%   +0.129         0      0.2%
   butterfly, bank   +6.062         7      0.3%   +0.067         0      2.1%
   SRAM read         +1.605         1      0.2%   +1.486         0      0.1%
   SRAM write        +4.927         1      2.2%   +0.067         0      2.1%
   west inputs       +3.217         4      0.3%   +0.117         2      0.9%
   east inputs       +1.223         9      1.4%   +0.151         2      0.5%
   east outputs      +2.768         1      4.6%   +0.156         1      0.9%
   crossings         +4.259         0      0.0%   not timed      n/a    n/a
   worst of all      +0.567         30     1.1%   +0.067         0      2.1%
   ================  =============  =====  =====  =============  =====  =====

The worst setup path runs from ``u_fft.twiddle_re[9]`` through the partial
product of the FFT's ``u_mult_ir`` to ``partial_high[23]``. The worst hold
path is a bank's data input, ``u_fft.bank_din[3][22]`` into ``bank3``, where
the SRAM clock's advance eats the margin. The crossings carry a
``set_max_delay`` of 7.5 ns and no hold check, by constraint. In the shift
mode, Table 3, the scan chains and south ports have tens of nanoseconds of
setup slack at 25 MHz, and hold binds as in func.

.. table:: Table 3. Worst paths, shift mode

   ================  =============  =====  =====  =============  =====  =====
   Class             setup (ns)     depth  wire   hold (ns)      depth  wire
   ================  =============  =====  =====  =============  =====  =====
   scan chain        +26.457        0      16.2%  +0.096         0      0.4%
   south inputs      +26.457        0      16.2%  +0.109         2      0.5%
   south outputs     +24.848        3      4.0%   +0.208         2      1.4%
   east inputs       +4.313         0      0.0%   +0.151         2      0.5%
   worst of all      +3.732         0      0.0%   +0.096         0      0.4%
   ================  =============  =====  =====  =============  =====  =====

The worst shift setup path is ``rst_n`` into the FIFO store, which test mode
passes straight to the registers. The worst shift hold path is a scan link
from ``u_power.lost_pending`` to ``u_readout.queue_seq[1][9]``.

4 Where Margin Would Come From
==============================

The FFT butterfly's multipliers would be attacked first. They hold the worst
setup path with 30 cells in one cycle, the kit update took 0.21 ns from
exactly this path (the kit-update record), and the multiplier can be split
at its partial products without touching the FFT's schedule. The tracker
loop and the correlator tree follow with about 0.95 ns each, and the
tracker's loop is fixed to one cycle by the requirements. For hold, the bank
data inputs at +0.067 ns are set by the SRAM clock advance, which trades
directly against the SRAM read paths' +1.6 ns of setup.

5 Not Checked
=============

The wire share leaves out the load effect, as said above. Four mutants of
the sign-off sample survive its bench and its own proof; ``make
mutant-proofs`` proves that none of them changes an output of its unit (row
F3). The IR drop rests on an assumed chip TopMetal2 pitch.
