# pna — burst phase-noise analyzer

`pna` is the burst phase-noise analyzer block of a radio test set's measurement
ASIC, on IHP SG13G2 at 133 MHz. It finds each burst's preamble in the
down-converter's complex stream, converts every sample to phase, follows that
phase with a second-order loop that runs free across the gaps between bursts,
and averages the residual phase of the stitched bursts into 256-bin
phase-noise spectra. Spectra and per-burst records leave on a 64-bit
AXI4-Stream in the host clock domain. The block is one flat level of 49,837
synthesized cells and eight SRAMs, signed off at RTL freeze and then brought
onto a late kit update by ECO.

![Routed layout of the ECO design](doc/layout.png)

The picture is the routed ECO design of run 12 (`make doc-picture
LAYOUT_DEF=build/pna_eco/final.def`), which equals the frozen layout. The west
zone holds the front end and correlator, the three SRAM rows hold the FFT
buffers with the twiddle and window tables (top and middle) and the power
buffers (bottom), and the readout sits at the east edge.

## Status

**Signed off, release 1.0.1.** Run 14, `make signoff` from a clean
checkout of commit `98fb1b3`, rebuilt the frozen design from its committed
files to GDS, ran the kit-update ECO on it, and gave SIGNOFF PASS for both
configurations: `signoff/pna.toml` (frozen, 30 checks) and
`signoff/pna_eco.toml` (ECO, 30 checks), in both modes at the slow,
typical and fast corners. Every project script passed, and every figure
equals run 12's. The run took 67 minutes on 8 threads. Run 15,
`signoff run --release` of both configurations in that checkout brought to
commit `1881210`, gave SIGNOFF PASS with the release bars for both (31
checks each, the recorded figures compared). Run 16, `make handoff` and
`make handoff-negative` there, wrote the views of both designs and passed
every hand-off check, with the comparison figures of the integration notes
unchanged. Commit `1881210` is tagged `v1.0.1`; later commits add only the
run records. Excerpts are in `runs/run14_signoff.txt`,
`runs/run15_release.txt` and `runs/run16_handoff.txt`.

Release 1.0 was run 12, `make signoff` from a clean checkout of `85fd216`
(79 minutes on 12 threads), and run 13, `signoff run --release` at
`3cccc90`, tagged `v1.0` (`runs/run12_signoff.txt`,
`runs/run13_release.txt`).

The ECO changed no instance. The frozen design met the updated kit as it
stood, with the setup slack at the slow corner down from +0.567 to +0.361 ns
(`runs/007_kit_update.rst`), so the ECO layout is the frozen one and the
chip's views differ only in the Liberty and SPEF of the updated kit. No
RTL or test change was needed for the ECO, so `eco/` holds no patch.

The RTL was frozen at `bebd3de` and changed once since, for the CORDIC's
guard bits, on the failing unit test `cordic_atan2` (row F2 of
`doc/design_review.rst`). The outline is fixed at a die of 1,908.03 x
1,272.02 um (2.427 mm2) with a core of 1,877.28 x 1,239.84 um.

## Targets and results

Each target of the specification is given against the measured result of
the frozen design and of the ECO, and the run that gave it. Runs are listed
in `runs/runs.rst`; run 12 is at commit `85fd216`.

| Target | Limit | Frozen | ECO | Source |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | 7.518 ns, slack >= 0 | +0.567 ns | +0.361 ns | run 12 sign-off, slack |
| Hold, every mode and corner | slack >= 0 | +0.067 ns | +0.078 ns | run 12 sign-off, slack |
| Host clock | 10.0 ns | met | met | run 12 sign-off, slack |
| Port budgets and port skew | as locked | pass, 0.059 ns | pass, 0.072 ns | run 12 sign-off, sdc and clocks |
| Outline | die <= 2,427,060 um2, 3:2 | 2,427,052 um2 | 2,427,052 um2 | run 12 sign-off, goals |
| Utilization at placement | 56% | 56.91% | 56.91% | run 12, `scripts/check_floorplan.py` |
| Cells | 32,000 planned, 64,000 ceiling | 49,837 at TAPS 24 | 49,837 | run 12 sign-off, size |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 | run 12 sign-off, routing |
| Static IR drop | 3% per rail | 0.052% (0.63 mV) | 0.054% (0.64 mV) | run 12 sign-off, ir |
| Hold buffers | < 8% of cell area | 1.15% | 1.15% | run 12, `scripts/hold_share.py` |
| Banned cells (kit update) | none | 0 | 0 | run 12, `scripts/eco_check.py` |
| Instances changed by the ECO | <= 10% | n/a | 0 of 60,365 | run 12, `scripts/eco_check.py`, sign-off frozen |
| SRAMs moved by the ECO | none | n/a | none | run 12, `scripts/eco_check.py`, sign-off frozen |
| SRAM clock advance, slow | about 0.6 ns | 0.569 to 0.613 ns | 0.602 to 0.636 ns | run 12, `scripts/clock_report.tcl` |
| clk register spread, slow | 0.15 ns | 0.123 ns | 0.145 ns | run 12, `scripts/clock_report.tcl` |
| DRC, LVS, antennas | clean | clean | clean | run 12 sign-off |
| Scan | full scan, 8 chains | 8,056 flops flushed | 8,056 flops flushed | run 12, `scripts/scan_flush.py` |
| Unknown outputs after reset | none | none, RTL and placed netlist | same netlist | run 12, `make xcheck` |
| Samples per cycle | >= 1.0 | 1.0 | 1.0 | run 12 sign-off, bench `test=workload` |
| Spectrum time | <= 6,144 cycles | 5,225 | 5,225 | run 12 sign-off, bench `test=workload` |
| Residual latency | 22 cycles | 22 | 22 | run 12 sign-off, bench `test=workload` |
| Bench, RTL and both netlists | every run passes | pass | pass | run 12 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | 98.9%, 97.4% | same | run 12 sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | same | run 12 sign-off, mutants |
| Equivalence and RTL match | proved | pass | pass | run 12 sign-off, equiv and rtl |
| Power, workload | (reported) | 62.0 mW | 62.6 mW | run 12 sign-off, power |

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
and dry run of release 1.0.1 with an unknown release that must fail.

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, in Verilator |
| `make unit` | the unit testbenches in Verilator, then each case again from X in the four-state simulator, judged against the misses listed in `tb/pending` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant-proofs` | proves that the surviving sign-off mutants change no output of their unit |
| `make kit` | the updated kit under `build/kit/`, which every stage reads from synthesis on |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/pna2/` |
| `make gds` | clock tree, routing, finish and the merged GDS |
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, hand-off and report scripts |
| `eco/` | the kit update, its checks and its make include |
| `scripts/` | floorplan, banned-cell, hold-share, clock, scan-flush, reset, path, hand-off, release, GDS and picture scripts |
| `tools/` | tool command lines, synthesis script and versions |
| `signoff/` | sign-off configuration of release 2.0 (`pna2.toml`), its locked limits and the supply feed points |
| `runs/` | table of layout runs, their records and the recorded sign-off figures |

