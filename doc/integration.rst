Rosario-CRE integration notes
=============================

The engine is delivered as one flat hard macro, ``cre``, in IHP SG13G2. These
notes give what the chip needs to place it, feed it, clock it and test it,
and what the block leaves to the chip. The ports and their behaviour are
specified in the interface specification, and the floorplan and clock plan in
the specification's "Floorplan and clocking".

Each figure names its run. They come from r21, the release run of release
1.2 (commit 46af09a): one ``make signoff`` from an empty build, which built
the block with the flow and signed it off. The views are the ones that
``make views`` wrote from r21's final database with the scripts committed
beside these notes, read back by ``make views-check``. The sign-off status
of each release is given in the README and in runs/.

Changes since release 1.1
-------------------------

Release 1.2 is built by the flow from RTL that holds release 1.1's change,
which 1.1 made as an ECO on the database of 1.0.2, and one fix: a
start-of-frame line of one beat ends the frame it starts (interface
specification, Outcomes where requests meet). It is a new implementation
from synthesis on, and its clock tree clocks the statistics update registers
0.40 ns late on purpose (specification, Floorplan and clocking). The ports,
pin shapes and pin order, the outline, the supply straps and the SRAM
places are those of 1.1, as the floorplan scripts are unchanged and build
them before any cell is placed. Against 1.1 the chip therefore sees:

