# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Routed block](runs/cre_layout.png)

The block is **not signed off**. It is routed at full size to a GDS, and the
first sign-off pass (run by groups) leaves setup, hold, electrical and
RTL-match misses open; they are listed in `signoff/pending`.

## Targets

Figures come from the sign-off pass of commit a26d7b2 (runs/r4_first_route.rst)
unless a row names another run. The testbench figures are from commit
76c949c.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | -2.950 ns, 79 endpoints (BIST compare and broadcast, window column sums) | r4 |
| hold at slow and fast, 50 ps | >= 0 | slow +0.048 ns, fast -0.032 ns (18 input-port endpoints) | r4 |
| scan shift mode, 25 MHz | timed | setup +1.84 ns, hold as in func | r4 |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 | bench `workload` |
| centre-to-output latency | <= 24 cycles | 22 | bench `workload` |
| outline | width = 1.6 x height, 46% start utilization | 2568.96 x 1605.66 um (1.600), 46.04% | r4, `make check-floorplan` |
| final utilization | | 51.9% | r4 |
| static IR drop per rail | <= 2% | 0.07%, fed over all TopMetal1 pins, so the block's share only | r4 |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, none on TopMetal1 or TopMetal2 | r4 |
| port register skew | sign-off rule | 0.28 ns | r4 |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 | r4 |
| cells | about 32,000 (estimate) | 46,792 synthesized, 61,225 placed | runs/cells.rst, r4 |
| scan | full scan, 8 chains | 8 chains of 715 to 717 flops, shifted end to end | `make scan-shift` |
| power | | 73.7 mW on the workload at typical | r4 |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and test plan (doc/verification.rst).
- Python reference model, bit-exact to the specification, with its self-test.
- RTL of every unit at full size; the testbench passes all twelve runs.
- Coverage (99% of lines and branches) and mutants (27 of 30, 14 of 20).
- Flow from RTL to GDS by make, one database per stage.
- Sign-off checks that pass on the routed block: placement, macros, grid,
  routing (0 violations), antenna, parasitics, corners, clocks, constrained,
  sdc, exceptions, size, structure, equiv, crossings, power, ir, drc (the
  kit's main and extra rules, without the density rules), lvs, and gatesim
  (all twelve runs on the synthesized and the final netlist, from random and
  all-one starts).
- Own checks: floorplan and scan targets, scan shift through every chain,
  no unknown control output after reset, clock arrivals at the port
  registers; each fails on its planted fault.

Open:
- Setup (-2.95 ns), hold (-0.032 ns), slew and capacitance, and the RTL match,
  in `signoff/pending` with their causes; the fixes are RTL changes in the
  BIST paths and a post-route repair.
- Global routing still reports 425 congested edges over the macro field; the
  detailed router cleared them.
- `make signoff` as one run has not been done; the checks above ran by
  groups on the same database. Metal density was not checked.
- RTL freeze is not declared, so the outline is still computed from the
  netlist.
- Nine mutants survive above the bars; doc/verification.rst gives the reason
  for each.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check; scan shift; the X check |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make gds` | the flow on to clock tree, routing, final views and GDS |
| `make cases` | regenerate tests/cases from the model |
| `make signoff` | the flow to GDS, the own checks on the final views, and the whole sign-off run |

`build/` holds every generated database and report and is not committed.
