# ECO 2 on the routed database of release 1.2, by wires and vias alone: the patch onto spare cells,
# the route of its nets with every other wire held, the release's final step, and a GDS that keeps
# the fill of release 1.2 on every layer that the ECO leaves as it was
ECO2_PATCH_DATA := $(ECO2_LAYOUT_DIR)/eco2_patch_data.tcl
ECO2_NETS       := $(ECO2_LAYOUT_DIR)/eco2_nets.txt
ECO2_LAYERS     := $(ECO2_LAYOUT_DIR)/eco2_layers.txt
ECO2_MASKS      := $(ECO2_LAYOUT_DIR)/eco2_masks.tsv
ECO2_TECH_LEF   := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)/lef/sg13g2_tech.lef
ECO2_HOLD_ROUTE := python3 scripts/hold_route.py

ECO2_STAGE_ENV := LAYOUT_DIR=$(ECO2_LAYOUT_DIR) ECO_START_DB=$(SPARES_LAYOUT_DIR)/final.odb \
                  ECO_START_CHAINS=$(SPARES_CHAINS) ECO_PATCH_DATA=$(ECO2_PATCH_DATA)

.PHONY: eco2-layout eco2-gds eco2-masks

eco2-layout: $(ECO2_FINAL_DEF)
eco2-gds: $(ECO2_GDS)
eco2-masks: $(ECO2_MASKS)

$(ECO2_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the new and changed registers and their cones, with scan shift held off; spares are no registers
# of the design
$(ECO2_LAYOUT_DIR)/eco2_patch_data.inputs: scripts/eco_patch.py $(ECO2_NETLIST) $(SPARES_LAYOUT_DIR)/final.v \
	$(SPARES_CHAINS) $(ECO_LIBERTY)

$(ECO2_PATCH_DATA): $(ECO2_LAYOUT_DIR)/eco2_patch_data.inputs
	python3 scripts/eco_patch.py --new $(ECO2_NETLIST) --routed $(SPARES_LAYOUT_DIR)/final.v --chains $(SPARES_CHAINS) \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --prefix eco2 --spares 'spare_*' \
		--output $@ --report $(ECO2_LAYOUT_DIR)/eco2_patch.txt

# the patch: spares joined to the cone's nets, and the changed nets without wires
$(ECO2_LAYOUT_DIR)/eco2_patch.inputs: flow/eco2_patch.tcl $(LAYOUT_SCRIPTS) $(SPARES_LAYOUT_DIR)/final.odb \
	$(SPARES_CHAINS) $(ECO2_PATCH_DATA) $(ECO_TIMING)

$(ECO2_LAYOUT_DIR)/eco2_patch.def $(ECO2_LAYOUT_DIR)/eco2_patch.v $(ECO2_NETS) $(ECO2_LAYOUT_DIR)/eco2_changes.tsv &: \
	$(ECO2_LAYOUT_DIR)/eco2_patch.inputs
	$(ECO2_STAGE_ENV) $(PNR_CMD) flow/eco2_patch.tcl > $(ECO2_LAYOUT_DIR)/eco2_patch.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/eco2_patch.log; exit 1; }

