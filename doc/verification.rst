Verification
============

The self-checking testbench ``cre_tb`` (tb/cre_tb.sv) drives one instance of
``cre`` at its ports and compares every output row with the Python reference
model (model/cre_model.py). It was written from the specification and the
interface specification, without the RTL. Verilator builds it with
``--binary --timing``, and ``signoff`` runs it once for each run below, from
the project's root, with ``+test=NAME`` and ``+period_ns=8.33``. A run passes
when its last line is ``BENCH PASS``. The first twelve runs are the bench's
own in design.json, the most that ``signoff`` takes there, and run in its
bench, gate-level, coverage and mutant checks. ``one_beat_sof`` runs as a
further run of the same bench (``[[extra_bench]]`` in signoff/cre.toml),
which the coverage and mutant checks run at RTL.

How the bench works
-------------------

Each run reads two files from tests/cases/: ``NAME.events``, a short script of
what to drive, and ``NAME.expect``, the output frames that the model gives for
that script. Both are written by tests/gen_cases.py and must not be edited by
hand. After a change of the model or of a run, we regenerate them with
``python3 tests/gen_cases.py`` (about 5 s) and commit them with the
generator. The generator is deterministic.

Pixels are not stored in the case files. The bench computes the test pattern
of the model (``pattern``, a banded scene of kind 0 or a coordinate pattern
of kind 1) for every beat, so the files stay small and the bench drives any
frame size. Every 64 x 64 tile of the scene holds a few zero pixels, so its
dark-channel minimum would be 0 and the transmission always 256. Scene frames
therefore add to each tile its own offset of 0 to 20,000, drawn from the
pattern's hash of the seed and the tile's position, and saturate at 65535.
The transmission limits the gain only where ``gain_high`` is low, so the
configuration lines of the runs use 4096 (2.0) unless a run sets another
value.

The script words are:

================================  =============================================================
word                              action
================================  =============================================================
``watchdog N``                    fail the run if it is still going N cycles later
``reset N J``                     ``rst_n`` low for N cycles, asserted and released between
                                  edges. The next beat is sampled at the third rising edge
                                  after release. With J = 1, beats with ``tuser`` and the
                                  configuration key are driven through the reset and the
                                  two edges that must discard them
``reset_at N L``                  the same reset, L cycles long, N cycles into the words that
                                  follow, which go on driving through it
``idle N``                        N cycles without ``tvalid``
``noise 0|1``                     idle cycles carry random ``tdata``, ``tuser`` and ``tlast``
``line N U words``                one line of N given beats, ``tuser`` on the first if U = 1
``frame K S F W H L G0 G1 B N``   L lines of pattern K with seed S and tile offsets up to F,
                                  W/2 beats each, with gaps of G0 to G1 idle cycles drawn
                                  from the seed. Line B (if not -1) has N beats and ends the
                                  frame
``bist``, ``bist_at N``           a one-cycle ``bist_start``, now or N cycles later
``wait_bist N``                   wait for ``bist_done`` after the last request, at most N cycles
``errors LO HI``                  ``status_error`` pulses since the last check lie in LO..HI
``end``                           wait until the output has been quiet for 300 cycles, then
                                  check that every expected frame arrived
================================  =============================================================

The expected file lists the output frames in order. Each gives its width and
height, the number of leading rows that must arrive whole and match, the
largest number of rows allowed (a cut row included), and the FNV-1a signature
of each checked row over its 12-bit pixels. Some frames also list single
pixels, and some name a first row from which signatures are compared. Where
a reset, an error or an early start of frame cuts a frame, the interface
specification states which words of the cut row still leave and when their
content is specified. The bench checks only the whole rows before it, that
no more rows leave than allowed, and the frames after it.

Checks in every run
-------------------

* Every output row of a checked frame has the model's signature. A mismatch
  prints the frame, the row and both signatures.
* Output rows are W/2 back-to-back beats, with ``tlast`` on the last beat only
  and ``tuser`` only on the first beat of row 0. No beat leaves outside a
  frame, and no frame arrives that the model does not give.
