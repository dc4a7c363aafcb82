r9: make signoff from an empty build of release 1.0
=====================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone of 06663f5 (tag ``v1.0``), with
an empty build folder: the flow from synthesis to GDS, the own checks and
the whole sign-off run, in one piece. It took 1 h 43 min: 51 min for the
flow, 3 min for the own checks and 48 min for sign-off, of which drc took
2,882 s. The verdict was **SIGNOFF FAIL**, on setup and one capacitance pin.
r8's pass therefore did not repeat, and the cause is in the ECO.

Stages
------

The flow's own figures, as its reports give them (extracted rows use the
flow's extraction, ``rcx_patterns.rules``):

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
global route               -0.727    -22.63    -0.068     0 overflow (0 congested edges)
detailed route, extracted  +0.201    0         -0.095     0 violations after three antenna rounds;
                                                          6 capacitance pins
ECO round 1                                               190 new cells, 2 resized, 381 nets
                                                          rerouted, 0 router violations
ECO round 1, extracted     -0.044    -0.044    +0.041     0 slew, 0 capacitance pins
ECO round 2                                               11 new cells, 1 resized, 22 nets
                                                          rerouted, 0 router violations
final, extracted           -0.434    -0.434    +0.051     1 fanout pin; shift +0.925 setup
=========================  ========  ========  =========  ==========================================

Sign-off
--------

The own checks passed::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    PASS clock arrivals in build/cre/6_final.odb, mode func
    PASS clock arrivals in build/cre/6_final.odb, mode shift
    FLOORPLAN CHECK PASS

The whole sign-off run failed on two checks::

    FAIL  electrical   17 of 19 items passed, 94 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout23183/X 318.5 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout23183/X 318.5 fF (at most 300)
    FAIL  slack        38 of 39 items passed, 97 s
            fail setup/func/slow_1p08V_125C: -0.93886 ns (at least 0), u_input.in_data[29]_reg/Q to u_frame_ctrl.status_error_reg/D; 13 of 13109 endpoints miss, by 3.321 ns in all
    PASS  drc          3 of 3 items passed, 2882 s
    PASS  lvs          10 of 10 items passed, 830 s
    SIGNOFF FAIL cre (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, record

Every other check passed, drc, lvs, ir, routing, antenna and clocks among
them. The clock report gave a mean insertion delay of 2.128 ns at slow
(skew 0.840 ns) and 0.961 ns at fast, port register skew 0.360 ns at slow,
and SRAM leads of 0.758 to 0.876 ns at slow and 0.321 to 0.375 ns at fast.

Cause
-----

The failing path runs from ``u_input.in_data[29]_reg`` through four
buffers to the frame error compare. Three of the buffers are
``sg13g2_buf_1`` cells that the second ECO round inserted, and one of them,
``fanout23183``, drives a 900 um net from x = 410 um to a load at
x = 1,278 um (318.5 fF, 1.32 ns). The round repaired four fanout and two
capacitance misses, and its ``repair_design`` and ``repair_timing`` judged
the new nets with no wire at all (EST-0027: the session held the SPEF of
the old nets and no estimate for new ones). The round read the path at
+0.183 ns; routed and extracted, it was -0.434 ns, and -0.939 ns at
sign-off. No later round looks at the nets that the last round makes, so
the miss reached the GDS. r8 met the same risk with five new cells in its
last round, none of them on a long net.

Six of the ten loads on ``fanout23183``'s net are antenna diodes. The
flow's fanout count includes them, so its final report lists the pin with a
fanout of 10 against 8; sign-off's fanout check did not report it. Whether
the second round's four fanout misses also came from diodes was not
checked.

Fix
---

The ECO now gives every net a placement estimate and then reads the SPEF
over it, so that old nets keep their extraction and every net that the
repair makes or changes is estimated from its placement (0a0c31b). Redone
on r9's first-round database with that change, the second round read the
path at -0.275 ns, resized three cells, and its extracted result was
+0.183 ns setup, +0.051 ns hold at fast, and no slew or capacitance pin over
its limit. The next run, r10, is ``make signoff`` from an empty build of
that commit.

Repeatability
-------------

The build of r10, started from the same sources up to the ECO at the same
thread counts, already differed from r9 after global placement: the
databases' checksums differ from ``3_place_global.odb`` on, and detailed
placement moved cells 134,002.9 um in r10 against 134,028.5 um in r9.
Synthesis, floorplan, scan and the power grid gave identical databases. So
the flow does not repeat bit for bit even at fixed thread counts, and a
clean run has to pass by its margins, not by reproducing an earlier
database.
