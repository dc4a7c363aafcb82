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

Why the first round started at -0.314 ns
----------------------------------------

Replayed on r12's routed database in a session of its own, the round's
slew, capacitance and fanout repair inserted ``fanout23014``, a
``sg13g2_buf_1`` that took 8 of the 11 loads of net19353 (the
``sg13g2_buf_4`` ``fanout19386`` in u_gain) and drove 134 fF in 0.73 ns on
the critical path to ``u_gain.g_lane[1].product_low[21]_reg``. Three of
the net's 11 loads are antenna diodes: repair_design counts them against
the fanout limit of 8, and sign-off does not. r9's failing path ran through
a buffer of the same kind, six of whose ten loads were diodes
(runs/r9_clean_run.rst). On r12's database 12 nets pass the limit only
through their diodes.

Without new buffering, sizing left ``product_high[21]`` at -0.050 ns:
its driver, a ``sg13g2_xnor2_1``, has no larger size in the library, and it
drives 116 fF over 500 um.

Fix
---

Three changes to the ECO (25aa04a and d45c939):

- setup repair runs with ``-skip_buffering``: sizing, pin swaps, buffer
  removal and cloning, without the buffering move that built the chain and
  stopped on GRT-0703;
- a net that passes the fanout limit only through antenna diodes is marked
  do-not-touch for the slew, capacitance and fanout repair, and released
  after it;
- after sizing, each endpoint still under the setup margin is traced back
  to its launch, and every data-path output on it with a slew over 0.6 ns
  at slow gets one ``sg13g2_buf_4`` beside its cell that takes over all its
  loads (at most one a net, 20 a round); sizing then runs again.

Replayed on r12's routed database up to the end of the first round's
repair, this kept 12 nets out of repair_design, buffered one weak driver
(the ``sg13g2_xnor2_1`` above, slew 1.49 ns), and ended at +0.142 ns on the
round's estimate, against +0.059 ns with the chain. A first start of r13
on 25aa04a, with the first change only, was stopped in its clock tree stage
when the second cause was found. r13 is ``make signoff`` from an empty
build of d45c939; the whole ECO, final stage and sign-off's parasitics,
slack and electrical checks run beside it on r12's routed database
(exp13).

exp13: the changed ECO on r12's routed database
-----------------------------------------------

``make gds THREADS=3 ROUTE_THREADS=3`` in a clone of d45c939 whose build
held r12's databases up to the routed block (stage stamps unchanged, so
only the ECO stages and after ran), then ``signoff run signoff/cre.toml
--only parasitics,slack,electrical -j 3``:

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
ECO round 1                                               12 nets kept out of repair_design, 1 weak
                                                          driver buffered, 126 hold buffers;
                                                          189 new cells, 407 nets rerouted,
                                                          0 router violations
ECO round 1, extracted     +0.147    0         +0.042     0 slew, 0 capacitance pins
ECO round 2                                               1 hold buffer, 2 nets rerouted
sign-off (three checks)    +0.452    0         +0.083     electrical, parasitics and slack pass
=========================  ========  ========  =========  ==========================================

Sign-off's worst setup path at slow runs from ``u_recon.push_first_reg`` to
``u_recon.cell_entry[1][23]_reg``; its worst hold path at fast from
``u_input.stage_weight_fine[5]_reg`` to ``u_log2_fine_1.log_out[9]_reg/SCD``.
The other sign-off checks were not run on exp13.
