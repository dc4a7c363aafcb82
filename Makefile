SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
export THREADS
export TMPDIR := /tmp

.PHONY: all test ci model-test cases bench early check-floorplan signoff clean views stage-digests

all: place

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# MODEL AND CASES
model-test:
	python3 -m model.test_model

cases:
	python3 tests/gen_cases.py

# FUNCTION
bench:
	signoff run signoff/cre.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# PLACED DATABASE
PLACED ?= build/cre/3_place_global.odb

early: place_global
	signoff run signoff/cre.toml --early $(PLACED) -j $(SIGNOFF_CORES) --out build/signoff/early

check-floorplan: place_global
	CHECK_DATABASE=$(PLACED) openroad -exit -no_init scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci: model-test bench place_global early check-floorplan scan-shift x-check
	$(MAKE) bist-fault BIST_FAULT_LEVELS=rtl

test: ci

# RELEASE
# The own checks run on the final views first. Each one's verdict is kept, so
# that one failure does not hide the others or the sign-off run.
FINAL_CHECKS := \
	"$(MAKE) scan-shift SCAN_NETLIST=build/cre/6_final.v" \
	"$(MAKE) x-check" \
	"$(MAKE) clock-report" \
	"CHECK_DATABASE=build/cre/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl" \
	"signoff run signoff/cre.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"

signoff: final gds
	@failed=0; \
	for command in $(FINAL_CHECKS); do \
		echo "== $$command"; \
		bash -c "$$command" || { echo "FAILED: $$command"; failed=1; }; \
	done; \
	exit $$failed

# STAGE DIGESTS
# Each stage database of build/cre is dumped by content in sorted order, with
# one digest a section. DIGESTS_REFERENCE names a recorded table to compare
# with, stage by stage in build order.
DIGESTS_REFERENCE ?=

stage-digests:
	python3 scripts/stage_digests.py build/cre build/digests/stage_digests.txt --jobs $(THREADS) \
		$(if $(DIGESTS_REFERENCE),--compare $(DIGESTS_REFERENCE))

clean:
	rm -rf build/cre build/signoff
