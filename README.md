# pna — burst phase-noise analyzer

`pna` is the burst phase-noise analyzer block of a radio test set's measurement
ASIC, on IHP SG13G2. It finds each burst's preamble in the down-converter's
complex stream, converts every sample to phase, follows that phase with a
second-order loop that runs free across the gaps between bursts, and
averages the residual phase of the stitched bursts into 256-bin phase-noise
spectra. Spectra and per-burst records leave on a 64-bit AXI4-Stream in the
host clock domain. Release 5.1 (level `pna5`) is the low-power 150 MHz
grade: release 5.0's block with five function faults mended, base revision
0x05 in the status record, at `clk` = 6.666 ns in release 4.0's die of
1,669.20 x 1,112.80 um (1,857,486 um2), drawing 37.2 mW on the workload
against the goal of at most 38.0 mW. A burst takes KP, KF and BURST_LEN as
they stood at its first sample, an estimate that has finished its CORDIC
runs outlives a close preamble report, a status record holds one register
state and starts in its turn, and no register at a table SRAM's pins is on
the asynchronous reset. One flat level holds 38,376 synthesized cells, 980
spare cells and eight SRAMs. Releases 1.0.1, 2.0, 2.1, 3.0, 4.0 and 5.0 stay
buildable from their own commits (Releases below).

![Routed layout of pna5](doc/layout.png)

The picture is the routed pna5 of run 58 (`make doc-picture`), with the 70
spare clusters boxed and numbered. The upper row along the north edge
holds the window table, two FFT banks and the twiddle table, the lower row
the other two banks, facing them across the FFT band, and the power row
along the south edge the power buffers. The front end takes the west zone,
and the readout sits at the east edge with its pins in bus order.

## Status

**Release 5.1 is signed off at 150 MHz in release 4.0's die, at 37.228 mW on
the workload against the goal of at most 38.0 mW, with its metal-only
trial.** Run 58, `make signoff` from a clean checkout of `d453cc6` (8
layout threads, 6 sign-off threads), rebuilt pna5 from its committed files
on the updated kit to GDS and gave SIGNOFF PASS for `signoff/pna5.toml`
(30 checks, the lock, the die goal and the power goal among them),
with `clk` at 6.666 ns, setup +0.391 ns and hold +0.057 ns over both modes
and every corner, the die at 1,857,486 um2 and the workload power at 37.228
mW (whole workload run, mode func, typical corner). Every project check
passed: floorplan, utilization (65.92%) and spares, banned cells,
hold-buffer share (2.11%), the clock report (register spread of `clk`
0.137 / 0.090 / 0.077 ns at slow, typical and fast against 0.15, spare
flops included), the revision ties of the final netlist, unknown outputs
after reset, the scan flush, no gate behind another (71 gates), the power
report, and the table reset of the routed netlist at the typical and slow
corners. The same run applied the trial patch to the routed layout by the
metal-only stage, ran the patched copy's bench, `bench_smoke` and register
unit bench, and gave SIGNOFF PASS for `signoff/pna5_metal.toml` with the base
layers frozen (`runs/run58_signoff.txt`). Its final DEF equals that of
layout x2 of run 56 byte for byte. Run 57, from `3e68236`, passed the same
sign-off and project checks and failed two checks of the metal-only trial,
whose expectations still named base revision 0x04 (`runs/run57_signoff.txt`).
In a clone of the release commit `9cc0cf4`, whose final DEF equals run
58's, run 59, `signoff run signoff/pna5.toml --release`, gave SIGNOFF PASS
with the release bars, the lock, the power goal and the recorded figures
compared (31 checks, 21 minutes), and run 60, `make handoff` and `make
handoff-negative`, passed every hand-off check: 17 views with the spare map, written at 6.666 ns, 72 view
checks within 4 ps and the SDCs within 1 ps inside the block and 5 ps at
the ports (`runs/run59_release.txt`, `runs/run60_handoff.txt`). `make
antenna-strict` passed on the released layout (run 61).