* Each beat of a live row (``y <= H-4``) leaves exactly 21 cycles (pixels
  ``4c``, ``4c+1``) or 22 cycles (``4c+2``, ``4c+3``) after the read of its
  centre word, which is the edge after beat ``2c`` of input row ``y+3`` is
  registered. The bound is 24 cycles.
* While ``rst_n`` is low, from the first edge after it falls, the pixel
  outputs, ``status_error``, ``bist_done`` and ``bist_fail`` are 0. While
  ``m_axis_tvalid`` is low, ``m_axis_tdata`` holds.
* ``status_error`` pulses are counted and compared at each ``errors`` word and
  at the end, so an unexpected pulse fails the run.
* ``bist_done`` clears after each request, rises only after one and never
  falls without one. A ``bist_start`` sampled at the first two edges after
  ``rst_n`` rises is not a request. It rises no earlier than 5,120 cycles after the request,
  the ten March C- accesses to each of 512 words. ``bist_fail`` stays 0.

Runs
----

Together the runs take about 5.6 million cycles.

================  ==========  =======  ==========================================================
run               cycles      time     covers
================  ==========  =======  ==========================================================
``workload``      777,107     3.5 s    throughput and latency figures, power activity, R1, R4
``largest``       1,591,709   5.9 s    largest frame, reset configuration, R4
``small``         317,805     1.5 s    smallest frames, configuration changes
``gaps``          291,259     1.3 s    R1
``edges``         139,633     0.8 s    R2
``stats``         274,991     1.1 s    R3, R4
``config``        212,085     1.1 s    R5, a start-of-frame line holding a configuration
``bist``          648,890     6.0 s    R6, BIST requests swept across the first beat of a frame and of a configuration line, and beside a reset
``early_sof``     346,860     1.2 s    R7, S2, the end of the flush
``reset``         258,937     1.1 s    reset in mid-traffic, S4
``errors``        303,345     1.4 s    S1, S3, S4
``mixed``         168,668     0.6 s    random configurations and gaps
``one_beat_sof``  263,724     2.8 s    start-of-frame lines of one beat (further run)
================  ==========  =======  ==========================================================

The times are wall-clock times of the RTL runs, one core each, on the shared
build machine. Those of ``bist`` and ``one_beat_sof`` were measured in their
present form while a sign-off run loaded the machine; the others are earlier
measurements. Before the bist run was extended, the twelve took about 20 s
together, 16 s when the machine was quiet and 25 s under load. The limit for
the twelve together is 40 s, because the gate-level runs and the mutants
repeat them many times. The largest run alone takes a quarter of it.

workload
~~~~~~~~

Three 1920 x 256 frames of the scene pattern at full rate. The first two have
the minimum blanking of the interface specification: 8 idle cycles between
lines and ``3*W/2 + 256`` = 3,136 cycles between frames. The third has
horizontal gaps of 8 to 200 cycles, so the latency figure includes the last
beat of lines followed by a long gap (R1). The first frame runs on neutral
statistics and the next two on those of the frame before, so the 7.5-cell
width is checked with valid statistics (R4). The run prints
``FIGURE pixels_per_kcycle`` (output pixels of whole frames per 1000 input
beats of those frames, 2000 at full rate) and ``FIGURE center_latency`` (the
worst latency of any live beat, from the read of its centre word). Other runs
print the throughput only when every frame they send is expected whole. This
is the run whose activity gives the power figure.

largest
~~~~~~~

One 1920 x 1280 frame at the reset configuration, without a configuration
line, so the reset values of all ten registers are used. It fills every line
SRAM word and writes the largest statistics layout (300 tile words and 20 cell
words). A second 1920 x 1280 frame, which would read those statistics back,
does not fit the time budget. Instead two 256 x 1280 frames follow, the second
on the statistics of the first, so all 20 tile rows and 5 cell rows are
written and read. The workload run reads back the full width.

small
~~~~~

