.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration of pna
.. ------------------------------------------------------------------

=====================
pna Integration
=====================

1 Views
=======

The block is delivered as a GDS with its LEF abstract, Liberty views at the
slow, typical and fast corners, the routed netlist, SPEF and the constraints
of both modes (``constraints/pna_func.sdc``, ``constraints/pna_shift.sdc``).
``make handoff`` writes them under ``build/pna/handoff/``. The Liberty views
are written from the func constraints without the inputs' driving cell, one
corner a session, on the extracted wires of the nominal extraction rules.

2 Placement and Pins
====================

The block sits with its long side running west to east. The down-converter
connects on the west edge and the trigger block and host interface on the east
edge. Test ports are on the south edge. The pin sides are fixed by the
floorplan script and checked by ``scripts/check_floorplan.py``.

3 Port Timing
=============

Port budgets count from the mean clock arrival at the block's port registers.
The chip must deliver ``s_axis_*`` within 3.0 ns of ``clk`` and take
``trig_*`` with 3.4 ns used outside, and ``m_axis_*`` leaves and takes 5.0 ns
outside on ``host_clk``. Every input is timed with an ``sg13g2_buf_2`` driver
and every output with a 20 fF load.

4 Resets and First Packet
=========================

Each reset must be held low for at least 4 cycles of ``clk`` and 4 cycles of
``host_clk``. After ``rst_n`` rises, beats at the first three rising edges of
``clk`` are ignored. The source must then send one sample beat before its
first configuration packet (``doc/interface.rst`` Section 4.4).

5 Power
=======

The block's supplies ``VDD`` and ``VSS`` are its vertical TopMetal1 straps.
The chip's TopMetal2 straps run horizontally across the block and connect to
every TopMetal1 strap where they cross. The static drop of the block is
computed with sources at those crossings, for chip TopMetal2 straps every
150 um for each net, with VDD and VSS 75 um apart (``signoff/pna_power.toml``).
TopMetal2 is otherwise left free.
The drop limit of 3% of 1.20 V is shared with the chip's own grid, and the
block's figure is reported in the README.

6 Scan
======

There are eight chains. Chains 0 to 6 shift on ``clk`` and chain 7 on
``host_clk``, both at 25 MHz, with ``scan_en`` and ``test_mode`` high. Every
reset is controlled from its port in that mode.
