Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below was worked
as a concrete case, and the plan was changed before the RTL was written. A
second reading of the plan added the cases S1 to S4. The last column names the
testbench run (``+test=NAME`` in tb/cre_tb.sv, described in
doc/verification.rst) or the flow check that covers the finding.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The pipeline advanced only on input beats, so the last beat of a
       1920-pixel line waited for the next line: with a 140-cycle gap it left
       163 cycles after its read. The second beat of each word also reached
       24 cycles with nothing spare.
     - The pipeline runs every cycle with valid bits. Rows are timed by
       ``cre_frame_ctrl``, and a tail event mirrors the right edge from the
       last word, so no input is needed to drain a row. Stage budget of 21
       and 22 cycles.
     - ``gaps`` (latency of the last beat of every line after long and random
       gaps) and ``workload`` (``FIGURE center_latency``)
   * - R2
     - high
     - Output row 0 needs the live row 3 in window rows 0 and 6, but the
       rotation network chose only stored words, one of which was stale. The
       flushed row H-3 needs a stored line in window row 6.
     - Seven sources into every window row, the live word among them.
     - ``edges`` (coordinate pattern, every row checked, rows 0-2 and
       H-3..H-1 and columns 0-2 and W-3..W-1 in particular)
   * - R3
     - high
     - In the first frame only the grid terms were replaced, so the gain limit
       read a transmission from an unwritten bank. A frame cut short left its
       bank marked valid.
     - A valid bit per bank, set only by a complete frame, cleared by reset,
       BIST, size change and errors. Neutral transmission and no bank reads
       while not valid.
     - ``stats`` (first frame, cut frame followed by a checked frame); gate
       simulation from random and all-one starts (signoff ``gatesim``)
   * - R4
     - medium
     - 1920 is 7.5 cells of 256 pixels. A fixed shift halved the eighth
       cell's mean, and a grid point at 1856 gave weights in 1/192.
     - Half cells are shifted by their own quad count, and grid points stay on
       the 256-pixel pitch.
     - ``stats`` (384 x 384, half cells at the right and bottom, two
       frames), ``workload`` (1920 wide, 7.5 cells, read back by later
       frames) and ``largest`` (1920 x 1280, and a 256 x 1280 pair)
   * - R5
     - medium
     - Beats were discarded until the first start of frame after reset, so a
       configuration line sent before the first frame was lost.
     - After reset the engine is in blanking and accepts configuration lines.
     - ``config`` (configuration line in the first accepted cycle, then a
       frame of a non-default size)
   * - R6
     - medium
     - ``bist_start`` during the flush switched ``A_BIST_EN`` while the line
       SRAMs were still read, and the flushed rows were built from March data.
     - BIST waits until the engine is idle, ``A_MEN`` is low around changes of
       ``A_BIST_EN``, and pixels are accepted again from the first start of
       frame after ``bist_done``.
     - ``bist`` (requests during the flush and during a frame, with the first
       beat of a frame, one and two cycles after it, inside a configuration
       line and at the second and third edges after reset, then a checked
       frame)
   * - R7
     - medium
     - A start of frame during the flush applied new weights to row 1279 and
       swapped the banks before the last tile row was written.
     - Minimum vertical blanking stated. Configuration and bank swap take
       effect at a start of frame, and an early one is a frame error that
       leaves the stopped frame's bank not valid.
     - ``early_sof`` (start of frame during the flush, in its last cycle and
       in the first cycle after it, error pulse, complete flushed rows, next
       frame)
   * - R8
     - medium
     - Eight R90 macros all face east, so facing pairs were impossible, and
       R270 for the east macro reverses the bit order.
     - The east macro of a pair is the mirror image of the west one.
     - Floorplan check in CI (``make check-floorplan``), which reads every
       macro's orientation and pin side from the placed database
   * - R9
     - medium
     - 6,000 scan flops left too little area for the other cells in the first
       estimate, and ``-aspect_ratio 1.6`` built a tall core in which the
       field did not fit.
     - Estimate raised, aspect ratio passed as 0.625.
     - Cell area of the first synthesis in runs/; floorplan check of the
       width-to-height ratio
   * - R10
     - low
     - Metal5 and Metal1 are both horizontal, so Metal5 straps never cross the
       rails, and vertical Metal5 straps would cut the east-west buses.
     - Rails join TopMetal1 by via stacks, Metal5 straps sparse and horizontal.
     - ``signoff`` ir on the routed block; overflow at global route
   * - R11
     - low
     - Both modes held ``scan_en`` constant, so its tree to about 6,000 scan
       pins was never timed.
     - The shift mode holds only ``test_mode``, with an input delay on
       ``scan_en``.
     - ``signoff`` timing in the shift mode at both corners
   * - S1
     - high
     - A frame that lost two lines took the following configuration line as
       pixel row 1278, and every later frame was short of the configured
       height, so the engine never became idle again.
     - A configuration line is recognized in any state by its key, its exact
       length of 12 beats and its check word. In a frame it ends the frame with
       a line error and is still committed.
     - ``errors`` (lost lines followed by a configuration line, then a
       checked frame of the new size)
   * - S2
     - high
     - An early start of frame during the flush had three readings for
       configuration, bank swap and valid bits.
     - An early start of frame begins a normal frame: pending configuration
       applied, banks swapped, only the stopped frame's bank not valid.
     - ``early_sof``
   * - S3
     - high
     - A short line left SRAM words unwritten, and the next output row read
       them as its centre line.
     - A line error ends the frame: no further word is read, no flush, lines
       discarded until the next start of frame.
     - ``errors`` (short and long lines, then a checked frame)
   * - S4
     - medium
     - After a reset in mid-frame, a pixel line whose first beat matched the
       key wrote pixel data into the configuration.
     - A configuration line is committed only at ``tlast`` with the exact
       length and a matching check word.
     - ``reset`` and ``errors`` (a pixel line that starts with the key after a
       reset in mid-frame)

