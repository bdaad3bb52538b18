# pna — burst phase-noise analyzer

`pna` is the burst phase-noise analyzer block of a radio test set's measurement
ASIC, on IHP SG13G2 at 133 MHz. It finds each burst's preamble in the
down-converter's complex stream, converts every sample to phase, follows that
phase with a second-order loop that runs free across the gaps between bursts,
and averages the residual phase of the stitched bursts into 256-bin
phase-noise spectra. Spectra and per-burst records leave on a 64-bit
AXI4-Stream in the host clock domain. Release 2.0 (level `pna2`) is the
same block recovered to 88.3% of release 1.0.1's die: one flat level of
38,169 synthesized cells and eight SRAMs in a die of 1,792.71 x 1,195.14 um,
built on the updated kit from its first synthesis. Release 1.0.1, signed off
at 49,837 cells, stays buildable from its own commit (Releases below).

![Routed layout of pna2](doc/layout.png)

The picture is the routed pna2 of run 26 (`make doc-picture`). The west
zone holds the front end and correlator, the three SRAM rows hold the FFT
buffers with the twiddle and window tables (top and middle) and the power
buffers (bottom), and the readout sits at the east edge with its pins in bus
order.

## Status

**Release 2.0 is signed off at the die goal and released.** Run 26, `make signoff` from
a clean checkout of commit `8590780` (33 minutes on 8 threads), rebuilt
pna2 from its committed files on the updated kit to GDS and gave SIGNOFF
PASS for `signoff/pna2.toml` (30 checks), with the die at 2,142,539 um2
against at most 2,184,300. Every project check passed: floorplan and
utilization, banned cells, hold-buffer share, the clock report (register
spread of `clk` 0.120 ns at the slow corner against 0.15), unknown outputs
after reset and the scan flush (`runs/run26_signoff.txt`,
`runs/026_signoff.rst`). Nothing is listed as open. Run 27,
`signoff run signoff/pna2.toml --release` in that checkout brought to the
release commit `c614a72`, gave SIGNOFF PASS with the release bars (31
checks, the recorded figures compared), and run 28, `make handoff` and
`make handoff-negative` on the same layout, passed every hand-off check
(`runs/run27_release.txt`, `runs/run28_handoff.txt`).

