# Rosario-CRE

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor, hardened as one flat macro in IHP SG13G2. It takes
raw Bayer lines from HDR merge at two 16-bit pixels per cycle, estimates the
illumination at three scales (a 7x7 binomial and the previous frame's 64- and
256-pixel log-luma grids), limits the gain by a dark-channel transmission and
hands 12-bit pixels to demosaic. It runs at 120 MHz with eight 512x64 SRAMs:
six line stores and two ping-pong statistics banks.

![Block layout](runs/cre_layout.png)

Release 1.1 is signed off. Its release run, r17, is one `make signoff` from
an empty build of commit 3913100 (tag `v1.1`). It built the base, release
1.0.2, with the frozen flow, signed it off, applied release 1.1's ECO to the
base's final database (eco/eco.rst) and signed that off, and gave **SIGNOFF
PASS** for both configurations, `cre` (the base) and `cre_eco` (release
1.1), with every own check passing on both sets of final views (scan shift
through every chain, the X check, the clock report with the SRAM leads, and
the floorplan and fence check). The release bars on the ECO configuration
(`signoff run signoff/cre_eco.toml --release`) pass on the same database,
and the ECO's views were written and read back (`make eco-views
eco-views-check`). r17's base gives the stage digests of r15 at all 14
stages, and its ECO those of r16 at all four ECO stages
(runs/r17_release_1_1.rst). The figures below come from r17.

A plain `make signoff` (the command under Use, without `--record`) of
commit 50702d6, which has release 1.1's flow, ECO and sign-off inputs, gives
the same: r19 rebuilt both databases with r17's stage digests at every
stage, and gave **SIGNOFF PASS** for `cre` and for `cre_eco` with the record
check passing on both (18 of 18 figures against runs/signoff.csv), every own
check passing on both, the release bars passing on both configurations, and
both sets of views read back (runs/r19_make_signoff.rst).

Release 1.1 is release 1.0.2 with one functional ECO: a BIST request
sampled one cycle after a frame's first beat is held until the frame and its
flush end, where 1.0 to 1.0.2 start BIST beside the frame (eco/bist_entry.rst,
doc/interface.rst). The ECO adds 23 cells, removes, moves and resizes none,
and leaves the base's ports, pins, outline, placement and clock tree as they
were; sign-off counts 72 nets routed again.

## Releases

| release | commit of the flow | tag | run | what a `make signoff` of its commit gives |
|---|---|---|---|---|
| 1.0 | 31e1ab0 | `v1.0` (06663f5) | r8 | SIGNOFF PASS on a database built in steps over several commits; not repeated from one commit |
| 1.0.1 | d45c939 | `v1.0.1` (4cf1816) | r13 | r13 gave SIGNOFF PASS, but a second `make signoff` of 4cf1816 from an empty build gave SIGNOFF FAIL on the record check alone (`excepted_endpoints: 1626, recorded as 1636`), because the flow did not repeat (runs/r14_repeatability.rst). 1.0.1 is therefore not counted as signed off. |
| 1.0.2 | 4c9fda3 | `v1.0.2` (4c9fda3) | r15, r17 | SIGNOFF PASS in r15; r17, an empty build of 3913100 whose flow is 4c9fda3's, rebuilt the same database (equal stage digests) and gave SIGNOFF PASS again for `cre` |
| 1.1 | 3913100 (base 1.0.2 and its ECO) | `v1.1` (3913100) | r17, r19 | r17 (`--record`): SIGNOFF PASS for `cre` and for `cre_eco`, every own check passing on both, release bars passing on `cre_eco`; r19, a plain `make signoff` of 50702d6 (the same inputs): the same databases and SIGNOFF PASS for both with the record check, release bars passing on both; r16, the same ECO on r15's base, gave the same ECO database |

Commits after 3913100 change documents, records, the stage digest tool, the
CI tool check, the antenna report's summary and the `make signoff` recipe,
which ran r17's two halves one after the other instead of side by side
(fixed in a9efc92; r19 ran them side by side); none changes a flow, ECO or
sign-off input.

## Targets

Figures are release 1.1's, from the ECO's sign-off in r17, `make signoff`
with `SIGNOFF_FLAGS=--record` on commit 3913100 (runs/r17_release_1_1.rst,
runs/signoff.csv; r19's plain `make signoff` of 50702d6 gave every one of
them again), unless a row names another source; "base" gives the
base's figure from the same run where it differs. The testbench figures are
those of the patched design in the same run.

| target | specification | measured |
|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns | 8.33 ns, WNS >= 0 | +0.306 ns (base +0.350), TNS 0; typical +1.975, fast +2.232 (base +2.233) |
| hold at every corner, 50 ps | >= 0 | slow +0.192, typical +0.130, fast +0.083 ns |
| scan shift mode, 25 MHz | timed | setup +0.725 ns at slow, hold +0.083 ns at fast |
| slew, capacitance, fanout | Liberty limits | 0 pins over at every corner in both modes (sign-off counts antenna diodes as capacitance, not as fanout) |
| clock slew at typical | <= 150 ps | 71.5 ps (worst at `u_stats.luma[15]_reg/CLK`) |
| clock insertion delay and skew (own clock report) | plan: 1.6 ns and 0.25 ns at slow | mean 2.19 ns, skew 0.88 ns at slow with the sum registers' planned 0.35 ns; 0.96 ns and 0.37 ns at fast (not met) |
| SRAM clock ahead of its capture registers | >= 0.05 ns at every corner (own rule) | 0.76 to 0.88 ns at slow, 0.33 to 0.38 ns at fast |
| port register skew | <= 0.5 ns | sign-off: 0.488 ns at slow, 0.295 ns at typical, 0.195 ns at fast over 92 port registers; own clock report 0.359 ns at slow over 62 |
| throughput | 2000 pixels per 1000 input-beat cycles | 2000 (bench `workload`) |
| centre-to-output latency | <= 24 cycles | 22 (bench `workload`) |
| outline | width = 1.6 x height, 46% start utilization | 2575.68 x 1609.86 um (1.600), 46.07% |
| final utilization | | 53.0%: 948,514 um2 of cells (base 948,332) and 1,200,819 um2 of SRAMs in a core of 4,057,144 um2 |
| global route | no overflow before detailed routing | 0 congested edges, 0 overflow (runs/cre_congestion.png) |
| signal wire over the SRAMs | none needed | 5,357 um routed in 16 nets, all on Metal5 (r5: 90,706 um; r13: 4,860 um in 15 nets) |
| static IR drop per rail | <= 2% | 0.12% VDD, 0.09% VSS, fed over all TopMetal1 pins, so the block's share only |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, none on TopMetal1 or TopMetal2 |
| routing, DRC, LVS | clean | 0 router violations; DRC 0 markers (862 KLayout rules; sign-off does not check density); LVS clean, 208,598 instances, 62,294 nets and 95 ports compared (base 208,574 and 62,271; SRAMs as black boxes) |
| SRAMs | eight 512x64 | eight RM_IHPSG13_1P_512x64_c2_bm_bist, 1,200,819 um2 |
| cells | about 32,000 (estimate) | 47,247 synthesized from the patched RTL (base 47,255), 61,951 placed (base 61,926; runs/cells.rst); 948,514 um2 of cells after routing |
| scan | full scan, 8 chains | 8 chains of 741 to 743 flops, shifted end to end on the final netlist |
| power | | 82.8 mW on the workload at typical |
| antenna ratio with each layer's own connectivity (kit deck, `make antenna-report`) | kit limit 200 at a gate without diffusion | not met at one gate: line SRAM 1's `A_ADDR[5]` input at 239.5 at Metal2, in r19's base and ECO GDS (open items); sign-off's antenna check: 0 nets |
| layer density (kit deck, `make density-report`) | kit minimums | r16's ECO GDS (r13's figures to the rounding): not met without fill: Activ 30.8% (35), Metal1 25.4%, Metal2 15.7%, Metal3 18.5%, Metal4 17.6%, Metal5 5.3% (35), TopMetal1 11.5%, TopMetal2 0% (25); fill is left to the chip |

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
- Hand-off views: GDS, LEF abstract, Liberty at slow and fast, netlists,
  SPEF and SDC, read back into a one-instance top. Release 1.1's come from
  its ECO database (`make eco-views eco-views-check`, r17), the base's from
  `make views views-check`; doc/integration.rst gives r17's figures.
- Own checks: floorplan, fences and scan targets, scan shift through every
  chain, no unknown control output after reset, clock arrivals with the SRAM
  leads; each fails on its planted fault.
- A flow that repeats at fixed thread counts: empty builds of one flow give
  equal sorted dumps of every stage (runs/r14_repeatability.rst,
  runs/r15_release_1_0_2.rst, runs/r17_release_1_1.rst), and `make
  stage-digests` and `make eco-stage-digests` compare a build with the
  digests of the release build (runs/stage_digests.txt,
  runs/eco_stage_digests.txt).
- Release 1.1 signed off by one `make signoff` from an empty build of one
  commit (r17): SIGNOFF PASS for the base and for the ECO, every own check
  passing on both, and the release bars passing on the ECO. A plain `make
  signoff` of a later commit with the same inputs (r19) reproduces it,
  record check included, with both halves side by side and the release bars
  passing on both configurations.
- The release 1.1 change, made as an ECO on the frozen design: the RTL and
  testbench patch (eco/bist_entry.patch, applied to a copy by
  `make eco-source`), its note of cause and fix (eco/bist_entry.rst), the
  patched bench with the sweep of `bist_start` from 3 cycles before to 6
  after the first beat of a frame and of a configuration line, and the
  function sign-off of the patched design (bench, coverage 99.6% and 99.4%,
  mutants 27 of 30 and 16 of 20).
- The reach of the change: `make eco-equiv` proves with eqy that only the
  next state of `u_frame_ctrl.engine_idle` differs between the frozen and the
  patched RTL (610 of 611 partitions equal), and fails on a planted wider
  change (runs/eco_equiv.rst).
- The BIST fail path: `make bist-fault` holds one read bit of each SRAM in
  turn stuck during BIST, from the bench side, and checks that `bist_fail`
  flags that SRAM alone and that the engine then behaves as specified. It
  passes 27 of 27 runs with the frozen bench at RTL and on r15's netlists,
  and with the patched bench at RTL and on the ECO's netlists (r16), and
  finds no miss in the frozen RTL.
- The ECO script (eco/eco.rst): the fan-in cone of each changed register is
  copied from the resynthesized patched RTL into a copy of the base database
  by register and port name, joined to the old logic by one gate whose
  implication is proved, placed in free sites with every base cell locked,
  and only its nets are routed again. Its extraction, timing and views use
  sign-off's RC factors, and it has its own sign-off configuration
  (signoff/cre_eco.toml) with a `[frozen]` table and goals on the cells and
  nets it may change.

Open:
- The ECO gives the new cone's gate on `u_input.beat_valid` a load of its
  own, and that net is routed again as a whole, so the worst setup path,
  from `u_input.beat_valid_reg` to line SRAM 1, lost 44 ps (+0.350 to
  +0.306 ns at slow).
- A BIST request sampled one cycle after the first beat of a frame starts
  BIST beside the frame in releases 1.0 to 1.0.2, because the engine's idle
  flag is registered. doc/interface.rst forbids the request in that cycle
  for those releases and gives release 1.1's outcome.
- The clock tree misses the plan's aims of 1.6 ns insertion delay and 0.25 ns
  skew at slow (2.19 ns and 0.88 ns with the planned offset of the sum
  registers). The port register skew is 0.488 ns at slow, 12 ps under its
  limit of 0.5 ns.
- The block carries no metal or active fill, and every layer but GatPoly is
  under the kit's minimum density (r13's figures in the table above); fill is
  left to the chip (doc/integration.rst).
- The abstract LEF carries no antenna figures on its pins; the block puts a
  diode beside the first gate of each signal input instead
  (doc/integration.rst).
- An antenna ratio over the kit's limit at one SRAM input, not repaired:
  the kit's antenna deck with per-layer connectivity (`make
  antenna-report`, a report beyond sign-off's antenna check) finds the
  input gate of line SRAM 1 on its `A_ADDR[5]` pin at 239.5 at Metal2
  against 200, in the GDS of r15, r16 and r19 (base and ECO); r13's had
  none. At Metal2 the net holds 47.9 um2 of Metal2 on 0.20 um2 of gate and
  no diffusion; its driver and its four antenna diodes join it only at
  Metal3. OpenROAD, and so the flow's antenna repair, reads the pin at
  168.9: the gap matches the 13.93 um2 of Metal2 inside the SRAM that its
  LEF declares on the pin, which OpenROAD leaves out. Sign-off's antenna
  check and the kit's own deck pass the net. Repairing it changes the released layout
  (runs/r19_make_signoff.rst, doc/integration.rst).
- The IR figure is fed over all TopMetal1 pins, so it is the block's own
  share only. No chip grid has been analysed with the block.
- The frozen flow scales its extracted capacitance by 1.11 at slow and 0.89
  at fast; sign-off states 1.12 and 0.88 for its RC corners. The frozen
  hand-off SPEFs carry the flow's factors and nominal resistance, the
  Liberty views carry no derates, and there is no timing model of the shift
  mode (doc/integration.rst). The ECO's own extraction and views use 1.12
  and 0.88.
- 16 routed nets still cross an SRAM on Metal5 (5,357 um), among them two
  clock nets (`clknet_leaf_1_clk`, `clock_slew_1120960`).
- The flow's own electrical report counts antenna diodes as fanout, and lists
  14 nets over the limit of 8 that carry 8 logic loads or fewer; sign-off
  counts diodes as capacitance only and passes them. The ECO keeps these nets
  out of its fanout repair.
- The design synthesizes to 47,255 cells against the estimate of 32,000.
- Seven mutants survive above the bars, in the frozen and in the patched
  design; doc/verification.rst gives the runs behind each reason.
- Notes that limit what sign-off's PASS covers: its RTL comparison rests on
  64 random runs of 20,000 cycles for 105 of 20,127 compare points (in
  `u_fine_scale`), the SRAMs are black boxes in LVS and DRC, density is not
  checked, equivalence and the RTL comparison hold `scan_en` at 0, the
  scan outputs are not compared, and the release bars leave the kit's extra
  DRC rules out at a release of over 10,000 cells (r17's `--record` runs of
  both configurations ran them, with 0 markers).
- In a trial of the ECO on release 1.0.1's database, sign-off's rtl check
  failed once while another sign-off shared the machine (583 registers
  unmatched behind four merged registers) and passed when run alone; the
  cause was not found (eco/eco.rst). It passed in r15 and r16.
- The stuck-bit runs hold the fault only during BIST, so the effect of a
  stuck bit on frames is not simulated, and they start from zero rather than
  from random states.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make test` | the CI run: model self-test; `signoff` lock, design, bench, coverage and mutants; the flow through global placement; `signoff --early` on the placed database; the floorplan check; scan shift; the X check; the ECO's bench, `make eco-equiv` and the stuck-bit runs at RTL with both benches |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into build/cre |
