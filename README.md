# pna — burst phase-noise analyzer

`pna` is the burst phase-noise analyzer block of a radio test set's measurement
ASIC, on IHP SG13G2 at 133 MHz. It finds each burst's preamble in the
down-converter's complex stream, converts every sample to phase, follows that
phase with a second-order loop that runs free across the gaps between bursts,
and averages the residual phase of the stitched bursts into 256-bin
phase-noise spectra. Spectra and per-burst records leave on a 64-bit
AXI4-Stream in the host clock domain. The block is one flat level of 48,200
synthesized cells and eight SRAMs.

![Routed layout](doc/layout.png)

The picture is the routed design of run 7 (`make doc-picture
LAYOUT_DEF=build/pna/final.def`). The west zone holds the front end and
correlator, the three SRAM rows hold the FFT buffers with the twiddle and
window tables (top and middle) and the power buffers (bottom), and the readout
sits at the east edge.

## Status

**Signed off.** `make signoff` from a clean checkout of commit `52bcfce`
(run 8) rebuilt the block from its committed files to GDS, gave SIGNOFF PASS
with 29 checks passed in both modes at the slow, typical and fast corners,
and passed every one of the project's own checks, in 33 minutes on 12 cores.
Its figures equal those of run 7 in `runs/signoff.csv`. No item is open, so
there is no `signoff/pending`. The kit-update ECO is not done yet.

RTL freeze: the RTL is frozen at commit `bebd3de`. From here an RTL change
needs a reason from a report, a review or a failing test. The outline is fixed
at a die of 1,908.03 x 1,272.02 um (2.427 mm2) with a core of 1,877.28 x
1,239.84 um.

## Targets and results

Each target of the specification is given against the measured result and
the run that gave it. Layout runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, every mode and corner | 7.518 ns, slack >= 0 | +0.450 ns worst | run 7 sign-off, slack |
| Hold, every mode and corner | slack >= 0 | +0.086 ns worst | run 7 sign-off, slack |
| Host clock | 10.0 ns | met, inside the figures above | run 7 sign-off, slack |
| Port budgets and port skew | as locked | pass, port skew 0.071 ns | run 7 sign-off, sdc and clocks |
| Utilization at placement | 56% | 56.00% | run 3, `scripts/check_floorplan.py` |
| Outline | 3:2 | die 1,908.03 x 1,272.02 um | run 3 |
| Cells | 32,000 planned, 64,000 ceiling | 48,200 at TAPS 24 | run 7 sign-off, size |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no wire on TopMetal1 or 2 | run 7 sign-off, routing |
| Static IR drop | 3% per rail | 0.05% (0.56 mV) | run 7 sign-off, ir |
| Hold buffers | < 8% of cell area | 1.24% | run 7, `scripts/hold_share.py` |
| ECO readiness | 6 x delay cells + `sg13g2_buf_1` < 4% | 0 of 154,219 instances | run 7, `scripts/eco_count.py` |
| SRAM clock advance, slow | about 0.6 ns | 0.539 to 0.622 ns | run 7, `scripts/clock_report.tcl` |
| clk register spread, slow | 0.15 ns (tree bound) | 0.118 ns | run 7, `scripts/clock_report.tcl` |
| DRC, LVS, antennas | clean | clean | run 7 sign-off |
| Scan | full scan, 8 chains | 7,921 flops, all flushed on the routed netlist | run 7, `scripts/scan_flush.py` |
| Unknown outputs after reset | none | none, RTL and placed netlist | `make xcheck` |
| Samples per cycle | >= 1.0 | 1.0000 | bench `test=workload` |
| Spectrum time | <= 6,144 cycles | 5,225 (to the packet leaving) | bench `test=workload` |
| Residual latency | <= 22 cycles | 22 | bench `test=workload` |
| Bench, RTL and both netlists | every run passes | pass | run 7 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | pass | run 7 sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `--only mutants` at `fd3192f` |
| Equivalence and RTL match | proved | pass | run 7 sign-off, equiv and rtl |
| Power, workload | (reported) | 57.4 mW | run 7 sign-off, power |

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

It runs the model's self-checks, the unit testbenches, the sign-off checks of
the function (lock, design, bench, coverage, mutants), the proofs of the
mutants that change no output, the flow through placement with the
floorplan, scan, ECO-count and reset checks, the early sign-off of the
constraints on the placed design, and the equivalence proof of the placed
netlist against the RTL. It took about 8 minutes before the mutant proofs
joined it, and they add about 5.5.

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, in Verilator |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant-proofs` | proves that the surviving sign-off mutants change no output |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/pna/` |
| `make gds` | clock tree, routing, finish and the merged GDS |
| `make signoff` | the whole sign-off (about 30 minutes), then the project's own checks |
| `make ci` | what CI runs |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`pna.rst`), interface (`interface.rst`), datapath arithmetic (`datapath.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, scan and reset benches, bad inputs for the project's own checks |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and report scripts |
| `scripts/` | floorplan, ECO-count, hold-share, clock, scan-flush, reset, GDS and picture scripts |
| `tools/` | tool command lines, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of layout runs, their records and the recorded sign-off figures |

## Known misses and weaknesses

- The six SRAMs behind the FFT clock gate lead the registers by 0.539 to
  0.556 ns at the slow corner, a little under the plan's 0.6 ns.
- The cell count is 48,200 against the planned 32,000, with TAPS at its
  smallest allowed value. The FFT engine, decimator, readout and tracker
  statistics are each about twice their planned size, so the die is 2.43 mm2
  against the plan's 1.88 mm2.
- The tracker loop arrives at 5.70 ns at placement, over the plan's 5.0 ns
  placement budget, though it keeps +1.23 ns of slack.
- The CORDIC phase lies within 1.04 LSB (0.006 degrees) of an exact
  arctangent for vectors of magnitude 16384 and above, against the 2 LSB of
  `cordic_atan2` in `tests/unit/phase.mk`. Below that magnitude its error grows
  in inverse proportion to the magnitude.
- Four sign-off mutants survive: `u_burst.est_valid` without reset,
  `u_power.header_sequence` without reset, the tracker's `record_first`
  loaded while push is low, and the FFT's `run_start` held at 0.
  `make mutant-proofs` proves that none of them changes an output of its
  unit (row F3 of `doc/design_review.rst`), but the sign-off's own proof on
  the whole block does not prove them, so they still count as survivors
  there. The fifth, `u_fifo.full` without its flush state, is caught by
  `test=reset_pair`.
- `test=reset_pair` has not yet run on the netlists. The next whole sign-off
  runs it in its gatesim check.
- The IR drop rests on an assumed chip TopMetal2 pitch of 150 um per net. The
  extraction rules are nominal, and sign-off spreads them by 12% for the slow
  and fast corners.
- The kit-update ECO is not done yet.
