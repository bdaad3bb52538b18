.. ------------------------------------------------------------------
.. 019_readout_levers.rst  Area levers of the readout, FIFO and decimator
.. ------------------------------------------------------------------

=========================================
Run 19: Readout, FIFO and Decimator Area
=========================================

1 Levers
========

The readout FIFO and the record queue held their words behind hold
multiplexers, one per bit, which synthesis builds as an AND-OR gate and an
inverter of about 16 um2. Each of the 16 FIFO words and each of the four queue
entries now loads on a clock gate of its own, enabled by the write at that
address. The queue also stops storing 88 bits that every record holds at a
fixed value: the four sign copies above the 28-bit frequency of word 1, the 16
zero bits above the 16-bit sample count of word 2 and the two zero bits above
the 46-bit sum of squares of word 3. The readout rebuilds them, and an
assertion holds every pushed record to that format.

The decimator's register banks load on gates taken from the ungated clock,
each enabled by its load condition ANDed with the unit's request, so that no
gate follows ``u_decimator_gate``. Because emissions are at least 16 cycles
apart, one 40-bit stage word carries each sample through the three combs, the
normalizing shift and sat24, in place of five registers.

Each lever was measured by synthesis of the unit alone on the updated kit,
with every flop counted as its scan twin. Table 1 gives the figures.

.. table:: Table 1. Unit area with scan flops, updated kit

   ====================  ==========  ==========  ===========  =====  =====
   Unit                  1.0.1 um2   2.0 um2     Change um2   Flops  Gates
   ====================  ==========  ==========  ===========  =====  =====
   ``pna_async_fifo``    101,677     81,102      -20,575      1,096  16
   ``pna_readout``       99,565      74,020      -25,545      945    4
   ``pna_decimator``     86,273      70,893      -15,380      528    8
   ``pna_readout_host``  5,858       5,858       0            70     0
   Total                 293,373     231,873     -61,500
   ====================  ==========  ==========  ===========  =====  =====

Of the readout's change, the narrower record words give 7,729 um2 and the
gates 17,816 um2. Of the decimator's, the gates give 7,128 um2 and the shared
stage word 8,252 um2.

The register block was tried with gates on its five registers of 15 bits and
more, for 1,693 um2, and was not kept. Those registers are read from reset, so
their gates had to open while the reset is asserted, or a simulation that
starts with the reset already low leaves them uncleared and the bench reads
BURST_LEN as 0. With the reset in the gate enables, the equivalence tool found
the unit different from release 1.0.1, which points at a reset released on the
same edge that the open gate passes. Gates on its four event counters returned
69 um2.

The whole block synthesized on the updated kit went from 910,584 to
845,683 um2 with scan flops (-64,901 um2), with 7,824 flops against 8,056
and 31 clock gates against 3. Synthesis still estimates the clock as met
after layout, with 0.12 ns to spare against 0.24 ns for release 1.0.1, and
its latest path is in the burst estimator, outside these units.

2 Crossings Trial
=================

A gated FIFO store is the first crossing launched from a gated clock. Before
the gates were kept, the crossings check of ``signoff/pna.toml`` was run on the
synthesized netlist of the gated store (``make crossings-synth``). The check
followed ``clk`` through the 16 gates to the store and took every store
crossing under its ``qualified`` entry, as it does on release 1.0.1:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 69 s
           pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass clocked/shift: 0 registers whose clock pin can switch and takes no clock of the SDC
           pass unlisted/shift: 0 crossings with no [[crossing]] entry
           pass qualified/u_fifo.store: 1056 crossings

The crossing table lists each store bit with launch clock ``clk`` and capture
clock ``host_clk`` (1,056 rows in each mode, the same count as release 1.0.1),
so the store keeps its gates.

3 Verification
==============

Every unit case of ``make unit`` passes in two and in four states.
The locked bench passes with 15 of 15 runs and the figures of release 1.0.1
(one sample a cycle, 5,225 spectrum cycles, 22 cycles of residual latency).
Both ``[[fault]]`` entries are still caught, each by the FIFO assertion it
targets. ``make xcheck-negative`` still fails on the host register without
reset.

``make unit-proofs`` proves the readout and the FIFO with both sides on one
clock equal to release 1.0.1 from reset. The readout is
proved for records in the tracker's format, and ``make unit-proofs-negative``
fails when the sign copies are rebuilt as zeros. The decimator with its
banks gated was proved equal before the stage word was shared. With the stage
word the registers no longer correspond, and the equivalence tool found no
relation within its budget of 600 s, nor in a trial with 2,400 s, and found
no difference either, so the decimator rests on its unit cases, the
bench and the assertion that no two samples share the pipeline.

Not run here: the mutant check, the layout, the clock report of the new gate
groups and any timing after placement.
