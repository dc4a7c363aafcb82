r17: release 1.1, one make signoff of one commit
================================================

r17 is the release run of release 1.1. A fresh clone of commit 3913100 got
an empty build folder under /var/cache, and ran::

    make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

The command built the base (release 1.0.2) with the frozen flow from
synthesis to the GDS, ran the own checks and the whole sign-off of
``signoff/cre.toml`` on it, built the ECO of release 1.1 on the base's final
database, and ran the own checks and the whole sign-off of
``signoff/cre_eco.toml`` on the ECO. The Makefile meant the two halves to
run side by side, but its recipe put only the second command of each half
in the background, so they ran one after the other (fixed after the run in
a9efc92, which changes nothing that the run built or judged).

Both halves gave **SIGNOFF PASS**: ``cre`` (the base) with 30 checks
passed, and ``cre_eco`` (release 1.1) with 31 checks passed, every
own check passing on both sets of final views. Beside the ECO's sign-off,
in the same checkout:

* ``signoff run signoff/cre_eco.toml --release -j 6 --out
  build/signoff/cre_eco_release``, started once the ECO's final database
  was written: **SIGNOFF PASS** ``cre_eco``, 32 passed (record among them,
  18 of 18 figures against runs/signoff.csv); rebuilt and levels not
  applicable. At a release of over 10,000 cells sign-off leaves the kit's
  extra DRC rules out; the ``--record`` run ran them.
* ``make eco-views eco-views-check THREADS=4``: ``VIEWS CHECK PASS``. The
  views equal r16's byte for byte except the SPEF files' write date.

Timeline
--------

============================  ================  ==================================================================================
part                          start to end      notes
============================  ================  ==================================================================================
flow, empty build to GDS      03:18 to 05:04    1 hour 46 minutes; CI and two KLayout reports shared the machine for part of it
base: own checks, sign-off    05:04 to 06:33    DRC with the kit's extra rules took most
ECO stages                    06:33 to 07:00    synthesis of the patched tree, cone, patch, routing, final, GDS
ECO: own checks, sign-off     07:00 to <09:39   DRC with the kit's extra rules took most; the verdict was read at 09:39, and the end time was not read before the machine was replaced
ECO release bars              07:00 to 07:40    beside the ECO's sign-off, -j 6
ECO views and read-back       07:15 to 07:22    beside both
============================  ================  ==================================================================================

The base
--------

The base's stage digests (``make stage-digests`` with
``DIGESTS_REFERENCE=runs/stage_digests.txt``) equal r15's in every section
of all 14 stages, from the synthesized netlist to the final database, and
KLayout's LayoutDiff finds r17's GDS equal to r15's. Every figure of the base's sign-off report equals r15's,
to the last digit, except the RTL comparison's simulation time. The record
check was not applicable with ``--record``; runs/signoff.csv was rewritten
with the same values and did not change.

Own checks on the base's final views, all passed::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.189 ns  min 1.838  max 2.716  skew 0.878
    func  slow port registers 62  min 2.051 ns  max 2.410  skew 0.359  worst offset 0.222 (u_input.in_data\[22\]_reg)  limit 0.500
    func  fast registers  5931  insertion delay mean 0.962 ns  min 0.815  max 1.180  skew 0.365
    FLOORPLAN CHECK PASS

Sign-off of the base: **SIGNOFF PASS** ``cre``, 30 passed; frozen, rebuilt,
levels and record not applicable.

The ECO
-------

The ECO's stage digests (``make eco-stage-digests``) equal r16's in every
section of its four stages, the synthesized netlist of the patched tree
and the patch, route and final databases, and are kept in
runs/eco_stage_digests.txt. The cone, the join and the placement are
r16's: ``u_frame_ctrl.engine_idle_reg``, new cone 22 gates over 20
leaves, old cone 18 gates, joined by one ``sg13g2_and2_1``, 23 cells
added. The release bars' report equals r16's sign-off report in every
figure except the RTL comparison's simulation time.

Own checks on the ECO's final views, all passed::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/eco/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.189 ns  min 1.838  max 2.716  skew 0.878
    FLOORPLAN CHECK PASS

Figures
-------

Sign-off's figures of release 1.0.1 (r13), of the base (r17's ``cre``,
equal to r15's) and of release 1.1 (r17's ``cre_eco``). TNS is 0 in every
mode and corner of all three.

