# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Routed block](runs/cre_layout.png)

The block is **not signed off**. The RTL is frozen and the outline fixed. The
full design is routed to a GDS, and the whole sign-off run on it leaves the
misses listed in `signoff/pending`.

## Targets

Figures come from the whole sign-off run `make signoff` of commit 2b9bf22
(runs/r5_frozen_rtl.rst, runs/signoff.csv) unless a row names another run.
The testbench figures are from the same run. Later commits change the
scan fault's netlist, the CI script and the documents only.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | **-0.124 ns**, 3 endpoints (window column sums); typical +1.70, fast +2.08 | r5 |
| hold at every corner, 50 ps | >= 0 | slow +0.127, typical +0.123, fast +0.062 ns | r5 |
| scan shift mode, 25 MHz | timed | setup +0.467 ns at slow, hold +0.062 ns at fast | r5 |
| slew, capacitance, fanout | Liberty limits | **14 slew, 11 capacitance, 1 fanout pins over at slow** | r5 |
| clock slew at typical | <= 150 ps | **183 ps on 5 pins** | r5 |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 | bench `workload` |
| centre-to-output latency | <= 24 cycles | 22 | bench `workload` |
| outline | width = 1.6 x height, 46% start utilization | 2575.68 x 1609.86 um (1.600), 46.07% | r5, `make check-floorplan` |
| final utilization | | 52.4% | r5 |
| static IR drop per rail | <= 2% | 0.10% VDD, 0.08% VSS, fed over all TopMetal1 pins, so the block's share only | r5 |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, none on TopMetal1 or TopMetal2 | r5 |
| port register skew | <= 0.5 ns | 0.24 ns | r5 |
| SRAM clock before its capture registers | own rule | **line SRAM 1 0.001 ns late at fast**; the others 0.20 to 0.41 ns early | r5, `make clock-report` |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers (density not checked), LVS clean | r5 |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 | r5 |
| cells | about 32,000 (estimate) | 47,264 synthesized, 62,935 placed | runs/cells.rst, r5 |
| scan | full scan, 8 chains | 8 chains of 741 to 743 flops, shifted end to end on the final netlist | r5, `make scan-shift` |
| power | | 75.3 mW on the workload at typical | r5 |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and test plan (doc/verification.rst).
- Python reference model, bit-exact to the specification, with its self-test.
- RTL of every unit at full size, frozen; the testbench passes all twelve
  runs.
- Coverage (99.6% of lines, 99.4% of branches) and mutants (27 of 30 in the
  full draw, 16 of 20 in the control draw).
- Outline fixed at 2,575.68 x 1,609.86 um (ratio 1.600, 46.07% at the
  floorplan), derived in doc/plan.rst.
- Flow from RTL to GDS by make, one database per stage, with a two-round ECO
  on the extracted routed block; `make signoff` runs it and the whole
  sign-off.
- Sign-off checks that pass on the routed block in the whole run: lock,
  design, size, bench, structure, placement, antenna, grid, parasitics,
  corners, crossings, macros, equiv, coverage, constrained, exceptions, sdc,
  gatesim, routing, power, mutants, rtl, ir, lvs, drc (the kit's main and
  extra rules; density not checked), goals, and faults (3 of 3, in a run of
  its own after the scan fault's fix).
- Own checks: floorplan and scan targets, scan shift through every chain,
  no unknown control output after reset, clock arrivals at the port
  registers; each fails on its planted fault.

Open:
- Setup at slow, -0.124 ns on three window column-sum endpoints, whose
  launching clock arrives 0.38 ns after the capturing one.
- 14 slew, 11 capacitance and 1 fanout pins over their Liberty limits at
  slow: nets across the macro field, line SRAM 3's BIST address inputs,
  capture registers on long read-word nets, and a clock root buffer with 16
  sinks.
- Clock slew of 183 ps at typical on five pins of one upper tree net.
- Line SRAM 1's clock arrives 0.001 ns after its first capture register at
  the fast corner (own clock report).
- Global routing still reports 803 congested edges, most on Metal5 over the
  macro field; the detailed router clears them.
- The whole run's verdict was FAIL on the faults check, a configuration
  error that is fixed and passed in a run of its own; the other misses are
  in `signoff/pending`. Metal density was not checked.
- Seven mutants survive above the bars; doc/verification.rst gives the
  reason for each.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check; scan shift; the X check |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make gds` | the flow on to clock tree, routing, the ECO rounds, final views and GDS |
| `make cases` | regenerate tests/cases from the model |
| `make signoff` | the flow to GDS, the own checks on the final views, and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |

`build/` holds every generated database and report and is not committed.
