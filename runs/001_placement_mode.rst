.. ------------------------------------------------------------------
.. 001_placement_mode.rst  Timing-driven global placement
.. ------------------------------------------------------------------

==============================
Run 1 and 2: Placement Mode
==============================

The first placement of the full design (48,172 cells at TAPS 32, commit
``3dd9120``) used global placement without timing drive. The worst setup
slack at the slow corner was about -0.2 ns, on paths that the placer had
stretched across the west zone.

The same netlist and floorplan were then placed with ``-timing_driven`` in
both the first and the incremental global placement (``flow/place.tcl``).
The worst slack became +1.160 ns with no failing endpoint, at the cost of
about 7% more placed cell area from the placer's repair and padding. The
worst paths of run 2 were all about 1.2 ns positive:

.. code-block:: text

   u_fft.u_mult_rr.partial_high[24]/D   required 6.940  actual 5.781  slack 1.160
   u_fft.u_mult_ir.partial_high[23]/D   required 6.950  actual 5.775  slack 1.175
   u_tracker.p_centre[15]/D             required 6.942  actual 5.685  slack 1.257
   u_burst.x[17]/D                      required 6.931  actual 5.655  slack 1.276

Timing-driven placement is kept. Hold at the slow corner was -0.632 ns into
``power1`` (``A_DIN``), which the clock tree's SRAM branch and hold repair
address. Run 1's log was not kept, so only its printed figure is recorded.
