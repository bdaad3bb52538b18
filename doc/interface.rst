.. ------------------------------------------------------------------
.. interface.rst  Ports, registers, packets and reset behaviour
.. ------------------------------------------------------------------

=====================
pna Interface
=====================

1 Overview
==========

The block ``pna`` receives the down-converter's complex baseband stream on an
AXI4-Stream input without TREADY, detects burst preambles, tracks the carrier
phase across bursts and gaps, and returns phase-noise spectra and per-burst
records on a 64-bit AXI4-Stream in the host clock domain. It is configured
in band, by packets on the same input stream. Every number that the
testbench checks is defined in this document or in ``doc/datapath.rst``, which
gives the arithmetic of every unit bit for bit.

Cycle counts in this document are rising edges of ``clk`` unless stated
otherwise. A beat is *sampled at edge k* when ``s_axis_tvalid`` is high at
rising edge k of ``clk``.

2 Ports
=======

The ports are listed in Table 1. Every input except the clocks and resets is
sampled on the rising edge of its clock, and every output changes only after a
rising edge of its clock.

.. table:: Table 1. Ports

   ====================  ===  =====  ========  ============================================
   Port                  Dir  Width  Clock     Function
   ====================  ===  =====  ========  ============================================
   ``clk``               in   1                core clock, 133 MHz
   ``rst_n``             in   1      async     core reset, active low
   ``s_axis_tdata``      in   32     ``clk``   I in [15:0], Q in [31:16], or a packet word
   ``s_axis_tvalid``     in   1      ``clk``   beat present
   ``s_axis_tuser``      in   1      ``clk``   1 for a configuration beat, 0 for a sample
   ``s_axis_tlast``      in   1      ``clk``   last beat of a configuration packet
   ``trig_burst_start``  out  1      ``clk``   one-cycle pulse, first sample of a burst
   ``trig_burst_end``    out  1      ``clk``   one-cycle pulse, last sample of a burst
   ``trig_holdover``     out  1      ``clk``   level, tracker free-running
   ``host_clk``          in   1                host clock, 100 MHz, asynchronous to ``clk``
   ``host_rst_n``        in   1      async     host reset, active low
   ``m_axis_tdata``      out  64     host_clk  readout word
   ``m_axis_tvalid``     out  1      host_clk  word offered
   ``m_axis_tlast``      out  1      host_clk  last word of a packet
   ``m_axis_tuser``      out  1      host_clk  1 on an aborted-packet word
   ``m_axis_tready``     in   1      host_clk  word taken when high with tvalid
   ``scan_en``           in   1                scan shift enable, 0 in functional use
   ``test_mode``         in   1                test mode, 0 in functional use
   ``scan_in``           in   8                scan chain inputs
   ``scan_out``          out  8                scan chain outputs
   ====================  ===  =====  ========  ============================================

``scan_en`` and ``test_mode`` must be held low in functional use. ``scan_out``
is tied low in the RTL, and the chains are stitched in the layout.

3 Sample Stream
===============

A beat with ``s_axis_tuser`` low is a sample. I and Q are two's complement.
The source delivers one sample per cycle while a burst is on air and must keep
``s_axis_tvalid`` high from the first preamble sample to the last sample of
the burst. Beats with ``s_axis_tvalid`` low are not samples, and no state that
counts samples advances on them. A configuration beat takes a cycle that
carries no sample.

4 Configuration Packets
=======================

4.1 Format
----------

A configuration packet is a run of beats with ``s_axis_tuser`` high, ended by
the beat with ``s_axis_tlast`` high. The first beat is the header and the
following beats carry data. A header with ``s_axis_tlast`` high is a packet of
one beat.

.. table:: Table 2. Header beat

   =======  =================================================
   Bits     Field
   =======  =================================================
   [31:24]  command
   [23:16]  reserved, ignored
   [15:0]   start address (registers) or start index (tables)
   =======  =================================================