The area levers of the plan took the synthesized area with scan flops from
910,108 um2 (release 1.0.1's RTL on the updated kit, run 17) to 732,170 um2
(run 21), and the outline was fixed from that at 56.04%. Each lever's return
is in `runs/021_area_levers.rst`, and review rows D1 to D11 are in
`doc/design_review.rst`.

Release 1.0.1 is signed off: run 14, `make signoff` from a clean checkout of
`98fb1b3`, gave SIGNOFF PASS for its frozen and ECO configurations, and run
15, `signoff run --release` at `1881210`, passed the release bars
(`runs/run14_signoff.txt`, `runs/run15_release.txt`). Its configurations
left the head with the RTL of release 2.0 and are rebuilt from its commit by
`make release-build RELEASE=1.0.1`, which run 29 did in full: SIGNOFF PASS
for both configurations and every project check, with the figures of its
record.

## Targets and results

Each target of the specification is given against the result of release
2.0 (run 26, commit `8590780`) and of release 1.0.1's ECO design on the same
kit (run 12, commit `85fd216`). Runs are listed in `runs/runs.rst`.

| Target | Limit | 2.0 (run 26) | 1.0.1 (run 12, ECO) | Source |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | 7.518 ns, slack >= 0 | +0.385 ns | +0.361 ns | sign-off, slack |
| Hold, every mode and corner | slack >= 0 | +0.073 ns | +0.078 ns | sign-off, slack |
| Outline | die <= 2,184,300 um2 (2.0), 3:2 | 2,142,539 um2 | 2,427,052 um2 | sign-off, goals |
| Utilization at placement | 56% | 56.04% | 56.91% | `scripts/check_floorplan.py` |
| Synthesized cells | 64,000 ceiling | 38,169 | 49,837 | sign-off, size |
| Cell area, synthesized with scan flops | about 753,000 um2 for the 2.0 outline | 732,170 um2 (run 21) | 910,108 um2 (run 17) | `make unit-area` |
| Cell area, routed | (reported) | 848,466 um2 | 1,001,464 um2 | sign-off |
| Static IR drop | 3% per rail | 0.049% (0.59 mV) | 0.054% (0.64 mV) | sign-off, ir |
| Hold buffers | < 8% of cell area | 1.15% | 1.15% | `scripts/hold_share.py` |
| Banned cells (updated kit) | none | 0 | 0 | `scripts/banned_cells.py` |
| clk register spread, slow | 0.15 ns | 0.120 ns | 0.145 ns | `scripts/clock_report.tcl` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Scan | full scan, 8 chains | 6,784 flops flushed | 8,056 flops flushed | `scripts/scan_flush.py` |
| Unknown outputs after reset | none | none, RTL and placed netlist | none | `make xcheck` |
| Samples per cycle | >= 1.0 | 1.0 | 1.0 | sign-off, bench |
| Spectrum time | <= 6,144 cycles | 5,225 | 5,225 | sign-off, bench |
| Residual latency | 22 cycles | 22 | 22 | sign-off, bench |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off, mutants |
| Equivalence and RTL match | proved | pass | pass | sign-off, equiv and rtl |
| Power, workload | (reported) | 43.7 mW | 62.6 mW | sign-off, power |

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

It runs the model's self-checks, the unit testbenches in both simulators,
the sign-off checks of the function on `signoff/pna2.toml` (lock, design,
bench, coverage, mutants, faults), the proofs of the mutants that change no
output, the kit update and its bad inputs, the flow of release 2.0 through
placement on the updated kit with the floorplan, scan, reset and banned-cell
checks, the early sign-off of the constraints on the placed design, the
equivalence proof of the placed netlist against the RTL, and the checkout
and dry run of release 1.0.1 with an unknown release that must fail. From a
clean clone of `1da8069` it took 1,069 s (18 minutes with the installs).

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, in Verilator |
| `make unit` | the unit testbenches in Verilator, then each case again from X in the four-state simulator, judged against the misses listed in `tests/unit/pending` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant-proofs` | proves that the surviving sign-off mutants change no output of their unit |
| `make kit` | the updated kit under `build/kit/`, which every stage reads from synthesis on |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/pna2/` |
| `make gds` | clock tree, routing, the clock trim on the extracted layout, finish and the merged GDS |
| `make signoff` | the GDS, the sign-off of `signoff/pna2.toml`, then the project's own checks (utilization and floorplan, banned cells, hold-buffer share, clock report, unknown outputs after reset, scan flush) |
| `make handoff` | the hand-off views, each Liberty view compared with the routed block and each SDC read on its own and compared with the block's constraints (`doc/integration.rst`) |
| `make release-build RELEASE=1.0.1` | the sign-off build of an earlier release from its own commit (Releases below) |
| `make path-record` | the worst path of each timing class on a sign-off run |
| `make ci` | what CI runs |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`pna.rst`), interface (`interface.rst`), datapath arithmetic (`datapath.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, scan and reset benches, mutant proofs, sign-off faults, bad inputs for the project's own checks |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, clock trim, hand-off and report scripts |
| `eco/` | the kit update, its checks and its make include |
| `scripts/` | floorplan, banned-cell, hold-share, clock, scan-flush, reset, path, hand-off, release, GDS and picture scripts |
| `tools/` | tool command lines, synthesis script and versions |
| `signoff/` | sign-off configuration of release 2.0 (`pna2.toml`), its locked limits and the supply feed points |
| `runs/` | table of layout runs, their records and the recorded sign-off figures |

## Open items and known weaknesses

Nothing stands in a pending list of sign-off. The clock trim has 30 ps to
the spread bound on this layout, and it moves a leaf only where the slack
of its registers allows, printing each move it left out
(`runs/026_signoff.rst`).

These stand:

- Four sign-off mutants survive on the 2.0 RTL (13, 27, 94 and 100):
  `u_burst.est_valid` and `u_power.header_sequence` without reset, the
  tracker's `record_first` loaded while push is low, and the FFT's
  `run_start` held at 0. `make mutant-proofs` proves that none changes an
  output of its unit, but the sign-off's own whole-block proof does not, so
  they count as survivors there.
- The equivalence tool gave no answer on the 2.0 decimator, FFT and power
  units against release 1.0.1's (`make unit-proofs`, `make release-proofs`,
  `tools/README.rst`), nor on the CORDIC, tracker and the whole correlator.
  These units rest on their unit tests, the bench, the CORDIC's bounds check
  on all 2^32 inputs and the sign-off's RTL and equivalence checks of the
  block. The readout, the FIFO and the burst estimator are proved equal to
  release 1.0.1's.
- The CORDIC's phase differs from release 1.0.1's in the 16 cycles after a
  reset while its output is not valid; no port shows it.
- The cell count is 38,169 against the planned 32,000, with TAPS at its
  smallest allowed value.
- The IR drop rests on an assumed chip TopMetal2 pitch of 150 um per net.
- The reset pins of the hand-off Liberty views carry no credit for the
  clock tree, to match the block's bound of 7.5 ns without clock latency
  on `rst_n` and `host_rst_n`. A chip that times the resets with latency
  reads them pessimistic by the capture clock's insertion delay. The view
  comparison leaves out the resets' path into the synchronizers' test
  bypass, which case analysis stops in mode func.
- The hand-off SDCs carry no comment beside their exceptions and case
  analysis, because `write_sdc` writes none (integration notes Sections 6
  and 7).
- In the checkout of `make release-build` the sign-off's lock check finds
  no lock to compare and reports it as not applicable. Run 29,
  `make release-build RELEASE=1.0.1`, rebuilt release 1.0.1 from `1881210`
  and gave SIGNOFF PASS for both of its configurations with every project
  check passing, in 73 minutes; its recorded figures came out as committed
  (`runs/run29_release_build.txt`).
- The readout bench compares with `!=`, so an unknown value reaching one of
  its checks would pass unnoticed in four states, and the two simulators
  draw different random numbers for one seed.
- The sign-off's DRC of a design over 10,000 cells leaves out the kit's
  extra rules and the density check, as its notes say. A strict copy of the
  kit's antenna deck, which counts a driver that only a higher metal joins
  and a diode only above 0.16 um2, found no violation on a GDS merged from
  run 26's final DEF (`make antenna-strict` in the build of `8dde637`, whose
  DEF equals run 26's byte for byte; 11 minutes), and fails on one gate with a
  10,000 um2 Metal1 plate (`make antenna-strict-negative`). It is not part
  of `make signoff` or CI.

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