# the scan chains are those of release 1.2
$(ECO2_CHAINS): $(SPARES_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# The patched netlist is proved equal to ECO 2's synthesis before anything is routed, in
# functional mode. The proof must also fail on a copy with one input of a used spare on a tie.
ECO2_PATCH_EQUIV = $(MAKE) equiv EQUIV_REFERENCE=$(ECO2_SYNTH_DIR) "EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

.PHONY: eco2-patch-equiv eco2-patch-equiv-bad

eco2-patch-equiv: $(ECO2_LAYOUT_DIR)/eco2_patch.equiv

$(ECO2_LAYOUT_DIR)/eco2_patch.equiv: $(ECO2_LAYOUT_DIR)/eco2_patch.v $(ECO2_NETLIST)
	$(ECO2_PATCH_EQUIV) EQUIV_NETLIST=$< EQUIV_DIR=$(ECO2_SYNTH_DIR)/equiv_patch
	grep 'Verdict' $(ECO2_SYNTH_DIR)/equiv_patch/equiv.log > $@

eco2-patch-equiv-bad: $(ECO2_LAYOUT_DIR)/eco2_patch.v $(ECO2_NETLIST)
	mkdir -p $(ECO2_LAYOUT_DIR)/bad
	python3 tests/cases/eco2_tied_input.py --netlist $< --changes $(ECO2_LAYOUT_DIR)/eco2_changes.tsv \
		--output $(ECO2_LAYOUT_DIR)/bad/eco2_patch.v
	$(ECO2_PATCH_EQUIV) EQUIV_NETLIST=$(ECO2_LAYOUT_DIR)/bad/eco2_patch.v EQUIV_DIR=$(ECO2_SYNTH_DIR)/equiv_patch_bad \
		> $(ECO2_LAYOUT_DIR)/bad/equiv.log 2>&1; \
		test $$? -ne 0 || { echo "the proof let an input on a tie pass"; exit 1; }
	grep -h 'Verdict' $(ECO2_SYNTH_DIR)/equiv_patch_bad/equiv.log

# the held route: every other net as special wiring, the ECO's nets routed, and their wires
# spliced back into the patched layout
$(ECO2_LAYOUT_DIR)/hold_route_scratch.def: $(ECO2_LAYOUT_DIR)/eco2_patch.def $(ECO2_NETS) scripts/hold_route.py \
	$(ECO2_LAYOUT_DIR)/eco2_patch.equiv
	$(ECO2_HOLD_ROUTE) scratch --def $< --nets $(ECO2_NETS) --tech-lef $(ECO2_TECH_LEF) --output $@

$(ECO2_LAYOUT_DIR)/hold_route_routed.def: $(ECO2_LAYOUT_DIR)/hold_route_scratch.def flow/hold_route.tcl \
	$(LAYOUT_SCRIPTS) $(PNR_HOLD_ROUTE_HOOKS)
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) PNR_HOOKS=$(PNR_HOLD_ROUTE_HOOKS) $(PNR_CMD) flow/hold_route.tcl \
		> $(ECO2_LAYOUT_DIR)/hold_route.log 2>&1 || { tail -20 $(ECO2_LAYOUT_DIR)/hold_route.log; exit 1; }

$(ECO2_LAYOUT_DIR)/hold_route_spliced.def: $(ECO2_LAYOUT_DIR)/hold_route_routed.def scripts/hold_route.py
	$(ECO2_HOLD_ROUTE) splice --def $(ECO2_LAYOUT_DIR)/eco2_patch.def --routed $< --nets $(ECO2_NETS) \
		--tech-lef $(ECO2_TECH_LEF) --output $@

# every net off the list as release 1.2 has it, and the layers that the ECO's nets use
$(ECO2_LAYOUT_DIR)/eco2_compare.txt $(ECO2_LAYERS) &: $(ECO2_LAYOUT_DIR)/hold_route_spliced.def
	$(ECO2_HOLD_ROUTE) compare --before $(SPARES_FINAL_DEF) --after $< --nets $(ECO2_NETS) \
		--tech-lef $(ECO2_TECH_LEF) --layers $(ECO2_LAYERS) > $(ECO2_LAYOUT_DIR)/eco2_compare.txt \
		|| { cat $(ECO2_LAYOUT_DIR)/eco2_compare.txt; exit 1; }

$(ECO2_LAYOUT_DIR)/hold_route_check.log: $(ECO2_LAYOUT_DIR)/hold_route_spliced.def flow/hold_route_check.tcl \
	$(PNR_HOLD_ROUTE_HOOKS)
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) PNR_HOOKS=$(PNR_HOLD_ROUTE_HOOKS) $(PNR_CMD) flow/hold_route_check.tcl > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	mv $@.new $@

