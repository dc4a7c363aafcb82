.PHONY: eco-equiv

# ECO EQUIVALENCE
# The frozen RTL against the patched copy, one partition for each register's
# next state. The registers that the ECO must change are listed in
# eco/changed_registers.txt, and every other partition must be proved.
# ECO_EQUIV_FAULT names a patch that is applied to a further copy of the
# patched tree, and the check then runs on that copy.
# The target that writes the patched tree
ECO_EQUIV_SOURCE ?= $(if $(wildcard eco/source.mk),eco-source)
ECO_EQUIV_TREE ?= build/eco/src
ECO_EQUIV_FAULT ?=
ECO_EQUIV_JOBS ?= 3
ECO_EQUIV_OUT := build/eco/$(if $(ECO_EQUIV_FAULT),equiv_fault,equiv)
ECO_EQUIV_GATE := $(if $(ECO_EQUIV_FAULT),$(ECO_EQUIV_OUT)/src,$(ECO_EQUIV_TREE))

# eqy runs its partitions through a make of its own, which must not join this
# one's job server. Its exit status is only printed: the report judges the
# partitions.
eco-equiv: $(ECO_EQUIV_SOURCE)
	@test -d $(ECO_EQUIV_TREE)/rtl || { echo "ECO EQUIV FAIL no patched RTL in $(ECO_EQUIV_TREE)/rtl"; exit 1; }
	rm -rf $(ECO_EQUIV_OUT)
	mkdir -p $(ECO_EQUIV_OUT)
ifneq ($(ECO_EQUIV_FAULT),)
	mkdir -p $(ECO_EQUIV_GATE)
	cp -r $(ECO_EQUIV_TREE)/rtl $(ECO_EQUIV_GATE)/
	patch -p1 --batch --forward -d $(ECO_EQUIV_GATE) < $(ECO_EQUIV_FAULT)
endif
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL ECO_EQUIV_GATE=$(ECO_EQUIV_GATE) \
		eqy -k -j $(ECO_EQUIV_JOBS) -d $(ECO_EQUIV_OUT)/eqy eco/equiv.eqy > $(ECO_EQUIV_OUT)/eqy.log 2>&1; \
		echo "eqy exit status $$?, log in $(ECO_EQUIV_OUT)/eqy.log"
	python3 eco/equiv_report.py $(ECO_EQUIV_OUT)/eqy eco/changed_registers.txt $(ECO_EQUIV_OUT)/report.txt $(ECO_EQUIV_GATE)
