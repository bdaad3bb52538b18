.. ------------------------------------------------------------------
.. 002_taps.rst  Correlator taps and the outline
.. ------------------------------------------------------------------

==============================
Run 3: Taps and Outline
==============================

The first synthesis at TAPS 32 gave 48,172 cells against the planned 32,000.
The largest units were the FFT engine (8,860 cells alone), the correlator
(4,734), the decimator (4,886), the readout and its FIFO (9,844 together) and
the tracker with its burst statistics (6,051). Every register is kept under
its RTL name, which costs about 5% more cells.

TAPS moves the correlator only, so the value nearest 32,000 cells is the
smallest allowed, 24. With TAPS 24 (commit ``e793d50``) and the spectral path
completed, synthesis gave 48,208 cells, so the other RTL changes between the
two runs outweighed the correlator's saving. The model and every generated
case were regenerated at TAPS 24 and all ten bench runs pass.

The outline follows from the synthesis with scan flops:

.. code-block:: text

   cells (as scan flops)   886,048 um2
   SRAMs                   417,269 um2
   core                    1,877.28 x 1,239.84 um    utilization 56.00%
   die                     1,908.03 x 1,272.02 um    ratio 1.500

The placed worst setup slack was +0.881 ns with no failing endpoint, and hold
before repair -0.688 ns. ``scripts/check_floorplan.py`` passes and the ECO
count is 0 of 54,101 instances. The cell count stays 51% above the plan, under
the limit of 64,000. The README gives it against 32,000.
