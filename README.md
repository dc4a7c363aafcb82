# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Block layout](runs/cre_layout.png)

Release 1.0.1 is signed off. Its sign-off run, r13, is one `make signoff`
from an empty build of commit d45c939: the flow from RTL to GDS, the own
checks and the whole sign-off run in one piece. It gives **SIGNOFF PASS** at
level `cre`, and the own checks pass on the final views: scan shift through
every chain, the X check, the clock report with the SRAM leads, and the
floorplan and fence check. Global routing reached detailed routing with no
overflow. The record is runs/r13_clean_run.rst. The commits after d45c939
add records, documents and an absolute report path for the kit-deck reports
(`make density-report`, `make antenna-report`); the flow, constraints and
configuration are those of d45c939. Sign-off's release bars
(`signoff run signoff/cre.toml --release`) were not run on r13; they passed
on release 1.0. The items under "What is open" are limits of the hand-off.

Release 1.0 (r8, commit 31e1ab0, tag `v1.0`) also passed, but its database
was built in steps over several commits. Of the four runs from an empty
build before r13, two failed sign-off and two were stopped, each for a cause
in the ECO stage (runs/README.rst). Release 1.0.1 is tagged `v1.0.1`.

## Targets

Figures come from r13, `make signoff` with `SIGNOFF_FLAGS=--record` on
commit d45c939 (runs/r13_clean_run.rst, runs/signoff.csv) unless a row
names another source. The testbench figures are from the same run.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | +0.313 ns, TNS 0; typical +1.966, fast +2.225 |
| hold at every corner, 50 ps | >= 0 | slow +0.208, typical +0.136, fast +0.081 ns |
| scan shift mode, 25 MHz | timed | setup +0.762 ns at slow, hold +0.081 ns at fast |
| slew, capacitance, fanout | Liberty limits | 0 pins over at every corner in both modes (sign-off counts antenna diodes as capacitance, not as fanout) |
| clock slew at typical | <= 150 ps | 74.8 ps (worst at `u_stats.luma[15]_reg/CLK`) |
| clock insertion delay and skew (own clock report) | plan: 1.6 ns and 0.25 ns at slow | mean 2.20 ns, skew 0.86 ns at slow with the sum registers' planned 0.35 ns; 0.97 ns and 0.37 ns at fast (not met) |
| SRAM clock ahead of its capture registers | >= 0.05 ns at every corner (own rule) | 0.76 to 0.89 ns at slow, 0.33 to 0.38 ns at fast |
| port register skew | <= 0.5 ns | sign-off: 0.467 ns at slow, 0.284 ns at typical, 0.189 ns at fast over 92 port registers; own clock report 0.346 ns at slow over 62 |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 (bench `workload`) |
| centre-to-output latency | <= 24 cycles | 22 (bench `workload`) |
| outline | width = 1.6 x height, 46% start utilization | 2575.68 x 1609.86 um (1.600), 46.07% |
| final utilization | | 53.0%: 948,068 um2 of cells and 1,200,819 um2 of SRAMs in a core of 4,057,140 um2 |
| global route | no overflow before detailed routing | 0 congested edges, 0 overflow (runs/cre_congestion.png) |
| signal wire over the SRAMs | none needed | 4,860 um routed in 15 nets, all on Metal5 (r5: 90,706 um) |
| static IR drop per rail | <= 2% | 0.12% VDD, 0.11% VSS, fed over all TopMetal1 pins, so the block's share only |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, none on TopMetal1 or TopMetal2 |
| routing, DRC, LVS | clean | 0 router violations; DRC 0 markers (862 KLayout rules; sign-off does not check density); LVS clean (SRAMs as black boxes) |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 |
| cells | about 32,000 (estimate) | 47,255 synthesized, 61,897 placed (runs/cells.rst); 948,068 um2 of cells after routing |
| scan | full scan, 8 chains | 8 chains of 741 to 743 flops, shifted end to end on the final netlist |
| power | | 82.8 mW on the workload at typical |
| layer density (kit deck, `make density-report`) | kit minimums | not met without fill: Activ 30.8% (35), Metal1 25.4%, Metal2 15.7%, Metal3 18.5%, Metal4 17.6%, Metal5 5.3% (35), TopMetal1 11.5%, TopMetal2 0% (25); fill is left to the chip |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst), test plan (doc/verification.rst) and integration
  notes (doc/integration.rst).
- Python reference model, bit-exact to the specification, with its self-test.
- RTL of every unit at full size, frozen; the testbench passes all its runs,
  including the cases where a BIST request, a configuration line, a start of
  frame and a reset meet.