The five faults of release 5.0 are mended in the RTL and the model, each
with a test that fails on release 5.0 and passes on release 5.1
(`runs/056_pna51_function.rst`, Table 1): a load lost behind a preamble
reported 33 to 35 cycles later (`make -f tests/unit/phase.mk estimate`),
BURST_LEN, KP and KF taken after the burst's first sample (correlator
cases `length_t*`, top-level case `gains_timing` by `make bench-cases`), a
status record of mixed register states and a pending status overtaken by
a spectrum (`tests/unit/pna_status_tb.sv` and the readout bench's order
test), and table SRAM pins on the asynchronous reset (`make table-reset`,
a simulation of the routed netlist with its extracted delays that moves
the fall of `rst_n` across every table write: two wrong entries and 1,263
pin changes inside the macro window on release 5.0's layout at slow, none
on release 5.1's). The mends add 255 flip-flops, so the block is now
synthesized at maximum effort, which keeps the utilization at 65.92%
against the limit of 66% (66.33% at medium effort). The first layout drew
39.42 mW; the clock stage's leaf ceiling, taken at the arrival that 99% of
the registers reach in place of the latest leaf, brought it to 37.228 mW. The sign-off's mutant check caught
28 of 30 and 19 of 20 in control logic. The bench cases differ from
release 5.0's only in the base revision byte (`make case-compare`).

The coupling bound, which has no timing windows and is no sign-off bar,
gave no count on release 5.1's layout: `make coupling-bound` stops at the
FFT gate's enable, which the reset's `set_max_delay` now reaches; release
5.0's failed at 19 setup and 7 hold endpoints. Global routing ends with 3
gcell edges above their adjusted capacity by one track. Both stay open
(Open items below).

## Targets and results

Each target of the specification is given against the result of release
5.1 (run 58, commit `d453cc6`) and of release 5.0 (run 52, commit
`bca28d0`). The specification asks for 133 MHz, and releases 3.0 to 5.1
are its 150 MHz grade, so both clock rows are shown. Runs are listed in
`runs/runs.rst`.

| Target | Limit | 5.1 (run 58) | 5.0 (run 52) | Source |
|---|---|---|---|---|
| Core clock of the specification, setup, every mode and corner | 7.518 ns (133 MHz), slack >= 0 | met through the 6.666 ns grade | met through the 6.666 ns grade | sign-off, slack |
| Core clock of the 150 MHz grade, setup, every mode and corner | 6.666 ns, slack >= 0 | +0.391 ns | +0.413 ns | sign-off, slack |
| Hold, every mode and corner | slack >= 0 | +0.057 ns | +0.047 ns | sign-off, slack |
| Crossings and reset release | `set_max_delay` <= 6.5 ns | 6.5 ns, met | 6.5 ns, met | sign-off, sdc and slack |
| Workload power, whole run, mode func, typical corner | <= 38.0 mW | 37.228 mW | 37.372 mW | sign-off, power and goals |
| Outline | die <= 1,857,500 um2, 3:2 | 1,857,486 um2 | 1,857,486 um2 | sign-off, goals |
| Utilization of the design's own cells | at most 66% | 65.92% (750,187 um2) | 65.14% (736,340 um2) | `scripts/check_floorplan.py` |
| Synthesized cells | 64,000 ceiling | 38,376 | 38,742 | sign-off, size |
| Spare clusters | every standard cell within 150 um | 70 clusters, 980 cells, 112.7 um at most | 70, 112.7 um | `scripts/check_floorplan.py` |
| Cell area, routed, with the spares | (reported) | 904,328 um2, of which spares 14,606 (1.62%) | 888,225 um2 (1.64%) | sign-off, floorplan check |
| Static IR drop | 3% per rail | 0.075% (0.90 mV) | 0.070% (0.84 mV) | sign-off, ir |
| Hold buffers | < 8% of cell area | 2.11% | 2.34% | `scripts/hold_share.py` |
| Banned cells (updated kit) | none | 0 | 0 | `scripts/banned_cells.py` |
| clk register spread, every corner | 0.15 ns | 0.137 / 0.090 / 0.077 ns | 0.125 / 0.078 / 0.082 ns | `scripts/clock_report.tcl` |
| Clock gates | none behind another | 71, none nested | 69, none nested | `scripts/gate_nesting.py` |
| DRC, LVS, antennas | clean | clean; strict antenna deck clean (run 61) | clean; strict antenna deck clean (run 55) | sign-off, `make antenna-strict` |
| Scan | full scan, 8 chains | 7,109 flops flushed, 70 spare flops among them | 6,854 flops flushed | `scripts/scan_flush.py` |
| Unknown outputs after reset | none | none, RTL and placed netlist | none | `make xcheck` |
| Table writes under a core reset | each entry whole or unchanged | no wrong entry or pin change in the macro window, typical and slow (3,968 trials each) | 2 wrong entries, 1,263 pin changes at slow | `make table-reset` |
| Block revision in status word 0 | ties kept, read as signals | 0x0500, 16 ties | 0x0400, 16 ties | `scripts/check_revision.py` |
| Bench cases against the previous release | only the base revision differs | 13 word-0 lines, nothing else | 13 word-0 lines | `make case-compare` |
| Samples per cycle | >= 1.0 | 1.0 | 1.0 | sign-off, bench |
| Spectrum time | <= 6,144 cycles | 5,226 | 5,226 | sign-off, bench |
| Residual latency | 22 cycles | 22 | 22 | sign-off, bench |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off, mutants |
| Equivalence and RTL match | proved | pass | pass | sign-off, equiv and rtl |
| Metal-only trial | SIGNOFF PASS, base layers frozen, tests patched | pass (run 58) | pass (run 52) | `signoff/pna5_metal.toml` |
| Coupling bound (no sign-off bar) | (reported), no failing endpoint aimed at | no count, the script stops at the FFT gate's enable | setup -0.549 ns at 19 endpoints, hold -0.052 ns at 7 (run 51) | `make coupling-bound` |
| Global route before detailed routing | no gcell edge above adjusted capacity aimed at | 3 edges by one track (run 56) | 5 edges by one track (run 51) | route log |

The 133 MHz row is met through the grade: at 7.518 ns every `clk` path has
0.852 ns more, the port delays and uncertainty are the same, and the
crossing bound of 7.5 ns is looser than the 6.5 ns signed off. Release 5.1
was not run through sign-off at 7.518 ns.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, Verilator 5, Python 3, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). The IHP SG13G2 PDK is read from
`$PDK_ROOT`.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs the model's self-checks, the unit testbenches in both simulators
(the readout's at both core clocks in four states and its unknown-output bad
input, the tracker's across half a turn at every gain and its bad input,
the estimator and tracker joined at close preamble spacings, the status
record through ingress, registers and readout), the sign-off checks of the
function on `signoff/pna5.toml` (lock, design, bench, coverage, mutants,
faults), the proofs of the mutants that change no output, the proofs of
release 5.0's gated units against release 4.0 and their bad input, the kit
update and its bad inputs, the revision check of the synthesized netlist
and its bad inputs, the check that no clock gate lies behind another, the
power report's and the enable-duty measurement's bad inputs, the flow of
release 5.1 through placement on the updated kit with the spares, the
floorplan, zone, scan, reset and banned-cell checks with their bad inputs,
the early sign-off of the constraints on the placed design, the
equivalence proof of the placed netlist against the RTL, the checkout and
dry run of releases 1.0.1, 2.0, 2.1, 3.0, 4.0, 5.0 and 5.1 with an
unknown release that must fail, the comparison of the bench cases with release
5.0's and its bad inputs, the path classes' bad input, the seeded crossing
runs of the bench and the bench case `gains_timing`. `make ci` runs six
targets at a time with two threads each, and the sign-off of the function
with four, and `.ci/run` prints each target's time. From a clean clone of
`03302f0` with an empty HOME it took 890 s (15 minutes) with no other run
on the machine, and 1,281 s from `752883e` beside the sign-off of run 58;
its longest targets are the FFT's proof against release 4.0, the estimate
path's mutant proof at four threads and the sign-off checks of the
function (524, 504 and 444 s on the quiet machine). Synthesis at maximum
effort takes about five minutes of it.

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench in Verilator at 6.666 ns: every run of `design.json`, then the crossing and reset runs at seeds 2 to 8 (`make bench-seeds` runs these alone) |
| `make unit` | the unit testbenches in Verilator, then each case again from X in the four-state simulator, judged against the misses listed in `tests/unit/pending` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make case-compare` | compares the case folders that the bench runs with release 5.0's, where only the base revision of status word 0 may differ |
| `make bench-cases` | the top-level testbench on the cases outside the sign-off runs (`gains_timing`) |
| `make gated-proofs` | proves each unit that release 5.0 gave clock gates, from commit `4304467`, equal to its RTL of release 4.0 |
| `make enable-duty` | the share of clock edges on which each register group's enable is high in the workload, from a simulation of the RTL |
| `make power-report` | the sign-off's workload power by class, by unit and by idle register group (`SIGNOFF_OUT`, `NETLIST`) |
| `make gate-nesting` | fails on a clock gate in another gate's clock fan-in, on the synthesized and routed netlists |
| `make mutant-proofs` | proves that the surviving sign-off mutants change no output of their unit |
| `make kit` | the updated kit under `build/kit/`, which every stage reads from synthesis on |
| `make unit-area` | each unit and the whole block synthesized at 6.666 ns, flops counted as scan flops |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/pna5/` |
| `make gds` | clock tree, routing, the clock trim on the extracted layout, finish and the merged GDS |
| `make signoff` | the GDS, the sign-off of `signoff/pna5.toml`, then the project's own checks (utilization, floorplan and spares, banned cells, hold-buffer share, clock report, revision ties, unknown outputs after reset, scan flush, gate nesting, power report, table reset at typical and slow), then `make metal-signoff` |
| `make table-reset` | the routed netlist with its extracted delays, with the fall of `rst_n` moved across every table write in 10 ps steps; every table entry is compared after each reset (`TABLE_RESET_CORNER`, `table-reset-released RELEASED_BUILD=DIR` for another layout) |
| `make metal-signoff` | the trial's patched copy with its bench, `bench_smoke` and register unit bench, and the copy without `tests.patch`, whose runs must fail; the copy's synthesis, the metal-only stage on the routed pna5 with `eco/trial/netlist.patch`, the check that no other net was rerouted, the sign-off of `signoff/pna5_metal.toml` and the project's checks of the changed layout |
| `make metal-patch` | writes the trial's `netlist.patch` from the routed DEF and both syntheses |
| `make path-classes STAGE=place` | the worst path of each timing class at a stage (`endpoint-units` counts failing endpoints by unit) |
| `make coupling-bound` | the coupling bound of the routed block in modes func and shift, failing endpoints counted by class from one list (integration notes Sections 15 and 16.4) |
| `make clock-ndr-compare` | both layouts, with and without the clock rule, from one clock database, and their figures (Section 12) |
| `make decap-drc` | the kit's DRC deck on rows of decap cells beside every master of the block (Section 13) |
| `make handoff` | the hand-off views, each Liberty view compared with the routed block and each SDC read on its own and compared with the block's constraints (`doc/integration.rst`) |
| `make release-build RELEASE=5.0` | the sign-off build of an earlier release from its own commit (Releases below) |
| `make path-record` | the worst path of each timing class on a sign-off run |
| `make doc-picture LAYOUT_DEF=build/pna5/final.def` | the README's picture, with the spare clusters boxed and numbered |
| `make ci` | what CI runs |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`pna.rst`), interface (`interface.rst`), datapath arithmetic (`datapath.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (locked) and its make include |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, scan and reset benches, mutant proofs, sign-off faults, bad inputs for the project's own checks |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, spares, placement, clock tree, clock rule, routing, clock trim, metal-only stage, coupling bound, hand-off and report scripts |
| `eco/` | the kit update and its checks, the metal-only trial's patches (`eco/trial/`) and the make includes of both |
| `scripts/` | floorplan, banned-cell, hold-share, clock, gate-nesting, power, enable-duty, scan-flush, reset, path, hand-off, release, GDS and picture scripts |
| `tools/` | tool command lines, synthesis script and versions |
| `signoff/` | sign-off configurations of pna5 (`pna5.toml`) and of its metal-only trial (`pna5_metal.toml`), the locked limits and the supply feed points |
| `runs/` | table of layout runs, their records and the recorded sign-off figures |

## Open items and known weaknesses

Nothing stands in a pending list of sign-off.

These stand:

- `make coupling-bound` stops on release 5.1's layout with
  `coupling_bound: setup bound 4.4256 ns at u_fft_gate.u_gate/GATE (path
  delay) is over the 4.4055 ns with the common clock path credited`: the
  FFT gate's enable now takes the core reset, whose release is bound by
  `set_max_delay`, and the script's check of the credit does not take such
  a path. No count was made. On release 5.0's layout
  (`runs/051_pna5_power.rst` Section 8) the bound failed setup at 19 distinct
  endpoints in mode func, by 0.549 ns at most (`u_fft.work_buffer` into the
  butterfly's halves), and hold at 7 scan-data endpoints by 52 ps at most.
  No change of the route stage was aimed at it, so the aim of no failing
  endpoint is unmet without the three attempts that would settle it. The
  bound takes no timing windows and is no sign-off bar.
- Global routing ends with 3 gcell edges above their adjusted capacity by
  one track each, none short of tracks, against an aim of none (release
  5.0: 5). Detailed routing ends without violation.
- The table-reset test runs the flops without timing-check notifiers, so a
  flop whose edge meets the reset takes its old or new value and true
  metastability is not modelled. It sweeps table loads with RUN at 0; a
  table write that RUN drops, met by a reset in the same edge, is argued in
  the RTL (RUN reaches the port through a copy without reset) and not
  simulated. The timer's conditional delays of cells such as the XOR gates
  and the checks of the SRAMs' unused BIST pins are not applied from the SDF.
- The correlator's held settings and the register block's write strobes
  rest on two interface rules: a sample ends any open packet, and a write
  needs a header and a data beat, so no write lands in the two cycles after
  a first sample's own and a register is written at most twice in four
  edges. The correlator's unit bench does not drive changes two and three
  cycles after a first sample, which the interface cannot produce, and the
  case `gains_timing` moves the write offset burst by burst, so once one
  record differs on release 5.0 the later ones differ as well.
- The readout's assertion that the status snapshot leaves out only bits
  that the registers do not implement was not seen to fire on a bad input.
- The model orders packets of different kinds by their time stamps, so a
  burst record that arrives while a status record waits behind another
  record goes after that status record, where the readout sends it first
  (Section 6.2 of the interface). The locked bench compares each kind on
  its own and does not see it, and the model does not count
  `dropped_records`.
- 560 ungated registers still change on fewer than 1% of their clock's
  edges and draw 3.42 mW on release 5.1's sign-off (the correlator's flag
  line, the registers' table data and index, the burst estimator's offset,
  phase and delta, and the upper bits of busy words); the first have no
  enable in the RTL, no new enable was added, and the table port's
  registers must load on every edge, which keeps their inputs whole at a
  reset.
- The FFT's unit gate opens while the reset is low, its group gates and
  the decimator's do not; the bench and the sign-off's gate-level runs from
  random starts pass, which is the only cover for the latter.
- The review's count of 1,946 idle registers drawing 11.1 mW was not
  reproduced: `make power-report` finds 1,547 drawing 9.08 mW on release
  4.0's sign-off with a 1% threshold.
- The clock rule holds on 1,924 of the 1,940 clock nets above the leaf
  buffers and on 308 of 2,801 leaf nets; the 16 upper nets cross a gcell
  above its adjusted capacity, and the route log names them. The fourth and
  last round of the rule still took it off one net.
- Sign-off takes at most twelve bench runs, so the crossing and reset runs
  at seeds 2 to 8 and the case `gains_timing` run in `make bench` and CI
  and not in sign-off's bench, gate-level runs or mutants, which see seed 1.
- No harness compares the CORDIC's phase with earlier releases on all 2^32
  inputs, because the CORDIC RTL is unchanged since release 2.1.
- Release 5.1 was not signed off at 7.518 ns; the 133 MHz target is met
  through the 6.666 ns sign-off.
- Three sign-off mutants survive: `u_burst.est_valid` without reset (8),
  `u_power.header_sequence` without reset (27) and the FFT's `run_start`
  with `~run_seen` held at 0 (104). `make mutant-proofs` proves these and
  the tracker's `record_first` loaded while push is low change no output of
  their unit. Its miter lets a register that both units leave without a
  reset start from one value in both, and one that only the mutant leaves
  without a reset start from a value of its own; the estimate path's proof
  needs up to 1,800 s beside other runs.
- The equivalence tool gave no answer on the decimator, FFT and power units
  against release 1.0.1's, nor on the CORDIC, tracker and the whole
  correlator (`tools/README.rst`), and `make unit-proofs` still gets no
  answer on the decimator. Its readout proof was not run on release 5.1,
  whose status record differs from release 1.0.1's by design. Since the
  FFT has the ungated clock as an input, `release-proof-fft` no longer
  builds against release 1.0.1. The gated-unit proofs against release 4.0
  and the burst estimator's proof against release 1.0.1 read release 5.0's
  sources (commit `4304467`); release 5.1's units are covered by their
  benches and the sign-off's equivalence of the netlist with the RTL.
- The CORDIC's phase differs from release 1.0.1's in the 16 cycles after a
  reset while its output is not valid; no port shows it.
- The cell count is 38,376 against the planned 32,000, with TAPS at its
  smallest allowed value, and the spares add 980 cells.
- The decap cells add no quantified decoupling, since the kit gives no
  capacitance for them, and draw about 40 uW of leakage at typical.
- The metal-only stage holds the other nets' wires by a do-not-touch, which
  the router honours in routing but not always beside a patched pin; `make
  metal-compare` refuses such a move, and `METAL_CLUSTERS` then names
  another cluster. The trial's patch is written by
  `eco/trial/netlist_patch.py`, which knows only reset values and revision
  bits, and chooses clusters by an estimate from cell origins. The trial is
  not released. Release 5.0's patch stays in `eco/trial/release_5.0` and
  runs with the trial at commit `4304467`.
- The IR drop rests on an assumed chip TopMetal2 pitch of 150 um per net.
- The reset pins of the hand-off Liberty views carry no credit for the
  clock tree, to match the block's bound of 6.5 ns without clock latency
  on `rst_n` and `host_rst_n`. A chip that times the resets with latency
  reads them pessimistic by the capture clock's insertion delay. The view
  comparison leaves out the resets' path into the synchronizers' test
  bypass, which case analysis stops in mode func.
- The hand-off SDCs carry no comment beside their exceptions and case
  analysis, because `write_sdc` writes none (integration notes Sections 6
  and 7).
- In the checkout of `make release-build` the sign-off's lock check finds
  no lock to compare and reports it as not applicable.
- The two simulators draw different random numbers for one seed in the
  readout bench.
- No check reads the base revision from the netlist: `scripts/check_revision.py`
  covers the metal ties, and the readout proof sets `BASE_REVISION` to 0, so
  the byte 0x05 is checked by the RTL benches and the model's cases.
- The sign-off's DRC of a design over 10,000 cells leaves out the kit's
  extra rules and the density check, as its notes say. `make antenna-strict`
  (a strict copy of the kit's antenna deck) is not part of `make signoff` or
  CI; on release 5.1's layout it passed (run 61).

## Releases

Each release is rebuilt from its own commit, given in the table below, by
`make release-build RELEASE=NAME`. The target clones the repository at that
commit into `build/releases/NAME`, leaving the working tree alone, and runs
the commit's own `make signoff` there. `RELEASE_DRY=1` stops after the
checkout and a dry run of that make. A release that the table does not name
fails before any checkout.

| Release | Commit | Tag |
|---|---|---|
| 1.0 | `3cccc90` | `v1.0` |
| 1.0.1 | `1881210` | `v1.0.1` |
| 2.0 | `c614a72` | `v2.0` |
| 2.1 | `74da0ce` | `v2.1` |
| 3.0 | `cf55605` | `v3.0` |
| 4.0 | `bea2dbf` | `v4.0` |
| 5.0 | `4304467` | `v5.0` |
| 5.1 | `9cc0cf4` | `v5.1` |

## Release notes, 1.0

Release 1.0 is commit `3cccc90`, tagged `v1.0`, released by run 13. Later
commits add only the release verdict and the run records. It hands over the ECO
design, which is what the chip receives, and the frozen design it came from:
GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners,
SDC of both modes and the databases (`make handoff`, `doc/integration.rst`),
with the record of timing before and after the kit update
(`runs/007_kit_update.rst`).

- Closure at RTL freeze: fixed outline, CORDIC guard bits (1.04 LSB against
  4), crossing assertions with sign-off faults, the surviving mutants
  answered by a bench run or a proof, and a clock tree of 40 um clusters
  (`runs/006_closure.rst`).
- Kit update: delay cells and `sg13g2_buf_1` removed from the Liberty,
  Metal1 to Metal5 capacitance x1.10 in the technology LEF, extraction rules
  and layer RC, written at build time by `eco/kit_update.py`. The ECO found
  nothing failing and changed no instance.

## Release notes, 1.0.1

Release 1.0.1 is commit `1881210`, tagged `v1.0.1`, released by runs 15
and 16.
Its layouts, netlists and GDS are those of release 1.0, and so are its
signed-off figures. It changes the chip's views and the checks behind them
(rows H1 to H6 of `doc/design_review.rst`).

- Each Liberty view is now timed on the SPEF of its own corner, the one
  handed off beside it, in place of the nominal extraction. The slow views
  are slower at the ports by up to 265 ps and the fast views faster.
- The reset pins of every view come from a view written with ideal clocks,
  so they no longer take 0.28 to 1.58 ns of credit for the clock tree that
  the reset bound does not give.
- New views of mode shift at slow and fast, `pna_shift_slow.lib` and
  `pna_shift_fast.lib`.
- Every view is compared with the routed block at its corner and mode at
  each hand-off, and fails beyond 4 ps of optimism (integration notes
  Section 10).
- The hand-off SDCs, `pna_func.sdc` and `pna_shift.sdc`, read no other file.
  They are written from the signed-off session and checked in a plain
  session against the block's own constraints (Section 11). The
  `constraints/` copy is no longer handed off.
- The unit testbenches also run from X in the four-state simulator. The
  readout bench's four-state failure was a race in the bench, fixed there.
- Mutants 13 and 28 are proved by the team's equivalence tool.

## Release notes, 2.0

Release 2.0 is commit `c614a72`, tagged `v2.0`, released by runs 27 and 28.
Later commits add only the release verdict and the run records. It hands
over the routed pna2 with the views of release 1.0.1's hand-off: GDS, LEF
abstract, Liberty of both modes at each corner on that corner's SPEF,
netlist, SPEF at three corners, self-contained SDCs of both modes, DEF and
database (`make handoff`, `doc/integration.rst`).

Release 2.0 (level `pna2`) is the same block, sending the same words in the
same order, recovered to 88.3% of release 1.0.1's die and laid out on the
updated kit from its first synthesis. The model, the locked top-level bench
and its cases are those of release 1.0.1.

| Figure | 1.0.1 | 2.0 |
|---|---|---|
| Synthesized cells | 49,837 (run 12, `85fd216`) | 38,169 (run 26, `8590780`) |
| Cell area, synthesized with scan flops, updated kit | 910,108 um2 (run 17, `c7680dd`) | 732,170 um2 (run 21, `d60b2b8`) |
| Cell area, routed | 1,001,464 um2 (run 12, `85fd216`) | 848,466 um2 (run 26, `8590780`) |
| Die | 2,427,052 um2 (run 12, `85fd216`) | 2,142,539 um2, 1,792.71 x 1,195.14 um (run 26, `8590780`) |
| Utilization at placement | 56.91% (run 12, `85fd216`) | 56.04% (run 26, `8590780`) |
| Setup slack, worst mode and corner | +0.361 ns (run 12, `85fd216`) | +0.385 ns (run 26, `8590780`) |
| Hold slack, worst mode and corner | +0.078 ns (run 12, `85fd216`) | +0.073 ns (run 26, `8590780`) |
| Hold-buffer share of cell area | 1.15% (run 12, `85fd216`) | 1.15% (run 26, `8590780`) |
| Workload power | 62.6 mW (run 12, `85fd216`) | 43.7 mW (run 26, `8590780`) |
| clk register spread, slow | 0.145 ns (run 12, `85fd216`) | 0.120 ns (run 26, `8590780`) |
| Spectrum time | 5,225 cycles (run 12, `85fd216`) | 5,225 cycles (run 26, `8590780`) |

The 1.0.1 figures are its ECO design on the updated kit, which is what the
chip received, except the synthesized area, which is release 1.0.1's RTL
synthesized on the updated kit (run 17). What changed:

- Area levers, each measured on its own and merged (`runs/021_area_levers.rst`):
  31 clock gates on `clk` (the FIFO word store, the record queue, the
  decimator's banks and three unit gates), constant, duplicate and oversized
  registers removed, the FFT's four multipliers time-shared as two over the
  two cycles of a butterfly with a shared power squarer, and the CORDIC at
  two iterations a stage with its phase delayed to keep 22 cycles of
  latency. Area-driven mapping returned nothing and is not used.
- Outline fixed at 3:2 and 56%, with the arrangement of release 1.0.1
  scaled to it, and the readout pins on the east edge in bus order
  (`m_axis_tdata[0]` to `[63]`, then the stream controls, the markers,
  `host_clk` and `host_rst_n`).
- Each clock gate's registers are a group of their own in the clock tree,
  and the routed layout's clock leaves are trimmed on its extraction
  (`flow/trim.tcl`). No timing repair sizes a cell down.
- Assertions in the gated FFT, power and decimator units that no gated
  register is due to load while its gate is closed. Review rows D1 to D11
  are in `doc/design_review.rst`.
- The worst path moved from the FFT multiplier (+0.361 ns) to the CORDIC's
  two-iteration stage (+0.385 ns); the tracker loop went from +0.835 to
  +0.556 ns (`runs/023_signoff.rst`, `runs/026_signoff.rst`).


## Release notes, 2.1

Release 2.1 is commit `74da0ce`, tagged `v2.1`, released by runs 36 and 37.
Later commits add only the release verdict and the run records. It hands
over the routed pna2 with the views of release 2.0's hand-off and the
spare-cell map `pna_spares.txt`, and the integration notes
give the patch format and the use of the metal-only stage (Section 14).
Its level, top module, configuration, locked limits, outline, pins, grid
and SRAM places are those of release 2.0. Review rows K1 to K4 and E1 to E3
are in `doc/design_review.rst`.

- Spare cells: 70 clusters of 14 cells (two `inv_2`, two `nand2_2`, two
  `nor2_2`, `mux2_2`, `a21oi_2`, `o21ai_1`, `xor2_1`, `buf_4`,
  `sdfbbp_1`, `tielo`, `tiehi`), placed on a grid after the first global
  placement and fixed, every standard cell within 150 um of one. Their
  flops are working scan flops in the chains of their clock, on ungated
  leaves of `clk` (69) and `host_clk` (1), balanced by the tree.
- Block revision: word 0 of a status record reads 0x0100 in bits [15:0]
  (interface Table 9), the low byte from eight tie pairs that a metal
  change can reconnect. Only word 0 of the status records changes in the
  bench cases (13 lines of `config`, `reset_core` and `stop_load`, and
  `bench_smoke`); `git diff c614a72 -- tb tests/cases` shows nothing else.
- Metal-only stage (`flow/metal_eco.tcl`, `make metal-signoff`), proved on
  a trial that is recorded and not released: metal revision 0x01 and
  THRESH reset 0xB0 by spare inverter pairs around three flops, signed off
  under `signoff/pna2_metal.toml` with the base layers frozen
  (`runs/034_metal_trial.rst`).
- Clock nets at the top of the trees take a rule of double spacing where
  global routing has room (integration notes Section 12), and the fill is
  decap wherever four sites are free, since the kit's deck passes the decap
  cells (Section 13).

The figures of release 2.0 are those of run 26 (`8590780`), and for the
synthesized area and utilization of its rebuild by run 30 (`c614a72`), whose
recorded figures equal run 26's. Release 2.0's notes gave its utilization as
56.04%, from run 21's synthesized area; the rebuilt netlist reads 56.05%.

| Figure | 2.0 | 2.1 (run 32, `71e6d70`) |
|---|---|---|
| Synthesized cells, design | 38,169 (run 26) | 38,139 |
| Spare cells | none | 980 in 70 clusters |
| Cell area, synthesized with scan flops | 732,317 um2 (run 30) | 732,809 um2 |
| Cell area, routed, design | 848,466 um2 (run 26) | 845,915 um2 |
| Cell area, routed, spares | none | 14,606 um2 (1.70% of 860,521) |
| Die | 2,142,539 um2 (run 26) | 2,142,539 um2 |
| Utilization of the design's own cells | 56.05% (run 30) | 56.08% |
| Setup slack, worst mode and corner | +0.385 ns (run 26) | +0.246 ns |
| Hold slack, worst mode and corner | +0.073 ns (run 26) | +0.064 ns |
| Hold-buffer share of cell area | 1.15% (run 26) | 1.26% |
| Workload power | 43.7 mW (run 26) | 43.1 mW |
| clk register spread, slow / typ / fast | 0.120 / 0.092 / 0.076 ns (run 26) | 0.123 / 0.089 / 0.080 ns |
| Worst setup path, tracker loop | +0.556 ns (run 26) | +0.387 ns |
| Worst setup path, correlator tree | +0.944 ns (run 26) | +0.852 ns |
| Worst setup path, SRAM read | +1.677 ns (run 26) | +1.693 ns |
| Worst setup path, east inputs | +1.113 ns (run 26) | +0.983 ns |
| Worst setup path, east outputs | +2.441 ns (run 26) | +2.498 ns |
| Worst setup path, all (CORDIC two-iteration stage) | +0.385 ns (run 26) | +0.246 ns |

The worst paths are those of mode func at the slow corner on each run's
sign-off database (`make path-record`). Setup fell by 0.139 ns on the CORDIC
and 0.169 ns in the tracker loop. On the flow's extraction, run 33 read
+0.362 ns without the clock rule and +0.228 ns with it, from one clock
database, so most of the loss goes with the rule and the trim of its
layout, which removed 431 leaf buffers.

## Release notes, 3.0

Release 3.0 is commit `cf55605`, tagged `v3.0`, released by runs 42 and 43.
Later commits add only the release verdict and the run records. It hands over the routed pna3 with the views of
release 2.1's hand-off at the new clock (Liberty of both modes at each
corner on that corner's SPEF, netlist, SPEF, self-contained SDCs, LEF, DEF,
database, GDS and the spare map), and the integration notes restate the
budgets at 6.666 ns (Section 6.1) and give the coupling bound (Section 15).
Its level is `pna3`, with top module `pna`, configuration
`signoff/pna3.toml` and locked limits `signoff/pna3.limits.toml`. Outline,
pins, grid, SRAM places and spare grid are release 2.1's. Review rows L1 to
L3 and T1 to T10 are in `doc/design_review.rst`.

- Clocks: `clk` at 6.666 ns (150 MHz) in mode func with release 2.1's
  uncertainty; `host_clk`, mode shift and the port budgets unchanged; every
  crossing and the reset release bounded to 6.5 ns without clock latency.
- Function: release 2.1's, word for word, with the same 22-cycle latency.
  Status word 0 reads 0x0200 (base revision 0x02). Which burst records a
  stalled host loses depends on the ratio of the two clocks, which goes from
  1.33 to 1.50 (interface Section 6.1). The spectrum time reads one cycle more
  (5,226), since it is counted in core cycles to the header on `m_axis`.
- RTL: unchanged apart from the base revision. Synthesis and layout at the
  new clock met every class (run 39), so no CORDIC stage went back to one
  iteration, the correlator's register stayed where it was and the tracker
  stayed as it was (`runs/039_first_layout_150.rst`).
- Flow: the route stage repairs to a slew of 0.5 ns of its own before
  routing, which took the coupling bound from -1.508 to -0.446 ns.
- Verification: the tracker's unit test runs every Kp and Kf with the phase
  crossing half a turn and must fail on the carry-save fold that loses the
  wrap; the readout's unit bench runs at 6.666 and 7.518 ns; the bench's
  crossing and reset runs also run at seeds 2 to 8; the bench cases are
  compared with release 2.1's. The metal-only trial's patches cover the
  register unit bench and `bench_smoke`, which run in the patched copy.
- The README's picture boxes and numbers the spare clusters.

| Figure | 2.1 (run 32, `71e6d70`) | 3.0 (run 41, `e476c04`) |
|---|---|---|
| `clk` period | 7.518 ns | 6.666 ns |
| Synthesized cells, design | 38,139 | 38,594 |
| Spare cells | 980 in 70 clusters | 980 in 70 clusters |
| Cell area, synthesized with scan flops | 732,809 um2 | 735,645 um2 |
| Cell area, routed, design | 845,915 um2 | 853,820 um2 |
| Cell area, routed, spares | 14,606 um2 (1.70% of 860,521) | 14,606 um2 (1.68% of 868,426) |
| Die | 2,142,539 um2 | 2,142,539 um2 |
| Utilization of the design's own cells | 56.08% | 56.21% |
| Setup slack, worst mode and corner | +0.246 ns | +0.254 ns |
| Hold slack, worst mode and corner | +0.064 ns | +0.059 ns |
| Hold-buffer share of cell area | 1.26% | 1.61% |
| Workload power | 43.1 mW | 47.8 mW |
| clk register spread, slow / typ / fast | 0.123 / 0.089 / 0.080 ns | 0.120 / 0.102 / 0.093 ns |
| Worst setup path, tracker loop | +0.387 ns | +0.268 ns |
| Worst setup path, correlator tree | +0.852 ns | +0.423 ns |
| Worst setup path, SRAM read | +1.693 ns | +0.971 ns |
| Worst setup path, west inputs | +2.913 ns (run 38) | +2.382 ns |
| Worst setup path, east inputs | +0.983 ns | +0.611 ns |
| Worst setup path, east outputs | +2.498 ns | +1.954 ns |
| Worst setup path, all (CORDIC two-iteration stage) | +0.246 ns | +0.254 ns |

The worst paths are those of mode func at the slow corner on each run's
sign-off database (`make path-record`); release 2.1's west inputs come
from run 38, its rebuild. The classes inside `clk` lost 0.12 to 0.72 ns
against the 0.852 ns that the period lost, because synthesis and repair
mapped them for the new clock. Release 2.1's own layout, timed at 6.666 ns,
fails 132 endpoints (run 39).

## Release notes, 4.0

Release 4.0 is commit `bea2dbf`, tagged `v4.0`, released by runs 47 and 48.
Later commits add only the release verdict and the run records. It hands over the routed pna4 with the views of release 3.0's
hand-off (Liberty of both modes at each corner on that corner's SPEF,
netlist, SPEF, self-contained SDCs, LEF, DEF, database, GDS and the spare
map) at 6.666 ns. Its level is `pna4`, with top module `pna`, configuration
`signoff/pna4.toml` and locked limits `signoff/pna4.limits.toml`. Review
rows P1 to P7 and W1 to W4 are in `doc/design_review.rst`.

- Outline: 1,669.20 x 1,112.80 um (1,857,486 um2, 86.7% of release 3.0's
  die), core 1,638.24 x 1,081.08 um, 65.10% with scan flops. The SRAM rows
  are arranged again around the data flow (integration notes Section 16):
  the upper and power rows along the core's edges, the lower row two banks
  long facing the upper banks across the FFT band, with one 60 um channel
  sized from a count of the nets that cross it. Placement density 0.72
  with one site of padding; 70 spare clusters on a 10 x 7 grid.
- Function: release 3.0's, word for word. Status word 0 reads 0x0300 (base
  revision 0x03).
- Flow: the clock rule on every clock net above the leaf buffers; a
  spacing rule on the nets of every endpoint within 1.3 ns of the clock;
  0.3 ns of setup margin and 0.15 ns more hold margin on the SRAM inputs in
  the route stage's repair; the trim ends on its round of least spread. The
  coupling bound went from -0.711 ns at 146 setup endpoints and -0.041 ns
  at 68 hold endpoints to -0.080 ns at 4 and -0.007 ns at 9.
- Verification: the readout unit bench compares in four states, and the
  path-class report takes the worst path by slack, each with a bad input;
  the coupling bound runs in both modes and counts failing endpoints by
  class from one list; the floorplan check and the zone report take the
  new rows and channel, each with a bad input; CI runs its targets side by
  side.
- The metal-only trial (metal revision 0x00 to 0x01, THRESH reset 0xC0 to
  0xB0 by spare inverter pairs) is made again on pna4 with its patch
  written for the new netlist.

| Figure | 3.0 (run 41, `e476c04`) | 4.0 (run 46, `83c0e94`) |
|---|---|---|
| Synthesized cells, design | 38,594 | 38,667 |
| Cell area, synthesized with scan flops | 735,645 um2 | 735,670 um2 |
| Cell area, routed, with 14,606 um2 of spares | 868,426 um2 | 873,871 um2 |
| Die | 1,792.71 x 1,195.14 um, 2,142,539 um2 | 1,669.20 x 1,112.80 um, 1,857,486 um2 |
| Core | 1,761.60 x 1,164.24 um | 1,638.24 x 1,081.08 um |
| Utilization of the design's own cells | 56.21% | 65.10% |
| Routed cells over the rows outside SRAMs and halos | 54.4% | 66.2% |
| Global route, gcell edges above adjusted capacity, first and last route (none short of tracks) | 33 and 16 | 62 and 76 (run 45) |
| Wire length | 2,441,497 um | 2,298,624 um |
| Setup slack, worst mode and corner | +0.254 ns | +0.529 ns |
| Hold slack, worst mode and corner | +0.059 ns | +0.049 ns |
| Hold-buffer share of cell area | 1.61% | 2.29% |
| Workload power | 47.8 mW | 45.2 mW |
| Static IR drop | 0.066% | 0.099% |
| clk register spread, slow / typ / fast | 0.120 / 0.102 / 0.093 ns | 0.147 / 0.088 / 0.074 ns |
| clk insertion delay, slow (sign-off's latency) | 1.762 ns | 1.800 ns |
| Worst setup path, tracker loop | +0.268 ns | +0.541 ns |
| Worst setup path, correlator tree | +0.423 ns | +0.828 ns |
| Worst setup path, SRAM read | +0.971 ns | +1.017 ns |
| Worst setup path, west inputs | +2.382 ns | +2.391 ns |
| Worst setup path, east inputs | +0.611 ns | +1.178 ns |
| Worst setup path, east outputs | +1.954 ns | +2.066 ns |
| Worst setup path, all (CORDIC two-iteration stage) | +0.254 ns | +0.529 ns |
| Coupling bound, setup / hold (func) | -0.446 ns at 107 / -0.036 ns at 30 | -0.080 ns at 4 / -0.007 ns at 9 (run 45) |

The worst paths are those of mode func at the slow corner on each run's
sign-off database (`make path-record`). The density outside the SRAMs is
the routed cell area over the free rows that the zone report counts. The
global-route figures of release 3.0 are run 41's route log. Setup slack
rose with the route stage's 0.3 ns setup margin and the spacing rule on
near-critical nets; hold fell by 10 ps at the scan chain links.

## Release notes, 5.0

Release 5.0 is commit `4304467`, tagged `v5.0`, released by runs 53
and 54. Later commits add only the release verdict and the run records. It
hands over the routed pna5 with the views of release 4.0's hand-off at
6.666 ns. Its level is `pna5`, with top module `pna`, configuration
`signoff/pna5.toml` and locked limits `signoff/pna5.limits.toml`, which fix
the power check to the whole workload run in mode func at the typical
corner with a goal of at most 38.0 mW. Review rows V1 to V5 and Y1 to Y8
are in `doc/design_review.rst`, and the run record is
`runs/051_pna5_power.rst`.

- Function: release 4.0's, word for word. Status word 0 reads 0x0400 (base
  revision 0x04). Each unit with new gates is proved equal to its RTL of
  release 4.0 (`make gated-proofs`).
- Clock gates: 38 new gates, each on an enable that already steers its
  registers, which keep their own enables: tracker 9 and divider 2, burst
  estimator 1, correlator 2, registers 5, ingress 1, host readout 1 (on
  `host_clk`), FFT 16 and decimator 1 on the ungated clock with the unit's
  request ANDed in, so that no gate lies behind another. Their enables are
  high on 0 to 22% of the workload's edges (`make enable-duty`). Every new
  gate but the FFT's and the decimator's also opens while its unit's reset
  is low. Synthesis infers none on this block (`tools/README.rst`), so the
  RTL instantiates `pna_clock_gate`; its test pin is `scan_en`.
- Clock stage: gates of the units on gated clocks keep their groups and
  delay chains, the others are nodes of the free registers' tree (32 group
  and 36 node gates on `clk`); tree buffers left without loads are removed;
  the root's chain lifts the registers' mean when the SRAM advance is short.
- Outline, rows, channel, pins, grid and spare grid are release 4.0's.
- Records: `make power-report` splits the sign-off's power by class, unit
  and idle register group, and `make gate-nesting` fails on a gate behind a
  gate; both run in `make signoff`, their bad inputs in CI. The path record
  has a class for the gates' enables.
- The metal-only trial (metal revision 0x00 to 0x01, THRESH reset 0xC0 to
  0xB0 by spare inverter pairs) is made again on pna5, its patch written for
  the new netlist (the patch writer now follows a repair buffer on Q).

| Figure | 4.0 (run 46, `83c0e94`) | 5.0 (run 52, `bca28d0`) |
|---|---|---|
| Workload power, whole run, func, typical | 45.185 mW | 37.372 mW |
| Flip-flops, ungated / gated | 19.058 / 6.329 mW | 13.360 / 5.021 mW |
| Clock network (tree, chains, gates, SRAM branch) | 12.000 mW | 11.237 mW |
| Combinational with hold buffers and fill / SRAMs / spares | 6.464 / 0.797 / 0.537 mW | 6.422 / 0.798 / 0.534 mW |
| Ungated / gated registers | 2,846 / 3,938 | 1,854 / 4,930 |
| Clock gates | 31 | 69 |
| Idle ungated registers (Q changes on < 1% of edges) | 1,547, 9.08 mW | 559, 3.41 mW |
| Synthesized cells, design | 38,667 | 38,742 |
| Cell area, synthesized with scan flops | 735,670 um2 | 736,340 um2 |
| Cell area, routed, with 14,606 um2 of spares | 873,871 um2 | 888,225 um2 |
| Utilization of the design's own cells | 65.10% | 65.14% |
| Global route, gcell edges above adjusted capacity, first and last route | 62 and 76 (run 45) | 8 and 5 |
| Wire length | 2,298,624 um | 2,348,492 um |
| Setup slack, worst mode and corner | +0.529 ns | +0.413 ns |
| Hold slack, worst mode and corner | +0.049 ns | +0.047 ns |
| Hold-buffer share of cell area | 2.29% | 2.34% |
| Static IR drop | 0.099% | 0.070% |
| clk register spread, slow / typ / fast | 0.147 / 0.088 / 0.074 ns | 0.125 / 0.078 / 0.082 ns |
| clk insertion delay, slow (sign-off's latency) | 1.800 ns | 1.900 ns |
| Worst setup path, tracker loop | +0.541 ns | +0.582 ns |
| Worst setup path, correlator tree | +0.828 ns | +0.702 ns |
| Worst setup path, SRAM read | +1.017 ns | +1.064 ns |
| Worst setup path, west inputs | +2.391 ns | +2.300 ns |
| Worst setup path, east inputs | +1.178 ns | +0.724 ns |
| Worst setup path, east outputs | +2.066 ns | +1.911 ns |
| Worst setup / hold path into a gate's enable | n/a | +0.760 / +0.392 ns |
| Worst setup path, all | +0.529 ns (CORDIC) | +0.413 ns (FFT butterfly) |
| Coupling bound, setup / hold (func) | -0.080 ns at 4 / -0.007 ns at 9 (run 45) | -0.549 ns at 19 / -0.052 ns at 7 (run 51) |
| Mutants caught, all / control | 28 of 30 / 18 of 20 | 29 of 30 / 19 of 20 |

Power by class and unit, each gated group with its enable duty and the
registers still idle are in `runs/051_pna5_power.rst` (Tables 1 to 3 and
Section 6). The worst paths are those of mode func at the slow corner (hold
at fast) on each run's sign-off database (`make path-record`). The power of
release 4.0 by class is `make power-report` on run 46's sign-off. The
tracker's saving of 3.3 mW is the largest by unit; the CORDIC and the
decimator draw a little more, because the free tree is built anew around
the node gates.

## Release notes, 5.1

Release 5.1 is commit `9cc0cf4`, tagged `v5.1`, released by runs 59 and
60. Later commits add only the release
verdict and the run records. It hands over the routed pna5 with the views
of release 5.0's hand-off at 6.666 ns. Its level stays `pna5`, with top module `pna`, configuration
`signoff/pna5.toml` and locked limits `signoff/pna5.limits.toml`. The run
record is `runs/056_pna51_function.rst`.

- Function: release 5.0's with five faults mended, in the RTL and the
  model. Status word 0 reads 0x0500 (base revision 0x05).
  - The burst estimator's valid pipeline no longer clears on a report, so
    an estimate whose CORDIC runs have ended completes, and a load 33 to 35
    cycles ahead of the next preamble's report keeps its estimate.
  - KP, KF and BURST_LEN are those in force at the burst's first sample:
    the register block strobes each accepted GAINS and BURST_LEN write, the
    correlator keeps the value a write replaced for four edges and reads it
    in stage 9, and holds KP and KF for the tracker from the burst's start.
  - A status record takes words 2 to 6 into a snapshot in the cycle that
    pushes word 1, answers every request up to that cycle, and starts when
    its turn comes whatever the FIFO level.
  - No register at a table SRAM's pins, in the register block's table port
    or in the ingress's table entry and data is on the asynchronous reset;
    RUN reaches the table port through a copy without reset, and the FFT's
    gate opens in reset.
- Tests: `tests/unit/pna_estimate_tb.sv`, the correlator cases
  `length_t*`, the top-level case `gains_timing` (`make bench-cases`),
  `tests/unit/pna_status_tb.sv`, the readout bench's order test, the
  register bench's strobe check, and `make table-reset` on the routed
  netlist in `make signoff`. Each of the first five fails on release 5.0's
  RTL and the last on its layout.
- Synthesis at maximum effort, since the 255 new flip-flops took the
  utilization to 66.33% at medium effort.
- Clock stage: the leaf ceiling is the arrival that 99% of the registers
  reach, not the latest leaf.
- The metal-only trial is made again on the new layout; release 5.0's
  patch stays in `eco/trial/release_5.0`.

| Figure | 5.0 (run 52, `bca28d0`) | 5.1 (run 58, `d453cc6`) |
|---|---|---|
| Workload power, whole run, func, typical | 37.372 mW | 37.228 mW |
| Flip-flops, ungated / gated | 13.360 / 5.021 mW | 13.399 / 5.012 mW |
| Clock network (tree, chains, gates, SRAM branch) | 11.237 mW | 11.274 mW |
| Combinational with hold buffers and fill / SRAMs / spares | 6.422 / 0.798 / 0.534 mW | 6.213 / 0.798 / 0.533 mW |
| Ungated / gated registers | 1,854 / 4,930 | 1,855 / 5,184 |
| Clock gates | 69 | 71 |
| Leaves delayed by the clock stage / the trim stage | 913 / 154 | 1,093 / 224 |
| Idle ungated registers (Q changes on < 1% of edges) | 559, 3.41 mW | 560, 3.42 mW |
| Synthesized cells, design (sign-off's count) | 38,742 | 38,376 |
| Cell area, synthesized with scan flops | 736,340 um2 | 750,187 um2 |
| Cell area, routed, with 14,606 um2 of spares | 888,225 um2 | 904,328 um2 |
| Utilization of the design's own cells | 65.14% | 65.92% |
| Global route, gcell edges above adjusted capacity, first and last route | 8 and 5 | 7 and 3 |
| Wire length | 2,348,492 um | 2,383,431 um |
| Setup slack, worst mode and corner | +0.413 ns | +0.391 ns |
| Hold slack, worst mode and corner | +0.047 ns | +0.057 ns |
| Hold-buffer share of cell area | 2.34% | 2.11% |
| Static IR drop | 0.070% | 0.075% |
| clk register spread, slow / typ / fast | 0.125 / 0.078 / 0.082 ns | 0.137 / 0.090 / 0.077 ns |
| clk insertion delay, slow (sign-off's latency) | 1.900 ns | 1.956 ns |
| Worst setup path, tracker loop | +0.582 ns | +0.666 ns |
| Worst setup path, correlator tree | +0.702 ns | +0.846 ns |
| Worst setup path, SRAM read | +1.064 ns | +1.080 ns |
| Worst setup path, west inputs | +2.300 ns | +2.276 ns |
| Worst setup path, east inputs | +0.724 ns | +0.992 ns |
| Worst setup path, east outputs | +1.911 ns | +2.203 ns |
| Worst setup / hold path into a gate's enable | +0.760 / +0.392 ns | +0.793 / +0.371 ns |
| Worst setup path, all | +0.413 ns (FFT butterfly) | +0.391 ns (CORDIC) |
| Mutants caught, all / control | 29 of 30 / 19 of 20 | 28 of 30 / 19 of 20 |

The worst paths are those of mode func at the slow corner (hold at fast) on
each run's sign-off database (`make path-record`). Power by class is `make
power-report` on each run's sign-off. The 255 new flip-flops are all behind
clock gates.
