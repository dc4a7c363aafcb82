ECO: BIST entry at a start of frame
===================================

Release 1.1 changes the next state of ``u_frame_ctrl.engine_idle``, the
idle flag that the BIST controller waits for. A BIST request sampled one
cycle after the first beat of a frame started BIST beside the frame,
because the flag is registered and still read the blanking before that
beat. The flag now also needs no accepted start of frame in the same
cycle::

    engine_idle <= ~frame_active & ~sof_accept & ~flush_busy & (drain_count == 5'd0) & stats_idle;

The frozen RTL, flow and constraints stay as they are, so that ``make gds``
rebuilds the base release's database (1.0.2). The RTL change is the patch
eco/bist_entry.patch, which eco/source.mk applies to a copy of the tree in
build/eco/src. The ECO is a script on the frozen database
build/cre/6_final.odb, with its own sign-off configuration
(signoff/cre_eco.toml) under the same limits.

Stages
------

Every stage keeps its database in build/eco and is redone only when the
content of its sources changes, with the same stamps as the flow. No ECO
target rebuilds the frozen database: a missing base stops the ECO with a
note to run ``make gds``.

================  ==========================  ===============================================
target            script                      output
================  ==========================  ===============================================
``eco-synth``     flow/synth.tcl, unchanged   build/eco/synth/1_synth.v from build/eco/src
``eco-patch``     eco/cones.tcl,              build/eco/1_patch.odb
                  eco/patch.tcl
``eco-route``     eco/route.tcl               build/eco/2_route.odb
``eco-final``     eco/final.tcl, flow/gds.py  build/eco/6_final.odb, .def, .v and .gds, and
                                              the timing of both modes at slow and fast
``eco-views``     eco/views.tcl and the       build/eco/views
                  frozen view scripts
``eco-checks``    the own checks              scan shift, X check, clock report, floorplan
``eco-signoff``   signoff/cre_eco.toml        the own checks and the whole sign-off run
================  ==========================  ===============================================

The changed registers are listed one a line in eco/changed_registers.txt,
which comes from the equivalence run between the frozen and the patched
RTL. ``ECO_REGISTERS`` names another list, and ``ECO_DESIGN`` another
design description for the X check.

The patch
---------

For each changed register, found by its name in the synthesized netlist
of the patched RTL and in the base, the patch copies the fan-in cone of its
data pin ``D`` into the base. The register is a scan flop there, whose
``SCD`` input stays on its chain. The search stops at register outputs,
ports, macro pins and tie cells, and each of these leaves is found in the
base by its register, port or macro name. A constant gets a tie cell of
its own. Gate and net names of either netlist are never used. The patch
stops if a net of the base would carry more than Liberty's fanout limit of
8 loads with the new cells, antenna diodes aside.

No cell of the base is removed or moved. The old data net stays on its
driver and feeds a new gate whose other input is the copied cone, and the
new gate drives ``D``. An AND2 is right when the new next state implies the
old one, and an OR2 when the old implies the new. The patch takes the old
cone from the base by the same search, writes both cones with shared
leaves into one module (eco/cone.tcl) and has Yosys prove each implication
over all leaf values with the kit's Liberty functions
(eco/implication.tcl). It stops when neither holds, or when both do, since
the register would then not change.

For the BIST entry fix the new cone of ``u_frame_ctrl.engine_idle_reg`` has
22 gates over 20 leaves, the old one 18 gates, and the new next state
implies the old one, so the join is a ``sg13g2_and2_1``. No constant is
needed.

New cells and nets are named ``bist_entry_R_gate_N``, ``bist_entry_R_net_N``,
``bist_entry_R_join`` and ``bist_entry_R_next``, where R is the register's
place in the sorted list and N the gate's number in a depth-first search of
its cone, inputs in pin order. A rebuild gives the same names. The prefix is
not ``eco_``, because the flow's own ECO names its buffers ``eco_drive_*``.

Placement
---------

A gate that reads a leaf starts at the load of that leaf's net nearest the
register, so that the net of the base gains only a short stub and the new
gate drives the distance. A first trial placed every gate halfway between
its leaves and the register. The wire that this added to
``u_input.beat_valid`` cost that register's path to
``u_line_store.u_line_1`` 88 ps at sign-off (0.226 ns for 0.313 ns). Gates
of inner nets alone start at the mean of their drivers, and the join at its
register.

Every filler is taken out, every cell of the base is locked, the flow's
``fence_channel_cells`` runs, and detailed placement moves only the new
cells. The fillers then return, except those under a new cell, and the
sites left over get fill cells named ``bist_entry_fill_N``. Sign-off's
``[frozen]`` check does not count fillers: its figures and its placement
item take only cells with a signal pin (a trial that removed one
``sg13g2_fill_8`` and added two ``sg13g2_fill_4`` read 0 changes and 0 on
every figure). No ``except`` is needed.

Routing
-------

The patch session follows its edits with the global router's incremental
mode, so every net whose pins changed gets a new global route, and the
patch stops if a net of a new cell has none. A later session's incremental
mode does not see those edits and routes nothing, which left the 23 new
nets open in the first trial. The routing stage destroys any wire left on
the nets of the new cells and runs the detailed router, which keeps every
other wire. Antenna repair follows the flow's: up to three rounds of
``repair_antennas`` and ``detailed_route``, with the fillers taken out and
every other cell locked while the diodes are placed. A clean-up reroutes
the nets named in any router violation, as the flow's does.

No timing repair runs. The paths through the new cells have 2.8 ns of
setup slack and 0.2 ns of hold slack on the placement estimate.

RC factors
----------

eco/common.tcl scales the extracted capacitance by 1.12 at slow and 0.88 at
fast, sign-off's RC corners. The final extraction, the timing reports and
the hand-off views of the ECO use these factors. flow/common.tcl keeps 1.11
and 0.89 for the frozen flow, whose stamps include it.

Goals
-----

Sign-off's ``[frozen]`` figures count cells with a signal pin, so antenna
diodes and fill cells are not counted, and a net as rerouted when any of
its wire shapes differ from the start.

* ``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0: the patch
  removes, moves and resizes no cell of the base.
* ``cells_added`` is the copied gates, the join gates and the tie cells:
  22 + 1 + 0 = 23.
* ``nets_rerouted`` is the nets that the patch touches, and the router's
  ripple. The touched nets are the cone's own nets (22), each join's output
  (1), each old data net (1) and each leaf net (20), 44 in all. Antenna
  diodes stand on nets already counted, and fill cells carry no wire.

The detailed router also reroutes neighbours of the touched nets where it
repairs a violation. In the trial below it rerouted 37 more nets, three of
them clock nets (``clknet_leaf_123_clk_regs``,
``clknet_leaf_17_u_stats.pipe_clk`` and
``clknet_4_13__leaf_u_window.sum_clk``), over two passes: the first route
and one antenna round. The routing stage allows up to three antenna rounds,
so four passes. At 19 nets a pass the allowance is 76 nets, and the bound
is 44 + 76 = 120. A patch with other cones needs the count again.

Trial on release 1.0.1
----------------------

The stages ran from an empty build/eco on a copy of release 1.0.1's build
(r13), with the draft of the RTL patch applied to the tree and the one
register ``u_frame_ctrl.engine_idle`` listed, at 4 threads: synthesis
68 s, cones and patch 61 s, routing 1,960 s (two passes of the detailed
router, one antenna round with 6 diodes on 3 nets, 0 violations), final
views and GDS 196 s. ``make gds`` had nothing to do before and after.

Sign-off ran ``--only frozen,equiv,timing,electrical,routing,placement,
antenna,structure`` on that build, and every check passed:

==========================  ==========  ===========  ============
figure                      release     ECO          goal
==========================  ==========  ===========  ============
cells_added                             23           at most 23
cells_removed                           0            0
cells_moved                             0            0
cells_resized                           0            0
nets_rerouted                           81           at most 120
router_violations           0           0
setup, func, slow (ns)      +0.313      +0.204
setup, func, fast (ns)      +2.225      +2.225
setup, shift, slow (ns)     +0.762      +0.762
setup, shift, fast (ns)     +5.352      +5.352
hold, func, slow (ns)       +0.208      +0.207
hold, func, fast (ns)       +0.081      +0.081
hold, shift, slow (ns)      +0.208      +0.207
hold, shift, fast (ns)      +0.081      +0.081
==========================  ==========  ===========  ============

TNS is 0 in both modes at both corners. The worst setup path is the
release's, from ``u_input.beat_valid_reg`` to ``u_line_store.u_line_1``'s
``A_MEN``. ``beat_valid`` is a leaf of the new cone, and its 1,150 um net
was routed again as a whole and took four antenna diodes, so the
register's output carries 344 fF for 313 fF and the path lost 110 ps. The
paths through the new cells have +3.23 ns of setup slack at slow and
+0.31 ns of hold slack at fast on the ECO's own extraction. The own checks
passed on the final views: scan shift through all 8 chains, the X check on
the patched RTL, the clock report with the SRAM leads, and the floorplan
and fence check. ``make eco-views-check`` passed.

The whole configuration was then run on the same build. Its first run was
stopped from outside after 39 minutes, while the DRC deck ran, to free the
machine for r16; a second run took the checks that had not finished.
Together:

* Passed: design, size, structure, crossings, equiv, frozen, placement,
  macros, grid, routing, antenna, power, ir (0.123% on VDD, 0.105% on VSS),
  drc (862 rules, 0 markers), lvs, every timing check, and the four faults.
* Failed: bench, coverage and gatesim, each on the run ``test=bist`` alone,
  whose expected frames follow the frozen RTL. The trial had the RTL change
  only, not the patched bench.
* rtl failed in the second run, with 583 registers unmatched behind four
  registers of the RTL that synthesis merged (``rotate_select[0]``,
  ``[3]``, ``[6]`` and ``u_window.slice_early``), while the machine also
  ran another sign-off. Run alone on the same files it passed in 216 s.
  The cause of the failure under load was not found.
* Not run: mutants and record.

On release 1.0.2
----------------

The same stages on r15's database (release 1.0.2) found the same cones
(22 gates over 20 leaves, 18 old gates, joined by AND) and gave SIGNOFF PASS
for the whole configuration: 23 cells added, 0 removed, moved or resized,
72 nets rerouted (runs/r16_eco_bist_entry.rst).

In the release run
------------------

r17, one ``make signoff`` from an empty build of 3913100, built the base
and this ECO and signed off both. The ECO's four stage databases equal
r16's section by section (runs/eco_stage_digests.txt), its sign-off gave
the same figures, and the release bars (``signoff run
signoff/cre_eco.toml --release``) passed on the same database
(runs/r17_release_1_1.rst). The rtl check passed in every run of the
configuration after the trial above.

How to run
----------

::

    make gds                                # the frozen database, or a copy of the release build
    make eco-source eco-synth eco-patch eco-route eco-final
    make eco-views eco-views-check
    make eco-signoff SIGNOFF_CORES=8

``make eco-signoff`` runs the own checks and the whole sign-off run, and
keeps each verdict, like ``make signoff``.
