.. ------------------------------------------------------------------
.. design_review.rst  Findings against the plan and their cover
.. ------------------------------------------------------------------

=====================
Design Review
=====================

The plan was reviewed against the requirements by working concrete cases
through it. The first review gave findings R1 to R8 (serious), M1 to M10
(moderate) and N1 (no change). A second review of the plan gave cases S1 to
S5. A reading of the design signed off at RTL freeze gave findings F1 to F5.
A reading of release 1.0 as chip integration reads its hand-off gave
findings H1 to H6, of which H6 was deferred to the next layout of the block.
A review of the plan of release 2.0, the area-recovered derivative ``pna2``,
gave findings D1 to D11. A reading of release 2.0 as chip integration reads
its hand-off gave findings K1 to K4, and a review of the plan of release 2.1
(spare cells, metal revision and the metal-only change) gave cases E1 to E3.
A reading of release 2.1's hand-off gave findings L1 to L3, and a review of
the plan of release 3.0, the 150 MHz grade ``pna3``, gave cases T1 to T10.
A reading of release 3.0's hand-off gave findings P1 to P7, and a review of
the plan of release 4.0, the die shrink ``pna4``, gave cases W1 to W4. A
reading of release 4.0's hand-off and its power gave findings V1 to V5, and a
review of the plan of release 5.0, the low-power grade ``pna5``, gave cases Y1
to Y5 and three moderate points, rows Y6 to Y8.
Table 1 lists every finding with the fix taken and the test or run that
covers it. Bench runs are named as in ``design.json`` (``test=NAME``), unit
tests by their file in ``tests/unit/``.