========================================  ==========================  ==========================  ==========================
figure                                    1.0.1 (r13)                 base 1.0.2 (r17)            1.1, ECO (r17)
========================================  ==========================  ==========================  ==========================
cells added, removed, moved, resized                                                              23, 0, 0, 0 (goals 23, 0, 0, 0)
nets rerouted                                                                                     72 (goal: at most 120)
frozen: ports, pins, pin order, outline                                                           0 changes each
frozen: placement, clock tree                                                                     0 changes each
setup, func slow, typical, fast (ns)      +0.313, +1.966, +2.225      +0.350, +1.975, +2.233      +0.306, +1.975, +2.232
setup, shift slow, typical, fast (ns)     +0.762, +3.679, +5.352      +0.725, +3.665, +5.353      +0.725, +3.665, +5.353
hold, func slow, typical, fast (ns)       +0.208, +0.136, +0.081      +0.192, +0.130, +0.083      +0.192, +0.130, +0.083
hold, shift slow, typical, fast (ns)      +0.208, +0.136, +0.081      +0.192, +0.130, +0.083      +0.192, +0.130, +0.083
clock latency, skew at slow (ns)          2.208, 0.863                2.195, 0.880                2.195, 0.880
own clock report, mean at slow, fast      2.202, not kept             2.189, 0.962                2.189, 0.962
SRAM clock leads at slow (ns)             0.763 to 0.891              0.763 to 0.883              0.763 to 0.883
SRAM clock leads at fast (ns)             0.328 to 0.384              0.328 to 0.382              0.328 to 0.382
port register skew, func slow (ns)        0.467                       0.488                       0.488 (limit 0.5)
clock slew at typical (ps)                74.8                        71.5                        71.5
IR drop VDD, VSS (%)                      0.12, 0.11                  0.122, 0.086                0.122, 0.086
power at typical, workload (mW)           82.79                       82.81                       82.82
cell area (um2)                           948,068                     948,332                     948,514
placed cells                              61,897                      61,926                      61,951
synthesized cells                         47,255                      47,255                      47,247 (patched RTL)
router violations, DRC markers            0, 0                        0, 0 (862 rules)            0, 0 (862 rules)
LVS instances, nets, ports                208,577, 62,260, 95         208,574, 62,271, 95         208,598, 62,294, 95
timed, excepted endpoints                 33,882, 1,636               33,882, 1,636               33,882, 1,636
========================================  ==========================  ==========================  ==========================

The ECO's worst setup path at slow is the base's, from
``u_input.beat_valid_reg`` to ``A_MEN`` of ``u_line_store.u_line_1``, 44 ps
shorter of slack than in the base: ``beat_valid`` is a leaf of the new cone,
and its net gained a load and was routed again as a whole (eco/eco.rst).

Beside the run
--------------

On r16's ECO database, whose stage digests r17's equal, and on r15's base:

* ``signoff run signoff/cre_eco.toml --release -j 4`` on r16 (05:10 to
  06:08): SIGNOFF PASS, 32 passed, the same verdict and figures as r17's
  release bars.
* ``make antenna-report`` (the kit's antenna deck with per-layer
  connectivity) on r16's ECO GDS and on r15's base GDS: 2 gate polygons
  over their limit in each, both in line SRAM 1 on its ``A_ADDR[5]`` input,
  cumulative ratio 239.5 at Metal2 against 200. r13's GDS had none. A trace
  of the GDS shapes from that gate through Metal1 and Metal2 reaches the
  contacts of one of the net's four antenna diodes (``ANTENNA_63``), which
  the copied deck should count as protection at Metal2; whether the finding
  is the layout's or the deck copy's was not settled. Sign-off's antenna
  check and the kit's own deck pass.
* ``make density-report`` on r16's ECO GDS: Activ 30.84%, GatPoly 22.75%,
  Metal1 25.41%, Metal2 15.65%, Metal3 18.51%, Metal4 17.63%, Metal5
  5.30%, TopMetal1 11.53%, TopMetal2 0% (r13's figures); below the kit's
  minimums without fill, which is left to the chip.

Not covered
-----------

* The two halves of ``make signoff`` ran one after the other, not side by
  side as the Makefile meant; the fixed recipe has not yet run a release.
* ``make views views-check`` (the base's own views) was not run on r17; the
  views of release 1.1 are the ECO's.
* The release bars were not run on the base configuration.
