r18: a plain make signoff of a9efc92, cut off by the machine's replacement
===========================================================================

r18 checks what the README promises for a plain ``make signoff``: that an
empty build of one commit, without ``--record``, rebuilds release 1.1 and
passes sign-off with the record written by r17. A fresh clone of commit
a9efc92 (r17's flow, ECO and sign-off inputs, with the ``make signoff``
recipe that runs the two halves side by side) got an empty build folder
under /var/cache, and ran::

    make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8

The machine was replaced while the ECO's sign-off and both sets of release
bars were still running, and its build folder and logs went with it. What
follows is what was read from the run before that; nothing else of it is
kept.

Timeline
--------

============================  ================  ==============================================================
part                          start to end      notes
============================  ================  ==============================================================
flow, empty build to GDS      11:37 to 13:11    1 hour 34 minutes
base: own checks, sign-off    13:11 to 14:11    sign-off alone 13:14 to 14:11
ECO stages                    13:11 to 13:33    side by side with the base's half
ECO: own checks, sign-off     13:33 to (cut)    side by side with the base's sign-off; in DRC at 14:12; no verdict read
release bars, both            14:13 to (cut)    ``--release -j 5`` on ``cre`` and on ``cre_eco``; no verdict read
============================  ================  ==============================================================

What was read
-------------

* The halves ran side by side: the ECO's stages began when the base's GDS
  was written, and the ECO's sign-off ran beside the base's.
* Base: **SIGNOFF PASS** ``cre``, 31 passed; frozen, rebuilt and levels not
  applicable. The record check ran and passed, 18 of 18 figures equal to
  runs/signoff.csv: setup 0.34958 ns, hold 0.082719 ns, 33,882 timed and
  1,636 excepted endpoints, 47,255 cells, 82.814 mW. So a plain ``make
  signoff`` of the commit reproduces the record that r17 wrote.
* Own checks on the base's and on the ECO's final views, all passed, with
  r17's figures: scan shift through 8 chains of 741 to 743 flops, the X
  check, the clock report (func slow mean 2.189 ns, skew 0.878, port
  registers 0.359; fast 0.962 and 0.365), and the floorplan check.
* ``make stage-digests DIGESTS_REFERENCE=runs/stage_digests.txt``: all 14
  stages equal. ``make eco-stage-digests
  ECO_DIGESTS_REFERENCE=runs/eco_stage_digests.txt``: all four ECO stages
  equal.

Not covered
-----------

The ECO's sign-off verdict, the release bars on both configurations and a
``make antenna-report`` on the base's GDS, started beside them, were not
read. r19 repeats the run.
