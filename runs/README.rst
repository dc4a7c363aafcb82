Runs
====

One row for each run of the flow that decided something. WNS and TNS are the
``func`` mode at the slow corner, hold is the fast corner, all in ns, from
OpenROAD's estimate at the stage reached with ideal clocks unless the stage is
after the clock tree, and from sign-off for runs that reached it. Area is standard-cell area after the stage. A record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - `r1_first_placement.rst`_
     - df32443
     - detailed placement
     - -1.620
     - -69.08
     - -0.034
     - not run
     - not run
     - 71,756
     - 974,498
   * - `r2_column_sums.rst`_
     - b5ab520
     - detailed placement
     - +0.078
     - 0.00
     - -0.046
     - not run
     - not run
     - 57,821
     - 831,988

   * - `r3_channel_width.rst`_
     - b5ab520
     - global route of four placed variants
     - +0.064
     - 0.00
     - -0.081
     - 861 (180 um)
     - not run
     - 58,070
     - 834,348
   * - `r4_first_route.rst`_
     - a26d7b2
     - GDS, sign-off by groups
     - -2.950
     - -72.88
     - -0.032
     - 425
     - 0
     - 61,225
     - 894,193

   * - `r5_frozen_rtl.rst`_
     - 2b9bf22
     - GDS, whole sign-off
     - -0.124
     - -0.25
     - +0.062
     - 803
     - 0
     - 62,935
     - 924,497

   * - `r6_fenced_channels.rst`_
     - 50d4865
     - detailed route, stopped at antenna repair
     - -0.727
     - -23.20
     - -0.081
     - 0
     - not run
     - 57,965
     - 848,326
   * - `r7_whole_run.rst`_
     - ac13b36
     - GDS, whole sign-off (FAIL: stale pending rows, one slew net)
     - +0.117
     - 0
     - +0.066
     - 0
     - 0
     - 61,897
     - 947,860
   * - `r8_release.rst`_
     - 31e1ab0
     - GDS, whole sign-off: SIGNOFF PASS (release 1.0)
     - +0.117
     - 0
     - +0.066
     - 0
     - 0
     - 61,899
     - 947,875
   * - `r9_clean_run.rst`_
     - 06663f5
     - GDS from an empty build, whole sign-off (FAIL: setup after the last ECO round, one capacitance pin)
     - -0.939
     - -3.32
     - +0.066
     - 0
     - 0
     - 61,956
     - 948,254
   * - `r10_clean_run.rst`_
     - 0a0c31b
     - GDS from an empty build, whole sign-off (FAIL: setup at slow, sign-off's RC corner)
     - -0.121
     - -0.60
     - +0.071
     - 0
     - 0
     - 61,897
     - 947,882
   * - r11 (in `r10_clean_run.rst`_)
     - 440ffcc
     - stopped in detailed routing: its 0.35 ns ECO margin failed beside it on r10's database (figures at global route)
     - -0.727
     - -22.93
     - -0.072
     - 0
     - not run
     - not run
     - not run

   * - `r12_clean_run.rst`_
     - b5c2edc
     - stopped in the second ECO round (GRT-0703); first round extracted
     - -1.022
     - -1.03
     - +0.043
     - 0
     - not run
     - not reached
     - not reached

   * - `r13_clean_run.rst`_
     - d45c939
     - GDS from an empty build, whole sign-off: SIGNOFF PASS (release 1.0.1)
     - +0.313
     - 0
     - +0.081
     - 0
     - 0
     - 61,897
     - 948,068
   * - `r14_repeatability.rst`_
     - 4cf1816, 4c9fda3
     - global route, twice for each commit
     - -0.727
     - -23.40
     - -0.080
     - 0
     - not run
     - 61,584
     - not kept
   * - `r15_release_1_0_2.rst`_
     - 4c9fda3
     - GDS from an empty build, whole sign-off: SIGNOFF PASS (release 1.0.2)
     - +0.350
     - 0
     - +0.083
     - 0
     - 0
     - 61,926
     - 948,332
   * - `r16_eco_bist_entry.rst`_
     - 117f869
     - ECO on r15's database, whole sign-off of cre_eco: SIGNOFF PASS
     - +0.306
     - 0
     - +0.083
     - not run
     - 0
     - 61,951
     - 948,514

   * - `r17_release_1_1.rst`_
     - 3913100
     - one ``make signoff`` from an empty build: base and ECO, whole sign-off of both: SIGNOFF PASS (release 1.1); release bars on the ECO
     - +0.306 (base +0.350)
     - 0
     - +0.083
     - 0
     - 0
     - 61,951 (base 61,926)
     - 948,514 (base 948,332)

   * - `r18_make_signoff.rst`_
     - a9efc92
     - one plain ``make signoff`` from an empty build, cut off by the machine's replacement: base SIGNOFF PASS with the record check (18 of 18); ECO verdict not read
     - +0.350 (base)
     - 0
     - +0.083
     - 0
     - 0
     - not read
     - not read

   * - `r19_make_signoff.rst`_
     - 50702d6
     - one plain ``make signoff`` from an empty build, halves side by side: SIGNOFF PASS for base and ECO with the record check; release bars on both; views of both read back; stage digests equal r15's and r16's
     - +0.306 (base +0.350)
     - 0
     - +0.083
     - 0
     - 0
     - 61,951 (base 61,926)
     - 948,514 (base 948,332)

   * - `r20_frame_fix.rst`_
     - 51bbe16
     - the one-beat start-of-frame fix from an empty build, stopped in the second ECO round: setup into ``u_stats.cell_sum[28]`` not repaired
     - -0.274 (first ECO round, extracted)
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read

   * - `r21_release_1_2.rst`_
     - 46af09a
     - release 1.2: one ``make signoff`` from an empty build with ``--record``: SIGNOFF PASS, every own check passing, views read back
     - +0.330
     - 0
     - +0.055
     - 0
     - 0
     - 61,900
     - 947,886

.. _r17_release_1_1.rst: r17_release_1_1.rst
.. _r18_make_signoff.rst: r18_make_signoff.rst
.. _r19_make_signoff.rst: r19_make_signoff.rst
.. _r20_frame_fix.rst: r20_frame_fix.rst
.. _r21_release_1_2.rst: r21_release_1_2.rst
.. _r16_eco_bist_entry.rst: r16_eco_bist_entry.rst
.. _r14_repeatability.rst: r14_repeatability.rst
.. _r15_release_1_0_2.rst: r15_release_1_0_2.rst
.. _r1_first_placement.rst: r1_first_placement.rst
.. _r13_clean_run.rst: r13_clean_run.rst
.. _r12_clean_run.rst: r12_clean_run.rst
.. _r8_release.rst: r8_release.rst
.. _r9_clean_run.rst: r9_clean_run.rst
.. _r10_clean_run.rst: r10_clean_run.rst
.. _r7_whole_run.rst: r7_whole_run.rst
.. _r6_fenced_channels.rst: r6_fenced_channels.rst
.. _r5_frozen_rtl.rst: r5_frozen_rtl.rst
.. _r3_channel_width.rst: r3_channel_width.rst
.. _r4_first_route.rst: r4_first_route.rst
.. _r2_column_sums.rst: r2_column_sums.rst

Synthesized cells by unit are in `cells.rst`_.

.. _cells.rst: cells.rst

The layout picture ``cre_layout.png`` is drawn by ``make layout-picture``
(scripts/layout_picture.py) from the final database, and the congestion
picture ``cre_congestion.png`` by ``make congestion-picture``
(scripts/congestion_picture.py) from the global-route database. Each caption
names the run and database it comes from (r21). ``signoff.csv`` holds the
figures of the last whole sign-off run of each configuration (r21 for
``cre``; r17 for ``cre_eco``, release 1.1's ECO, which later commits no
longer build), written by ``signoff run signoff/cre.toml --record`` (``make
signoff SIGNOFF_FLAGS=--record``); the record check compares later runs
with it.

``stage_digests.txt`` holds the digest of each section of each stage
database of the release 1.2 build (r21), and ``r14_stage_digests.txt``
those of r14's two runs of 4c9fda3 to global route. Both are written by
``make stage-digests`` (scripts/stage_digests.py and scripts/stage_dump.py).
``eco_stage_digests.txt`` holds those of release 1.1's four ECO stages in
r17, which commit 3913100 compares with ``make eco-stage-digests``.
