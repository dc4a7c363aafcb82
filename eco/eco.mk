ECO_RESULTS := build/eco
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_SOURCE := $(ECO_RESULTS)/src
ECO_SYNTH := $(ECO_RESULTS)/synth
ECO_BASE := $(FLOW_RESULTS)/6_final.odb
ECO_ENV := RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) TMPDIR=/tmp

# Registers whose next state the patch changes, one a line.
ECO_REGISTERS ?= eco/changed_registers.txt

.PHONY: eco-synth eco-patch eco-route eco-final eco-views eco-views-only eco-views-check eco-checks eco-signoff eco-stage-digests

# Run an ECO stage with its log in build/eco/logs.
define run_eco_stage
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "$(1): log in $(ECO_LOGS)/$(1).log"
	@($(ECO_ENV) $(2)) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# SOURCE STAMPS
# As in the flow: a stage is redone only when the content of its sources
# changes.
$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base is the frozen flow's final database, which these rules never
# rebuild: it comes from make gds.
$(ECO_STAMPS)/base.sha256: FORCE
	@mkdir -p $(ECO_STAMPS)
	@test -f $(ECO_BASE) || { echo "$(ECO_BASE) is missing: make gds"; exit 1; }
	@sha256sum $(ECO_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCE
# eco/source.mk builds the patched tree in build/eco/src with the target
# eco-source. The stamp is taken in that tree after it is built.

$(ECO_STAMPS)/synth.sha256: FORCE | eco-source
	@mkdir -p $(ECO_STAMPS)
	@test -f $(ECO_SOURCE)/design.json || { echo "$(ECO_SOURCE) holds no patched tree"; exit 1; }
	@cd $(ECO_SOURCE) && sha256sum flow/synth.tcl flow/abc.script flow/common.tcl design.json rtl/*.sv > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# The frozen synthesis script on the patched tree. Its netlist is the ECO's
# synthesized netlist in sign-off.
eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(ECO_SYNTH)/reports
	$(call run_eco_stage,1_synth,cd $(ECO_SOURCE) && RESULTS=$(CURDIR)/$(ECO_SYNTH) REPORTS=$(CURDIR)/$(ECO_SYNTH)/reports yosys -c flow/synth.tcl)

# NEW CONES
# The fan-in cone of each changed register in the synthesized netlist.
ECO_CONES := $(ECO_RESULTS)/patch/cones.tcl
ECO_SOURCES_cones := eco/cones.tcl eco/cone.tcl $(FLOW_COMMON) $(ECO_REGISTERS)
$(ECO_CONES): $(ECO_STAMPS)/cones.sha256 $(ECO_SYNTH)/1_synth.v
	@mkdir -p $(ECO_RESULTS)/patch
	$(call run_eco_stage,1_cones,ECO_NETLIST=$(ECO_SYNTH)/1_synth.v ECO_CONES=$@ ECO_REGISTERS=$(ECO_REGISTERS) $(OPENROAD) eco/cones.tcl)

# PATCH
# The cones copied into the base, joined to the old logic, and placed.
eco-patch: $(ECO_RESULTS)/1_patch.odb

ECO_SOURCES_1_patch_odb := eco/patch.tcl eco/common.tcl eco/cone.tcl eco/fillers.tcl eco/implication.tcl \
	flow/fences.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO_REGISTERS)
$(ECO_RESULTS)/1_patch.odb: $(ECO_STAMPS)/1_patch_odb.sha256 $(ECO_STAMPS)/base.sha256 $(ECO_CONES)
	$(call run_eco_stage,1_patch,ECO_BASE=$(ECO_BASE) ECO_CONES=$(ECO_CONES) ECO_REGISTERS=$(ECO_REGISTERS) $(OPENROAD) eco/patch.tcl)

# ROUTING
eco-route: $(ECO_RESULTS)/2_route.odb

ECO_SOURCES_2_route_odb := eco/route.tcl eco/common.tcl eco/fillers.tcl flow/fences.tcl flow/fences_routed.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(ECO_RESULTS)/2_route.odb: $(ECO_STAMPS)/2_route_odb.sha256 $(ECO_RESULTS)/1_patch.odb
	$(call run_eco_stage,2_route,$(OPENROAD) eco/route.tcl)

# FINAL VIEWS
# Database, DEF, netlist and GDS as the flow writes them, and the timing of
# both modes with the ECO's own RC factors.
eco-final: $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/6_final_shift.txt $(ECO_RESULTS)/6_final.gds

ECO_SOURCES_6_final_odb := eco/final.tcl eco/common.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/6_final_odb.sha256 $(ECO_RESULTS)/2_route.odb
	$(call run_eco_stage,6_final,MODE=func $(OPENROAD) eco/final.tcl)

ECO_SOURCES_6_final_shift_txt := eco/final.tcl eco/common.tcl
$(ECO_REPORTS)/6_final_shift.txt: $(ECO_STAMPS)/6_final_shift_txt.sha256 $(ECO_RESULTS)/6_final.odb
	$(call run_eco_stage,6_final_shift,MODE=shift $(OPENROAD) eco/final.tcl)

ECO_SOURCES_6_final_gds := flow/gds.py
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/6_final_gds.sha256 $(ECO_RESULTS)/6_final.odb
	$(call run_eco_stage,6_gds,klayout -zz -rd design=cre -rd in_def=$(ECO_RESULTS)/6_final.def -rd out_gds=$@ -r flow/gds.py)

# HAND-OFF VIEWS
# As flow/views.mk, from the ECO's final database into build/eco/views. The
# frozen scripts serve where they take their paths from the environment;
# the timing models and SPEFs come from eco/views.tcl, with the ECO's RC
# factors.
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_VIEW_DATABASE := $(ECO_RESULTS)/6_final.odb
ECO_VIEW_GDS := $(ECO_RESULTS)/6_final.gds
ECO_VIEW_FILES := $(ECO_VIEWS)/cre.gds $(ECO_VIEWS)/cre.lef $(ECO_VIEWS)/cre.v $(ECO_VIEWS)/cre_pg.v \
	$(ECO_VIEWS)/cre_slow.lib $(ECO_VIEWS)/cre_fast.lib $(ECO_VIEWS)/cre_slow.spef $(ECO_VIEWS)/cre_fast.spef \
	$(ECO_VIEWS)/cre_func.sdc $(ECO_VIEWS)/cre_shift.sdc
ECO_VIEW_ENV := VIEW_DATABASE=$(ECO_VIEW_DATABASE) VIEWS=$(ECO_VIEWS) THREADS=$(THREADS) TMPDIR=/tmp

define run_eco_view
	@mkdir -p $(ECO_VIEWS)/logs
	@echo "$(1): log in $(ECO_VIEWS)/logs/$(1).log"
	@$(ECO_VIEW_ENV) $(2) > $(ECO_VIEWS)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_VIEWS)/logs/$(1).log; exit 1; }
endef

eco-views: eco-final
	$(MAKE) eco-views-only

eco-views-only: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/database.sha256: FORCE
	@mkdir -p $(ECO_VIEWS)
	@test -f $(ECO_VIEW_DATABASE) -a -f $(ECO_VIEW_GDS) || { echo "$(ECO_VIEW_DATABASE) or $(ECO_VIEW_GDS) is missing: make eco-final"; exit 1; }
	@sha256sum $(ECO_VIEW_DATABASE) $(ECO_VIEW_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_VIEWS)/cre.gds: $(ECO_VIEWS)/database.sha256
	cp $(ECO_VIEW_GDS) $@

$(ECO_VIEWS)/cre_abstract.lef $(ECO_VIEWS)/cre.v $(ECO_VIEWS)/cre_pg.v $(ECO_VIEWS)/cre_pins.txt $(ECO_VIEWS)/cre_straps.txt &: \
		flow/views_abstract.tcl $(ECO_VIEWS)/database.sha256
	$(call run_eco_view,abstract,$(OPENROAD) flow/views_abstract.tcl)

$(ECO_VIEWS)/cre.lef: flow/views_lef.py $(ECO_VIEWS)/cre_abstract.lef $(ECO_VIEWS)/cre_pins.txt $(ECO_VIEWS)/cre_straps.txt
	python3 flow/views_lef.py $(ECO_VIEWS)/cre_abstract.lef $(ECO_VIEWS)/cre_pins.txt $(ECO_VIEWS)/cre_straps.txt --output $@

$(ECO_VIEWS)/cre_%.sdc: constraints/cre_%.sdc
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/cre_func_model.sdc: constraints/cre_func.sdc
	@mkdir -p $(ECO_VIEWS)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@

$(ECO_VIEWS)/cre_%.lib $(ECO_VIEWS)/cre_%.spef: eco/views.tcl eco/common.tcl $(FLOW_COMMON) $(ECO_VIEWS)/cre_func_model.sdc $(ECO_VIEWS)/database.sha256
	$(call run_eco_view,$*,VIEW_CORNER=$* $(OPENROAD) eco/views.tcl)

eco-views-check: $(ECO_VIEW_FILES)
	$(ECO_VIEW_ENV) python3 scripts/views_check.py

# OWN CHECKS
# The frozen build's own checks on the ECO's final views: scan shift through
# every chain, the X check on the patched RTL, the clock report with the
# SRAM leads, and the floorplan and fence check. Each one's verdict is kept.
ECO_DESIGN ?= eco/design.json

ECO_CHECKS := \
	"SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_WORK=$(ECO_RESULTS)/checks/scan_shift python3 scripts/scan_shift.py" \
	"X_DESIGN=$(ECO_DESIGN) X_WORK=$(ECO_RESULTS)/checks/x_after_reset python3 scripts/x_after_reset.py" \
	"for mode in func shift; do CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb CLOCK_MODE=\$$mode CLOCK_REPORT=$(ECO_REPORTS)/clock_\$$mode.txt $(OPENROAD) scripts/clock_report.tcl || exit 1; done" \
	"CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"

eco-checks: eco-final
	@failed=0; \
	for command in $(ECO_CHECKS); do \
		echo "== $$command"; \
		bash -c "$$command" || { echo "FAILED: $$command"; failed=1; }; \
	done; \
	exit $$failed

# SIGN-OFF
eco-signoff: eco-final
	@failed=0; \
	for command in $(ECO_CHECKS) "signoff run signoff/cre_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; do \
		echo "== $$command"; \
		bash -c "$$command" || { echo "FAILED: $$command"; failed=1; }; \
	done; \
	exit $$failed

# STAGE DIGESTS
# The ECO's stage databases, dumped and digested as the flow's are (make
# stage-digests). ECO_DIGESTS_REFERENCE names a recorded table to compare with.
ECO_DIGESTS_REFERENCE ?=

eco-stage-digests:
	python3 scripts/stage_digests.py $(ECO_RESULTS) $(ECO_RESULTS)/digests/stage_digests.txt --eco --jobs $(THREADS) \
		$(if $(ECO_DIGESTS_REFERENCE),--compare $(ECO_DIGESTS_REFERENCE))
