r15: release 1.0.2, the repeatable flow
=======================================

Release 1.0.2 is the frozen RTL of 1.0.1 built by the flow of 4c9fda3,
whose only change against 1.0.1 is the name order of the channel groups
(r14). r15 is run c of r14, an empty build of 4c9fda3 taken to global route
by ``make route_global THREADS=8``, continued in the same folder by
``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``. Both commands ran at the same thread counts as
each other and as run d. The flow reached the GDS 2 hours 10 minutes after
the empty start, on a machine shared with other runs, and the verdict was
**SIGNOFF PASS** at level ``cre`` (30 passed; frozen, rebuilt, levels and
record not applicable). make ended with exit status 0.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
global route               -0.727    -23.40    -0.080     0 overflow (0 congested edges)
detailed route                                            0 violations after two antenna rounds
ECO round 1                                               14 nets kept out of the fanout repair;
                                                          1 weak driver buffered (``_04842_``);
                                                          181 new cells, 9 resized or moved,
                                                          387 nets rerouted, 0 router violations
ECO round 2                                               no change
final, extracted           +0.137    0         +0.051     shift +0.648 setup
=========================  ========  ========  =========  ==========================================

The flow's figures are OpenROAD's, on its own extraction scaled by 1.11 at
slow and 0.89 at fast.

Own checks
----------

All passed on the final views::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.189 ns  min 1.838  max 2.716  skew 0.878
    func  slow port registers 62  min 2.051 ns  max 2.410  skew 0.359  worst offset 0.222 (u_input.in_data\[22\]_reg)  limit 0.500
    func  fast registers  5931  insertion delay mean 0.962 ns  min 0.815  max 1.180  skew 0.365
    FLOORPLAN CHECK PASS

The SRAM clock leads over their first capture registers are 0.763 to 0.883
ns at slow and 0.328 to 0.382 ns at fast, against the own limit of 0.05 ns.

Sign-off
--------

====================================  ========================  ========================
figure                                r13 (1.0.1)               r15 (1.0.2)
====================================  ========================  ========================
setup, func slow, typical, fast (ns)  +0.313, +1.966, +2.225    +0.350, +1.975, +2.233
setup, shift slow (ns)                +0.762                    +0.725
hold, slow, typical, fast (ns)        +0.208, +0.136, +0.081    +0.192, +0.130, +0.083
port register skew, func slow (ns)    0.467                     0.488 (limit 0.5)
clock slew at typical (ps)            74.8                      71.5
clock latency, skew at slow (ns)      2.208, 0.863              2.195, 0.880
IR drop VDD, VSS (%)                  0.12, 0.11                0.122, 0.086
power at typical, workload (mW)       82.8                      82.8
cell area (um2)                       948,068                   948,332
placed cells                          61,897                    61,926
router violations, DRC markers        0, 0                      0, 0 (862 rules)
LVS                                   clean                     clean (208,574 instances, 62,271 nets, 95 ports)
timed, excepted endpoints             33,882, 1,636             33,882, 1,636
====================================  ========================  ========================

DRC took 95 minutes of the 2 hours of sign-off, because other runs shared
the machine. The record (runs/signoff.csv) now holds r15's figures.

A rebuild of the same commit
----------------------------

Run d of r14 was continued by ``make gds THREADS=8 ROUTE_THREADS=8`` in its
own folder. Its stage digests equal r15's in every section of all 14
stages, from synthesis to the final database, its final DEF and netlist are
byte for byte the same, and KLayout's LayoutDiff finds its GDS equal to
r15's (the files differ in 1,712 bytes of the same length, which were not
decoded; the first of them are the library's write date). Sign-off was not
run on run d. The digests of r15's stages are in ``stage_digests.txt``, and
``make stage-digests DIGESTS_REFERENCE=runs/stage_digests.txt`` compares a
later build with them.

Not covered
-----------

* The release bars (``signoff run signoff/cre.toml --release``) were not run
  on r15.
* The hand-off views were not rebuilt from r15, so doc/integration.rst
  keeps the figures of the runs it names.
* The port register skew at slow is 12 ps inside its limit.