====================================  ===========================================================
view                                  change from release 1.1
====================================  ===========================================================
``cre.lef``                           the same outline, pins and straps (the pin list equals
                                      r17's); not compared with 1.1's file byte for byte
``cre_slow.lib``, ``cre_fast.lib``    new arc values from the new database, extracted with the
                                      flow's capacitance factors (1.11 at slow, 0.89 at fast),
                                      where 1.1's ECO views used sign-off's 1.12 and 0.88
``cre.v``, ``cre_pg.v``               new netlist; the ports are unchanged
``cre_slow.spef``, ``cre_fast.spef``  new parasitics, with the factors above
``cre.gds``                           new placement and routing inside the outline; the pins,
                                      the supply straps and the SRAM places are unchanged
``cre_func.sdc``, ``cre_shift.sdc``   none: the constraints are those of 1.1
function                              a start-of-frame line of one beat ends its frame, and the
                                      pixel lines after it are lines in blanking, each flagged;
                                      1.1 took them as rows of that frame
====================================  ===========================================================

Every figure below is r21's unless it names another run.

Views
-----

``make views`` writes the views into build/views from build/cre/6_final.odb
and build/cre/6_final.gds, after the flow's stages, and ``make views-check``
reads them back (see Read-back below). Both remake only what changed, and
``make views-only`` writes the views from the databases already in build/cre
without remaking any stage. None of the views is committed.

====================  ==========  ==================================================================
file                  size (r21)  content
====================  ==========  ==================================================================
``cre.gds``           70.6 MB     the merged GDS that sign-off reads, with the kit's cells and SRAMs
``cre.lef``           20.9 kB     abstract: outline, 93 signal pins, VDD and VSS on TopMetal1, obstructions on Metal1 to Metal5
``cre_slow.lib``      74.2 kB     timing model at 1.08 V, 125 C
``cre_fast.lib``      74.2 kB     timing model at 1.32 V, -40 C (SRAMs at their -55 C view)
``cre.v``             7.1 MB      final netlist without supply pins, filler cells left out
``cre_pg.v``          8.9 MB      the same netlist with VDD and VSS on every cell
``cre_slow.spef``     55.9 MB     extracted parasitics for the slow corner
``cre_fast.spef``     55.9 MB     extracted parasitics for the fast corner
``cre_func.sdc``      2.0 kB      the block's functional constraints, as sign-off reads them
``cre_shift.sdc``     1.6 kB      the block's scan shift constraints, as sign-off reads them
====================  ==========  ==================================================================

How each view is made:

* The abstract is ``write_abstract_lef -bloat_occupied_layers``, which blocks
  every used layer over the whole outline. flow/views_lef.py takes TopMetal1
  out of the obstructions, drops the two end stubs that come with each strap,
  and checks the result against the database: the size, every signal pin with
  its direction, side, layer and position, the VDD and VSS straps, the
  obstructions on Metal1 to Metal5 and the absence of TopMetal2. The make
  rule fails if any of these is not met. On the unpatched abstract it fails
  with five findings (end stubs on both nets and the TopMetal1 obstruction).
* Each timing model is written by ``write_timing_model`` in an OpenROAD
  session that loads only its own corner's Liberty (cells and SRAM), reads the
  SPEF that the same session extracted, and reads the functional constraints
  without their ``set_driving_cell`` line (build/views/cre_func_model.sdc,
  derived by the make rule). The test driver on the inputs, the clock
  included, would otherwise be counted into every arc, and the other corner
  would mix into the clock arcs.
* The SPEF is extracted with the platform's ``rcx_patterns.rules`` in each
  corner's session. The rules hold the nominal corner only, so the
  capacitance, to ground and coupling, is scaled to the corner's RC as
  the flow's corner factors: by 1.11 in ``cre_slow.spef`` (maximum RC) and
  by 0.89 in ``cre_fast.spef`` (minimum RC), where sign-off states 1.12 and
  0.88 for its RC corners. The resistance is the extracted one in both.
* The constraints are copied unchanged. Both source the sign-off command's
  sdc.tcl, which sets the port delays against the mean clock arrival at the
  block's registers. They are for timing the block alone, with its netlist
  and SPEF. The chip times the block by its Liberty.

Outline and placement
---------------------

=========================  ===========================================
item                       value
=========================  ===========================================
die                        2,575.68 x 1,609.86 um (4,146,484 um2), origin at its lower left corner
core margin                10.08 um on every side
orientation                R0 only. The pixel input must face west and the output east
SRAMs                      eight, along the north edge, inside the outline
cell rows                  CoreSite, the kit's standard-cell rows
=========================  ===========================================

The abstract has no SYMMETRY statement, so a placer keeps it at R0. Flipping
it about the x axis would keep the east and west pins but put the clock and
test pins on the north edge, away from the plan.

Pins
----

All 93 signal pins are 0.30 x 0.60 um rectangles at the outline. The west and
east pins are on Metal3, the south pins on Metal2. The pixel input sits on
the west edge at the height of the input registers, the pixel output on the
east edge, and clock, reset, scan, BIST and status on the south edge with
``clk`` at its centre. Each scan chain's input and output stand side by
side.

The table below is generated by scripts/views_pin_table.py from
build/views/cre_pins.txt, which flow/views_abstract.tcl writes from the
final database (r21). Positions are the centres of the pin shapes. The
pins have not moved since r5: the r21 list equals r17's and r13's.

================  ===  =====  ======  ========  =======
pin               dir  side   layer   x (um)    y (um)
================  ===  =====  ======  ========  =======
s_axis_tdata[0]   in   west   Metal3  0.300     536.760
s_axis_tdata[1]   in   west   Metal3  0.300     540.960
s_axis_tdata[2]   in   west   Metal3  0.300     544.740
s_axis_tdata[3]   in   west   Metal3  0.300     548.940
s_axis_tdata[4]   in   west   Metal3  0.300     552.720
s_axis_tdata[5]   in   west   Metal3  0.300     556.920
s_axis_tdata[6]   in   west   Metal3  0.300     560.700
s_axis_tdata[7]   in   west   Metal3  0.300     564.900
s_axis_tdata[8]   in   west   Metal3  0.300     568.680
s_axis_tdata[9]   in   west   Metal3  0.300     572.880
s_axis_tdata[10]  in   west   Metal3  0.300     576.660
s_axis_tdata[11]  in   west   Metal3  0.300     580.860
s_axis_tdata[12]  in   west   Metal3  0.300     585.060
s_axis_tdata[13]  in   west   Metal3  0.300     588.840
s_axis_tdata[14]  in   west   Metal3  0.300     593.040
s_axis_tdata[15]  in   west   Metal3  0.300     596.820
s_axis_tdata[16]  in   west   Metal3  0.300     601.020
s_axis_tdata[17]  in   west   Metal3  0.300     604.800
s_axis_tdata[18]  in   west   Metal3  0.300     609.000
s_axis_tdata[19]  in   west   Metal3  0.300     612.780
s_axis_tdata[20]  in   west   Metal3  0.300     616.980
s_axis_tdata[21]  in   west   Metal3  0.300     620.760
s_axis_tdata[22]  in   west   Metal3  0.300     624.960
s_axis_tdata[23]  in   west   Metal3  0.300     628.740
s_axis_tdata[24]  in   west   Metal3  0.300     632.940
s_axis_tdata[25]  in   west   Metal3  0.300     636.720
s_axis_tdata[26]  in   west   Metal3  0.300     640.920
s_axis_tdata[27]  in   west   Metal3  0.300     644.700
s_axis_tdata[28]  in   west   Metal3  0.300     648.900
s_axis_tdata[29]  in   west   Metal3  0.300     652.680
s_axis_tdata[30]  in   west   Metal3  0.300     656.880
s_axis_tdata[31]  in   west   Metal3  0.300     660.660
s_axis_tvalid     in   west   Metal3  0.300     664.860
s_axis_tuser      in   west   Metal3  0.300     669.060
s_axis_tlast      in   west   Metal3  0.300     672.840
scan_in[0]        in   south  Metal2  168.000   0.300
scan_out[0]       out  south  Metal2  171.840   0.300
scan_in[1]        in   south  Metal2  487.200   0.300
scan_out[1]       out  south  Metal2  491.040   0.300
scan_in[2]        in   south  Metal2  806.880   0.300
scan_out[2]       out  south  Metal2  810.720   0.300
scan_in[3]        in   south  Metal2  1126.080  0.300
scan_out[3]       out  south  Metal2  1129.920  0.300
rst_n             in   south  Metal2  1272.000  0.300
test_mode         in   south  Metal2  1275.840  0.300
scan_en           in   south  Metal2  1279.680  0.300
bist_start        in   south  Metal2  1284.000  0.300
clk               in   south  Metal2  1287.840  0.300
bist_done         out  south  Metal2  1291.680  0.300
bist_fail[0]      out  south  Metal2  1296.000  0.300
bist_fail[1]      out  south  Metal2  1299.840  0.300
bist_fail[2]      out  south  Metal2  1303.680  0.300
bist_fail[3]      out  south  Metal2  1308.000  0.300
bist_fail[4]      out  south  Metal2  1311.840  0.300
bist_fail[5]      out  south  Metal2  1315.680  0.300
bist_fail[6]      out  south  Metal2  1320.000  0.300
bist_fail[7]      out  south  Metal2  1323.840  0.300
status_error      out  south  Metal2  1327.680  0.300
scan_in[4]        in   south  Metal2  1445.760  0.300
scan_out[4]       out  south  Metal2  1449.600  0.300
scan_in[5]        in   south  Metal2  1764.960  0.300
scan_out[5]       out  south  Metal2  1768.800  0.300
scan_in[6]        in   south  Metal2  2084.640  0.300
scan_out[6]       out  south  Metal2  2088.480  0.300
scan_in[7]        in   south  Metal2  2403.840  0.300
scan_out[7]       out  south  Metal2  2407.680  0.300
m_axis_tdata[0]   out  east   Metal3  2575.380  552.720
m_axis_tdata[1]   out  east   Metal3  2575.380  556.920
m_axis_tdata[2]   out  east   Metal3  2575.380  560.700
m_axis_tdata[3]   out  east   Metal3  2575.380  564.900
m_axis_tdata[4]   out  east   Metal3  2575.380  568.680
m_axis_tdata[5]   out  east   Metal3  2575.380  572.880
m_axis_tdata[6]   out  east   Metal3  2575.380  576.660
m_axis_tdata[7]   out  east   Metal3  2575.380  580.860
m_axis_tdata[8]   out  east   Metal3  2575.380  585.060
m_axis_tdata[9]   out  east   Metal3  2575.380  588.840
m_axis_tdata[10]  out  east   Metal3  2575.380  593.040
m_axis_tdata[11]  out  east   Metal3  2575.380  596.820
m_axis_tdata[12]  out  east   Metal3  2575.380  601.020
m_axis_tdata[13]  out  east   Metal3  2575.380  604.800
m_axis_tdata[14]  out  east   Metal3  2575.380  609.000
m_axis_tdata[15]  out  east   Metal3  2575.380  612.780
m_axis_tdata[16]  out  east   Metal3  2575.380  616.980
m_axis_tdata[17]  out  east   Metal3  2575.380  620.760
m_axis_tdata[18]  out  east   Metal3  2575.380  624.960
m_axis_tdata[19]  out  east   Metal3  2575.380  628.740
m_axis_tdata[20]  out  east   Metal3  2575.380  632.940
m_axis_tdata[21]  out  east   Metal3  2575.380  636.720
m_axis_tdata[22]  out  east   Metal3  2575.380  640.920
m_axis_tdata[23]  out  east   Metal3  2575.380  644.700
m_axis_tvalid     out  east   Metal3  2575.380  648.900
m_axis_tuser      out  east   Metal3  2575.380  652.680
m_axis_tlast      out  east   Metal3  2575.380  656.880
================  ===  =====  ======  ========  =======

Supplies
--------

The block's supply pins are its TopMetal1 straps. They run north to south over
the whole outline, including the SRAMs, from y = 0 to 1,609.86 um (r21,
build/views/cre_straps.txt, with the counts and end straps of r17 and r13).

=====  ======  =========  ===========  ===================  ===================
net    straps  width      pitch        first strap (x, um)  last strap (x, um)
=====  ======  =========  ===========  ===================  ===================
VDD    67      2.2 um     37.8 um      41.48 to 43.68       2,536.28 to 2,538.48
VSS    68      2.2 um     37.8 um      22.58 to 24.78       2,555.18 to 2,557.38
=====  ======  =========  ===========  ===================  ===================

VDD and VSS alternate every 18.9 um. Under them the block has Metal1 rails,
sparse horizontal Metal5 straps south of the SRAM field and via stacks from
each rail and each SRAM supply pin up to TopMetal1. The block carries nothing
on TopMetal2.

The chip's grid joins the block from TopMetal2. TopMetal2 is horizontal, so
its straps over the block cross every TopMetal1 strap, and TopVia2 arrays at
the crossings of equal nets make the connection. In OpenROAD this is a macro
grid over the instance with only ``add_pdn_connect -layers {TopMetal1
TopMetal2}``, since the straps below are the block's own. Every TopMetal1
strap should be crossed by its net, because the block's drop was analysed with
every strap fed.

The specification allows 2% static drop per rail, and the drops of the chip
and the block add. The sign-off of r21 gives the block 0.086% on VDD and
0.080% on VSS, with every TopMetal1 pin taken as an ideal source, so these
are the block's own share. That leaves the chip 1.91% on VDD and 1.92% on
VSS from its pads down to the block's TopMetal1 straps. If the chip feeds each strap only
at a few TopVia2 crossings, the current runs further along TopMetal1 and the
block's share grows, so the chip's analysis should then include the block's
straps. The block draws 83.0 mW at typical in the workload run (r21's
sign-off), of which 27.0 mW is clock.

Clock
-----

``clk`` enters at the south edge and drives one tree inside the block. The
insertion delay below is the mean clock arrival at the block's 5,931 register
clock pins, measured from an ideal edge at the pin (build/views/check, block
timing with the model's constraints and the r21 SPEF). The SRAM clock pins are
clocked earlier on purpose, so the earliest sink is an SRAM.

==============================================  ==============  ==============
figure (r21)                                    slow            fast
==============================================  ==============  ==============
mean register arrival, from the pin             2.137 ns        0.938 ns
registers, earliest to latest (from the pin)    1.752 to 2.573  0.795 to 1.127
Liberty ``min_clock_tree_path`` (rise)          1.270 ns        0.554 ns
Liberty ``max_clock_tree_path`` (rise)          2.596 ns        1.142 ns
mean arrival behind the sign-off test driver    2.192 ns        0.958 ns
==============================================  ==============  ==============

The block's port budgets count from the mean arrival at its registers, so the
chip's tree must deliver ``clk`` to the pin earlier than the clock at the
neighbouring registers by the mean, 2.137 ns at slow and 0.938 ns at fast,
plus whatever the chip's own driver at the pin adds. The Liberty's clock tree
path arcs give the earliest and latest sink instead, and neither is the mean.
A tree builder that balances against the minimum (an SRAM) is 0.87 ns off at
slow, and against the maximum 0.46 ns. The insertion should therefore be
given to the chip's tree builder as the mean. The test driver row is what
sign-off measures with its sg13g2_buf_2 on the clock port, for reference.
The flow's clock report of r21 (``make clock-report``, the block's own
constraints with that driver) gives 2.192 ns at slow and 0.958 ns at fast,
equal to that row. In r8 the flow's report read 24 ps less at fast than the
read-back; that difference was not traced and does not appear in r21.

The tolerance of that balance comes from the block's worst port slacks under
its sign-off constraints (the sign-off column of the r21 read-back table):

=====================  ===============================  =======  ==============================
port group             the block's mean may be          by up    limited by
=====================  ===============================  =======  ==============================
pixel input (west)     later than HDR merge's clock     0.042    hold at fast
pixel input (west)     earlier than HDR merge's clock   1.473    setup at slow
pixel output (east)    earlier than demosaic's clock    0.079    hold at fast
pixel output (east)    later than demosaic's clock      4.359    setup at slow
=====================  ===============================  =======  ==============================

The hold limit at the pixel input is the tightest figure of all the block's
ports. The block's input paths were repaired for hold against a minimum input
delay of 0 ns from the mean, so the chip should not let the block's registers
arrive later than the HDR merge output registers at the fast corner.

As the block sees them, the port budgets are (r21, sign-off constraints):

====================  ======================================  ====================  ====================
port group            constraint                              slow setup slack      fast hold slack
====================  ======================================  ====================  ====================
pixel input           input delay 5.4 ns max, 0 ns min        +1.473 ns             +0.042 ns
pixel output          output delay 2.9 ns max, 0 ns min       +4.359 ns             +0.079 ns
control input         ``bist_start``, ``scan_in``, 50%        +0.945 ns             +0.147 ns
control output        BIST, status, ``scan_out``, 50%         +2.849 ns             +0.092 ns
``rst_n``             max delay 8.33 ns, no hold check        +5.554 ns
====================  ======================================  ====================  ====================

Reset
-----

``rst_n`` is active low and enters the two-stage synchronizer
``u_reset_sync``. Its assertion clears both stages at once, and their output
resets every register without waiting for a clock. ``m_axis_*``,
``status_error``, ``bist_done`` and ``bist_fail`` therefore change in
mid-cycle when ``rst_n`` falls, so ``rst_n`` is the reset of both stream
interfaces, as ARESETn is in AXI4-Stream. The chip asserts it only together
with the reset of demosaic's input and of its own logic that samples
``status_error``, ``bist_done`` and ``bist_fail``.

The release passes the two stages. The block bounds the path from the pin to
the synchronizer by one period (8.33 ns) and uses 2.78 ns of it at slow
(r21). The chip releases ``rst_n`` synchronously to ``clk``, timed within that
bound; the first beat accepted is then the one sampled at the third rising
edge after the release (interface specification, Reset). A release with no
timing relation to ``clk`` can make it the fourth. ``rst_n`` has no hold
check. In scan test ``test_mode`` bypasses the synchronizer and ``rst_n``
resets the registers directly.

Scan
----

The block holds full scan with eight chains, inserted by the flow and stitched
by placement. A chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``,
and shifts at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` high.
``test_mode`` bypasses the reset synchronizer and ``scan_en`` holds every
clock gate open, so scan controls every flop. In functional
operation both are 0. The chain lengths were counted in the final netlist
of r21 by scripts/scan_shift.py, which also shifted a pattern through each chain.

=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
chain  flops   chain  flops   chain  flops   chain  flops   total
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
0      741     2      741     4      741     6      741     all    5,931
1      741     3      743     5      741     7      742
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======

A load therefore takes 743 shift cycles (29.7 us). The shift mode is timed
in the block's sign-off with constraints/cre_shift.sdc, all ports at 50% of
40 ns. The timing models cover the functional mode only.

BIST
----

BIST tests the eight SRAMs in parallel with March C- through their BIST
ports. A cycle in which ``bist_start`` is sampled high while no BIST is
requested or running is a request, so a level held high repeats the test. A
request clears ``bist_done`` and ``bist_fail``, waits until the engine is
idle (no frame, flush finished, statistics written) and then runs about
10 x 512 operations.
At the end ``bist_done`` rises and stays high until the next request.
``bist_fail[i]`` is 1 if SRAM ``i`` read a wrong value, bits 0 to 5 the line
SRAMs and bits 6 and 7 the statistics banks. A line that starts in
blanking, or a start of frame, while BIST is requested or running is
discarded and flagged on ``status_error``, and pixels are accepted again
from the first start of frame after ``bist_done`` rises (one sampled at the
edge where ``bist_done`` rises included).
Both statistics banks are not valid after BIST, so the next frame uses the
neutral statistics.

What the block leaves to the chip
---------------------------------

* Metal fill. The block carries no fill on any layer, and the kit's density
  rules were not run on it (the sign-off DRC of r21 ran without them). The
  chip fills over the block in its own GDS, with the block's shapes in view,
  and checks density there.
* TopMetal2, over the whole outline, and TopMetal1 between the block's
  straps. The abstract blocks Metal1 to Metal5 and puts no obstruction on
  TopMetal1, so the chip's router can use the space between the straps.
* The antenna figures of the pins. The block protects its own inputs. Each
  of its 48 signal inputs, ``clk`` included, has a sg13g2_antennanp diode
  beside its first gate (the port buffer, or the root buffer of the clock
  tree), placed before global routing (specification, "Floorplan and
  clocking"). The r21 netlist has all 48. The abstract still carries no
  antenna figures, so the chip's antenna check sees neither the block's
  gates nor its diodes. The chip needs no diode of its own for the block's
  inputs.

Read-back
---------

``make views-check`` (scripts/views_check.py) reads the LEF, both
Liberty files and a generated top of one instance
(build/views/check/cre_top.v, every
port tied through) into OpenROAD, with the pixel budgets of the
specification at 8.33 ns. The neighbours are a virtual clock whose source
latency is the block's mean insertion at that corner, and ``clk`` is
propagated, as at the chip after its tree. The block itself is timed in four
further sessions, one a corner, with the same SPEF and with the model's
constraints or its own. The script fails if a group is timed in one and not
the other, or misses its budget at the top.

Worst slack of each port group in ns, r21's database and views (the
read-back ended with VIEWS CHECK PASS):

==============  =====  ======  ========  =====  =======  =====  ===========  ===========
group           check  corner  sign-off  block  nominal  top    top-nominal  top-block
==============  =====  ======  ========  =====  =======  =====  ===========  ===========
pixel input     setup  slow    1.473     1.522  1.780    1.805  +0.025       +0.283
pixel input     hold   fast    0.042     0.041  0.155    0.174  +0.019       +0.133
pixel output    setup  slow    4.359     4.358  4.397    4.372  -0.025       +0.014
pixel output    hold   fast    0.079     0.079  0.086    0.099  +0.013       +0.020
control input   setup  slow    0.945     0.996  1.332    1.357  +0.025       +0.361
control input   hold   fast    0.147     0.146  0.259    0.278  +0.019       +0.132
control output  setup  slow    2.849     2.847  2.898    2.873  -0.025       +0.026
control output  hold   fast    0.092     0.093  0.100    0.116  +0.016       +0.023
``rst_n``       setup  slow    5.554     5.653  5.769    8.054  +2.285       +2.401
==============  =====  ======  ========  =====  =======  =====  ===========  ===========

"sign-off" is the block with constraints/cre_func.sdc (test driver
sg13g2_buf_2 on every input), "block" the same without the driver, which is
what the models were written from, and "nominal" the block without the 5%
derates. "top" is the top of one instance with the models. Setup at fast and
hold at slow agree in the same way and are in
build/views/check/readback.txt. The script marks a row where the top and
the nominal block differ by more than 30 ps. In r21 these are the two reset
rows only; the hold rows at slow differ by 24 to 29 ps.

The differences have three causes, found in the read-back of r8 and
unchanged in r21.

* The timing models carry no derate. ``write_timing_model`` sets the
  derates aside while it measures, so each arc is nominal. Against the
  nominal block the top agrees within 29 ps, while against the derated block
  the inputs read 0.13 to 0.36 ns better at the top (r21). On an input path the
  late derate lengthens the reference register's clock and the data path and
  the early derate shortens the capturing register's clock, and no
  reconvergence credit is given between them. On an output path the launching
  clock and the reference register's clock are both late, so the derate
  mostly cancels (up to 48 ps in r21). The chip should take the block's
  sign-off slacks above as binding and keep 0.37 ns of margin on the block's
  input arcs at slow and 0.14 ns on its hold arcs at fast.
* The remaining 13 to 29 ps (r21) is the reference register. The block's port
  delays count from one register near the mean
  (``u_exp2.lookup_meta[8]_reg`` at slow in r8), whose clock arrives at
  2.060 ns in the early and 2.119 ns in the late analysis even without
  derates, against a mean of 2.089 ns over all registers. The block uses
  one or the other, and the top the mean.
* The reset arc means nothing at the top. The block bounds ``rst_n`` by
  ``set_max_delay -ignore_clock_latency``, which the model turns into a setup
  arc against ``clk`` with the clock tree inside it, so the top's 8.054 ns is
  not a budget. The chip times ``rst_n`` as in Reset above.

With an ideal clock at the top, OpenSTA takes each model arc's clock tree
path out again, as if the block's registers were clocked at its pin. The
first read-back (r5) had ``clk`` ideal and showed the outputs 2.5 ns better and
the inputs 1.2 ns worse than the block, and hold at the outputs failed by up
to 1.08 ns. The chip must therefore time the block with a propagated clock,
and before its tree is built read the port figures of these notes instead.

Open items
----------

* The sign-off status of the release run is given in the README and in
  runs/.
* No timing model is written for the scan shift mode.
* The abstract has no antenna figures (gate or diffusion area on its pins),
  although the block now protects its inputs with diodes.
* ``make antenna-report`` (the kit's antenna deck with per-layer
  connectivity, beyond sign-off's antenna check) finds two input gates in
  each of line SRAMs 4 and 5 (``u_line_store.u_line_4`` and ``u_line_5``),
  5 to 8 um inside their ``A_DIN[45]`` pins, at cumulative ratios of 209.6
  and 208.1 from Metal4 up, against the kit's 200, in r21's GDS. Both pins
  are on one net (``net975``), driven by ``channel_2_foot_975``. The
  report of this rule (``Ant.b``) carries no per-layer areas. Sign-off's
  antenna check and the kit's own deck pass the net, and the flow's repair
  did not see it. The chip's antenna check on the merged GDS may flag it;
  the repair changes the block's layout. The GDS of releases 1.0.2 and 1.1
  had one finding elsewhere instead (line SRAM 1, ``A_ADDR[5]``, 239.5 at
  Metal2), which r21's GDS does not have.
* The block's IR drop share was measured with every TopMetal1 strap fed over
  its whole length. A chip grid on TopMetal2 with a given pitch has not been
  analysed with the block.
* The corner SPEF files scale the nominal extraction's capacitance by the
  flow's 1.11 and 0.89, where sign-off states 1.12 and 0.88 (release 1.1's
  ECO views used those); their resistance is nominal. The flow's factors
  were fitted to sign-off's loads on r10's worst path (within 2%) and
  read about 1% less capacitance than sign-off at slow and 1% more at fast,
  on the optimistic side of setup and of hold. The kit's OpenRCX rules for the
  maximum corner, which its LibreLane configuration leaves commented out,
  read r10's worst path at -7.97 ns, against -0.12 ns at sign-off, and are
  not used.
