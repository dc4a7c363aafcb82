r5: frozen RTL, fixed outline and the ECO stage
===============================================

The flow on a clean checkout of the frozen RTL, by ``make gds`` at six flow
threads and eight routing threads, and then ``make signoff
SIGNOFF_FLAGS=--record``, the first whole sign-off run. The run was made
twice in the same build. The first, on commit 1a5cb94, failed routing and
LVS on two Metal5 shorts that the ECO's detailed route left. A clean-up stage
was added, and the second, on commit 2b9bf22 (flow as in 7161369), made
that stage (12 routing threads), the final views and the GDS, and reused the
earlier stages, whose sources had not changed. Before the first,
``make gds`` was stopped and started again twice, when the ECO script
changed, and each start redid only the stages whose sources had changed. The
flow up to detailed routing had run before in the working build, with the
same figures at every stage.

Changes against r4
------------------

* RTL freeze. Each SRAM wrapper registers the BIST bus beside its macro and
  compares the captured word in two stages. The exp2 table holds the bits
  under its constant leading one. Synthesis keeps the RTL's state encoding.
* The outline is fixed at 2,575.68 x 1,609.86 um from the frozen netlist.
* Setup is repaired to +0.3 ns at placement and after the tree, and slew and
  capacitance 20% inside their limits.
* Two ECO rounds on the extracted routed block (``flow/eco.tcl``). Each
  round repairs slew and capacitance, upsizes the buffer or inverter that
  still drives a pin over its limit, repairs setup to +0.1 ns and hold to
  +0.05 ns, locks the unchanged cells for legalization, and reroutes only
  the nets of new, resized or moved cells.
* A clean-up stage (``flow/eco_clean.tcl``) reroutes the nets named in the
  router's remaining violations.

Stages
------

=========================  ========  ========  =========  ==========================================
stage                      WNS (ns)  TNS (ns)  hold (ns)  other
=========================  ========  ========  =========  ==========================================
placement                  +0.185    0         -0.153     59,083 cells, 50.69%
clock tree                 +0.130    0         +0.031     shift: +0.956 setup, +0.040 hold
global route               -0.987    -31.17    -0.235     803 congested edges
detailed route, extracted  -0.969    -5.56     -0.188     12 router violations after two antenna
                                                          rounds; 101 slew and 25 capacitance pins
ECO round 1, extracted     -0.094    -0.208    +0.008     315 new cells, 24 upsized, 713 nets
                                                          rerouted; 45 slew and 9 capacitance pins
ECO round 2                                               29 new cells, 6 upsized, 61 nets rerouted;
                                                          2 Metal5 shorts left by the router
clean-up                                                  1 round, 0 router violations
final, extracted           -0.123    -0.294    +0.051     shift: +0.799 setup, +0.051 hold
sign-off, extracted        -0.124    -0.252    +0.062     3 of 13,108 endpoints; hold at fast, both
                                                          modes; shift setup +0.467
=========================  ========  ========  =========  ==========================================

The extracted rows before sign-off are the flow's own extraction
(``rcx_patterns.rules``), both corners from one SPEF.

Sign-off
--------

The second run's verdict was FAIL, only because the faults check stopped on a
configuration error: the cut_scan_chain fault shifted through
build/checks/cre_place.v, which only the CI target writes. The fault now
shifts through the final netlist, and ``signoff run --only faults`` on the
same build then passed 3 of 3. Every other check passed or is on the pending
list. The sign-off's own lines for the misses::

    OPEN  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.12431 ns (at least 0),
        u_rotate.rows[242]_reg/Q to u_window.incoming_sum[3][17]_reg/D;
        3 of 13108 endpoints miss, by 0.2524 ns in all
    OPEN  clocks       8 of 10 items passed
      fail slew/func/typ_1p20V_25C: 183.24 ps (at most 150),
        u_line_store.u_line_0.read_pending_reg/CLK; 5 of 5931 pins over
    OPEN  electrical   1 of 19 items passed
      fail slew/func/slow_1p08V_125C: 14 pins over; worst _49828_/A 3.148 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 11 pins over;
        worst u_line_store.u_line_5.read_data[49]_reg/Q 734.6 fF (at most 600)
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_window.quad_clk/X 16 (at most 8)
      (the same at typical and fast with fewer pins, and in the shift mode)
    ERROR faults       2 of 3 items passed
      error cut_scan_chain: the command fails without the fault: FileNotFoundError:
        [Errno 2] No such file or directory: 'build/checks/cre_place.v'

