r20: the one-beat start-of-frame fix built from an empty build, stopped at the ECO rounds
=========================================================================================

r20 is the first build of the RTL that holds both release 1.1's BIST entry
change and the fix for a start-of-frame line of one beat (commit 51bbe16).
A fresh clone got an empty build folder under /var/cache and ran::

    make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

The run was stopped by hand in the second ECO round, 1 hour 29 minutes in,
because setup into ``u_stats.cell_sum[28]`` could not be closed by the ECO
rounds and the sign-off would have failed on it. No sign-off ran.

The fix
-------

On a start-of-frame line whose ``tuser`` and ``tlast`` fall on one beat,
``sof_accept`` and ``line_error`` were high in the same cycle, and the set
term of ``frame_active`` had priority, so the line error that should end the
frame was lost. The pixel lines after it were taken as rows of that frame,
its output left, and the next frame read its statistics. ``frame_active`` is
now set only for ``sof_accept`` without ``line_error``.

The new bench case ``one_beat_sof`` sends such a line in blanking, 8 cycles
after line 99 of a frame and during a flush, each followed by 255 pixel
lines and a frame checked on neutral statistics. On the RTL before the fix,
sign-off's coverage check stopped on it::

    error run: run test=one_beat_sof of cre_tb does not pass: BENCH FAIL 30 failures, run stopped,
    after: FAIL edge 331: output frame 0 row 0 beat 0 left 329 cycles after its centre read, 21 expected

With the fix, lock, design, bench, coverage and mutants passed (27 of 30
and 16 of 20 mutants, the same seven survivors as before), and every other
case file was generated again without a change.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
detailed placement         +0.278    0         -0.090     57,935 cells, 50.48% utilization
clock tree                 +0.027    0         +0.029     70 pads balance the subtrees to 2.386 ns
global route               -0.757    -26.32    -0.113     0 overflow (0 congested edges)
detailed route, extracted  -0.387    -0.67     -0.115     0 violations after two antenna rounds
ECO round 1                -0.142                         repair's estimate; 245 new cells, 6 changed,
                                                          511 nets rerouted, 0 router violations
ECO round 1, extracted     -0.274                         3 endpoints
ECO round 2                -0.143                         repair's estimate; stopped here
=========================  ========  ========  =========  ==========================================

r15, the build of release 1.0.2, read -0.727 ns and -23.40 ns at global
route and +0.137 ns on its final extraction.

Diagnosis
---------

Both ECO rounds ended with ``RSZ-0062 Unable to repair all setup
violations`` on the same endpoint. The path on the extraction after the first
round (slow corner, 5% OCV)::

    Startpoint: u_stats.quad_row[5]_reg
    Endpoint: u_stats.cell_sum[28]_reg
      2.342 ^ clkbuf_leaf_19_u_stats.pipe_clk/X     launch clock, under u_stats.u_pipe_gate
      ...   nor2, three fanout buffers, nor2, then 42 cells of nand2, nand3_1 and o21ai
      9.961 ^ u_stats.cell_sum[28]_reg/D
     10.211 ^ clkbuf_leaf_8_u_stats.u_update_gate.gated_clk/X   capture clock
     -0.250   clock uncertainty
     -0.333   library setup time
     -0.274   slack (VIOLATED)

The data path is the first-row select of the cell grid, decoded from
``quad_row`` and buffered to 29 loads, then the 29-bit ripple add of
``cell_row_sum`` and the read word. The ``nand3_1`` cells of the carry chain
switch at 0.25 to 0.39 ns of slew, and the kit has no larger ``nand3``, so
sizing found nothing. The capture clock arrived 0.46 ns ahead of the launch,
of which about 0.2 ns is the OCV on two 2 ns clock paths. After the tree
(placement estimate) the two groups' means were within 0.03 ns. In a check
session on the same extraction, every path from the 261 registers under
``u_stats.u_update_gate`` to another group or an SRAM had 0.88 ns or more,
and the worst hold from them was +0.05 ns. ``repair_timing`` with buffering
allowed, tried in that session, crashed in ``BufferMove`` (signal 11 in
``grt::GlobalRouter::getPinGridPositions``), which is why the flow's ECO
repairs without buffering.

Fix
---

The subtree balance of flow/cts.tcl now pads the update group 0.40 ns past
the balanced target, as it has padded the window sum registers by 0.35 ns
since r5, so the slack moves from the paths that leave the group to the
paths that reach it (46af09a). The placement before the tree does not
change. r21 builds that commit from an empty build.

Not covered
-----------

* No sign-off, own check or view ran on r20's layout.