- Coverage (99.6% of lines, 99.4% of branches) and mutants (27 of 30 in the
  full draw, 16 of 20 in the control draw). The seven survivors were run
  again on the frozen RTL beside the unmutated design, and none changed an
  output port (doc/verification.rst).
- Floorplan: the outline fixed at the freeze, four facing SRAM pairs whose
  channels are fenced to their own wrapper logic, nets split at each
  channel's foot, capture registers at their SRAM pins, and the field placed
  so that no global-route tile edge cuts a pin wall. Global routing ends
  without overflow, and detailed routing starts only from such a route.
- Clock tree built by script to the plan: gates at their registers,
  fanout of at most eight at every clock driver, balanced subtrees, the
  window's column-sum registers clocked 0.35 ns late on purpose, clock pins
  repaired to 120 ps at slow, and each SRAM clocked ahead of its capture
  registers.
- A `sg13g2_antennanp` diode beside the first gate of every signal input.
- Flow from RTL to GDS by make, one database per stage, redone only when its
  sources' content changes, with a two-round ECO on the routed block
  extracted at sign-off's RC spread: slew, capacitance and fanout repair
  (antenna diodes not counted as fanout), setup repair by sizing, a buffer
  after each weak driver on a long wire of a failing path, and hold repair;
  `make signoff` runs it, the own checks and the whole sign-off from an empty
  build.
- Hand-off views by `make views`: GDS, LEF abstract, Liberty at slow and
  fast, netlists, SPEF and SDC, read back into a one-instance top by
  `make views-check`.
- Own checks: floorplan, fences and scan targets, scan shift through every
  chain, no unknown control output after reset, clock arrivals with the SRAM
  leads; each fails on its planted fault.

Open:
- The clock tree misses the plan's aims of 1.6 ns insertion delay and 0.25 ns
  skew at slow (2.20 ns and 0.86 ns with the planned offset of the sum
  registers). The port register skew is 0.467 ns at slow, 33 ps under its
  limit of 0.5 ns.
- A BIST request sampled one cycle after the first beat of a frame starts
  BIST beside the frame, because the engine's idle flag is registered.
  doc/interface.rst forbids the request in that cycle and states the
  simulated outcome. A fix needs an RTL change after the freeze, and none
  has been made.
- The block carries no metal or active fill, and every layer but GatPoly is
  under the kit's minimum density (table above); fill is left to the chip
  (doc/integration.rst).
- The abstract LEF carries no antenna figures on its pins; the block puts a
  diode beside the first gate of each signal input instead
  (doc/integration.rst). The kit's antenna deck with per-layer connectivity
  (`make antenna-report`) finds no gate over its limit in r13's GDS.
- The IR figure is fed over all TopMetal1 pins, so it is the block's own
  share only. No chip grid has been analysed with the block.
- The flow scales its extracted capacitance by 1.11 at slow and 0.89 at fast;
  sign-off states 1.12 and 0.88 for its RC corners. The hand-off SPEFs carry
  the flow's factors and nominal resistance, the Liberty views carry no
  derates, and there is no timing model of the shift mode
  (doc/integration.rst).
- 15 routed nets still cross an SRAM on Metal5 (4,860 um), among them one
  clock net (`clknet_leaf_1_clk`).
- The flow's own electrical report counts antenna diodes as fanout, and lists
  12 nets over the limit of 8 that carry 8 logic loads or fewer; sign-off
  counts diodes as capacitance only and passes them. The ECO keeps these nets
  out of its fanout repair.
- The design synthesizes to 47,255 cells against the estimate of 32,000.
- Seven mutants survive above the bars; doc/verification.rst gives the runs
  behind each reason.
- The flow does not repeat bit for bit: runs from the same sources at the
  same thread counts differ from global placement on, so each run is judged
  by its own sign-off.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check; scan shift; the X check |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make gds` | the flow on to clock tree, routing, the ECO rounds, final views and GDS |
| `make signoff` | the flow to GDS, the own checks on the final views, and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views from the final database; `make views-check` reads them back |
| `make clock-report` | clock insertion delay, skew and SRAM leads per mode and corner |
| `make field-wire` | signal wire over the SRAMs, by layer, on a routed or globally routed database |
| `make layout-picture`, `make congestion-picture` | the two pictures in runs/ |
| `make cases` | regenerate tests/cases from the model |

The release run was made with `make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` and took 82 minutes to the GDS.
The flow does not repeat bit for bit even at the same thread counts: r9
and r10, with the same sources for every stage before the ECO, differ from
global placement on (runs/r10_clean_run.rst), so a clean run has to pass by
its margins.
`build/` holds every generated database and report and is not committed.
