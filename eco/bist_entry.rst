BIST request one cycle after a start of frame
=============================================

Release 1.1 changes one register of the frozen RTL so that a BIST request
sampled one cycle after the first beat of a frame is held as during a frame.
In releases 1.0 and 1.0.1 such a request started BIST beside the frame, and
the interface specification (BIST) forbids it. The RTL, the testbench and the
bist run's cases change only in eco/bist_entry.patch, which ``make
eco-source`` applies to a copy of the committed tree in build/eco/src.
eco/design.json points the RTL, the bench and its case files there.

Cause
-----

``cre_mbist`` leaves WAIT_IDLE when ``engine_idle`` is high. That flag is a
register in ``cre_frame_ctrl``, loaded from ``frame_active``, which is itself
set at the edge that accepts the start of frame. In the cycle after the
start of frame is accepted, ``engine_idle`` therefore still reads 1. A
request sampled at that edge arrives too late for ``bist_busy`` to refuse the
start of frame, which is already taken, and puts ``cre_mbist`` in WAIT_IDLE
in the very cycle in which ``engine_idle`` still reads idle. The controller
goes on to ENTER, raises ``bist_enable`` and invalidates both banks, while
the frame's first words are being written to the line SRAMs.

A request sampled at any other edge cannot meet this cycle. An earlier one
sets ``bist_busy`` in time and the start of frame is refused. A later one
finds ``frame_active`` set.

Fix
---

An accepted start of frame now clears ``engine_idle`` at the next edge:

::

    engine_idle <= ~frame_active & ~sof_accept & ~flush_busy & (drain_count == 5'd0) & stats_idle;

Only the next-state function of ``engine_idle`` changes, and the new one is
the old one AND ``~sof_accept``, so the physical ECO can place one gate
between the old logic and the register's D input. ``sof_accept`` is already
a net of ``cre_frame_ctrl``. ``cre_mbist`` and every other register are
unchanged. The new value differs from the old one only in the cycle after an
accepted start of frame, and ``cre_mbist`` reads it there only in WAIT_IDLE,
which it can reach in that cycle only through a request sampled at the edge
before. So no other outcome at the ports changes.

Bench
-----

The testbench reads its case files from the folder given by the define
``CASE_DIR`` (``tests/cases/`` when none is given), and eco/design.json sets
it to build/eco/src/tests/cases/, so the patched bench reads the patched
cases when it runs from the project's root. Only the bist run changes. Its
four single requests beside a start of frame or a configuration line (at 0,
1 and 2 cycles after the first beat of a frame, and at beat 5 of a
configuration line) are replaced by a sweep from 3 cycles before to 6 cycles
after the first beat of a frame, and of a configuration line. The cases at
0, 2 and 5 keep their outcome. The case at 1 changes, because the behaviour
changed.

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

Offsets count cycles from the edge that samples the first beat. Each of the
four refused configuration lines would set a width of 384, so the 256-pixel
frame after them shows that none committed. Each line at offsets 1 to 6 sets
its own ``weight_fine`` and ``target_level``. The run has 15 output frames and
648,890 cycles (455,960 before).

We ran the bist run in each pairing of bench and RTL, the two crossed ones
built by hand as the verification plan (Running by hand) shows:

=======================  ===========  ============================================================
bench                    RTL          bist run
=======================  ===========  ============================================================
frozen                   frozen       BENCH PASS, only because its case at 1 cycle compares rows
                                      41 to 255 of that frame and counts the next frame unchecked
patched                  frozen       BENCH FAIL, ``FAIL edge 264431: output frame 6 row 0
                                      signature 6c158e37, expected 47ce0745``, then every row of
                                      that frame up to the stop at 30 failures
patched                  patched      BENCH PASS
frozen                   patched      BENCH FAIL at output frame 9 row 0. The frame after the case
                                      at 1 cycle now arrives while BIST runs after the held frame
                                      and is refused, so the later frames no longer line up with
                                      the old expectation
=======================  ===========  ============================================================

The bench cannot see the SRAM pins. A scratch copy of the patched bench, not
kept, watched ``A_BIST_EN`` and ``A_MEN`` of all eight SRAMs through the
hierarchy in the same run. On the frozen RTL ``A_BIST_EN`` changed twice in a
cycle next to a functional enable, both for the request at 1 cycle (its rise
beside the write of row 0 to line SRAM 0, its fall beside reads of all six
line SRAMs), and functional enables were high in 4,637 cycles while
``A_BIST_EN`` was high. On the patched RTL both counts were 0. There, BIST
started 3 cycles after each request at offsets -3 to 0 and at every offset of
the configuration line, and 448 cycles after the last beat of each held
frame, 5 cycles after its flush ended.

Sign-off of the function
------------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4``, with a
configuration that includes the specification's limits and sets ``design =
"eco/design.json"``, on commit ca11f4a after ``make eco-source``:

=============================  ==================  ==================
figure                         frozen (1.0.1)      patched
=============================  ==================  ==================
bench runs                     12 pass             12 pass
bench_pixels_per_kcycle        2000                2000
bench_center_latency           22                  22
rtl_simulation_s               33.0                33.3
bist run, processor time       2.8 s               4.1 s
coverage, lines                99.6%               99.6%
coverage, branches             99.4%               99.4%
mutants, all                   27 of 30            27 of 30
mutants, control               16 of 20            16 of 20
=============================  ==================  ==================

The frozen column's bench figures come from ``signoff run signoff/cre.toml
--only design,bench -j 4`` on the same commit, which passes unchanged, and its
coverage and mutant figures from the README (What is closed). The total
processor time of the runs moved by up to 1.5 s between repeated runs on the
shared machine (34.8 and 33.3 s patched, 32.2 and 33.0 s frozen). The bist run
adds about 1.3 s, and the total stays under the 40 s that the runs may take
together.

Mutant 31 of the patched draw inverts ``~frame_active & ~sof_accept`` in the
new expression and is caught by the bist run. The seven survivors are the
seven of the frozen RTL (0, 22, 25, 91, 97, 103 and 104), whose reasons the
verification plan (Surviving mutants) gives.

Not done here
-------------

* The gate-level runs, equivalence and the physical ECO belong to the ECO's
  own sign-off and were not run.
* The verification plan (Runs, bist) still describes the frozen bench's bist
  run.
