# pna — burst phase-noise analyzer

`pna` is the burst phase-noise analyzer block of a radio test set's measurement
ASIC, on IHP SG13G2 at 133 MHz. It finds each burst's preamble in the
down-converter's complex stream, converts every sample to phase, follows that
phase with a second-order loop that runs free across the gaps between bursts,
and averages the residual phase of the stitched bursts into 256-bin
phase-noise spectra. Spectra and per-burst records leave on a 64-bit
AXI4-Stream in the host clock domain. The block is one flat level of about
48,000 cells and eight SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design of run 3 (`make doc-picture`): the west zone
holds the correlator and front end, the three SRAM rows hold the FFT buffers,
tables and power buffers, and the readout sits at the east edge.

## Status

The RTL is complete and passes its testbench. The design is synthesized,
floorplanned, scan-stitched and placed at 133 MHz with positive setup slack.
The clock tree, routing, GDS and the whole sign-off are not done yet, so the
block is **not signed off**. Every open item is listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured result,
with the run or check that gave it. Layout runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 7.518 ns, setup WNS >= 0 | +0.881 ns at placement, ideal clocks | run 3, commit e793d50 |
| Host clock | 10.0 ns | +1.955 ns at placement (run 2) | run 2, commit 3dd9120 |
| Hold, slow and fast | >= 0 | not repaired yet (-0.688 ns before repair) | run 3 |
| Utilization at placement | 56% | 56.00% | run 3, `scripts/check_floorplan.py` |
| Outline | 3:2 | die 1,908.03 x 1,272.02 um | run 3 |
| Cells | 32,000 planned, 64,000 ceiling | 48,208 at TAPS 24 | run 3 synthesis |
| Signal layers | Metal1 to Metal5 | set in the flow, checked by `scripts/check_floorplan.py` | run 3 |
| Scan | full scan, 8 chains | 7,921 scan flops, chains 1,117 to 1,118 on `clk`, 99 on `host_clk` | run 3 |
| ECO readiness | 6 x delay cells + `sg13g2_buf_1` < 4% | 0 of 54,101 instances | run 3, `scripts/eco_count.py` |
| Samples per cycle | >= 1.0 | 1.0000 | bench `test=workload` |
| Spectrum time | <= 6,144 cycles | 5,225 (to the packet leaving), 5,181 in the unit test | bench `test=workload` |
| Residual latency | <= 22 cycles | 22 | bench `test=workload` |
| Bench | every run passes | 10 of 10 runs pass, 5.6 s | `make bench`, commit 5d0b415 |
| Coverage | 90% lines and branches | pass | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | `signoff run --only mutants`, commit 5d0b415 |
| Static IR drop | 3% per rail | not run (no routed grid yet) | |
| Hold buffers | < 8% of cell area | not run (no hold repair yet) | |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Verilator 5, Python 3, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). The IHP SG13G2 PDK is read from
`$PDK_ROOT`.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs the model's self-checks, the unit testbenches, the sign-off checks of
the function (lock, design, bench, coverage, mutants), the flow through
placement with the floorplan, scan and ECO-count checks, the early sign-off of
the constraints on the placed design, and the equivalence proof of the placed
netlist against the RTL.

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, in Verilator |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/pna/` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make ci` | all of the above that CI runs |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`pna.rst`), interface (`interface.rst`), datapath arithmetic (`datapath.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, bad inputs for the project's own checks |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, grid, scan and placement scripts |
| `scripts/` | floorplan, ECO-count and picture scripts |
| `tools/` | tool command lines, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of layout runs and their records |

## Known misses and weaknesses

- The cell count is 48,208 against the planned 32,000, with TAPS at its
  smallest allowed value. The FFT engine, decimator, readout and tracker
  statistics are each about twice their planned size.
- The tracker loop measured 5.41 ns in a unit synthesis before placement,
  over its 5.0 ns placement budget. In the placed design the loop is not among
  the worst paths, which are all at least 0.88 ns positive.
- The CORDIC of the specified arithmetic has no guard bits. Its error against
  an exact arctangent is up to 4 LSB (0.02 degrees). The unit test target
  `cordic_atan2` in `tests/unit/phase.mk`, which asks for 2 LSB, fails and is
  left out of the default run.
- Four sign-off mutants survive (`u_fifo.full` during the flush handshake,
  `u_power.header_sequence` without reset, and two control mutants in the
  tracker and FFT start). Reasoning, not a proof, finds that none of them can
  change a port.