.. table:: Table 3. Commands

   =====  ==============  =========================================================
   Code   Command         Data beats
   =====  ==============  =========================================================
   0x01   register write  each beat writes the register at the address, which then
                          increments by one. The address is 16 bits and wraps
                          from 0xFFFF to 0x0000
   0x02   twiddle load    each beat writes ``twiddle[index]`` with [31:0], index
                          increments and wraps from 255 to 0
   0x03   window load     each beat writes ``window[index]`` with [15:0], as above
   0x04   status request  none; data beats are ignored. A status record is queued
   other                  the packet is ignored and ``unknown_commands`` counts one
   =====  ==============  =========================================================

A sample beat (``s_axis_tuser`` low) inside a packet ends that packet. The
beats before it keep their effect, and the sample is processed as usual.

4.2 Registers
-------------

The registers are 32 bits wide and write-only through packets. Their values can
be read back in a status record. Bits not listed are ignored on write and read
as 0. Table 4 gives the map and the reset values. Refusals judge the fields of
Table 4 alone.

.. table:: Table 4. Registers

   =======  =========  =======  ======  =================================================
   Address  Name       Bits     Reset   Function
   =======  =========  =======  ======  =================================================
   0x00     CTRL       [0]      0       RUN: averager running
                       [1]      0       DETECT: preamble detection enabled
   0x01     THRESH     [7:0]    0xC0    detection threshold, a fraction of 256
   0x02     GAINS      [3:0]    4       KP, phase gain shift, 0 to 15
                       [12:8]   10      KF, frequency gain shift, 0 to 31
   0x03     BURST_LEN  [15:0]   1024    samples in a burst after its preamble, 1 to 65535
   0x04     DECIM      [8:0]    16      decimation factor R, 16 to 256
   0x05     SET_M      [14:0]   1       spectra per set M, 1 to 32767
   0x06     NORM       [5:0]    12      SHIFT, normalizing right shift
                       [31:16]  0x8000  GAIN, normalizing gain, unsigned, 0x8000 is 1.0
   0x07     COEF_LO    [31:0]   0       preamble sign of taps 0 to 31, 1 means -1
   0x08     COEF_HI    [15:0]   0       preamble sign of taps 32 to 47
   =======  =========  =======  ======  =================================================

A write is refused, leaving the register unchanged, when GAINS has KF less
than or equal to KP, when BURST_LEN is 0, when DECIM is outside 16 to 256, when
SET_M is 0, or when the address is above 0x08. Each refused write counts one
in ``refused_writes``. Tap bits at or above TAPS are stored and unused.

Registers take effect as follows:

- RUN acts in the cycle after the write. Clearing it abandons the frame being
  collected, the transform and the power accumulation at once, so the FFT
  engine makes no SRAM access from the next cycle. A drain in progress
  completes. Setting it starts a new set (Section 5.3).
- THRESH, COEF_LO, COEF_HI and DETECT are used by the correlator for windows
  whose newest sample arrives while no burst is active at the correlator.
  KP, KF and BURST_LEN are taken at each burst's first sample.
- DECIM, SET_M and NORM are read at the start of each set and carried in that
  set's spectrum header. A write in the middle of a set does not change it.

4.3 Tables
----------

The twiddle table holds 256 words, entry k being ``wr`` in [15:0] and ``wi``
in [31:16], both signed Q1.15, nominally cos(2 pi k/512) and -sin(2 pi k/512).
The window table holds 256 unsigned 16-bit entries, the first half of a
symmetric 512-point window scaled so that 65536 is 1.0. The block uses the
tables as written. A load starts at the index in bits [7:0] of the header.
Table contents are undefined after power-up and are not changed by a reset
(Section 4.4 gives a load that a reset cuts). Table writes are accepted only
while RUN is 0. A table write that arrives while RUN is 1 is dropped, and each
dropped data beat counts one in ``dropped_table_writes``. A register write
clearing RUN and a table load packet that follows it directly both take
effect, so a stop followed by a load needs no wait.

4.4 Packets After a Reset
-------------------------