Frames of 256 x 256, the smallest size, with a configuration line before most
of them. The first two frames check the statistics at this size. Then three
frames each change the Bayer phase, the three weights (0, 128 and 255),
``target_level`` (0 and 32767), ``gain_high`` and ``gain_low`` (0, 2048 and
32767) and ``haze_weight`` (0 and 255), all at the same size, so each runs on
the statistics of the frame before and the phase change does not invalidate
them. The first two of these frames have no tile offsets, so with all three
weights at 255 the weighted sum passes both limits of ``sat16``. Three more frames change the size (384 x 256, 256 x 384, 256 x 256),
so each runs on neutral statistics.

gaps
~~~~

Covers R1. One 1920 x 256 frame whose horizontal gaps are drawn from 8 to 320
cycles. The latency check holds for every beat, including the last beat of
each line, which must drain without the next line. The flushed rows are
checked as usual.

edges
~~~~~

Covers R2. Frames of the coordinate pattern (each pixel encodes its row modulo
64 and its column modulo 1024), one of 512 x 256 and two of 256 x 256 with
Bayer phase 1. The first frame follows reset, so the line SRAMs hold nothing
written, and the second follows a wider frame, so they hold stale lines. The
last frame runs on valid statistics. Every row is checked by its
signature, and in addition each pixel of rows 0-2 and H-3..H-1 and of columns
0-2 and W-3..W-1 is compared directly, so a mirrored or stale window row is
reported with its row and column.

stats
~~~~~

Covers R3 and R4. Four frames of 384 x 384 with Bayer phase 3, which leaves a
half cell (128 pixels) at the right and at the bottom, and a 128 x 128 corner
cell. The first frame after reset must use neutral statistics, and the second
uses those of the first. The third stops after 200 lines and is ended 2,000
cycles later by the next start of frame: one error pulse, rows 0 to 196
checked, and nothing of row 197. The fourth frame must then use neutral
statistics, because the cut frame's bank is not valid.

config
~~~~~~

Covers R5. The reset is driven with junk beats (``tuser`` and the key)
through the reset and the two edges after release, and a configuration line
for 384 x 256 starts exactly at the third rising edge. The following frame is
checked at that size. Nine configuration lines that must not commit follow,
each with one error pulse: a wrong key, 13 and 11 beats, a wrong check word, a
non-zero upper half, a width that is not a multiple of 128, a weight of 256,
a target of 32768 and a Bayer phase of 4. The next frame must still use the
first configuration and the statistics of the frame before. A configuration
line sent 8 cycles after the last line of that frame, during the flush, must
commit without disturbing the flushed rows, and two configuration lines
before the next frame check that the later one wins. Last, a 12-beat line
whose first beat carries ``tuser`` and the key, with a whole configuration,
must start a frame and end it as a short line: one error pulse, nothing
committed, and the next frame on the same configuration with neutral
statistics.

bist
~~~~

Covers R6. ``bist_start`` is requested 40 cycles after the last line of a
256 x 256 frame, during its flush, which must complete with every row
correct. Once the flush has surely ended, four lines of a frame (the first
with ``tuser``) and one other line arrive while BIST runs, and each gives one
error pulse. After ``bist_done``, a frame must use neutral statistics, and the
next uses those of the first. A second request arrives in the middle of line
128 of a frame: the frame and its flush complete and are checked, BIST runs
after them, and a request while it runs is ignored. The frame after it is
again neutral.

Requests are then swept from 3 cycles before to 6 cycles after the first beat
of a frame, and of a configuration line. Offsets count cycles from the edge
that samples the first beat.

=======  =================================================  ==================================================
offset   frame                                              configuration line
=======  =================================================  ==================================================
-3..-1   BIST starts while idle, the start of frame is      BIST starts while idle, the line is discarded
         refused, 4 lines give 4 error pulses               with 1 error pulse and commits nothing
0        start of frame refused as while BIST is            line refused in the same way, 1 pulse, nothing
         requested, 4 pulses, BIST runs                     committed
1        held: the frame, on the statistics of the frame    the line commits and BIST runs beside it; the
         before, and its flush complete with every row      next frame runs on its values with neutral
         checked, BIST runs after them, ``bist_done``       statistics
         rises, the frame after BIST is neutral
