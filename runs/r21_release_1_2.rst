r21: release 1.2, one make signoff of one commit
================================================

r21 is the release run of release 1.2. A fresh clone of commit 46af09a got
an empty build folder under /var/cache, and ran::

    make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

Commit 46af09a holds the RTL with release 1.1's BIST entry change and the
fix for a start-of-frame line of one beat, and r20's flow with one change:
the subtree balance of the clock tree pads the statistics update registers
0.40 ns past the balanced target (runs/r20_frame_fix.rst). The command built
the block from synthesis to the GDS, ran the own checks on the final views
and the whole sign-off of ``signoff/cre.toml``. It ended with exit status 0
after 2 hours 47 minutes. Every own check passed on the final views, and the
verdict was **SIGNOFF PASS** ``cre``, 30 passed (frozen, rebuilt, levels
and record not applicable; ``--record`` wrote 16 figures to
runs/signoff.csv).

Own checks on the final views, all passed::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.192 ns  min 1.807  max 2.629  skew 0.822
    func  slow port registers 62  min 1.992 ns  max 2.522  skew 0.530  worst offset 0.330 (u_input.in_data\[25\]_reg)  limit 0.500
    func  fast registers  5931  insertion delay mean 0.958 ns  min 0.815  max 1.148  skew 0.333
    PASS clock arrivals in build/cre/6_final.odb, mode func
    FLOORPLAN CHECK PASS

Beside and after the sign-off, in the same checkout:

* ``make views-only views-check THREADS=3``: ``VIEWS CHECK PASS``; the pin
  list equals r17's and r13's.
* ``signoff run signoff/cre.toml --only clocks -j 2`` (its own output
  folder), to read the port register skew early: the same figures as the
  full run.
* ``make antenna-report``: 4 gate polygons over their limit, in line SRAMs
  4 and 5 on their shared ``A_DIN[45]`` net, cumulative ratios 209.6 and
  208.1 from Metal4 up, against 200. Sign-off's antenna check: 0 nets.
* ``make density-report``: Activ 30.83%, GatPoly 22.75%, Metal1 25.40%,
  Metal2 15.66%, Metal3 18.55%, Metal4 17.55%, Metal5 5.25%, TopMetal1
  11.53%, TopMetal2 0%, all under the kit's minimums but GatPoly.
* ``make stage-digests THREADS=3``, kept in runs/stage_digests.txt.
* ``make bist-fault BIST_FAULT_JOBS=6``: ``BIST FAULT PASS 27 of 27 runs
  passed (rtl, synth, final)``.
* ``make field-wire`` on the final database: 3,792 um of signal wire over
  the SRAMs, all on Metal5, in 11 nets, one of them ``clknet_leaf_1_clk``.
* ``signoff run signoff/cre.toml --release -j 8``, once the ``--record``
  run had written runs/signoff.csv: **SIGNOFF PASS** ``cre``, 31 passed,
  among them record with 18 of 18 figures equal to runs/signoff.csv (frozen,
  rebuilt and levels not applicable). At a release of over 10,000 cells
  sign-off leaves the kit's extra DRC rules out; the ``--record`` run ran
  them, with 0 markers.

Timeline
--------

============================  ================  ==================================================================
part                          start to end      notes
============================  ================  ==================================================================
flow, empty build to GDS      04:09 to 05:37    1 hour 28 minutes
own checks                    05:37 to 05:40    scan shift, X check, clock report, floorplan check
sign-off                      05:40 to 06:56    1 hour 16 minutes, 73 of them in DRC with the kit's extra rules
whole ``make signoff``        04:09 to 06:56    2 hours 47 minutes, exit 0
views and read-back           05:39 to 05:43    THREADS=3
antenna and density reports   05:48 to 06:19    two KLayout decks, 3 threads
stuck-bit runs                06:37 to 06:42    RTL and both netlists, 6 jobs
release bars                  07:01 to 07:27    ``-j 8``, after the sign-off
============================  ================  ==================================================================

Against r20
-----------

r21's stage digests equal r20's in every section from the synthesized
netlist to the detailed placement (stages 1_synth to 3_place, 41 sections), so the clock tree
change left the placement as it was, and the stages from the clock tree on
differ.

=========================  ==================  ==================
figure                     r20                 r21
=========================  ==================  ==================
update group after tree    2.423 ns (target    2.798 ns (target
                           2.386 ns)           2.386 ns, 74 pads)
setup after the tree       +0.027              +0.278
setup at global route      -0.757              -0.665
setup, detailed route      -0.387              -0.050
setup, ECO round 1         -0.274              +0.084
(extracted after)
setup, ECO round 2         -0.143 (estimate)   +0.103 (estimate)
final, flow's extraction   not reached         +0.091, hold +0.022
=========================  ==================  ==================

Figures
-------

Sign-off's figures of release 1.1 (r17's ``cre_eco``, its ECO on the
database of 1.0.2) and of release 1.2 (r21). TNS is 0 in every mode and
corner of both.

========================================  ==========================  ==========================
figure                                    1.1, ECO (r17)              1.2 (r21)
========================================  ==========================  ==========================
setup, func slow, typical, fast (ns)      +0.306, +1.975, +2.232      +0.330, +1.950, +2.201
setup, shift slow, typical, fast (ns)     +0.725, +3.665, +5.353      +0.709, +3.659, +5.354
hold, func slow, typical, fast (ns)       +0.192, +0.130, +0.083      +0.195, +0.109, +0.055
worst setup path, func slow               ``u_input.beat_valid_reg``  ``u_frame_ctrl.row_next[2]_reg``
                                          to line SRAM 1 ``A_MEN``    to ``rotate_select[9]_reg``
clock latency, skew at slow (ns)          2.195, 0.880                2.198, 0.822
own clock report, mean at slow, fast      2.189, 0.962                2.192, 0.958
SRAM clock leads at slow (ns)             0.763 to 0.883              0.559 to 0.885
SRAM clock leads at fast (ns)             0.328 to 0.382              0.241 to 0.382
port register skew, func slow (ns)        0.488                       0.329 (limit 0.5)
clock slew at typical (ps)                71.5                        74.0
IR drop VDD, VSS (%)                      0.122, 0.086                0.086, 0.080
power at typical, workload (mW)           82.82                       83.00
cell area (um2)                           948,514                     947,886
placed cells                              61,951                      61,900
synthesized cells                         47,247                      47,295
router violations, DRC markers            0, 0 (862 rules)            0, 0 (862 rules)
LVS instances, nets, ports                208,598, 62,294, 95         208,534, 62,317, 95
timed, excepted endpoints                 33,882, 1,636               33,880, 1,632
========================================  ==========================  ==========================

The least SRAM leads are those of line SRAMs 4 and 5 (0.559 and 0.569 ns at
slow), whose capture registers are clocked earlier than the others'. The
path into ``u_stats.cell_sum[28]`` that stopped r20 has at least the worst
path's +0.330 ns at sign-off. The flow's own final extraction, with its
factors of 1.11 and 0.89, read the block's worst setup at +0.091 ns; r15's
flow read +0.137 ns where sign-off read +0.350 ns.

Not covered
-----------

* The ``one_beat_sof`` run is not among sign-off's gate-level runs, so it
  ran at RTL only (coverage and mutants).
* r21 is the only build of 46af09a to the end. Its stages up to detailed
  placement equal r20's, which ran from another commit with the same inputs
  for those stages; no second build of 46af09a was compared stage by stage.