While ``clk``'s domain is in reset every beat is ignored. After its release
the ingress discards configuration beats until it sees a beat with
``s_axis_tlast`` high (which is discarded too) or a sample beat (which is
processed). The rest of a packet cut by the reset is therefore discarded and
cannot be misread as a header. A core reset during a table load can lose the
writes of the beats sampled at the last four edges before ``rst_n`` falls, and
an entry is written whole or not at all. No other entry changes, and the load
must be sent again. The source must send one sample beat after the release
and before its first configuration packet, because the ingress cannot tell a
first packet from the rest of a cut one. Beats sampled at the first three
rising edges after ``rst_n`` rises are ignored, and beats from the fourth edge
on are accepted.

5 Processing
============

5.1 Bursts
----------

The correlator compares a window of the TAPS newest samples with the preamble
signs and reports a preamble when the window's last sample ends one
(``doc/datapath.rst``, Section 2). Detection needs DETECT set, and it is held
off while a burst is active and until the window holds no sample of the last
burst. The burst consists of the BURST_LEN samples that follow the preamble's
last sample. The tracker follows the phase in the burst, and outside it runs
free.

The markers are taken from the residual stage and pass one more register, so
each is asserted in the cycle after the residual of its sample is loaded.

.. table:: Table 5. Marker timing

   ====================  =================================================================
   Output                Asserted
   ====================  =================================================================
   ``trig_burst_start``  for one cycle after edge k+22, where the burst's first sample was
                         sampled at edge k
   ``trig_burst_end``    for one cycle after edge k+22, where the burst's last sample was
                         sampled at edge k
   ``trig_holdover``     high while the sample in the residual stage was processed with
                         the loop open or outside a burst, once a burst has been seen
                         since reset. Low before the first burst. A bubble keeps the
                         level of the sample before it
   ====================  =================================================================

The residual of a sample sampled at edge k is loaded at edge k+21. The
residual latency is counted as 22 cycles, the register stages from the ingress
register to the residual register (``doc/datapath.rst``, Table 1).

5.2 Burst Corrections
---------------------

At each preamble the tracker compares the preamble's phase with its own
prediction and corrects its phase and frequency. The correction is applied 32
cycles after the burst's first sample reaches the tracker when the tracker
loads the burst estimator's values, and 64 cycles after it when it divides.
Until the correction is applied and the catch-up after it has finished, the
loop stays open, and the burst's samples are not entered in the phase record.
A preamble that arrives before the previous correction is applied abandons
that correction and starts its own. ``doc/datapath.rst``, Section 5, gives
the rules.

5.3 Spectra
-----------

The residuals of in-record samples (in a burst with the loop closed) form one
record, which is decimated by R, normalized, windowed and collected into frames
of 512. Each frame is transformed, and the power of bins 0 to 255 is added into
the filling power buffer. A set is M frames. After its last frame, the
buffers swap and the filled one drains to the readout as a spectrum packet.
A transform with its power pass ends at most 6,144 cycles after the frame's
last sample is collected.

A set starts when RUN changes from 0 to 1, and again right after the last
decimated sample of the previous set. R, M and NORM are read at that instant. When RUN is set
the decimator is cleared. At a later set start it keeps its state, and only
its decimation count restarts.

If the previous drain has not finished when a set completes, that set is
dropped, and the next spectrum header sets ``lost_set``. The sequence number
counts dropped sets too. A set abandoned by clearing RUN takes no sequence
number.

6 Readout
=========

6.1 Packets
-----------

Words leave in packets, each ended by ``m_axis_tlast``. Packets are never
interleaved. Bits 63 to 56 of a packet's first word give its type.

.. table:: Table 6. Packet types

   ====  ==============  =====
   Type  Packet          Words
   ====  ==============  =====
   0x5A  spectrum        257
   0xB7  burst record    5
   0xC5  status record   7
   0xAB  aborted-packet  1
   ====  ==============  =====

