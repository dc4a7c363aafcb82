# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Placed block](runs/cre_layout.png)

The block is **not signed off**. It is placed at full size; clock tree,
routing, GDS and the full `signoff` run are open.

## Targets

Figures are from commit b5ab520 (flow) and 20251bb (testbench) unless a row
says otherwise. The run behind each is in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | +0.078 ns after placement, ideal clocks, estimated wires | runs/r2_column_sums.rst |
| hold at fast and slow, 50 ps | >= 0 | -0.046 ns after placement, ideal clocks (repaired after the tree, not run yet) | runs/r2_column_sums.rst |
| scan shift mode | 25 MHz, timed | constraints checked at global placement; not timed after the tree | |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 | bench `workload` |
| centre-to-output latency | <= 24 cycles | 22 | bench `workload` |
| outline | width = 1.6 x height, 46% start utilization | 2568.96 x 1605.66 um (1.600), 46.04% | runs/r2_column_sums.rst |
| utilization after placement | | 50.4% | runs/r2_column_sums.rst |
| static IR drop per rail | <= 2% | 0.83% (OpenROAD estimate at placement, not the sign-off check) | runs/r2_column_sums.rst |
| signal layers | Metal1 to Metal5 | not routed yet | |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 | |
| cells | about 32,000 (estimate) | 46,811 synthesized, 57,821 placed | runs/cells.rst |
| scan | full scan, 8 chains | 8 chains of 751 to 753 flops | flow log of `place_global` |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and test plan (doc/verification.rst).
- Python reference model, bit-exact to the specification, with its self-test.
- RTL of every unit at full size; the testbench passes all twelve runs on it.
- Coverage (99% of lines and branches) and mutants (27 of 30, 14 of 20).
- Flow through detailed placement with timing met at placement.

Open:
- Clock tree, hold repair, routing, fill, GDS and the full `signoff` run.
- Nine mutants survive above the bars; they are listed in doc/verification.rst.
- Gate-level simulation, equivalence, crossings and the layout checks have not
  been run.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make cases` | regenerate tests/cases from the model |
| `make signoff` | the whole sign-off run |

`build/` holds every generated database and report and is not committed.