| `make gds` | the flow on to clock tree, routing, the ECO rounds, final views and GDS |
| `make signoff` | the flow to GDS, then side by side the own checks and the whole sign-off of the base (`signoff/cre.toml`) and of release 1.1's ECO (`signoff/cre_eco.toml`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make base-signoff`, `make eco-signoff` | one of the two halves of `make signoff` |
| `make eco-source` | the patched tree of release 1.1 in build/eco/src |
| `make eco-synth eco-patch eco-route eco-final` | the ECO's stages on build/cre/6_final.odb, into build/eco |
| `make eco-checks`, `make eco-views`, `make eco-views-check` | the own checks, the hand-off views and their read-back for the ECO |
| `make eco-equiv` | eqy between the frozen and the patched RTL; passes when exactly the registers in eco/changed_registers.txt differ |
| `make bist-fault` | one stuck SRAM read bit during BIST for each SRAM, at RTL and on the netlists (`BIST_FAULT_TREE=build/eco/src` for the patched bench) |
| `make stage-digests` | a sorted dump and digest of each stage database; `DIGESTS_REFERENCE=runs/stage_digests.txt` compares with the release build |
| `make views` | the hand-off views in build/views from the final database; `make views-check` reads them back |
| `make clock-report` | clock insertion delay, skew and SRAM leads per mode and corner |
| `make antenna-report`, `make density-report` | the kit's antenna deck with each layer's own connectivity, and its density deck, on the GDS (`LAYOUT_GDS`, default build/cre/6_final.gds) |
| `make field-wire` | signal wire over the SRAMs, by layer, on a routed or globally routed database |
| `make layout-picture`, `make congestion-picture` | the two pictures in runs/ |
| `make cases` | regenerate tests/cases from the model |

Release 1.1's run, r17, was made with `make signoff THREADS=8
ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`. It took 1 hour 46
minutes to the base's GDS, 1 hour 29 minutes for the base's sign-off, 27
minutes for the ECO's stages and at most 2 hours 39 minutes for the ECO's
sign-off (its end was not timed), with the halves one after the other. r19,
the same command without `--record` on a faster machine of the same kind,
took 1 hour 43 minutes in all: 48 minutes to the base's GDS, then 41
minutes for the base's sign-off beside 11 minutes of ECO stages and 41
minutes of the ECO's sign-off. In each sign-off most of the time is the
kit's extra DRC rules, which `--release` leaves out at this size (the
release bars took 17 minutes for the base and 18 for the ECO in r19, 40
for the ECO in r17). The flow repeats only at fixed thread counts, so a
build that is to be compared with runs/stage_digests.txt must use THREADS=8
and ROUTE_THREADS=8.
`build/` holds every generated database and report and is not committed.
