r10: make signoff from an empty build, with the ECO's estimate for new nets
===========================================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone of 0a0c31b, with an empty build
folder. 0a0c31b is r9's commit with one change: the ECO estimates new and
changed nets from their placement (runs/r9_clean_run.rst). The flow took
54 min. The verdict was **SIGNOFF FAIL**, on setup at slow alone.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
global route               -0.727    -22.92    -0.067     0 overflow (0 congested edges)
detailed route, extracted  +0.195    0         -0.083     0 violations after three antenna rounds;
                                                          2 capacitance pins
ECO round 1                                               172 new cells, 338 nets rerouted,
                                                          0 router violations
ECO round 1, extracted     +0.190    0         +0.044     0 slew, 0 capacitance pins
ECO round 2                                               2 new cells, 4 nets rerouted,
                                                          0 router violations
final, extracted           +0.190    0         +0.050     shift +0.914 setup
=========================  ========  ========  =========  ==========================================

The ECO's first round found 11 fanout and 4 capacitance misses and 156 hold
endpoints; with the estimate, its setup repair saw 4 endpoints and resized
one cell. Unlike r9, the last round changed almost nothing (two cells).

Sign-off
--------

The own checks passed: scan shift (8 chains of 741 to 743 flops), X check
(1,798 cycles, 0 error events), clock arrivals in both modes, floorplan and
fences. The clock report gave a mean insertion delay of 2.146 ns at slow
(skew 0.856 ns) and 0.969 ns at fast (0.357 ns), port register skew
0.352 ns at slow and 0.139 ns at fast, and SRAM leads of 0.756 to 0.878 ns
at slow and 0.321 to 0.377 ns at fast.

The whole sign-off run failed on one item::

    PASS  electrical   19 of 19 items passed, 103 s
    FAIL  slack        38 of 39 items passed, 106 s
            fail setup/func/slow_1p08V_125C: -0.12122 ns (at least 0), u_input.in_data[30]_reg/Q to u_input.config_sum[11]_reg/D; 10 of 13109 endpoints miss, by 0.5979 ns in all
    PASS  lvs          10 of 10 items passed, 741 s
    PASS  drc          3 of 3 items passed, 2820 s
    SIGNOFF FAIL cre (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

Hold at fast was +0.071 ns. The make process of this run was stopped by
hand during drc, when r11 (below) was stopped; the sign-off process ran on
and printed the verdict above, but the run left no exit status.

Cause
-----

The failing paths start at the input registers and end in the
configuration checksum, ``u_input.config_sum``. Two ``sg13g2_buf_1`` from
the first ECO round stand on them, ``fanout22996`` (105.9 fF, slew
0.671 ns) and ``fanout23172`` (205.5 fF, slew 1.299 ns), both on long nets.
The flow's final extraction read the worst path at +0.23 ns; sign-off read
it at -0.121 ns. Stage by stage, sign-off's delays are about 7% longer on
this path (``fanout23172``: 1.166 ns against 1.08 ns; the launch register:
0.686 against 0.66 ns), and its clock arrivals differ by up to 0.08 ns.
r8's worst path, the column sums, has no such nets, and there the two
readings differed by 18 ps. The ECO repaired setup only to 0.1 ns of
slack, so neither round touched the path.

Fix
---

The first answer was a larger ECO setup margin, 0.35 ns (440ffcc). r11,
``make signoff`` from an empty build of that commit, was started, and the
same margin was tried beside it on r10's first-round input: the first round
then inserted 88 buffers in its setup repair, and once routed one of their
paths read -0.316 ns, which the second round made worse in its own
estimate (-0.557 ns). Both runs were stopped, r11 in detailed routing.

The cause of the gap is the RC corner. ``signoff help timing`` says that
sign-off times the slow corner with the maximum RC and the fast corner with
the minimum, each about 11% from nominal, and the flow extracted nominal
only. Extracted again with the capacitance scaled by 1.11, r10's final
database gave each net on the failing path within 2% of sign-off's load,
and the path read -0.23 ns, against sign-off's -0.12 ns; with the nominal
extraction every load read 9 to 11% low. Scaling the resistance too read
-0.25 ns, and restoring the LEF's via resistances, which the platform's
setRC.tcl sets to a tenth, changed nothing. The kit's OpenRCX rules for the
maximum corner (``ihp-sg13g2.max.magic.rules``, commented out in its
LibreLane configuration) read the path at -7.97 ns and are not used. Since 425605d every extraction
of the flow writes a SPEF for each corner with the capacitance scaled by
1.11 at slow and 0.89 at fast, and the ECO margin is 0.1 ns again. The next
run, r12, is ``make signoff`` from an empty build of that commit.

Repeatability
-------------

r10's databases differ from r9's from global placement on, although the
sources of every stage before the ECO are the same and the thread counts
are the same (runs/r9_clean_run.rst).
