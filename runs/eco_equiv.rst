ECO equivalence: frozen RTL against the BIST entry fix
======================================================

The release 1.1 ECO holds a BIST request for one cycle after a frame's first
beat. Its RTL change adds ``~sof_accept`` to the next state of
``engine_idle`` in ``cre_frame_ctrl``. We checked with eqy that the patched
RTL differs from the frozen RTL in that register's next state and nowhere
else. Both designs are read with design.json's file list (top ``cre``),
flattened, and cut at every register output, port and SRAM or clock gate
pin, so that each register's next state is one partition. A partition is
first tried by induction (Yosys ``sat``) and, if that leaves it open, by PDR
(ABC through sby). ``make eco-equiv`` passes only when the partitions that
are not equivalent are exactly the registers in eco/changed_registers.txt
and every other partition is proved.

The run was made on commit eef49bb with three jobs. The patched tree was a
copy of rtl/ with the draft of the ECO's RTL patch applied by hand
(``patch -p1 -d build/eco/src``), because eco/bist_entry.patch and the
``eco-source`` target had not landed. The planted fault is
tests/faults/eco_wider_change.patch on a further copy, which cuts the gap
before the first flush row from 7 to 3 cycles.

=====================================  ==================  ==================
                                       draft patch         draft patch and
                                                           planted fault
=====================================  ==================  ==================
partitions                             611                 611
register partitions                    533 (5,955 bits)    533
port partitions                        45                  45
SRAM and clock gate input partitions   33                  33
proved equivalent                      610                 609
not equivalent                         1                   2
undecided or not run                   0                   0
verdict                                ECO EQUIV PASS      ECO EQUIV FAIL
make exit status                       0                   2
wall time (eqy / whole target)         60 s / 62 s         64 s / 65 s
=====================================  ==================  ==================

The commands and the report lines::

    make eco-equiv
    partitions: 611 (533 registers, 78 ports and SRAM or clock gate inputs)
    proved equivalent: 610 (532 registers, 78 ports and SRAM or clock gate inputs)
    eqy: run: Could not prove equivalence of partition 'cre.u_frame_ctrl.engine_idle' using strategy 'sat': equivalence unknown
    eqy: run: Could not prove equivalence of partition 'cre.u_frame_ctrl.engine_idle' using strategy 'pdr': partitions not equivalent
    eqy: summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:00 (60)
    changed register u_frame_ctrl.engine_idle (not equivalent, as expected)
    ECO EQUIV PASS 1 changed as expected (u_frame_ctrl.engine_idle), 610 of 611 partitions proved equivalent

    make eco-equiv ECO_EQUIV_FAULT=tests/faults/eco_wider_change.patch
    eqy: run: Could not prove equivalence of partition 'cre.u_frame_ctrl.flush_count' using strategy 'pdr': partitions not equivalent
    changed register u_frame_ctrl.engine_idle (not equivalent, as expected)
    ECO EQUIV FAIL unexpected register u_frame_ctrl.flush_count (not equivalent)
    ECO EQUIV FAIL 1 finding

The 533 register partitions hold 5,955 flip-flop bits of the RTL, against
5,931 flip-flops in the synthesized frozen netlist. Every other register
partition was proved by induction in the first minute. On the changed
register induction ended undecided and PDR refuted it, so the strategy
order matters: induction alone would have left the ECO's own register
undecided and the target failing.

The judge was also seen to fail on bad input. With the frozen RTL as the
gate tree, ``u_frame_ctrl.engine_idle`` was proved unchanged and the target
failed. With no patched tree it failed before eqy ran. On a copy of the
eqy results with one status removed and one set to UNKNOWN, one id taken
from the gate list and one partition taken from the list, it reported the
partition not run, the undecided one, the unmatched name and the register in
no partition.

Not covered by this run:

- The run above used the draft. ``make eco-equiv`` was repeated on the
  committed eco/bist_entry.patch through ``eco-source`` (commit 3fde98b,
  and again in the CI run of 43eb38a) and printed the same last line:
  ``ECO EQUIV PASS 1 changed as expected (u_frame_ctrl.engine_idle), 610 of
  611 partitions proved equivalent``.
- Clock pins are not compared, because both strategies step every flip-flop
  on each cycle. A register moved to another clock or clock gate would not
  be seen here, but a change to a clock gate's enable would, since each
  enable is a partition of its own. The asynchronous resets are compared,
  as part of each register's next state.
- The SRAMs and clock gates are black boxes, so only their input pins are
  compared.
- The gate tree is read with the frozen design.json's file list, so a file
  that the ECO added would be left out. The patch adds none.
