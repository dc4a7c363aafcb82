r19: a plain make signoff of 50702d6, both halves side by side
===============================================================

r19 repeats r18, which the machine's replacement cut off. A fresh clone of
commit 50702d6 got an empty build folder under /var/cache, and ran the
README's command without ``--record``::

    make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8

Commit 50702d6 has release 1.1's flow, ECO and sign-off inputs (those of
3913100); the commits between change documents, records, the stage digest
tool, the CI tool check and the ``make signoff`` recipe, which now runs the
base's and the ECO's halves side by side. The run was made on a new machine
of the same kind, which took about half the time of r17's for every part.

Both halves gave **SIGNOFF PASS**, each with the record check passing
against runs/signoff.csv (18 of 18 figures), and every own check passed on
both sets of final views. So a plain ``make signoff`` of the commit rebuilds
release 1.1 and reproduces the record that r17 wrote.

Timeline
--------

============================  ================  ==============================================================
part                          start to end      notes
============================  ================  ==============================================================
flow, empty build to GDS      15:17 to 16:05    48 minutes
base: own checks              16:05 to 16:07
base: sign-off                16:07 to 16:48    41 minutes, 39 of them in DRC with the kit's extra rules
ECO stages                    16:05 to 16:16    synthesis of the patched tree, cone, patch, routing, final, GDS
ECO: own checks               16:16 to 16:19    beside the base's sign-off
ECO: sign-off                 16:19 to 17:00    41 minutes, beside the base's sign-off
whole ``make signoff``        15:17 to 17:00    1 hour 43 minutes, exit 0
base release bars             16:53 to 17:10    ``signoff run signoff/cre.toml --release -j 6``
ECO release bars              17:16 to 17:34    ``signoff run signoff/cre_eco.toml --release -j 6``
views and read-back, both     17:16 to 17:19    ``make views views-check`` and ``make eco-views eco-views-check``, THREADS=4 each
============================  ================  ==============================================================

Results
-------

* Base: **SIGNOFF PASS** ``cre``, 31 passed; frozen, rebuilt and levels not
  applicable. Record 18 of 18.
* ECO: **SIGNOFF PASS** ``cre_eco``, 32 passed; rebuilt and levels not
  applicable. Record 18 of 18; frozen: 0 changes to ports, pins, pin order,
  outline, placement and clock tree; goals: cells added 23 (at most 23),
  removed, moved and resized 0, nets rerouted 72 (at most 120).
* Release bars on the base: **SIGNOFF PASS** ``cre``, 31 passed, record 18
  of 18; the kit's extra DRC rules were left out, as sign-off does at a
  release of over 10,000 cells (the whole run above ran them, with 0
  markers).
* Release bars on the ECO: **SIGNOFF PASS** ``cre_eco``, 32 passed, record
  18 of 18, frozen 6 of 6, goals 11 of 11; the kit's extra DRC rules left
  out as above.
* Both release bars' reports equal the whole runs' reports in every figure
  but the RTL simulation's run time.
