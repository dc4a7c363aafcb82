r16: the BIST entry ECO on release 1.0.2
========================================

r16 is the release 1.1 change, made as an ECO (eco/eco.rst) on r15's
database. r15's build was copied into the build folder of a checkout of
117f869, whose flow sources have the same content as 4c9fda3's, so make took
the base as up to date. ``make eco-final THREADS=4`` built the ECO's stages,
and ``make eco-signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
ran the own checks on its final views and the whole sign-off run of
signoff/cre_eco.toml. The verdict was **SIGNOFF PASS** for ``cre_eco`` (31 passed; rebuilt,
levels and record not applicable), and make ended with exit status 0. The
sign-off run took 85 minutes, most of it in one of the kit's extra DRC rule
sets.

The ECO
-------

================  ========  ==================================================
stage             minutes   what it did
================  ========  ==================================================
synthesis         1         the unchanged script on the patched tree
cone and patch    1         ``u_frame_ctrl.engine_idle_reg``: new cone 22
                            gates over 20 leaves, old cone 18 gates, the new
                            next state proved to imply the old, joined by one
                            ``sg13g2_and2_1``; 23 new cells placed with every
                            base cell locked, 27 fillers left out under them
routing           40        44 nets routed again, then one antenna round (2
                            nets), 0 router violations
final and GDS     4         extraction at 1.12 and 0.88, timing of both modes
================  ========  ==================================================

The routing stage ran at 4 threads while other runs shared the machine.

Own checks
----------

All passed on the ECO's final views::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/eco/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.189 ns  min 1.838  max 2.716  skew 0.878
    func  slow port registers 62  min 2.051 ns  max 2.411  skew 0.359  worst offset 0.222 (u_input.in_data\[22\]_reg)  limit 0.500
    FLOORPLAN CHECK PASS

The SRAM clock leads are those of r15: 0.763 to 0.883 ns at slow and 0.328
to 0.382 ns at fast. Signal wire over the SRAMs is unchanged, 5,357 um in
16 nets on Metal5.

Sign-off
--------

========================================  ========================  ==================================
figure                                    r15 (1.0.2, base)         r16 (ECO)
========================================  ========================  ==================================
cells added, removed, moved, resized                                23, 0, 0, 0 (goals: 23, 0, 0, 0)
nets rerouted                                                       72 (goal: at most 120)
frozen: ports, pins, pin order, outline                             0 changes each
frozen: placement, clock tree                                       0 changes each
setup, func slow, typical, fast (ns)      +0.350, +1.975, +2.233    +0.306, +1.975, +2.232
setup, shift slow, typical, fast (ns)     +0.725, +3.665, +5.353    +0.725, +3.665, +5.353
hold, func slow, typical, fast (ns)       +0.192, +0.130, +0.083    +0.192, +0.130, +0.083
hold, shift slow, typical, fast (ns)      +0.192, +0.130, +0.083    +0.192, +0.130, +0.083
TNS, every mode and corner                0                         0
clock latency, skew at slow (ns)          2.195, 0.880              2.195, 0.880
clock slew at typical (ps)                71.5                      71.5
port register skew, func slow (ns)        0.488                     0.488 (limit 0.5)
IR drop VDD, VSS (%)                      0.122, 0.086              0.122, 0.086
power at typical, workload (mW)           82.81                     82.82
cell area (um2), placed cells             948,332, 61,926           948,514, 61,951
synthesized cells                         47,255                    47,247 (patched RTL)
router violations, DRC markers            0, 0                      0, 0 (862 rules)
LVS instances, nets, ports                208,574, 62,271, 95       208,598, 62,294, 95
equivalence with files.synth              5,931 registers           5,931 registers
coverage lines, branches (%)              99.63, 99.42              99.63, 99.42
mutants, all and control (%)              90, 80                    90, 80
========================================  ========================  ==================================

The worst setup path at slow is r15's, from ``u_input.beat_valid_reg`` to
``A_MEN`` of ``u_line_store.u_line_1``, and lost 44 ps (+0.350 to +0.306
ns). ``beat_valid`` is a leaf of the new cone: its net gained a load and was
routed again as a whole. Every other corner and mode moved by 1 ps or less.

Sign-off counts 72 rerouted nets. The patch touches 44, so at least 28
are neighbours that the router moved, within the allowance of 76 that
eco/eco.rst derives (Goals). The stuck-bit runs (``make bist-fault`` with the patched
bench) pass 27 of 27 on the ECO's synthesized and final netlists, and
``make eco-views eco-views-check`` wrote the ECO's views from this database
and read them back (``VIEWS CHECK PASS``).

Not covered
-----------

* This is not one ``make signoff`` of one commit from an empty build: the
  base came from r15's build of 4c9fda3.
* The release bars (``signoff run signoff/cre_eco.toml --release``) were not
  run.