.. table:: Table 7. Spectrum packet

   ====  =======  =====================================================
   Word  Bits     Field
   ====  =======  =====================================================
   0     [63:56]  0x5A
         [55:48]  flags: [0] lost_set, [1] host_reset_seen, [2] restart
         [47:32]  set sequence number, from 0 after ``rst_n``
         [31:17]  M of the set
         [16:8]   R of the set
         [7:0]    0
   1+k   [63:56]  0
         [55:48]  bin k, 0 to 255
         [47:0]   accumulated power of bin k, unsigned
   ====  =======  =====================================================

``lost_set`` is set when a set before this one was dropped.
``host_reset_seen`` is set when ``host_rst_n`` was asserted since the
previous header. A core reset clears it, and a host reset that overlaps a core
reset or the flush after it, as at power-up, is not flagged. ``restart`` is
set on the first header after RUN was set.

.. table:: Table 8. Burst record

   ====  =======  =====================================================================================
   Word  Bits     Field
   ====  =======  =====================================================================================
   0     [63:56]  0xB7
         [55:48]  flags: [0] loaded_first, [1] loaded_saturated, [2] restarted, [3] abandoned,
                  [4] records_dropped
         [47:24]  gap G at the preamble (datapath Section 5)
         [23:8]   burst sequence number, from 0 after ``rst_n``
         [7:0]    records dropped since the last record sent, counted up to the sending of this
                  record's first word, saturating
   1     [63:32]  frequency f after the correction, sign-extended
         [31:16]  preamble phase error epsilon, or 0 after a load
         [15:0]   preamble phase phi_c
   2     [63:48]  residual of the first in-record sample, or 0 if none
         [47:32]  residual of the last in-record sample, or 0 if none
         [31:0]   in-record sample count
   3     [63:48]  0
         [47:0]   sum of squared residuals of in-record samples
   4     [63:32]  0
         [31:0]   unwrapped phase change over the burst
   ====  =======  =====================================================================================

``loaded_first`` marks the first preamble after ``rst_n`` and
``loaded_saturated`` one after a saturated gap. ``restarted`` marks a burst
whose preamble abandoned an earlier correction, and ``abandoned`` a burst
whose own correction was abandoned. ``records_dropped`` is set when the field
in bits [7:0] is not 0.

A burst record is queued when the burst has ended and its correction has been
applied or abandoned. The readout holds up to four queued records. A record
being sent keeps its place in the queue until its last word is in the FIFO. A
record that finds the queue full is dropped and counted. The queue drains at
the rate at which the host takes words, so which records are dropped depends
on the ratio of the two clocks: at 150 MHz against a 100 MHz host clock, a
spectrum packet holds the queue for about 361 core cycles (about 321 at 133
MHz), and bursts about 80 to 90 cycles apart during a packet can lose a record
that a 133 MHz part keeps; the counts of dropped records (burst record word 0
and status word 6) follow.

.. table:: Table 9. Status record

   ====  ====================================================
   Word  Field
   ====  ====================================================
   0     [63:56] 0xC5, [55:16] 0, [15:8] base revision,
         [7:0] metal revision
   1     CTRL in [31:0], THRESH in [63:32]
   2     GAINS in [31:0], BURST_LEN in [63:32]
   3     DECIM in [31:0], SET_M in [63:32]
   4     NORM in [31:0], COEF_LO in [63:32]
   5     COEF_HI in [31:0], 0 in [63:32]
   6     [15:0] refused_writes, [31:16] dropped_table_writes,
         [47:32] unknown_commands, [63:48] dropped_records
   ====  ====================================================

The counters in word 6 count from 0 after ``rst_n`` and saturate at 65535.
A status record reflects the registers as they are when it is built, which is
after every write earlier in the input stream.

Word 0 carries the revision of the silicon. The base revision changes with
each new set of base layers. The metal revision counts the metal-only changes
on one set of base layers. Each of its bits is a net joined to one cell of a
pair of tie cells, and a metal-only change joins it to the other cell, so the
field is read from the wiring and is not a register. Release 5.1 reads 0x0500
in bits [15:0] of word 0 (base revision 0x05, metal revision 0x00). Earlier
releases read 0x0400 (5.0), 0x0300 (4.0), 0x0200 (3.0), 0x0100 (2.1) and
0x0000 (1.0 to 2.0) there.

