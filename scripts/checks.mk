.PHONY: scan-shift x-check bist-fault field-wire density-report antenna-report

CHECKS := build/checks

# SCAN SHIFT
# The placed netlist stands in until build/cre/6_final.v exists.
SCAN_DATABASE ?= build/cre/3_place_global.odb
SCAN_NETLIST ?= $(CHECKS)/cre_place.v

scan-shift: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) python3 scripts/scan_shift.py

$(CHECKS)/cre_place.v: scripts/write_netlist.tcl $(SCAN_DATABASE)
	@mkdir -p $(CHECKS)
	NETLIST_DATABASE=$(SCAN_DATABASE) NETLIST_FILE=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1

# X AFTER RESET
x-check:
	python3 scripts/x_after_reset.py

# BIST WITH A STUCK BIT
# The bist run with one SRAM read bit stuck during BIST, for each SRAM, on
# the RTL and both netlists. BIST_FAULT_TREE names the tree whose RTL, bench
# and cases are used.
BIST_FAULT_LEVELS ?= rtl synth final
BIST_FAULT_SRAMS ?= 0 1 2 3 4 5 6 7
BIST_FAULT_TREE ?= .
BIST_FAULT_SYNTH ?= build/cre/1_synth.v
BIST_FAULT_FINAL ?= build/cre/6_final.v
BIST_FAULT_JOBS ?= 4

bist-fault:
	python3 scripts/bist_fault.py --levels "$(BIST_FAULT_LEVELS)" --srams "$(BIST_FAULT_SRAMS)" \
		--tree $(BIST_FAULT_TREE) --synth $(BIST_FAULT_SYNTH) --final $(BIST_FAULT_FINAL) --jobs $(BIST_FAULT_JOBS)

# WIRE OVER THE MACRO FIELD
# Signal wire that runs over the SRAMs, by layer, on a routed database or on
# the guides of a global route.
FIELD_DATABASE ?= build/cre/5_route_global.odb

field-wire:
	FIELD_DATABASE=$(FIELD_DATABASE) openroad -no_init -no_splash -exit scripts/field_wire.tcl

# KIT DECKS BEYOND SIGN-OFF
# Two reports on the final GDS, each from one of the kit's KLayout decks.
# They print what the deck finds and fail only when the deck cannot run or
# leaves no result; they judge nothing. A deck resolves a relative report
# path against the layout's folder, so both get absolute ones.
LAYOUT_GDS ?= build/cre/6_final.gds
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DECK_THREADS ?= 2

# Density of each layer over the whole block, by the kit's density deck.
density-report:
	@mkdir -p $(CHECKS)
	klayout -b -r $(KIT_DECKS)/density.drc -rd input=$(LAYOUT_GDS) -rd topcell=cre \
		-rd report=$(abspath $(CHECKS))/density.lyrdb -rd log=$(abspath $(CHECKS))/density.log \
		-rd threads=$(DECK_THREADS) > $(CHECKS)/density.out 2>&1
	@grep -q 'Density %' $(CHECKS)/density.out
	@grep 'Density %' $(CHECKS)/density.out | sed 's/.*) : //'

# Antenna ratios with each layer's own connectivity. The kit's antenna deck
# counts a net's diffusion as protection at every layer once any layer joins
# it. This copy, made at run time, counts it only at the layers where it is
# already joined, and so shows a gate whose driver joins it only through a
# higher metal. The fourth edit adds to each item the diffusion, layer and
# gate areas of the net at each layer, which the summary prints for the
# first layer that fails. The edits must each match, or the rule fails.
antenna-report:
	@mkdir -p $(CHECKS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|area(#{var}) / area)\"|area(#{var}) / area); put('d_#{ratio_name}', area(d)); put('a_#{ratio_name}', area(#{var})); put('g_#{ratio_name}', area)\"|" \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" \
		$(KIT_DECKS)/antenna.drc > $(CHECKS)/antenna_per_layer.drc
	@test $$(diff $(KIT_DECKS)/antenna.drc $(CHECKS)/antenna_per_layer.drc | grep -c '^>') -eq 4
	klayout -b -r $(CHECKS)/antenna_per_layer.drc -rd input=$(LAYOUT_GDS) -rd topcell=cre \
		-rd report=$(abspath $(CHECKS))/antenna.lyrdb -rd log=$(abspath $(CHECKS))/antenna.log \
		-rd threads=$(DECK_THREADS) > $(CHECKS)/antenna.out 2>&1
	python3 scripts/antenna_report.py $(CHECKS)/antenna.lyrdb