Passed: lock, design, size, bench, structure, placement, antenna, grid,
parasitics, corners, crossings, macros, equiv, coverage, constrained,
exceptions, sdc, gatesim (24 of 24), routing (0 violations, 0 shorts), power,
mutants, rtl (7 of 7, the register and macro-input match that r4 failed),
ir, lvs (10 of 10, 210,781 instances and 63,151 nets compared), drc (862
rules, 0 violations, 2,791 s) and goals. Not applicable: frozen, rebuilt,
levels, and record, which wrote its 16 figures to runs/signoff.csv.

The first run, on 1a5cb94, had the same results except routing (two Metal5
shorts, net22839 with net10956 and net19711) and LVS (the same short, one
merged net). Its clocks check read FAIL, since the slew miss was not yet on
the pending list, and it was stopped before drc ended.

================================  ====================================
figure (sign-off)                 value
================================  ====================================
die                               2,575.68 x 1,609.86 um, 4,146,484 um2
placed cells, cell area           62,935, 924,497 um2
utilization (cells and macros)    52.4%
wire length, vias                 3.62 m, 404,698
clock latency, skew               2.64 ns, 0.79 ns
port register skew                0.24 ns (func), 0.42 ns (shift)
clock slew at typical             183 ps
power (workload, typical)         75.3 mW, of it 18.7 mW clock
static IR drop                    0.10% VDD, 0.08% VSS
================================  ====================================

Own checks in ``make signoff``: scan shift through all eight chains of the
final netlist, the X check and the floorplan check passed. The clock report
failed on one SRAM at the fast corner::

    FAIL func fast: u_line_store.u_line_1.u_macro/A_CLK arrives 0.001 ns after its first capture register

Its clock buffer hangs on a tree net that arrives 0.35 to 0.5 ns later than
those of the other seven SRAMs at the slow corner.

Diagnosis
---------

* The BIST paths that led r4 are gone: the worst BIST path now starts at a
  wrapper's own bus register. The r4 slew and capacitance misses on the
  BIST broadcast went with them.
* Global routing reads about 1 ns worse than the tree's estimate, all of it
  on nets in the channels and across the macro field, whose routes run up to
  three times their placed length. A repair on global-route parasitics was
  tried and stopped: every buffer that repair_design inserts reroutes the
  whole grid (``GlobalRouter::updateDirtyRoutes`` under
  ``ensureWireParasitic``), and it made no progress in 25 minutes. The repair
  moved to the extracted routed block instead.
* A net that crosses the field can take no buffer over the SRAMs, and
  repair_design neither buffers nor resizes it. ``place11441``, a
  sg13g2_buf_1 at (1055, 992) um driving 0.40 pF to a load at (2085, 992) um,
  is one. The ECO upsizes such drivers; in a trial of the second round alone
  this took the slew misses from 41 to 4 and the capacitance misses from 20
  to 7.
* Congestion at global route rose from 425 to 803 edges, 515 of the overflow
  on Metal5 over the field. The nets named in it are mostly repair buffers
  on the line-store write data (``line_data``) and the read words. The
  detailed router clears it.
* The remaining setup misses are the window's column sums
  (``u_rotate.rows`` to ``u_window.incoming_sum``), an 11-term carry-save
  sum of seven pixels. The rows' clock gate drives 448 registers and arrives
  at them at 2.68 ns, while the sum registers' gate arrives at 2.30 ns, so
  the path loses 0.38 ns to skew. The ECO's setup repair reached +0.1 ns on
  its own estimate and lost it on rerouting; a trial with a +0.3 ns target
  ended at -0.105 ns. The fix is to balance the two gated trees, or to delay
  the sum registers' clock, after checking the paths that leave them.
* The clock slew miss is one upper net of the register tree
  (``clknet_4_4_0_clk_regs``, a sg13g2_buf_8 driving five pins over 757 um)
  that holds ``u_line_0.read_pending_reg`` directly. The tree is built to the
  Liberty limit only; the 150 ps rule at typical needs a limit given to the
  tree builder or a repair of that net after the tree.
* The fanout miss is the root buffer of the ``u_window.quad_clk`` tree, with
  16 sinks for 8.

Not run: the density rules of ``drc``.