# the spliced layout as a database, then the release's final step
$(ECO2_LAYOUT_DIR)/13_fill.inputs: flow/eco2_read.tcl $(LAYOUT_SCRIPTS) $(ECO2_LAYOUT_DIR)/hold_route_spliced.def \
	$(ECO2_LAYOUT_DIR)/hold_route_check.log $(ECO2_LAYOUT_DIR)/eco2_compare.txt $(ECO_TIMING)

$(ECO2_LAYOUT_DIR)/13_fill.odb $(ECO2_LAYOUT_DIR)/13_fill.def &: $(ECO2_LAYOUT_DIR)/13_fill.inputs
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) $(PNR_CMD) flow/eco2_read.tcl > $(ECO2_LAYOUT_DIR)/eco2_read.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/eco2_read.log; exit 1; }

$(ECO2_LAYOUT_DIR)/final.inputs: flow/final.tcl $(LAYOUT_SCRIPTS) $(ECO2_LAYOUT_DIR)/13_fill.odb $(ECO_TIMING)

$(ECO2_LAYOUT_DIR)/final.odb $(ECO2_FINAL_DEF) $(ECO2_LAYOUT_DIR)/final.views $(ECO2_LAYOUT_DIR)/final.v \
	$(ECO2_LAYOUT_DIR)/final.spef &: $(ECO2_LAYOUT_DIR)/final.inputs $(ECO2_CHAINS)
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) $(PNR_CMD) flow/final.tcl > $(ECO2_LAYOUT_DIR)/final.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/final.log; exit 1; }

# The GDS steps of the releases, and then release 1.2's fill on every layer that the ECO's nets
# leave as they were, so that only the changed layers and their fill differ from release 1.2.
$(ECO2_GDS): $(ECO2_FINAL_DEF) $(ECO2_LAYOUT_DIR)/final.views $(ECO2_LAYERS) $(SPARES_GDS) flow/gds.py \
	flow/gds_fill.py flow/gds_eco_fill.py
	$(call gds_steps,$(ECO2_LAYOUT_DIR))
	mv $@ $(ECO2_LAYOUT_DIR)/final_all_fill.gds
	klayout -zz -r flow/gds_eco_fill.py -rd views=$(ECO2_LAYOUT_DIR)/final.views -rd base=$(SPARES_GDS) \
		-rd input=$(ECO2_LAYOUT_DIR)/final_all_fill.gds -rd layers=$(ECO2_LAYERS) -rd output=$@ \
		>> $(ECO2_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT_DIR)/gds.log; exit 1; }

# the masks that change: the GDS layers that differ from release 1.2, of which none may lie
# outside the layers of the ECO's nets
$(ECO2_MASKS): $(ECO2_GDS) $(SPARES_GDS) scripts/gds_layers.py
	python3 scripts/gds_layers.py $(SPARES_GDS) $(ECO2_GDS) --threads $(THREADS) --output $@ \
		--allow $$(grep -v '^#' $(ECO2_LAYERS))

# the used spares, the gate left without a load and the ECO's nets, on a zoom of the die
ECO2_PICTURE := $(ECO2_LAYOUT_DIR)/eco2_die.png

.PHONY: eco2-picture

eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_FINAL_DEF) $(ECO2_NETS) $(ECO2_LAYOUT_DIR)/eco2_changes.tsv flow/eco2_picture.tcl
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/eco2_picture.tcl \
		> $(ECO2_LAYOUT_DIR)/eco2_picture.log 2>&1 || { tail -30 $(ECO2_LAYOUT_DIR)/eco2_picture.log; exit 1; }
	grep -q '^used spares:' $(ECO2_LAYOUT_DIR)/eco2_picture.log || { tail -30 $(ECO2_LAYOUT_DIR)/eco2_picture.log; exit 1; }
	magick $(ECO2_LAYOUT_DIR)/eco2_die_full.png -draw "$$(cat $(ECO2_LAYOUT_DIR)/eco2_die_marks.mvg)" \
		-resize 700x700 -colors 64 $@