Review of the release 1.1 change
--------------------------------

The plan for release 1.1, a repeatable flow and a functional ECO that holds
a BIST request one cycle after a frame's first beat, was read against the
requirements, the released design and the sign-off tool's documentation.
Five faults were found and the plan was changed before the work began.
The change is now part of the RTL and the flow builds it, so the ECO's
scripts and the checks below that name them (E2 to E4, the ECO's half of E1
and E5) run at commit 3913100 (tag ``v1.1``), not at later commits.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - A stuck bit written once into an SRAM model's array is overwritten by
       March C-'s first element (up w0) before any read, so ``bist_fail``
       stays 0. The gate-level netlists have no RTL hierarchy to reach into.
     - The fault is held by a bench module bound to the SRAM macro, which
       every netlist keeps, for the SRAM chosen by a plusarg, and released
       before any frame is checked.
     - ``make bist-fault``: one stuck bit in each of the eight SRAMs, at RTL
       and on the synthesized and final netlists, with the frozen and the
       patched bench
   * - E2
     - high
     - A new cone for the changed register leaves the old input gates dead.
       Sweeping them removes start cells, which the ``[frozen]`` placement
       check fails, and their generated names change between rebuilds, so no
       ``except`` list can hold them.
     - No start cell is removed. A new gate goes between the old logic and
       the register's input, and the goal ``cells_removed`` is 0.
     - ``signoff run signoff/cre_eco.toml``: ``frozen`` with the goals
       ``cells_removed`` and ``cells_moved`` at 0
   * - E3
     - medium
     - A bound on rerouted nets that counts only the touched nets is
       exceeded, since the router also moves neighbouring nets and clock
       trunks, and each antenna round routes again.
     - The bound carries an allowance for the router's ripple, derived in
       the ECO note and judged on sign-off's figure.
     - ``signoff run signoff/cre_eco.toml``: goals on ``cells_added`` and
       ``nets_rerouted``
   * - E4
     - medium
     - The RC factors live in the flow's common settings, which every
       stage's stamp includes, so changing them there rebuilds and changes
       the base, and the frozen start is lost.
     - The ECO sets its own factors (1.12 and 0.88) in its own scripts and
       writes its views into its own folder. The frozen flow is unchanged.
     - ``make eco-final`` and ``make eco-views`` (build/eco), with the base's
       stamps unchanged in the same build
   * - E5
     - high
     - With a flow that does not repeat, the ECO's frozen start is a fresh
       implementation rather than the released block, and each attempt
       passes only by its margins.
     - Repeatability comes first. The flow fix makes the base a new release
       of the same RTL, and each stage's digest is kept in runs/.
     - r14 (two runs of one commit to global route, equal at every stage),
       ``make stage-digests`` against the released table, and r17, whose
       base equals r15 at all 14 stages and whose ECO equals r16 at its four
       stages (``make eco-stage-digests``)
