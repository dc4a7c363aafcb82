r4: first pass to GDS
=====================

``make gds`` on commit a26d7b2, from synthesis to a streamed GDS, with 180 um
channels and the field sides blocked (r3), then ``signoff run`` by groups,
each into its own folder under build/signoff/. This is the first routed
database. It is not clean, and no repair was made after routing.

Stages
------

=====================  ========  ==========  ==========  =====================================
stage                  WNS (ns)  TNS (ns)    hold (ns)   other
=====================  ========  ==========  ==========  =====================================
placement              +0.108    0           -0.078      57,872 cells, 50.4%
clock tree             +0.043    0           +0.030      shift: +1.734 setup, +0.040 hold
global route           -1.971    -88.90      -0.982      425 congested edges
detailed route                                           0 violations, then 9 Metal5 shorts over
                                                         the field after two antenna rounds
                                                         (395 diodes); sign-off's checker: 0
final, extracted       -2.062    -32.20      -0.094      flow's own extraction, both corners
sign-off, extracted    -2.950                -0.032      slow setup, fast hold
=====================  ========  ==========  ==========  =====================================

Global-route and extracted figures are with propagated clocks. The clock-tree
and placement figures use the flow's estimates.

Sign-off
--------

These checks passed: placement, macros, grid, routing, antenna, parasitics,
corners, clocks, constrained, sdc, exceptions, size, structure, equiv,
crossings, power, ir, drc (3 of 3 items, the kit's main and extra rules,
2,481 s; density not checked), lvs (10 of 10 items, 1,053 s), both with the
SRAMs as the kit's black boxes, and gatesim (24 of 24 items, 522 s). The sign-off's own lines for the failures::

    FAIL  slack        36 of 39 items passed
      fail setup/func/slow_1p08V_125C: -2.9504 ns (at least 0),
        u_line_store.u_line_0.read_data[62]_reg/Q to u_line_store.u_line_0.bist_fail_reg/D;
        79 of 12692 endpoints miss, by 72.88 ns in all
      fail hold/func/fast_1p32V_m40C: -0.031821 ns (at least 0),
        s_axis_tdata[15] to u_input.in_data[15]_reg/D; 18 of 12691 endpoints miss
    FAIL  electrical   7 of 19 items passed
      fail slew/func/slow_1p08V_125C: 248 pins over; worst wire18971/A 5.183 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 116 pins over; worst place11790/X 771.9 fF (at most 300)
    FAIL  rtl          4 of 6 items passed
      fail registers: 4 of 5741 registers' next states differ from the RTL:
        u_stats.command_kind[0], u_stats.command_kind[1],
        u_exp2.g_lane[0].mantissa_value[15], u_exp2.g_lane[1].mantissa_value[15]
      fail macros: 126 of 2272 macro inputs differ from the RTL

=====================================  ==================
figure (sign-off)                      value
=====================================  ==================
placed cells                           61,225
cell area                              894,193 um2
utilization (cells and macros)         51.9%
clock latency, skew                    2.53 ns, 0.55 ns
port register skew                     0.28 ns
clock slew at typical                  94 ps
wire length, vias                      3.56 m, 393,580
power (workload, typical)              73.7 mW
static IR drop                         0.07%
setup, shift mode, slow                +1.84 ns
=====================================  ==================

Diagnosis
---------

* The worst setup paths are BIST paths that the floorplan makes long. Each
  SRAM wrapper compares its 64 captured bits with the expected value in one
  cycle into ``bist_fail``, and the compare logic was placed away from the
  channel. The March data bit ``u_mbist.bist_data`` is one register that
  drives 512 ``A_BIST_DIN`` pins across the whole field through a chain of
  small buffers, which also gives most of the slew and capacitance misses.
  Both want an RTL change: a registered partial compare in the wrapper, and
  the data bit registered again beside each pair.
* Next are the window's column sums from the rotation registers (-0.88 ns in
  the flow's extraction), the configuration check sum of ``cre_input``
  (-0.68 ns) and live words to ``A_DIN`` across the field (-0.52 ns).
* The hold misses are the pixel input ports at the fast corner, where the
  clock reaches the input registers 1.25 ns after the port. They need delay
  cells after routing.
* ``rtl`` fails on a state register that synthesis recoded and on a bit that
  it took as constant, because the exp2 table's bit 15 is 1 in every entry
  but the RTL register starts at any value. The recoded register needs the
  RTL's state encoding kept in synthesis. The constant bit is a real
  difference: from a random start the RTL's register can hold 0 for one
  cycle before the first valid load.
* The static IR drop is fed over all 405 TopMetal1 pin shapes, so it shows
  the block's own share only. The chip's drop comes on top.

Not run on this commit: ``coverage`` and ``mutants`` (both pass in CI),
``faults`` and ``record``, and the density rules of ``drc``. No ECO was
made.
