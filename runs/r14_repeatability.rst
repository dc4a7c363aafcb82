r14: two runs of one commit to global route
===========================================

Release 1.0.1 was signed off on one run, r13. A second ``make signoff`` of
4cf1816 from an empty build, with the README's command and thread counts,
passed every design check but failed the record check
(``excepted_endpoints: 1626, recorded as 1636``, and 33,877 timed endpoints
against r13's 33,882), and its global route had r13's WNS (-0.727 ns) with
another TNS. So the flow did not repeat at a fixed thread count, and the
release could not be rebuilt from its own commit.

We ran ``make route_global THREADS=8`` twice side by side from empty builds
of 4cf1816 (runs a and b), and compared every stage database with a dump
that lists each section in sorted order (``scripts/stage_dump.py``):
floorplan and rows, regions and blockages, instances with master, location,
orientation, status and group, the members of each group in their stored
order, ports with their shapes, connectivity, global-route guides, routed
wires and supply wires. The synthesized netlist is compared by its sorted
lines. ``make stage-digests`` writes one digest a section and stage, and
compares them with a recorded table.

Where the runs part
-------------------

Synthesis, floorplan, scan and power grid were equal in both runs and in
r13. Global placement put every cell in the same place, but the four channel
groups held their members in another order. The placement stage then gave
the same netlist with 100 cells in other places, every one of them in a
channel fence (30, 9, 34 and 27 in channels 0 to 3), mostly same-size cells
that traded sites and orientation:

::

    < _49331_ sg13g2_nand2_1 352320 1345680 MX PLACED channel_0
    < _49336_ sg13g2_nand2_1 353760 1341900 MY PLACED channel_0
    ---
    > _49331_ sg13g2_nand2_1 353760 1341900 R0 PLACED channel_0
    > _49336_ sg13g2_nand2_1 352320 1345680 MX PLACED channel_0

From the clock tree on the netlist differs as well, since the tree, the
repairs and the global route follow the placement. Against r13, run a
differed from the same stage on and in the same way (111 channel cells at
placement). Run a's global route read WNS -0.727 ns and TNS -22.89 ns,
against r13's -0.727 and -22.93.

Cause and fix
-------------

flow/place_global.tcl keyed the channel owners by odb object handles, whose
text is an address, and took ``array names owner`` both as the order of its
search and as the order in which cells joined each channel's group. That
order changes from one process to the next. The detailed placer legalizes a
fence's cells in the order of its group, so the channels came out
differently. The owners are now put in name order before either use
(4c9fda3). No tool behaviour at a fixed thread count was involved, and the
fix costs nothing in run time.

Two runs of the fixed commit
----------------------------

Runs c and d, ``make route_global THREADS=8`` side by side from empty builds
of 4c9fda3, gave the same digest in all 65 sections of the nine stages. A
few of them (the first 12 digits):

==============  ====================  ===========================  =======================
stage           instances             nets                         guides
==============  ====================  ===========================  =======================
3_place_global  48,714 6040114a6f58   49,268 0415de583f3b          none
3_place         57,973 07318b8dcaea   58,527 4d77fca0aadb          none
4_1_cts         60,486 c5b0fc8f541e   61,040 5532659c1513          none
4_cts           61,536 8609bcfa8b45   62,090 4526dd25d71e          none
5_route_global  61,584 247a84e20c04   62,090 f306c6d1e11b          62,088 16de1e21411a
==============  ====================  ===========================  =======================

Both read WNS -0.727 ns and TNS -23.40 ns at global route, with no overflow.
The table of every digest is ``r14_stage_digests.txt``. Each run took 33
minutes to global route on the shared machine.

Endpoint counts
---------------

``signoff run signoff/cre.toml --early`` on each stage database of r13 and
run a gave the same counts for both, and shows where they move:

==============================  ===============  ==================
stage                           timed endpoints  excepted endpoints
==============================  ===============  ==================
3_place_global to 4_cts         33,874           1,620
5_route_global                  33,876           1,624
5_route and 5_eco_1 (r13)       33,882           1,636
==============================  ===============  ==================

Sign-off counts the input pin of each antenna diode on a timed net as an
endpoint. Global route adds the 48 input diodes, among them
``input_diode_rst_n``, and detailed routing adds the diodes of its antenna
rounds, six of which (``ANTENNA_32`` and ``ANTENNA_51`` to ``ANTENNA_55`` in
r13) sit on reset nets of the shift mode, where the bound on ``rst_n``
covers them (807 to 814 endpoints in the audit of that mode). The counts
therefore follow the number of diodes that antenna repair places on nets
reached from ``rst_n``. r13's whole run recorded the same 33,882 and 1,636.
The rebuild of 4cf1816, whose routing differed from the placement on and
took three antenna rounds, counted 33,877 and 1,626, so its antenna repair
left fewer diodes on those nets.
Once the placement repeats, the diodes and the counts repeat with it.

Not covered
-----------

The two runs stop at global route. Detailed routing and the ECO stages of the
fixed commit were run once, in the release run of 1.0.2, whose digests are
recorded for later rebuilds to compare with.