6.2 Ordering
------------

The readout sends one packet at a time. When a packet ends, queued burst
records go first, then a pending status record, then a pending spectrum.
A spectrum waits for the packet in progress, and records and status requests
wait for a spectrum in progress. Within each kind the order is that of the
input stream.

6.3 Flow Control
----------------

``m_axis`` follows AXI4-Stream. A word is taken in a ``host_clk`` cycle in
which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once offered, a
word and its flags stay unchanged until taken. The readout FIFO holds 16
words. When it is full the drain and the record source wait, and no word is
lost. ``m_axis_tready`` may stay low for any time.

6.4 Requests That Meet
----------------------

Table 11 gives the outcome wherever two requests meet on one register, table
or buffer. Where it says that the order is free, the testbench must not depend
on it.

.. table:: Table 11. Requests that meet

   ============================================  ========================================================
   Case                                          Outcome
   ============================================  ========================================================
   table write while RUN is 1                    dropped, ``dropped_table_writes`` counts one
   write clearing RUN, then a table load         both take effect, the load lands in full
   DECIM, SET_M or NORM written in a set         used from the next set start, and carried in that header
   write within 16 cycles of a set start         order free, it is used by this set or the next
   THRESH, COEF or DETECT written within 16      order free against those samples
   cycles of a sample that a window ends on
   RUN written within 32 cycles of an in-record  order free against that sample
   sample reaching the decimator
   burst record ready during a spectrum packet   queued, sent after the packet (Section 6.2)
   fifth record while four are queued            dropped, counted in the next record sent and in
                                                 ``dropped_records``
   status request while its previous one waits   one status record is sent
   readout FIFO full                             the sources wait, no word is lost
   set complete while the previous drain runs    set dropped, next header sets ``lost_set``
   reset during a packet                         Section 7
   ============================================  ========================================================

7 Resets
========

7.1 Each Domain
---------------

``rst_n`` and ``host_rst_n`` are asserted asynchronously and released
synchronously, each through a two-stage synchronizer in its own domain. Each
must be held low for at least 4 cycles of ``clk`` and 4 cycles of
``host_clk``, so that each domain sees the other's reset through its
synchronizer. Every register returns to its reset value. The readout FIFO's
flush can run on after the release, for at most 16 cycles of either clock,
while the readout waits and ``m_axis_tvalid`` stays low or holds its word.

7.2 A Reset of ``clk``'s Domain Alone
-------------------------------------

All state of ``clk``'s domain returns to reset. The readout FIFO is flushed,
and words not yet offered are lost. Words that the host side could already
see may still be offered at the first three rising edges of ``host_clk`` after
``rst_n`` falls, before the host side stops. In the host domain a word already
offered on ``m_axis`` stays until taken. A packet is open until its last word
is offered. If a packet was open on ``m_axis``, the host side closes it with
an aborted-packet word and sends nothing else of it.
After the release, the next spectrum packet has ``restart`` set only if RUN is
set again (every register is at reset, so RUN is 0).

7.3 A Reset of ``host_clk``'s Domain Alone
------------------------------------------

``m_axis_tvalid`` is low while the host domain is in reset, and a word that
was offered is lost. The readout FIFO is flushed. After the release, the first
word sent is an aborted-packet word, whether or not a packet was open, because
the host side has lost that state. It is offered at once, without waiting for a
packet. In ``clk``'s domain, a spectrum, record or status record being sent is
abandoned and not sent again, the next spectrum header sets
``host_reset_seen``, and processing goes on.

.. table:: Table 10. Aborted-packet word

   =======  =====
   Bits     Value
   =======  =====
   [63:56]  0xAB
   [55:0]   0
   tlast    1
   tuser    1
   =======  =====

7.4 Both Resets
---------------

With both resets low together the whole block returns to reset. The first
word after both releases is an aborted-packet word.