* ``make views views-check`` (the base's views from build/cre) and ``make
  eco-views eco-views-check`` (release 1.1's from build/eco): ``VIEWS CHECK
  PASS`` for both. The ECO's port groups read back with the figures that
  doc/integration.rst gives from r17.
* ``make stage-digests DIGESTS_REFERENCE=runs/stage_digests.txt``:
  ``STAGE DIGESTS PASS``, all 14 stages equal, from the synthesized netlist
  to the final database. ``make eco-stage-digests
  ECO_DIGESTS_REFERENCE=runs/eco_stage_digests.txt``: ``STAGE DIGESTS
  PASS``, all four ECO stages equal. The new machine's tools rebuild r15's
  base and r16's ECO unchanged.

Every figure of both sign-off reports equals r17's table
(runs/r17_release_1_1.rst) to its last digit: setup at slow +0.350 ns (base)
and +0.306 ns (ECO), hold at fast +0.083 ns, TNS 0 in every mode and
corner, clock latency 2.195 ns and skew 0.880 ns at slow, port register
skew 0.488 ns, clock slew 71.5 ps, IR drop 0.122% and 0.086%, power 82.81
and 82.82 mW, cell area 948,332 and 948,514 um2, LVS 208,574 and 208,598
instances, 62,271 and 62,294 nets, 95 ports, 0 router violations and 0 DRC
markers over 862 rules. The only figure that differs is the RTL
simulation's run time.

Own checks, base (the ECO's are the same to the last digit, but for the
port registers' slow maximum of 2.411 ns)::

    SCAN SHIFT PASS 8 chains of 741 to 743 flops in build/cre/6_final.v
    X CHECK PASS 1798 cycles, 640 output beats, 0 error events
    func  slow registers  5931  insertion delay mean 2.189 ns  min 1.838  max 2.716  skew 0.878
    func  slow port registers 62  min 2.051 ns  max 2.410  skew 0.359  worst offset 0.222 (u_input.in_data\[22\]_reg)  limit 0.500
    func  fast registers  5931  insertion delay mean 0.962 ns  min 0.815  max 1.180  skew 0.365
    FLOORPLAN CHECK PASS

The antenna finding at line SRAM 1
----------------------------------

``make antenna-report`` runs the kit's antenna deck with each layer's own
connectivity. Since r19 its report also carries, for each layer, the gate,
layer and diffusion areas of the gate's net there (a fourth edit of the
deck copy, made after 50702d6), and its summary prints them for the first
failing layer. It was run with the make target on r19's ECO GDS (``make
antenna-report LAYOUT_GDS=R19/eco/6_final.gds CHECKS=build/checks_eco``,
R19 standing for r19's build folder), and on r19's base GDS through a copy
of the deck made by hand, equal line for line to the target's. Both give
the two gate polygons that r15's and r16's GDS gave, line for line the
same, and settle the question that those records left open::

    gate polygon at 546.570 1209.975 um: cumulative ratio 239.5; Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
        at Metal2: gate 0.20085 um2, Metal2 47.912 um2, diffusion 0 um2
    gate polygon at 544.545 1209.975 um: cumulative ratio 239.5; Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
        at Metal2: gate 0.20085 um2, Metal2 47.912 um2, diffusion 0 um2
    ANTENNA REPORT 2 gate polygons over their limit in build/checks_eco/antenna.lyrdb

The higher layers are listed because the copy's cumulative sum carries the
Metal2 term upward; from Metal3 on, each layer's own term is 0, since the
net's diffusion has joined.

At Metal2 the gate's net holds no diffusion at all: the driver
``channel_0_foot_1076`` and the net's four antenna diodes (9.48 um2 of
diffusion), and line SRAM 0's gate with them, join it only at Metal3. The earlier
trace that placed ``ANTENNA_63`` on the Metal2 island was wrong. The
finding is therefore the layout's: before Metal3 is made, 47.9 um2 of
Metal2 hang on 0.20 um2 of gate, a ratio of 239.5 against the kit's 200.

OpenROAD's ``check_antennas -net net1076`` on r19's final database reads
the same pin at 168.87 at Metal2, against 238.55 for the deck's Metal2 term.
The gap, 69.7, matches to within 0.4 the 69.3 that the SRAM's own Metal2
gives, which its LEF declares on the pin (``ANTENNAPARTIALMETALAREA 13.9269
LAYER Metal2`` over ``ANTENNAGATEAREA 0.20085``): OpenROAD, and with it the
flow's antenna repair, leaves that area out, and so saw no violation.
Sign-off's antenna check reports 0 nets; how it counts a macro pin's partial
area was not examined. The kit's own deck passes the net because it counts
a net's diffusion at every layer once any layer joins it. A fix
(a diode joined on Metal2 beside the pin, or a jump to Metal3 nearer to it)
is a change of the released layout and was not made here.