2..6     held as at 1, on neutral statistics, because       as at 1
         each of these frames follows a BIST
=======  =================================================  ==================================================

Each of the four refused configuration lines would set a width of 384, so
the 256-pixel frame after them shows that none committed. Each line at
offsets 1 to 6 sets its own ``weight_fine`` and ``target_level``. Last, a
request at the second edge after a reset must be ignored, so the frame after
it is checked, and one at the third edge must run.

early_sof
~~~~~~~~~

Covers R7 and S2. A 512 x 256 frame is followed, 400 cycles after its last
beat, by the next start of frame. By then flush row H-3 has left and row H-2
is being read, so rows 0 to H-3 are checked whole and at most a cut row H-2
may follow. A configuration line with new weights arrives during the flush.
The run expects one error pulse, the new frame on the new weights with
neutral statistics (the stopped frame's bank is not valid), and a third frame
on the statistics of the second.

A 256 x 256 frame follows whose next start of frame is sampled 443 cycles
(``3*W/2 + 59``) after its last beat, in the last cycle of the flush, after
every flushed row has left while the last statistics are written. That start
of frame is early too, so the run expects an error pulse and neutral
statistics in the next frame. The frame after that is followed by a start of
frame one cycle later, 444 cycles after the last beat, which must be normal
and read the statistics. We found both cycles with scratch runs that swept the
start of frame across the end of the flush at widths of 256, 384 and 512 and
heights of 256 and 384 (early up to ``3*W/2 + 59`` cycles in every case).

reset
~~~~~

Checks that a reset alone returns the engine to blanking with the reset
configuration in every state. After a checked 256 x 256 frame, the reset
falls in beat 40 of line 100 of the next frame while output row 97 leaves,
and the driver keeps sending the frame. Rows 0 to 96 are checked, the rest of
line 100 and the 155 later lines each give one error pulse, and nothing else
of the frame leaves. Then a configuration line is sent, and a 128-beat pixel
line whose first 12 beats are a whole configuration for 512 x 256 without
``tlast`` (S4): it must give one pulse and commit nothing, which the next
frame's size and content show. The next reset falls 100 cycles into a flush,
with junk beats through it and a configuration line in the first accepted
cycle. The third falls while BIST runs, which must not raise ``bist_done``
afterwards. Five resets fall 0 to 4 cycles after the last beat of a
configuration line for 256 x 256. The configuration must not survive them, so
a start of frame with a 256-pixel line is then a short line of a 1920-pixel
frame and gives one pulse. Ten resets of a single cycle fall 0 to 9 cycles
after the last beat of line 5 of a frame, while output row 2 drains: rows 0
and 1 are checked and nothing may leave after the reset. The last falls in beat 5 of a
configuration line, whose tail must then count as one line without the key.
Each reset is followed by a frame checked on neutral statistics.

errors
~~~~~~

Covers S1, S3 and S4, with random values on the idle inputs throughout. A
line of 50 beats (line 60) and a line of 140 beats (line 80) each end their
frame with one pulse. The rows before them are checked, and the next frame
must use neutral statistics and a line store that the short line did not
spoil. Three lines in blanking (of 5, 200 and 1 beats) give one pulse each. A
frame with two extra lines after row H-1 gives two pulses, its flushed rows
must be unaffected, and the next frame uses its statistics. A frame that loses
its last five lines is ended by a configuration line for 384 x 256, which
gives one pulse and must commit, so the following frame is checked at the new
size. Last, a pixel line in blanking that starts with a whole configuration
gives one pulse and commits nothing.

mixed
~~~~~

Three frames with configurations drawn from a seeded generator (widths of 256
and 384, all other registers random), with horizontal gaps of 8 to 40 cycles.
The last keeps the size of the one before, so it runs on valid statistics.

one_beat_sof
~~~~~~~~~~~~

A start-of-frame line of one beat, with ``tuser`` and ``tlast`` on the same
beat, is a start of frame and a short line of it. Each 256 x 256 part sends
such a line, then 255 pixel lines of 128 beats without ``tuser``, 8 idle
cycles apart, which are lines in blanking. Every part expects 256 error
pulses and no output beat between its one-beat line and the next frame,
which is checked on neutral statistics. The line comes first after reset in
blanking, then 8 cycles after line 99 of a frame (rows 0 to 95 checked, row
96 may be cut), then 230 cycles after the last beat of a frame, during its
flush while row H-2 leaves (rows 0 to H-3 checked). The run has 5 output
frames. On the RTL before the change of frame control that ends such a
frame at once, the run failed on the first part: the pixel lines were taken
as rows of the frame and its rows left.

Stuck SRAM bit in BIST
----------------------

The runs above see ``bist_fail`` only at 0. A separate run,
``make bist-fault`` (scripts/bist_fault.py), repeats the ``bist`` run with one
read bit of one SRAM stuck during BIST, for each of the eight SRAMs, on the
RTL and on the synthesized and final netlists. A value written into an SRAM
model's array would be overwritten by the first March C- element, and a
netlist has no RTL hierarchy to reach into, so the fault is held from the
testbench side.

The module ``cre_sram_stuck_bit`` (tb/cre_sram_stuck_bit.sv) is bound to
``RM_IHPSG13_1P_512x64_c2_bm_bist``, which every netlist keeps as a macro.
Each instance takes its SRAM number from its own path, in a hierarchical or an
escaped flat name (``u_line_k`` is SRAM k and ``u_bank_k`` is SRAM 6 + k). The
SRAM chosen by ``+stuck_sram`` forces one bit of ``A_DOUT`` (``+stuck_bit``,
``+stuck_value``) while its ``A_BIST_EN`` is high, in the BIST runs that
``+stuck_passes`` selects. The force is released when ``A_BIST_EN`` falls,
a few cycles before ``bist_done`` rises, so no functional read sees it and
every frame is checked against the model as in the ``bist`` run.

The module ``cre_bist_fault_monitor`` (tb/cre_bist_fault_monitor.sv) is bound
to ``cre`` and judges the run. It fails when:

* an SRAM is found other than exactly once,
* a BIST run ends with ``bist_fail`` other than the stuck SRAM's bit after a
  run with the fault, or other than 0 after one without,
* ``bist_fail`` is not 0 while ``bist_done`` is low, or changes while
  ``bist_done`` stays high,
* no output frame follows the last failed run.

The frames after a failed run are checked by the bench itself. They must
match the model on neutral statistics, and the lines sent while BIST runs
must give their error pulses. The bench expects ``bist_fail`` at 0, so it
prints ``FAIL edge E: bist_fail is XX`` once for each flagged run and ends
with ``BENCH FAIL``. The runner accepts exactly those lines, at the edges
where the monitor saw ``bist_done`` rise and with the stuck SRAM's flag, and
fails a run on any other bench failure.

The ``bist`` run makes seven BIST requests. SRAMs 0, 2, 4 and 6 get the fault
in BIST runs 1, 3, 5 and 7, and SRAMs 1, 3, 5 and 7 in runs 2, 4 and 6, so
every request is seen failing and each failed run except run 7 is followed by
one that must report 0. SRAM k has bit 9k stuck, one bit in each byte lane, at
1 for even k and at 0 for odd k. A run without the fault comes first at each
level and must pass the bench.

The netlists are simulated by Verilator with zero-delay cell models that the
runner writes from the kit's typical Liberty, and with the kit's SRAM model,
as for the RTL. In its copy of a netlist, buffers, delay cells and tie cells
are replaced by their input or constant. The final netlist has a tie cell on
the reset pin of each flop without a reset, and Verilator kept each of those
nets as a trigger of its own, which made a run 18 times slower.

The check was seen to fail on a copy of commit 959411f in which the flags of
SRAMs 3 and 4 are swapped where ``cre`` joins them. There
``scripts/bist_fault.py --levels rtl --srams 3`` reports
``BIST run 2 gives bist_fail 10, expected 08``, and the same for runs 4 and 6.

Results of ``make bist-fault`` on commit 959411f, with ``BIST_FAULT_SYNTH``
and ``BIST_FAULT_FINAL`` set to the netlists of r13 (release 1.0.1), on the
RTL and bench of that release:

====  ============  =========  ===========  =====  =====  =====
SRAM  instance      stuck bit  failed runs  RTL    synth  final
====  ============  =========  ===========  =====  =====  =====
0     ``u_line_0``  0 at 1     1 3 5 7      pass   pass   pass
1     ``u_line_1``  9 at 0     2 4 6        pass   pass   pass
2     ``u_line_2``  18 at 1    1 3 5 7      pass   pass   pass
3     ``u_line_3``  27 at 0    2 4 6        pass   pass   pass
4     ``u_line_4``  36 at 1    1 3 5 7      pass   pass   pass
5     ``u_line_5``  45 at 0    2 4 6        pass   pass   pass
6     ``u_bank_0``  54 at 1    1 3 5 7      pass   pass   pass
7     ``u_bank_1``  63 at 0    2 4 6        pass   pass   pass
none  (no fault)               none         pass   pass   pass
====  ============  =========  ===========  =====  =====  =====

In every run each failed BIST run flagged its SRAM alone and the others
reported 0, so no miss was found in that RTL. With 4 cores the target
took 6 minutes. The builds took 18 s for the RTL and about 2 minutes for each
netlist, and a run 3 to 4 s on the RTL and 15 to 20 s on a netlist.

The same target, with the scripts of 959411f, was then run on r15's
netlists, and with the bench and RTL of release 1.1 on its ECO's netlists
(r16). Both gave ``BIST FAULT PASS 27 of 27 runs passed``, with the same
flags as in the table. The bist run now has 23 BIST requests, of which 4 or
3 see the fault. On the present RTL and r21's netlists, ``make bist-fault
BIST_FAULT_JOBS=6`` gave ``BIST FAULT PASS 27 of 27 runs passed`` with the
same flags, a run on a netlist taking 17 to 31 s. CI runs the target at RTL.

Running by hand
---------------

``signoff`` builds the bench from design.json. To run it by hand from the
project's root:

::

    KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 2 --top-module cre_tb \
        -Mdir build/tb/obj -o cre_tb tb/cre_tb.sv rtl/*.sv \
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/tb/obj/cre_tb +test=workload +period_ns=8.33

Not covered here
----------------

* Scan shift and the unknown-state check after reset have their own scripts,
  and the gate-level runs of ``signoff`` repeat these runs on the netlists.
* The bench runs see ``bist_fail`` only at 0. A stuck SRAM bit is covered by
  ``make bist-fault`` (Stuck SRAM bit in BIST, above), which holds it only
  during BIST, so the effect of a stuck bit on frames is not simulated.
* The time from a request to the start of BIST (at most 4 cycles when idle)
  is not visible at the ports, so only ``bist_done`` is checked.
* Statistics of a full 1920 x 1280 frame are written in the largest run but
  not read back by a second frame of that size.
* The ``one_beat_sof`` run is not among ``signoff``'s gate-level runs,
  which take the twelve runs of design.json, so it has run at RTL only.

Surviving mutants
~~~~~~~~~~~~~~~~~

``signoff`` draws its mutants from the RTL as Yosys reads it, writes all 150
candidates into one netlist (mutants/mutated.v in its output folder), each
switched on by ``+signoff_mutant=N``, and numbers them in that order, so the
numbers below are those of mutants/mutants.csv. Seven mutants survive the
runs (three in the draw over all logic, four in the control draw), the same
seven on the RTL of releases 1.0.2 and 1.1 and on the present RTL, and before
and after the runs were extended.

We repeated the scratch runs of the earlier draw on the RTL of release 1.0.2, with
``signoff``'s own mutated netlist. A scratch testbench, not kept in the
repository, instantiated the mutated ``cre`` beside ``signoff_unmutated`` (the
unmutated top that the same netlist carries), drove both with the same inputs
and compared every output port in every cycle from the first reset on. It ran
nine sweeps for each of the seven mutants, 339 cases and about 23.6 million
cycles for each, with Verilator's start from all ones as in ``signoff``'s
mutant runs, and the four reset sweeps again from a random start for mutants
25, 91 and 103:

* resets of one cycle at each cycle from 10 cycles before to 20 after the
  last beat of row 5, and of two cycles at every third, on valid statistics,
* resets of one and two cycles at each cycle from 3 before to 8 after the last
  beat of a configuration line, followed by the start of a 1920-pixel frame,
  which a surviving 256-pixel configuration would make a long line,
* a reset at each of the 40 cycles after a start of frame on valid
  statistics, and resets in that interval followed within 32 cycles by a
  configuration line and a start of frame,
* starts of frame from 380 to 690 cycles after the last beat of a frame, at
  every cycle from 420 to 459, and in the last six rows of a frame and
  through its flush, on valid statistics,
* starts of frame after a short line at 28 positions in live rows,
* BIST requests every 26 cycles across a flush and after a line error.

No sweep changed any output port in any cycle for any of the seven. We also
ran the four-state check of tests/x_after_reset_tb.sv under Icarus on the same
netlist (its selector rewritten for Icarus), once with each mutant and once
with none, and for the three lost resets once more with a check of
``m_axis_tdata`` on valid beats. It passed in every case: none of the three lost resets leaves an unknown on any output
after reset, because each register loads a value from reset logic at the
first edge of the reset, or holds an unknown that no output reads before a
start of frame loads it.

======  ====================================  ==============================================
mutant  change                                why no run can catch it
======  ====================================  ==============================================
0       ``cre_recon``, ``job_step`` counts    Outside a job the count is read only by
        on between fetch jobs                 registers on the fetch clock, which then runs
                                              only in the cycle that starts a job. That
                                              cycle can load ``word_above`` and the field
                                              selects from a stale count, but steps 2 to 4
                                              load them again before the pushes of steps 7
                                              and 8 use them.
22      ``cre_recon``, tile jobs go on        Extra tile jobs run only while the read bank
        after ``tile_done``                   is not valid, when restoration uses ``Lc``
                                              for both grid terms and a transmission of 256,
                                              or after the last tile row of a frame. There
                                              they start after the row's last tile pop, when
                                              every cell job of the row has started, and
                                              their entries are never popped before the next
                                              restart clears the queues. Only ``cre_recon``
                                              reads the read bank.
25      ``cre_input``, ``config_commit``      Its input depends only on ``beat_valid`` and
        has no reset                          ``config_line``, which are reset, so it is 0
                                              after the first clock edge of a reset, while
                                              the pending set is still held in reset.
91      ``cre_recon``, ``restart_wait``       The flag keeps its value through a reset, so
        has no reset                          the fetch side restarts 32 cycles after the
                                              reset ends. A restart loads the fetch state
                                              from the read bank's valid bit, which the reset
                                              has cleared and no frame can set within 32
                                              cycles, so it loads the reset values again. A
                                              start of frame in that time restarts the count
                                              as in the design.
97      ``cre_recon``, ``cell_sum`` updates   Within an output row the beats reach the state
        whenever the pipeline clock runs      stage back to back, so the update enable is
                                              high for the whole row. The extra updates fall
                                              between rows, after the output register has
                                              taken the last beat, and the next row start
                                              loads the sum again.
103     ``cre_frame_ctrl``, ``tail_wait``     Its input is ``arrive_last``, which is reset,
        has no reset                          so it is 0 after the first clock edge of a
                                              reset, before ``window_tail`` leaves reset.
104     ``cre_recon``, ``row_use`` loads on   ``frame_use`` changes only at a restart, 32
        every beat                            cycles after a start of frame. By then the
                                              beats of a stopped frame have left
                                              ``cre_recon``, and output row 0 of the new
                                              frame comes three lines later, so ``row_use``
                                              keeps the value of the frame's first beat.
======  ====================================  ==============================================

Mutants 25, 91 and 103 would show only if a reset could fall and rise
between two clock edges. That needs ``test_mode`` at 1, which bypasses the
reset synchronizer, and the interface specification defines no functional
behaviour in test mode, so the bench holds it at 0.
