r12: make signoff from an empty build, with extractions scaled to sign-off's RC corners
=====================================================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone of b5c2edc, with an empty build
folder. The flow files of b5c2edc are those of 425605d, which scales every
extraction of the flow to sign-off's RC corners (capacitance times 1.11 at
slow and 0.89 at fast; runs/r10_clean_run.rst). A first start of the same
run was lost when the machine was replaced, before it reached the ECO.
The run stopped in the second ECO round, 78 minutes in, and never reached
sign-off.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
global route               -0.727    -23.18    -0.081     0 overflow (0 congested edges)
detailed route, extracted  -0.115    -0.12     -0.105     0 violations after two antenna rounds;
                                                          3 slew and 6 capacitance pins
ECO round 1                                               255 new cells, 7 resized or moved,
                                                          482 nets rerouted, 0 router violations
ECO round 1, extracted     -1.022    -1.03     +0.043     0 slew, 0 capacitance pins
ECO round 2                                               stopped in repair_timing (GRT-0703)
=========================  ========  ========  =========  ==========================================

Times: synthesis to placement 9 min, clock tree 9 min, global route 2 min,
detailed route 30 min, ECO round 1 25 min.

With the scaled extraction the routed block read one setup miss at slow
before the ECO, ``u_gain.g_lane[1].product_high[21]_reg/D`` at -0.115 ns,
where a ``sg13g2_xnor2_1`` (``_45526_``) drives 116 fF of wire to the
register. The nominal extraction of r10 read no miss at this stage.

Cause
-----

The first round's setup repair started from -0.314 ns after its slew and
capacitance repair (21 buffers in 20 nets), and reached +0.059 ns on its
own estimate with 7 resized cells, 13 pin swaps and 54 new buffers. 36 of
those buffers form one chain of ``sg13g2_buf_1`` (``rebuffer23028`` to
``rebuffer23062``, then ``rebuffer23017``) on a side path from
``_45140_`` to ``_46292_``, the input of
``u_gain.g_lane[1].product_high[8]_reg``. Each buffer adds 0.10 to
0.21 ns; once routed and extracted, the path through the chain read
-1.022 ns. The product_high[21] miss was left as it was (-0.009 ns).

The second round began from that -1.022 ns. Its setup repair stopped in
its first move with ``[ERROR GRT-0703] No segment was found in the routing
that connects to the pin position``: the buffering move reads a net's
topology from the incremental global route, and one net did not reach a
pin. make ended with exit status 2.

``signoff help closing`` describes the first of these: repair_timing can
string dozens of rebuffer cells on a side path and then fail on it.

Fix
---

Since 25aa04a the ECO's setup repair runs with ``-skip_buffering``:
sizing, pin swaps, buffer removal and cloning, without new buffers. The
slew and capacitance repair before it still buffers. The miss that the
first round had to close is a small driver on 116 fF, which sizing
reaches. The next run, r13, is ``make signoff`` from an empty build of
25aa04a; the same ECO was run beside it on r12's routed database
(exp13, below).