## Open items and known weaknesses

No item is open in `signoff/pending`. These stand:

- Four sign-off mutants survive: `u_burst.est_valid` without reset,
  `u_power.header_sequence` without reset, the tracker's `record_first`
  loaded while push is low, and the FFT's `run_start` held at 0.
  `make mutant-proofs` proves that none of them changes an output of its
  unit (row F3 of `doc/design_review.rst`), but the sign-off's own proof on
  the whole block does not prove them, so they count as survivors there. The
  fifth, `u_fifo.full` without its flush state, is caught by
  `test=reset_pair`.
- The cell count is 49,837 against the planned 32,000, with TAPS at its
  smallest allowed value. The FFT engine, decimator, readout and tracker
  statistics are each about twice their planned size, so the die is 2.43 mm2
  against the plan's 1.88 mm2.
- The tracker loop arrived at 5.70 ns at placement (run 4), over the plan's
  5.0 ns placement budget. It keeps +0.95 ns at sign-off (run 12).
- The CORDIC phase lies within 1.04 LSB (0.006 degrees) of an exact
  arctangent for vectors of magnitude 16384 and above. Below that magnitude
  its error grows in inverse proportion to the magnitude.
- The IR drop rests on an assumed chip TopMetal2 pitch of 150 um per net.
- The reset pins of the hand-off Liberty views carry no credit for the
  clock tree, to match the block's bound of 7.5 ns without clock latency
  on `rst_n` and `host_rst_n`. A chip that times the resets as ordinary
  setup paths, with latency, reads them pessimistic by the capture clock's
  insertion delay (up to 1.53 ns in mode shift at slow).
- The hand-off SDC refers every port budget to one register for all three
  corners, while sign-off, one corner at a time, refers them to the register
  nearest the mean arrival at that corner. Port slacks differ by up to
  2.3 ps between the two (`doc/integration.rst` Section 11).
- `m_axis_tdata[63:0]` lies along the east edge out of bit order, with the
  host controls and markers among its bits, so the chip's bus to the host
  crosses itself. The pins of release 1.0 are kept because the chip
  floorplan is frozen around them. Bus order is taken at the next layout
  of the block (row H6 of `doc/design_review.rst`).
- The team's equivalence tool gave no answer on mutants 95 and 101 within
  1,800 s, so their proofs stay on Yosys and ABC (`tools/README.rst`).
- The hand-off SDCs carry no comment beside their exceptions and case
  analysis, because `write_sdc` writes none. The reasons are given in
  Sections 6 and 7 of the integration notes.
- Every unit case also runs from X in the four-state simulator, and none
  fails there, so `tb/pending` lists no miss. A four-state failure that is
  not listed fails `make unit`, and so does a listed miss that passes or
  fails differently. The readout bench had failed there because two of its
  blocks raced on the record model at one clock edge, and the bench was
  fixed.
- The readout bench compares with `!=`, so an unknown value reaching one of
  its checks would pass unnoticed in four states. In a full dump of seed 1
  no signal was unknown after the first edge of its clock, but the bench
  does not check that itself. It also writes the FIFO's word store from a second process, which
  the four-state simulator accepts with a warning.
- The two simulators draw different random numbers, so one seed gives
  different stimulus in each, and the four-state runs add stimulus rather
  than repeat the two-state runs.
- The strict antenna deck (drivers joined only on a higher metal) was not
  run on the GDS. The sign-off's DRC of a design over 10,000 cells leaves out
  the kit's extra rules and the density check, as its notes say.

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