.. table:: Table 1. Findings

   ===  ========  =====================================================  =====================================================  ====================================
   Row  Severity  Failing case                                           Fix                                                    Cover
   ===  ========  =====================================================  =====================================================  ====================================
   R1   serious   after a 10,000-sample noise gap the unwrap's turn      the error is the wrapped 16-bit fraction of            ``test=gaps`` (long gap, first
                  count is tens of turns off, so the first error throws  phi - p on every sample                                residuals in the burst record)
                  p and f off and overflows the FFT words
   R2   serious   a reset of one domain corrupts the readout stream      flush handshake across the domains (S1), the           ``test=reset_core``,
                  (stale word, merged packets)                           ``m_axis`` register keeps an offered word, a cut       ``test=reset_host``,
                                                                         packet is closed by an aborted-packet word             ``tests/unit/pna_readout_tb.sv``
   R3   serious   after a reset in a table load, the next data beat is   configuration beats are discarded after reset until    ``test=reset_core``
                  taken as a header                                      TLAST or a sample beat
   R4   serious   a decimation change mid-frame mixes sample spacings,   R, M and NORM are read at each set start and carried   ``test=decimation``
                  and lowering M runs the set to the counter's wrap      in its header
   R5   serious   the gap counter wraps, and the first preamble after    G saturates, and a saturated gap or the first          ``tests/unit/pna_tracker_tb.sv``
                  reset is corrected from nothing                        preamble loads p and f from the estimator, flagged     (gap past 2^24), ``test=workload``
                                                                                                                                (first burst)
   R6   serious   the west zone holds 74% locally with CORDIC and        CORDIC, unwrap and tracker placed at the west end of   placement density and global-route
                  tracker in it                                          the middle band                                        overflow at the first placement
   R7   serious   the ECO change budget does not close with 0.3 ns of    SRAM clock advance of about 0.6 ns, six times the      ``scripts/eco_count.py`` at every
                  SRAM clock advance                                     delay cells plus ``sg13g2_buf_1`` under 4%             layout
   R8   serious   a 5-level mux shifter between two 32-bit adders needs  16-bit subtract, one-hot shifts in AND-OR selectors,   ``make path-classes STAGE=place``
                  5.6 ns in the tracker loop                             carry-save stage, one adder, 5.0 ns at placement       (5.70 ns, slack +1.23 ns, run 4)
   M1   moderate  the preamble error is taken at the preamble's end      prediction taken at the centre, G counted to it        ``test=gaps`` (100 kHz offset,
                  while its phase refers to the centre                                                                          several gaps)
   M2   moderate  with bank = address bit 0, eight of nine stages put    bank = XOR of the nine address bits                    ``spectrum_cycles`` in
                  both operands in one bank                                                                                     ``test=workload``
   M3   moderate  decimation narrowed to powers of two                   any integer R with a normalizing gain                  ``test=decimation`` (R 16, 100, 256)
   M4   moderate  lower FFT row 0.08 um too wide                         end channels of 55 um                                  ``scripts/check_floorplan.py``
   M5   moderate  table writes and stopping undefined together           clearing RUN stops at once, a following load lands     ``test=stop_load``
   M6   moderate  a quotient after its burst, or a preamble during the   applied when ready, a new preamble abandons the        ``test=gaps`` (short burst,
                  divider's run                                          correction and restarts, both flagged                  back-to-back preambles)
   M7   moderate  frequency sum not saturated                            every sum into f saturates                             ``test=gaps`` (large correction)
   M8   moderate  loop unstable for KF <= KP                             such writes are refused and counted                    ``test=config``
   M9   moderate  crossings other than the pointers unbounded            ``set_max_delay`` with false hold on every crossing,   sign-off crossings, constrained and
                                                                         no clock groups                                        exceptions checks
   M10  moderate  outline taken before TAPS is set                       outline computed from the synthesis after TAPS         utilization at the first placement
   N1   none      the cell ceiling is twice the estimate                 no change; the measured count stands in the README     synthesis cell count
   S1   serious   a reset asynchronously clears FIFO state that the      each reset reaches the other domain through a          ``tests/unit/pna_readout_tb.sv``,
                  other domain is reading, so ``m_axis`` can capture a   synchronizer, FIFO access stops there, and only then   ``test=reset_host``,
                  mixed word or a metastable valid                       the pointers clear, each in its own domain. Words      ``test=reset_core``,
                                                                         already visible may be offered for 3 host cycles       ``test=reset_both``
   S2   serious   the preamble correction reaches the tracker after the  the loop stays open from the preamble to the           ``test=gaps``, ``test=workload``
                  loop has already moved p and f, and is applied as if   correction, which is applied with a catch-up of one
                  no samples had passed                                  sample a cycle for the samples that passed
   S3   serious   the end of a burst is undefined, and an energy-based   the end is BURST_LEN samples after the preamble,       ``test=workload`` (markers, record
                  end lets noise into the loop and the record            carried as a flag with each sample                     counts)
   S4   serious   a host reset alone cuts a spectrum packet with no      after every host reset the first word is an aborted-   ``test=reset_host``
                  closing word and no lost-set flag                      packet word, and the next header flags the reset
   S5   moderate  a whole configuration packet sent first after reset    the source sends one sample beat after the release     ``test=reset_core``
                  is discarded silently                                  before its first packet, and beats at the first three
                                                                         edges after the release are ignored
   F1   moderate  the floorplan derived the die from the netlist's area  the die and core are the frozen figures, and           ``make check-floorplan`` (fails on
                  on every run, so a change after freeze moved the       utilization is printed and reported                    another outline,
                  outline and the chip's floorplan around it                                                                    ``floorplan_moved_outline.sed``)
   F2   moderate  the CORDIC keeps no guard bits, so its phase is up to  four guard bits on x and y, four fraction bits on z    ``cordic_atan2`` in
                  4 LSB from atan2 at magnitudes from 16384 against      with a 20-bit arc table, phase rounded to 16 bits,     ``tests/unit/phase.mk``, now in the
                  the 2 LSB of ``cordic_atan2``, an error that repeats   latency unchanged, and the same arithmetic in the      default run (1.04 LSB), bench cases
                  with the phase and shows as spurs in the spectrum      burst estimator                                        and ``unit_burst`` vectors
                                                                                                                                regenerated
   F3   moderate  five sign-off mutants survived the bench: the FIFO's   no RTL change. A word pushed during the flush          ``test=reset_pair``,
                  full flag without its flush state (10),                outlives a second host reset that falls within a       ``make mutant-proofs``; sign-off
                  ``u_burst.est_valid`` without reset (13),              host_clk cycle of the first one's release, so a run    mutants 28 of 30 and 18 of 20 in
                  ``u_power.header_sequence`` without reset (28), the    of such pairs catches 10. 13, 28, 95 and 101 are       control (commit ``fd3192f``)
                  tracker's ``record_first`` loaded while push is low    proved to change no output of their unit (Table 2)
                  (95) and the FFT's ``run_start`` held at 0 (101)
   F4   moderate  a binary write pointer or a flush state that steps     assertions in ``pna_async_fifo`` that every pointer    faults ``binary_write_pointer`` and
                  two bits at once passes every check, because sign-off  and flush state changes at most one bit per edge of    ``flush_state_two_bit_step`` in
                  judges the synchronizers and not the coding            its own clock (the pointers clear to zero in the       ``tests/faults/``, each caught by
                                                                         flush) and that the states follow RUN, STOP, CLEAR,    the bench in the sign-off faults
                                                                         DONE                                                   check
   F5   minor     the signed-off timing had no record by class, so the   worst setup and hold path of each class of the timing  ``make path-record``,
                  ECO had no before to compare its paths with            plan, in both modes, from sign-off's database and      ``runs/006_closure.rst``
                                                                         parasitics
   H1   serious   every Liberty view of release 1.0 was timed on the     each corner's views are timed on the SPEF handed off   ``make handoff`` (every view of both
                  nominal extraction, while sign-off takes capacitance   for that corner, the reset pins of every view come     designs), ``make handoff-negative``
                  12% higher at slow and 12% lower at fast, so a chip    from a view written with ideal clocks, and             (slow view on the nominal
                  path through ``pna_slow.lib`` was up to 265 ps faster  ``scripts/compare_views.py`` times each view in a      extraction, swapped reset arcs)
                  than the block's own; the comparison then showed that  wrapper against the routed block at its corner and
                  the resets' setup arcs took 0.28 to 1.58 ns of tree    mode, failing beyond 4 ps of optimism
                  credit that their bound without clock latency does
                  not give
   H2   serious   the hand-off SDC sourced the sign-off helper by an     ``flow/handoff_sdc.tcl`` writes each mode's            ``make handoff`` (six modes and
                  absolute path and ``pna_common.tcl`` by a relative     constraints from the routed session with               corners of both designs), ``make
                  one, so the chip's session stopped at its first line,  ``write_sdc``, reading no file;                        handoff-negative`` (the project's
                  or lost every port budget with the line skipped        ``scripts/check_handoff_sdc.py`` reads it with the     SDC fails on its source line)
                                                                         hand-off folder and the kit alone and compares the
                                                                         slacks with the block's own constraints
   H3   moderate  the views came from mode ``func`` alone, so the chip   views ``pna_shift_slow.lib`` and                       ``make handoff`` (both shift views
                  could not time its 25 MHz scan shift through the       ``pna_shift_fast.lib`` from the shift constraints on   of both designs against the block)
                  block with the clock gates opened by ``test_mode``     the corner SPEFs, in the manifest and the integration
                  and the reset synchronizers bypassed                   notes
   H4   serious   ``tests/unit/pna_readout_tb.sv`` passed in two states  traced to the bench: two of its processes read and     ``make unit`` (31 cases in both
                  and failed in four, untraced, so an X hidden by the    wrote the record model at one clock edge, and the      simulators), ``make
                  two-state run could not be ruled out                   four-state simulator ran them in the other order, so   unit-pending-negative``
                                                                         its errors counter first differed at 248,094 ps with
                                                                         no design signal differing; fixed in the bench, no
                                                                         RTL change; every unit case now also runs from X in
                                                                         four states, judged against ``tests/unit/pending``,
                                                                         which lists no miss
   H5   moderate  the mutant proofs ran on Yosys and ABC with no record  the team's tool proved mutants 13 and 28 and refuted   ``make mutant-proofs``, ``make
                  that the team's equivalence tool had been tried        both visible mutants, and gave no answer on 95 and     mutant-proofs-negative``
                                                                         101 within 1,800 s, so those two stay on Yosys and
                                                                         ABC; the attempts are recorded in
                                                                         ``tools/README.rst``
   H6   moderate  ``m_axis_tdata[63:0]`` lies along the east edge out    release 1.0.1 keeps its pins because the chip          ``scripts/check_floorplan.py`` holds
                  of bit order, with host controls and markers among     floorplan is frozen around them; release 2.0 places    the order, ``make
                  its bits, so the chip's bus to the host crosses        ``m_axis_tdata[0]`` to ``[63]`` in sequence, the       check-floorplan-negative`` (two
                  itself                                                 stream controls together at one end, then the          bits swapped)
                                                                         markers, ``host_clk`` and ``host_rst_n``
   D1   serious   the goal needs about 753,000 um2 of cells with scan    only levers measured by synthesis with scan flops      runs 17, 18 and 21 (``make
                  flops, 154,000 below release 1.0.1, and two of the     on the updated kit count; the statistics stay at       unit-area``): 910,108 to 732,170
                  levers first listed cannot count (the statistics       full rate; the outline was fixed only when the         um2, 20,830 in reserve, outline
                  square every in-record sample, and downsizing in the   measured levers left at least 20,000 um2 in reserve    fixed at ``d60b2b8``
                  layout does not change the synthesized area)
   D2   serious   two shared FFT multipliers make the second product     the complex product spans the two cycles of a          every spectrum case of the bench
                  one cycle late, so the write of butterfly k lands on   butterfly, with the operands selected and held on      (5,225 spectrum cycles, as in
                  the read slot of butterfly k+4, and the operand        the D side of their registers and no sum register,     1.0.1), ``pna_fft_tb.sv``,
                  select sits on the block's worst path; a shared        so the write stays at 2k+7; the power pass shares      ``pna_power_tb.sv``, the placed
                  squarer adds bin k+1's word to bin k                   its squarer between the two parts of a bin at the      multiplier class (run 22)
                                                                         1.0.1 read and write cycles, and an assertion holds
                                                                         bins at least two cycles apart
   D3   serious   nested gates and new gated groups break the 0.15 ns    no gate behind another (the clock script stops on      ``make clock-report`` at each tree
                  register spread, pinned by the SRAM clock advance      one); every bank gate takes the ungated ``clk`` with   (runs 22 and 23: 0.141 and 0.156
                                                                         its enable ANDed with its unit's; every gate's         ns); run 26 with the trim: 0.120 ns
                                                                         registers are a group of their own in the tree; the
                                                                         routed layout's leaves are trimmed on its extraction
                                                                         (``flow/trim.tcl``)
   D4   moderate  downsizing within the SRAM inputs' 5 ns of setup       no timing repair sizes a cell down, and the clock      ``make check-floorplan`` (fails a
                  slack picks their drivers, whose sharp slews carry     cells are kept out of repair after balancing           repair without the setting, case
                  the SRAM hold                                                                                                 ``repair_size_down.tcl``),
                                                                                                                                fast-corner hold and ``make
                                                                                                                                hold-share`` (run 22)
   D5   moderate  merging ``trig_burst_end``'s port register with        port registers and registers placed at an SRAM or an   port budgets of the sign-off
                  ``u_tracker.last_b`` moves the marker's launch 1.3 mm  edge for timing are kept; only the tracker's own       (run 22)
                  from its pin and breaks its 3.4 ns budget              duplicate flags were removed
   D6   moderate  a gated FIFO store is the first crossing launched      the crossings check was run on the synthesized         ``make crossings-synth`` (run 19:
                  from a gated clock, which the crossings check may not  gated netlist first; it followed ``clk`` through all   1,056 qualified store crossings,
                  follow                                                 16 store gates, so the store keeps its gates           none unlisted), sign-off crossings
   D7   moderate  two dependent add-subtracts a CORDIC stage make a      no area-driven mapping is used anywhere, since no      run 18, placed CORDIC class (run
                  path as deep as the tracker loop, and area mapping     setting returned more than the synthesis's own         22)
                  would slow it                                          spread
   D8   minor     the plan said the same words in the same order, and    the plan and specification say the same order within   every bench case
                  named the lower SRAM row the widest                    each packet kind, and the upper row as the widest
   D9   moderate  a new step of a gated unit missing from its gate's     every new step joins its unit gate's enable, and an    ``make unit`` (its gate check
                  enable closes the gate a cycle early and loses the     assertion in the FFT, power and decimator units        drops a step and must fire), every
                  last bin of a spectrum                                 fails when a gated register is due to load while its   spectrum case of the bench
                                                                         gate is closed
   D10  moderate  the mutant proofs patch the 1.0.1 text of units that   the proofs follow the 2.0 RTL, and read a clock gate   sign-off mutants on the 2.0 RTL: 28
                  the levers rewrite, and the locked bench takes no      as its registers' load enable; a new survivor would    of 30, 18 of 20 in control, the
                  edits for new survivors                                get a new bench case from the model, a unit test or    survivors 13, 27, 94 and 100 proved
                                                                         a proof, and none appeared                             by ``make mutant-proofs``
   D11  moderate  the west zone narrows with the outline while only      density and overflow of the west zone were read at     ``make zones`` at the fixed
                  register removal touches its units, and the front end  the first placement: 47.7% (57.5% in the densest       outline, commit ``2e7bf1f``
                  was the densest region of the first plan               100 um window) and no overflowing gcell, against
                                                                         49.9% in the middle band, so the zone was not
                                                                         widened
   K1   serious   the chip's floorplan and schedule are frozen around    70 spare clusters on a grid over the rows, every       ``make check-floorplan`` (count,
                  the block, and release 2.0 has no spare cell, so any   standard cell within 150 um of one, kept through       area, reach, contents; a layout
                  later change needs every mask again                    every repair, and a scripted metal-only stage          with one cluster removed must fail),
                                                                         (``flow/metal_eco.tcl``) proved on a trial change      sign-off of ``signoff/pna2.toml``
                                                                                                                                and ``signoff/pna2_metal.toml``
   K2   moderate  releases 1.0.1 and 2.0 send the same words, so a       word 0 of the status record carries the base           ``test=config``, ``test=reset_core``,
                  status record cannot tell which layout answered it     revision 0x01 and the metal revision from eight tie    ``test=stop_load``,
                                                                         pairs (``pna_metal_rev``), read as signals             ``tests/unit/pna_readout_tb.sv``,
                                                                                                                                ``make revision-check`` on the
                                                                                                                                synthesized and final netlists
   K3   moderate  the clock is routed on default rules in channels 87%   double spacing on the 702 clock nets at the top of     run 33, ``make clock-ndr-compare``
                  full, no analysis reads coupling, and the trim holds   the trees where global routing has room (18% less      (integration notes Section 12),
                  the spread with 30 ps to the bound                     coupling there); the 2,373 nets that drive leaf        run 32's clock report (0.123 ns)
                                                                         buffers stay on the default rule, since the trim
                                                                         reroutes them
   K4   minor     plain fill rests on a comment that the kit's decap     the kit's deck passes both decap cells beside every    ``make decap-drc``,
                  cells break rule M1.b, with no report behind it        master of the block and after routing, so decap now    ``make decap-drc-routed``,
                                                                         fills every gap of four sites or more                  ``make decap-drc-negative``
                                                                                                                                (integration notes Section 13)
   E1   serious   a spare flop off the chains breaks full scan and the   each spare ``sdfbbp_1`` has D tied low, scan enable    ``make scan-flush`` and the
                  scan flush, and leaves a flop that scan can neither    on ``scan_en``, and is stitched into a chain of its    floorplan check's chain counts,
                  load nor observe once used                             domain, the chains balanced within one                 with the spares in
   E2   serious   the trial changes THRESH's reset value and the         the trial's RTL, model and case changes are patches    ``make metal-signoff``, part of
                  revision, so the bench cases and ``equiv`` fail under  in ``eco/trial/`` applied to a copy, with its own      ``make signoff``
                  ``signoff/pna2.toml``                                  configuration ``signoff/pna2_metal.toml`` and a
                                                                         ``[frozen]`` table on the released layout
   E3   serious   a spare flop hung on the nearest leaf lands on the     each spare flop is joined to the ``clk`` or            ``make clock-report`` on both
                  SRAM branch or a gated leaf, or crosses into           ``host_clk`` port net before the tree is built, by     layouts, the floorplan check (no
                  ``host_clk`` unsynchronized                            the domain of its nearest register, so the tree        spare flop behind a clock gate or
                                                                         builder balances it with the free registers            the SRAM branch)
   L1   moderate  the trial changes THRESH's reset value, but the        ``eco/trial/tests.patch`` changes the register unit    ``make metal-signoff`` (part of
                  register unit bench and ``bench_smoke`` still expect   bench and ``bench_smoke`` with the trial, and the      ``make signoff``), whose
                  0xC0, so ``make unit`` fails in the patched copy       metal-only target runs the bench, ``bench_smoke`` and  ``metal-tests-negative`` leaves
                  while its sign-off passes                              the register unit bench in both simulators in the      ``tests.patch`` out and requires
                                                                         patched copy                                           each run to fail
   L2   moderate  no analysis reads coupling on the data nets beside     a coupling bound from the routed block's extraction:   ``make coupling-bound`` on the
                  the SRAM strips while the setup margin shrinks         setup at slow with coupling counted twice on the       released layout, ``make
                                                                         launch clock and data and zero on the capture clock,   coupling-bound-negative``
                                                                         hold at fast the reverse, reported by class            (integration notes Section 15)
   L3   minor     the layout picture and the spare map are apart, so     ``make doc-picture`` boxes and numbers the 70 spare    the README's picture
                  the channel of each cluster is not seen at a glance    clusters
   T1   serious   folding the error subtract into the carry-save stage   the fold is not made: the tracker stays one cycle      ``+scenario=wrap`` of
                  drops the sign of the 16-bit difference, so p is off   with the wrapped error's carry into bit 15 on the      ``tests/unit/pna_tracker_tb.sv``
                  by 2^(32-Kp) whenever phase and prediction lie on      loop, which meets 6.666 ns (placed arrival 5.30 ns     (every Kp and Kf, half a turn
                  either side of half a turn                             against a budget of 5.5 ns, integration notes Table    crossed both ways), ``make
                                                                         8a)                                                    tracker-wrap-negative``, run 39
   T2   serious   18,900 um2 over release 2.1 do not hold the whole      the outline is kept; synthesis at 6.666 ns gives       ``make unit-area`` (run 39, Table
                  CORDIC lever and a register at a bank pin, and no      735,645 um2 with scan flops against 751,758, and no    3), ``make check-floorplan``
                  outline within the die goal gives room                 lever is returned
   T3   moderate  the correlator tree is left at zero slack at 6.666 ns  release 2.1's layout reads +0.018 ns at 6.666 ns, but  ``make path-classes`` at place and
                                                                         synthesis and placement at the new clock give +0.785   final (run 39, Table 2)
                                                                         ns placed and +0.541 ns routed, so the register is
                                                                         not moved (about 3,300 um2 of flops)
   T4   moderate  a comparison of all of ``tests/cases`` fails on its    ``make case-compare`` compares only the eight case     ``make case-compare-negative`` (a
                  own bad inputs, on adapted scripts and in the trial's  folders that the runs of ``design.json`` read with     changed word 1, a missing commit),
                  copy                                                   release 2.1's commit                                   both in CI
   T5   moderate  bit-exactness of changed CORDIC, tracker, decimator,   no unit is changed: the RTL differs from release       ``git diff 74da0ce -- rtl``, run 39
                  FFT and power units rests on a tool that gave no       2.1's only in ``BASE_REVISION``, so no harness on the  Section 5
                  answer                                                 2^32 CORDIC inputs is built
   T6   moderate  doubling coupling for setup also slows the capture     the bound counts coupling twice on the launch clock    ``make coupling-bound-negative``
                  clock, and zero for hold speeds it                     and data and zero on the capture clock for setup, and  (one net's coupling doubled)
                                                                         the reverse for hold
   T7   moderate  the readout unit bench runs only at 7.518 ns, and the  the bench takes its core half period as a parameter    ``make unit`` (16 runs and 16
                  readout and FIFO depend on the clock ratio             and runs at 6.666 and 7.518 ns at every seed           four-state runs)
   T8   moderate  one added FFT register moves a bank write into the     no FFT register is added; the spectrum time reads      the bench's spectrum cases and its
                  other bank's read slot                                 5,226 cycles against 5,225 at 7.518 ns, since it ends  spectrum-time figure
                                                                         at the header on ``m_axis``, across the FIFO
   T9   moderate  the trim may not reach 0.15 ns at the faster clock     the spread is read before the trim (0.154 ns at slow)  the trim log and ``make
                                                                         and one round brings it to 0.120 ns, so the tree is    clock-report`` (run 39)
                                                                         kept
   T10  moderate  at 6.666 ns the host phase moves 2 ps every 20 ns, so  ``test=reset_host``, ``reset_both``, ``backpressure``  ``make bench-seeds`` (28 runs, in
                  each crossing run sees nearly one phase                and ``reset_pair`` run at seeds 2 to 8 beside          CI) and ``make bench``
                                                                         design.json's seed 1, the host clock starting 4.2 to
                                                                         12.0 ns in; sign-off takes at most twelve runs, so
                                                                         the seeded ones run in ``make bench``
   P1   moderate  the coupling bound fails setup by 0.446 ns at 107      on ``pna4`` the route stage puts the clock rule on     ``make coupling-bound`` on ``pna4``
                  endpoints and hold by 36 ps at 30 on release 3.0's     every net above the leaf buffers, a spacing rule on    in both modes (run 45, integration
                  layout, and is left unfixed                            the nets of every endpoint within 1.3 ns of the        notes Section 16.4, Table 27)
                                                                         clock, 0.3 ns of setup margin and 0.15 ns more hold
                                                                         margin on the SRAM inputs into repair: the bound goes
                                                                         from -0.711 ns at 146 endpoints and -0.041 ns at 68
                                                                         to -0.080 ns at 4 and -0.007 ns at 9, which stay
                                                                         listed with their causes
   P2   moderate  the bound's table and its record disagree on where     the report counts failing endpoints by class from one  ``make coupling-count-negative`` (a
                  the 107 failing endpoints lie                          list, states the overlap and the distinct total, and   dropped class entry, a doubled
                                                                         checks its counts against the list; release 3.0's 107  endpoint, a lost table row),
                                                                         were 31 in the tracker loop and 56 outside every       integration notes Table 24a
                                                                         class
   P3   minor     ``.ci/run`` took 1,660 s alone against a 20-minute     ``make ci`` runs its targets side by side at pinned    CI from a clean clone (README)
                  aim, one target after another                          thread counts, and ``.ci/run`` records each target's
                                                                         time
   P4   minor     the readout unit bench compares with ``!=``, and       every comparison of the readout bench is four-state,   ``make unit-readout-negative`` (an
                  ``flow/path_classes.tcl`` takes a class's first path   with unknown checks on every output; a class's path    unknown on ``record_dropped``, both
                  unsorted                                               is the one of least slack                              simulators), ``make
                                                                                                                                path-classes-negative``
   P5   minor     the strict antenna deck was last run on release 2.0    ``make antenna-strict`` on the released ``pna4``       run 49
                                                                         layout
   P6   minor     the release check and hand-off ran in the sign-off's   both run in a fresh clone of the release commit        runs 47 and 48
                  checkout brought to the release commit
   P7   minor     the records of runs 29 and 30 quote a lock line that   those lines give the lock as not applicable in the     none
                  names a folder outside the repository                  clone, in the record's own words
   W1   serious   release 3.0's density 0.60 with one site of padding    the SRAMs are arranged again: the upper and power      ``make zones`` at placement (run 45:
                  and its three rows with 40 and 55 um channels do not   rows along the core's edges, the lower row two banks   densities 57.8 to 61.9%, densest
                  carry to 65%                                           long with one 60 um channel sized from a count of      window 70.3%), global route and
                                                                         crossing nets, its west end open; density 0.72, five   detailed route without violations,
                                                                         points above the padded fill                           integration notes Section 16
   W2   serious   the clock alone costs every setup path about 0.197 ns  the clock rule on every net above the leaves, leaf     ``make coupling-bound`` by class and
                  and every hold path 0.080 ns under the bound, and      nets where tracks allow, spacing and margins on every  term in modes ``func`` and ``shift``
                  only the tracker had a fix planned                     near-critical class; the clock term stays at about     (run 45)
                                                                         0.2 ns because most leaf nets keep no rule, and is
                                                                         listed
   W3   moderate  the clock rule leaves out nets that drive leaf         every clock net above the leaf buffers takes the       the route log's rule count (run 45)
                  buffers, so a share of covered nets depends on the     rule, and only a net through an overflowing gcell
                  tree's shape                                           loses it, named in the route log: 1,559 of 1,570 keep
                                                                         it
   W4   minor     the core height, the SRAM share and the project's      the figures are restated (core 1,638.24 x 1,081.08     ``make check-floorplan-negative`` (a
                  floorplan and zone checks are those of release 3.0     um); the floorplan check holds 65% within one point    narrowed channel among seven bad
                  and fail on the new floorplan                          and the derived rows and channel, and the zone report  inputs) and ``make zones-negative``,
                                                                         the three rows                                         in CI
   V1   moderate  the tree of the ungated registers draws 8.4 mW of      registers move behind gates (rows V2, Y3), and the     ``make power-report`` on the sign-off's
                  45.2 mW, and the leaves already drive close to the     power report splits the tree into ungated leaves,      power, tree by part (run 51 table,
                  kit's clock fanout of 8                                upper levels, gated trees, delay chains and gates      run 52)
   V2   moderate  1,946 registers are clocked on every edge while they   38 gates on enables that already steer their           ``make enable-duty`` (duty of each
                  hold their value, though 1,318 have an enable          registers, none behind another; no new enable          group in the workload), power by
                                                                                                                                class and unit before and after (run 51)
   V3   minor     the register spread ends 3 ps inside its bar, so a     the clock stage lifts the root's chain when the        the trim log (run 51: 0.162 to 0.130
                  metal-only change that moves a leaf has no room        advance is short, so fewer free leaves need a trim     ns) and ``make clock-report`` at three
                                                                         buffer; the trim keeps its window                      corners (run 52: 0.125 ns at slow)
   V4   minor     global routing ends with 76 edges above their          the clock and signal rules stay as in release 4.0;     the route log's count before detailed
                  adjusted capacity                                      dropping the rule from nets on the last crowded        routing (run 51); not met, listed in
                                                                         edges was tried and moved the overflow only            the README
   V5   minor     no record says where the power goes                    a power report by class, unit and idle register        ``make power-report`` (in ``make
                                                                         group from the sign-off's per-instance power and       signoff``), ``power-report-negative``
                                                                         activity                                               in CI, run 51 tables
   Y1   serious   leaf clusters of 16 to 24 break the kit's clock        the leaves keep 8 sinks within 40 um; the leaf level   sign-off ``electrical`` and
                  fanout of 8                                            is not a lever                                         ``make clock-report`` (run 52)
   Y2   serious   the rule on every leaf net and a route free of         release 4.0's rule is kept, and the overflow is a      the route log's rule and overflow
                  overflow cannot both hold                              figure of its own                                      counts (run 51)
   Y3   serious   gates inferred from FFT and decimator enables would    no inference; the FFT's and decimator's idle groups    ``make gate-nesting`` on the
                  stand behind those units' gates                        take gates of their own on the ungated clock with      synthesized and routed netlists, and
                                                                         the unit's request ANDed in; the clock stage stops on  its bad input ``gate-nesting-negative``
                                                                         a gate behind a gate
   Y4   serious   a 36.0 mW goal does not close on the breakdown         the goal is 38.0 mW, and each group is gated only      ``make enable-duty`` on release 4.0's
                                                                         after its enable duty is measured                      RTL, power by class and unit (run 51)
   Y5   serious   a pure power enable's mutant cannot be caught          every gate takes an enable that already steers its     sign-off ``mutants`` with the gates
                                                                         registers, which keep their own enables; no new        (29 of 30, 19 of 20 in control logic)
                                                                         enable was added
   Y6   moderate  nothing ties an inferred gate's test pin               the RTL instantiates every gate with its test pin on   ``make scan-flush`` on the routed
                                                                         ``scan_en``, and the unit benches open each gate       netlist, unit benches under
                                                                         under ``scan_en``                                      ``scan_en``
   Y7   moderate  equivalence with clock gates needed a fallback         the equivalence tool takes the gates as enables        ``make gated-proofs`` (eight units
                                                                                                                                against release 4.0) and sign-off
                                                                                                                                ``equiv`` and ``rtl``
   Y8   moderate  the clock stage stops beyond 56 gates and gives each   gates of the units on gated clocks keep their chains;  the clock stage log (32 group and 36
                  group its own delay chain                              every other gate is a node of the free tree            node gates, run 51)

   ===  ========  =====================================================  =====================================================  ====================================

The mutants of row F3 are those that the sign-off of the function left
alive at commit ``837261e``, and mutant 13, which first survived after the
burst estimator took the CORDIC arithmetic of row F2. Each was built by hand
in a copy of the RTL and run through every bench run with the outputs traced.
Table 2 gives what each one changes at the ports and how it is answered now.

.. table:: Table 2. Mutants of row F3

   ======  ===========================================  =================================  =======================
   Number  Change                                       Effect at the ports                Answer
   ======  ===========================================  =================================  =======================
   10      ``pna_async_fifo.sv:115``, ``write_state     words pushed while the flush runs  ``test=reset_pair``
           != RUN`` stuck at 0 in ``full``              leave earlier, and after a second  fails
                                                        host reset part of an abandoned
                                                        record is sent
   13      ``pna_burst.sv:203``, ``est_valid`` without  none                               proof on
           reset                                                                           ``pna_estimate_path``
   28      ``pna_power.sv:178``, ``header_sequence``    none                               proof on ``pna_power``
           without reset
   95      ``pna_tracker.sv:464``, ``push`` inverted    none                               proof on
           as the enable of ``record_first``                                               ``pna_record_path``
   101     ``pna_fft.sv:131``, ``~run_seen`` stuck at   none                               proof on ``pna_fft``
           0 in ``run_start``
   ======  ===========================================  =================================  =======================

With mutant 10 the readout may push while the FIFO's flush is still running.
In the existing runs this only moved the first record after a host reset 3
``host_clk`` cycles earlier in ``test=reset_host``, which no rule of the
interface forbids. A stale word needs a second host reset that falls less
than one ``host_clk`` cycle after the host domain leaves reset. The read side
then stays in its clear state, the write side never passes through STOP, and
a word of the record that the readout has already abandoned is offered after
the aborted-packet word. ``test=reset_pair`` places such a pair at every
second burst end of its case, with the first reset held until the burst's
record is queued. The design passes it, and the mutant fails it with host
phases from seeds 1 to 8, with 4 to 11 broken records in each run.

The other four cannot change a port. Without its reset ``est_valid`` keeps
its value through a core reset, so it can still be set up to the first edge
after the release. At that edge the tracker loads ``est_phi_c`` and
``est_f_pre``, which the reset has cleared, into estimate registers that the
same reset has cleared, and the flag then follows ``offset_valid``, which is
also clear. Traced beside a copy of the flag with its reset, the mutant's flag
never differed from it in any bench run at commit ``fd3192f``, so the bench
never sets it after a reset. ``header_sequence`` is loaded in the
cycle that starts every drain and is read only while a drain runs. With
``run_start`` at 0 the FFT differs only in ``cycle`` while it is idle, and a
frame's end sets ``cycle`` to 0 before anything reads it. ``record_first``
differs only outside the cycles of ``rec_push``, or when two burst starts reach
the tracker in consecutive cycles, which the correlator's hold-off of TAPS - 1
quiet samples never allows. ``rec_word0`` is read by the readout alone.

Each of the four is proved by ``make mutant-proofs``, which runs
``scripts/mutant_proof.py`` once for each mutant. The script builds a unit
from the files of ``design.json`` and again from a copy that
``tests/cases/mutant_NAME.sed`` mutates, flattens both, holds ``rst_n`` low in
the first cycle, lets every register without a reset start at any value, the
same in both units where both leave it without a reset, and drives both units
with the same free inputs. Every output of the two must be
equal in every cycle. Yosys builds the miter, and ABC merges the registers
that correspond (``scorr``) and proves the rest with ``dprove``. Free inputs
cover any environment of the unit, including the gated clocks of the FFT and
power stages. The unit of mutant 95 is ``tests/mutants/pna_record_path.sv``,
which connects the correlator, tracker and readout as ``pna.sv`` does. Two
smaller units were tried by hand and are not equivalent: with ``trk_first``
as a free input the mutant shows in cycle 5, and with ``rec_word0`` as an
output in cycle 23. The unit of mutant 13 is
``tests/mutants/pna_estimate_path.sv``, which connects the burst estimator and
the tracker as ``pna.sv`` does, because ``est_valid`` itself differs from
cycle 0 on ``pna_burst`` alone. Register correspondence merges every register
of its miter, and ``dprove`` is left with a combinational check, which it
answers as a SAT problem. The script takes an unsatisfiable answer as the
proof and fails on any other. ``make mutant-proofs-negative`` shows that the proof
fails on a header sequence one too high, in cycle 7. Table 3 gives the
results.

.. table:: Table 3. Mutant proofs (commit ``fd3192f``)

   =============================  =====================  ==============  ===============  ==============
   Proof                          Unit                   Flops in miter  After ``scorr``  ``dprove``
   =============================  =====================  ==============  ===============  ==============
   ``power_sequence`` (28)        ``pna_power``          1,247           377              proved, 2 s
   ``tracker_record_first`` (95)  ``pna_record_path``    5,403           1,132            proved, 61 s
   ``fft_run_start`` (101)        ``pna_fft``            2,167           1,145            proved, 12 s
   ``burst_est_valid`` (13)       ``pna_estimate_path``  2,094           0                proved, < 1 s
   ``power_sequence_visible``     ``pna_power``          1,246           377              not equivalent
   =============================  =====================  ==============  ===============  ==============

The two targets took 303 s and 29 s at commit ``fd3192f``, and the proof of
mutant 13 took 28 s of the first. The sign-off still counts mutants 13, 28, 95
and 101 as survivors, because its own proof on the whole block does not prove
them. ``signoff run signoff/pna.toml --only mutants -j 4`` at commit
``fd3192f`` catches 28 of 30 mutants and 18 of 20 in control logic (bars 26
and 14) in 350 s. At commit ``d0bd182``, before mutant 13 was drawn, ``--only
bench,coverage,mutants`` caught 29 of 30, with bench, coverage and mutants
passing in 50 s, 51 s and 321 s. ``test=reset_pair`` has not yet run
on the netlists, which the next whole sign-off does in its gatesim check.

Since release 1.0.1 ``make mutant-proofs`` proves mutants 13 and 28 with the
team's sequential equivalence tool, from reset with the registers without
reset left free, and keeps Yosys and ABC for mutants 95 and 101, on which
that tool found no answer within 1,800 s (row H5, ``tools/README.rst``).
``make mutant-proofs-negative`` requires both tools to refute the visible
header sequence, and the equivalence tool to refute a power buffer address
without reset.
