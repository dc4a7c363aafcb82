[gold]
tcl eco/equiv_read.tcl gold

[gate]
tcl eco/equiv_read.tcl gate

# Only ports, register outputs and the nets at SRAM and clock gate pins keep
# their names, so that each register's next state is one partition. A read
# past the end of an array reads 0, as in synthesis, and not an X that would
# match anything.
[script]
hierarchy -check -top cre -purge_lib
proc
flatten
memory_map
setundef -undriven -zero
opt_clean
select -set keep i:* o:* %u t:$*dff* %x:+[Q] w:* %i %u c:* t:$* %d %x w:* %i %u
rename -hide w:* @keep %d

# Induction proves an unchanged register in well under a second, but ends
# undecided, not failed, on a changed one. Every partition that it leaves
# open goes on to PDR, which refutes a changed register with a counterexample.
[strategy sat]
use sat
depth 2
timeout 20

[strategy pdr]
use sby
engine abc pdr
timeout 300
