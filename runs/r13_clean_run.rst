r13: make signoff from an empty build, release 1.0.1
====================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone of d45c939, with an empty build
folder. d45c939 is r12's commit with three changes to the ECO
(runs/r12_clean_run.rst): setup repair without new buffering, nets over
the fanout limit only through antenna diodes kept out of the fanout
repair, and a buffer after each weak driver on a long wire of a path still
under the setup margin. The flow took 82 minutes to the GDS, and the
verdict was **SIGNOFF PASS** at level ``cre``; make ended with exit status 0.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
global route               -0.727    -22.93    -0.081     0 overflow (0 congested edges)
detailed route, extracted  -0.168    -0.17     -0.093     0 violations after two antenna rounds;
                                                          0 slew and 3 capacitance pins
ECO round 1                                               12 nets kept out of the fanout repair;
                                                          8 buffers in 8 nets; 14 cells upsized,
                                                          15 pin swaps; 1 weak driver buffered;
                                                          111 hold buffers (166 endpoints);
                                                          169 new cells, 10 resized or moved,
                                                          357 nets rerouted, 0 router violations
ECO round 1, extracted     +0.139    0         +0.050     0 slew, 0 capacitance pins
ECO round 2                                               no change
final, extracted           +0.139    0         +0.050     shift +0.680 setup
=========================  ========  ========  =========  ==========================================

The flow's figures are OpenROAD's, on its own extraction scaled to the RC
corners (capacitance times 1.11 at slow and 0.89 at fast). Times:
synthesis to detailed placement 10 min, clock tree 11 min, global route
2 min, detailed route 32 min, ECO round 1 15 min, ECO round 2 7 min,
final stage and GDS 3 min.

The weak driver is the same as in r12: ``_45526_``, a ``sg13g2_xnor2_1``
that drives 500 um of wire to ``u_gain.g_lane[1].product_high[21]_reg``
(output slew 1.49 ns at slow).

Own checks
----------

All passed, in this order, on the final views::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.202 ns  min 1.851  max 2.712  skew 0.861
    func  slow port registers 62  min 2.070 ns  max 2.416  skew 0.346  worst offset 0.214 (u_input.in_data\[22\]_reg)  limit 0.500
    func  fast registers  5931  insertion delay mean 0.974 ns  min 0.822  max 1.189  skew 0.367
    func  fast port registers 62  min 0.929 ns  max 1.073  skew 0.144  worst offset 0.099 (u_input.in_data\[22\]_reg)  limit 0.500

The SRAM clock leads over their first capture registers are 0.763 to
0.891 ns at slow and 0.328 to 0.384 ns at fast (build/cre/reports/clock_func.txt,
clock_shift.txt), against the own limit of 0.05 ns. The floorplan and fence
check passed.

Sign-off
--------

``signoff run signoff/cre.toml -j 12 --record``, its summary lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        15 of 15 items passed, 42 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 161 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed, 170 s
    PASS  corners      12 of 12 items passed, 176 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  macros       7 of 7 items passed, 179 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 300 s
    PASS  clocks       10 of 10 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  sdc          22 of 22 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  power        3 of 3 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 923 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  lvs          10 of 10 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 5060 s
            note: density was not checked
    figures: bench_pixels_per_kcycle=2000 bench_center_latency=22 bench_cycles=7.7711e+05 synth_cells=47255 die_area_um2=4.1465e+06 core_area_um2=4.0571e+06 cell_area_um2=9.4807e+05 wire_length_um=3.4998e+06 power_mw=82.789 period_ns=8.33 setup_slack_ns=0.31347 hold_slack_ns=0.080884 timed_endpoints=33882 exceptions=7 excepted_endpoints=1636 max_delays_ns=8.33
    SIGNOFF PASS cre: 30 passed; not applicable: frozen, rebuilt, levels, record

Other notes of the run (crossings, equivalence, mutants, power, IR, LVS) are
in its log; the mutant survivors it names are the seven of
doc/verification.rst. drc took 5,060 s, against 2,820 s in r10, because
the density and antenna reports, the views and the pictures ran beside it
on three cores.

Items read from sign-off's report: routing 0 violations, 0 shorts, 0 of
62,258 signal nets open; antenna 0 nets over a rule; DRC 862 KLayout rules,
0 markers; LVS compared 208,577 instances, 62,260 nets and 95 ports, 0
opens, 0 shorts (the SRAMs as black boxes); clock slew at typical 74.8 ps;
port register skew 0.467 ns at slow, 0.284 ns at typical, 0.189 ns at fast
(92 port registers); power 82.79 mW on the workload at typical. The run
wrote runs/signoff.csv.

Worst slack by mode and corner, from sign-off's timing tables (ns; TNS is 0
wherever the worst slack is positive):

=====  ======  =======  ======
mode   corner  setup    hold
=====  ======  =======  ======
func   slow    +0.313   +0.208
func   typ     +1.966   +0.136
func   fast    +2.225   +0.081
shift  slow    +0.762   +0.208
shift  typ     +3.679   +0.136
shift  fast    +5.352   +0.081
=====  ======  =======  ======

Sign-off's worst setup path at slow reads +0.313 ns against the flow's
+0.139 ns. Static IR drop, fed over every TopMetal1 pin: 1.47 mV on VDD
(0.12%) and 1.26 mV on VSS (0.11%).

Beside the run, on its final database and GDS
---------------------------------------------

- ``make views-only`` and ``make views-check``: VIEWS CHECK PASS, every
  port group timed in the one-instance top within its budget.
- ``make field-wire FIELD_DATABASE=build/cre/6_final.odb``: 4,860 um of
  signal wire over the SRAMs in 15 nets, all on Metal5 (r5: 90,706 um),
  among them ``clknet_leaf_1_clk`` (359 um).
- ``make density-report``: Activ 30.84%, GatPoly 22.75%, Metal1 25.40%,
  Metal2 15.66%, Metal3 18.51%, Metal4 17.62%, Metal5 5.28%, TopMetal1
  11.53%, TopMetal2 0%; every layer but GatPoly is under the kit's minimum.
  The block has no fill.
- ``make antenna-report DECK_THREADS=3``: ANTENNA REPORT 0 gate polygons
  over their limit (the kit's antenna deck with per-layer connectivity; r9's
  GDS had 2). Its first start stopped on a relative report path, which
  the kit deck resolved against the GDS's folder; the report paths are
  absolute since.
- ``make layout-picture`` and ``make congestion-picture`` drew
  runs/cre_layout.png and runs/cre_congestion.png from this run.
