# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Block layout](runs/cre_layout.png)

Release 1.2 is signed off. Its release run, r21, is one `make signoff` from
an empty build of commit 46af09a (tag `v1.2`), with `SIGNOFF_FLAGS=--record`.
It built the block from the RTL with the flow, ran the own checks on the
final views (scan shift through every chain, the X check, the clock report
with the SRAM leads, and the floorplan and fence check), all passing, and
gave **SIGNOFF PASS** for `cre`. The release bars (`signoff run
signoff/cre.toml --release`) pass on the same database, and the hand-off
views were written and read back (`make views views-check`). The figures
below come from r21 (runs/r21_release_1_2.rst).

Release 1.2 is a new implementation, from synthesis on, of RTL that holds
two changes against release 1.0.2. The first is release 1.1's, which 1.1
made as an ECO on 1.0.2's database: a BIST request sampled one cycle after
a frame's first beat is held until the frame and its flush end. The second
is new: a start-of-frame line of one beat (`tuser` and `tlast` together) is
a short line of the frame it starts, so it ends that frame at once, and the
pixel lines after it are lines in blanking (interface specification,
Outcomes where requests meet). Before, such a line started a frame that took
the next 255 lines as its rows. The flow is release 1.1's, except that the
clock tree now clocks the statistics update registers 0.40 ns late on
purpose (specification, Floorplan and clocking). Ports, pins and outline are
those of every earlier release.

Release 1.1's ECO stays in the tree, outside the build and CI: its scripts,
patch and notes in eco/, its sign-off configuration signoff/cre_eco.toml and
its fault tests/faults/eco_wider_change.patch. They run at commit 3913100
(tag `v1.1`), where the Makefile includes them, and have nothing to judge
at later commits, whose RTL holds the change.

## Releases

| release | commit of the flow | tag | run | what a `make signoff` of its commit gives |
|---|---|---|---|---|
| 1.0 | 31e1ab0 | `v1.0` (06663f5) | r8 | SIGNOFF PASS on a database built in steps over several commits; not repeated from one commit |
| 1.0.1 | d45c939 | `v1.0.1` (4cf1816) | r13 | r13 gave SIGNOFF PASS, but a second `make signoff` of 4cf1816 from an empty build gave SIGNOFF FAIL on the record check alone (`excepted_endpoints: 1626, recorded as 1636`), because the flow did not repeat (runs/r14_repeatability.rst). 1.0.1 is therefore not counted as signed off. |
| 1.0.2 | 4c9fda3 | `v1.0.2` (4c9fda3) | r15, r17 | SIGNOFF PASS in r15; r17, an empty build of 3913100 whose flow is 4c9fda3's, rebuilt the same database (equal stage digests) and gave SIGNOFF PASS again for `cre` |
| 1.1 | 3913100 (base 1.0.2 and its ECO) | `v1.1` (3913100) | r17, r19 | r17 (`--record`): SIGNOFF PASS for `cre` and for `cre_eco`, every own check passing on both, release bars passing on `cre_eco`; r19, a plain `make signoff` of 50702d6 (the same inputs): the same databases and SIGNOFF PASS for both with the record check, release bars passing on both; r16, the same ECO on r15's base, gave the same ECO database |
| 1.2 | 46af09a | `v1.2` (46af09a) | r21 | r21 (`--record`): SIGNOFF PASS for `cre`, every own check passing, release bars passing with the record check (18 of 18), views read back; r20, a first build of the fixed RTL at 51bbe16, missed setup in the flow's ECO rounds and led to 46af09a's clock tree change |

Commits after 46af09a change documents and records: runs/signoff.csv
and runs/stage_digests.txt as r21 wrote them, the two pictures, and the
records of r20 and r21. None changes the RTL, the testbench, the
constraints, the flow or the sign-off configuration.

## Targets

Figures are release 1.2's, from r21, `make signoff` with
`SIGNOFF_FLAGS=--record` on commit 46af09a (runs/r21_release_1_2.rst,
runs/signoff.csv), unless a row names another source.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | +0.330 ns, TNS 0; typical +1.950, fast +2.201 |
| hold at every corner, 50 ps | >= 0 | slow +0.195, typical +0.109, fast +0.055 ns |
| scan shift mode, 25 MHz | timed | setup +0.709 ns at slow, hold +0.054 ns at fast |
| slew, capacitance, fanout | Liberty limits | 0 pins over at every corner in both modes (sign-off counts antenna diodes as capacitance, not as fanout) |
| clock slew at typical | <= 150 ps | 74.0 ps (worst at `u_stats.u_bank_0.bist_compare_q_reg/CLK`) |
| clock insertion delay and skew (own clock report) | plan: 1.6 ns and 0.25 ns at slow | mean 2.19 ns, skew 0.82 ns at slow with the two groups' planned offsets; 0.96 ns and 0.33 ns at fast (not met) |
| SRAM clock ahead of its capture registers | >= 0.05 ns at every corner (own rule) | 0.56 to 0.89 ns at slow, 0.24 to 0.38 ns at fast |
| port register skew | each within 0.5 ns of the mean | sign-off: 0.329 ns at slow, 0.193 ns at typical, 0.138 ns at fast over 93 port registers in the functional mode (0.437 ns of 1.2 ns in shift mode); own clock report: worst 0.330 ns from the mean at slow over 62 |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 (bench `workload`) |
| centre-to-output latency | <= 24 cycles | 22 (bench `workload`) |
| outline | width = 1.6 x height, 46% start utilization | 2575.68 x 1609.86 um (1.600), 46.08% |
| final utilization | | 53.0%: 947,886 um2 of cells and 1,200,819 um2 of SRAMs in a core of 4,057,144 um2 |
| global route | no overflow before detailed routing | 0 congested edges, 0 overflow (runs/cre_congestion.png) |
| signal wire over the SRAMs | none needed | 3,792 um routed in 11 nets, all on Metal5 (r19: 5,357 um in 16 nets) |
| static IR drop per rail | <= 2% | 0.086% VDD, 0.080% VSS, fed over all TopMetal1 pins, so the block's share only |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, none on TopMetal1 or TopMetal2 |
| routing, DRC, LVS | clean | 0 router violations; DRC 0 markers (862 KLayout rules; sign-off does not check density); LVS clean, 208,534 instances, 62,317 nets and 95 ports compared (SRAMs as black boxes) |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 |
| cells | about 32,000 (estimate) | 47,295 synthesized, 47,266 without buffers and ties, 61,900 placed (runs/cells.rst gives r5's count by unit); 947,886 um2 of cells after routing |
| scan | full scan, 8 chains | 8 chains of 741 to 743 flops, shifted end to end on the final netlist |
| power | | 83.0 mW on the workload at typical, 27.0 mW of it clock |
| antenna ratio with each layer's own connectivity (kit deck, `make antenna-report`) | kit limit 200 at a gate without diffusion | not met at two gates: line SRAMs 4 and 5 on their shared `A_DIN[45]` input, at 209.6 and 208.1 at Metal4 (two gate polygons each), in r21's GDS (open items); sign-off's antenna check: 0 nets |
| layer density (kit deck, `make density-report`) | kit minimums | r21's GDS: not met without fill: Activ 30.8% (35), Metal1 25.4%, Metal2 15.7%, Metal3 18.6%, Metal4 17.6%, Metal5 5.3% (35), TopMetal1 11.5%, TopMetal2 0% (25); GatPoly 22.8% (15); fill is left to the chip |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst), test plan (doc/verification.rst) and integration
  notes (doc/integration.rst).
- Python reference model, bit-exact to the specification, with its self-test.
- RTL of every unit at full size; the testbench passes all its runs,
  including the cases where a BIST request, a configuration line, a start of
  frame and a reset meet, the sweep of `bist_start` from 3 cycles before to
  6 after the first beat of a frame and of a configuration line, and the
  start-of-frame lines of one beat (`one_beat_sof`, a further run at RTL).
  The testbench and its case files equal the locked ones (`signoff lock`).
- Coverage (99.6% of lines, 99.4% of branches) and mutants (27 of 30 in
  the full draw, 16 of 20 in the control draw). The seven survivors, the
  same seven as in releases 1.0.2 and 1.1, were run again on release
  1.0.2's RTL beside the unmutated design, and none changed an output port
  (doc/verification.rst).
- Floorplan: the outline fixed at the freeze, four facing SRAM pairs whose
  channels are fenced to their own wrapper logic, nets split at each
  channel's foot, capture registers at their SRAM pins, and the field placed
  so that no global-route tile edge cuts a pin wall. Global routing ends
  without overflow, and detailed routing starts only from such a route.
- Clock tree built by script to the plan: gates at their registers,
  fanout of at most eight at every clock driver, balanced subtrees, the
  window's column-sum registers clocked 0.35 ns late and the statistics
  update registers 0.40 ns late on purpose, clock pins repaired to 120 ps at
  slow, and each SRAM clocked ahead of its capture registers.
- A `sg13g2_antennanp` diode beside the first gate of every signal input.
- Flow from RTL to GDS by make, one database per stage, redone only when its
  sources' content changes, with a two-round ECO on the routed block
  extracted at sign-off's RC spread: slew, capacitance and fanout repair
  (antenna diodes not counted as fanout), setup repair by sizing, a buffer
  after each weak driver on a long wire of a failing path, and hold repair;
  `make signoff` runs it, the own checks and the whole sign-off from an empty
  build.
- Hand-off views: GDS, LEF abstract, Liberty at slow and fast, netlists,
  SPEF and SDC, read back into a one-instance top (`make views
  views-check`, r21); doc/integration.rst gives r21's figures.
- Own checks: floorplan, fences and scan targets, scan shift through every
  chain, no unknown control output after reset, clock arrivals with the SRAM
  leads, and one stuck SRAM bit during BIST for each SRAM; each fails on its
  planted fault.
- A flow that repeats at fixed thread counts: empty builds of one flow give
  equal sorted dumps of every stage (runs/r14_repeatability.rst,
  runs/r15_release_1_0_2.rst, runs/r17_release_1_1.rst), and `make
  stage-digests` compares a build with the digests of the release build
  (runs/stage_digests.txt, now r21's).
- Release 1.2 signed off by one `make signoff` from an empty build of one
  commit (r21), every own check passing and the release bars passing.
- The BIST fail path: `make bist-fault` holds one read bit of each SRAM in
  turn stuck during BIST, from the bench side, and checks that `bist_fail`
  flags that SRAM alone and that the engine then behaves as specified.
  It passes 27 of 27 runs at RTL and on r21's synthesized and final
  netlists (runs/r21_release_1_2.rst), and CI runs it at RTL.

Open:
- The clock tree misses the plan's aims of 1.6 ns insertion delay and 0.25 ns
  skew at slow (2.19 ns and 0.82 ns with the two groups' planned offsets).
- The block carries no metal or active fill, and every layer but GatPoly is
  under the kit's minimum density (r21's figures in the table above); fill is left to the
  chip (doc/integration.rst).
- The abstract LEF carries no antenna figures on its pins; the block puts a
  diode beside the first gate of each signal input instead
  (doc/integration.rst).
- An antenna ratio over the kit's limit at two SRAM inputs, not repaired:
  the kit's antenna deck with per-layer connectivity (`make
  antenna-report`, a report beyond sign-off's antenna check) finds the
  input gates of line SRAMs 4 and 5 on their `A_DIN[45]` pins (one net,
  `net975`, driven by `channel_2_foot_975`) at a cumulative ratio of 209.6 and
  208.1 at Metal4 against 200, in r21's GDS. Sign-off's antenna check
  passes the net. The layouts of releases 1.0.2 and 1.1 had one finding of
  this report elsewhere (line SRAM 1, `A_ADDR[5]`, 239.5 at Metal2), which
  r21's layout does not have (doc/integration.rst).
- The IR figure is fed over all TopMetal1 pins, so it is the block's own
  share only. No chip grid has been analysed with the block.
- The flow scales its extracted capacitance by 1.11 at slow and 0.89 at
  fast, and so do the hand-off SPEFs; sign-off states 1.12 and 0.88 for its
  RC corners. The SPEFs carry nominal resistance, the Liberty views carry no
  derates, and there is no timing model of the shift mode
  (doc/integration.rst). Release 1.1's ECO views used 1.12 and 0.88.
- 11 routed nets still cross an SRAM on Metal5 (3,792 um), among them one
  clock net (`clknet_leaf_1_clk`).
- The flow's own electrical report counts antenna diodes as fanout, and
  lists nets over the limit of 8 that carry 8 logic loads or fewer;
  sign-off counts diodes as capacitance only and passes them. The flow's ECO
  keeps these nets out of its fanout repair.
- The design synthesizes to 47,295 cells against the estimate of 32,000.
- Seven mutants survive above the bars; doc/verification.rst gives the runs
  behind each reason.
- The `one_beat_sof` run is a further run of the bench, because design.json
  holds the twelve runs that sign-off takes there. Sign-off's coverage and
  mutant checks run it at RTL; its gate-level runs do not, so it has not run
  on a netlist.
- Notes that limit what sign-off's PASS covers: its RTL comparison rests on
  random runs for 106 of 20,127 compare points, the SRAMs are black boxes in
  LVS and DRC, density is not checked, equivalence and the RTL comparison
  hold `scan_en` at 0, the scan outputs are not compared, and the release
  bars leave the kit's extra DRC rules out at a release of over 10,000 cells
  (r21's `--record` run ran them, with 0 markers).
- In a trial of release 1.1's ECO on release 1.0.1's database, sign-off's
  rtl check failed once while another sign-off shared the machine (583
  registers unmatched behind four merged registers) and passed when run
  alone; the cause was not found (eco/eco.rst). It has passed in every
  release run since.
- The stuck-bit runs hold the fault only during BIST, so the effect of a
  stuck bit on frames is not simulated, and they start from zero rather than
  from random states.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check; scan shift; the X check; the stuck-bit runs at RTL |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make gds` | the flow on to clock tree, routing, the ECO rounds, final views and GDS |
| `make signoff` | the flow to GDS, then the own checks and the whole sign-off (`signoff/cre.toml`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make bist-fault` | one stuck SRAM read bit during BIST for each SRAM, at RTL and on the netlists |
| `make stage-digests` | a sorted dump and digest of each stage database; `DIGESTS_REFERENCE=runs/stage_digests.txt` compares with the release build |
| `make views` | the hand-off views in build/views from the final database; `make views-check` reads them back |
| `make clock-report` | clock insertion delay, skew and SRAM leads per mode and corner |
| `make antenna-report`, `make density-report` | the kit's antenna deck with each layer's own connectivity, and its density deck, on the GDS (`LAYOUT_GDS`, default build/cre/6_final.gds) |
| `make field-wire` | signal wire over the SRAMs, by layer, on a routed or globally routed database |
| `make layout-picture`, `make congestion-picture` | the two pictures in runs/ |
| `make cases` | regenerate tests/cases from the model |

Release 1.2's run, r21, was made with `make signoff THREADS=8
ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` and took 2 hours 47
minutes: 1 hour 28 minutes to the GDS, 3 minutes of own checks and 1 hour
16 minutes of sign-off, 73 minutes of it in DRC with the kit's extra rules.
`--release` leaves those rules out at this size, and the release bars took
26 minutes. The flow repeats only at fixed thread counts, so a
build that is to be compared with runs/stage_digests.txt must use THREADS=8
and ROUTE_THREADS=8.
`build/` holds every generated database and report and is not committed.
