# ECO 1 on the routed database of release 1.0: the patch from the resynthesized netlist, its
# repair, and then the release's own fill, final and GDS steps in a folder of their own
ECO_DIR        ?= $(BUILD)/eco1
ECO_NETLIST    ?= $(ECO_DIR)/synth/wewak_chip.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCH_DATA := $(ECO_LAYOUT_DIR)/eco1_patch_data.tcl
ECO_FINAL_DEF  := $(ECO_LAYOUT_DIR)/final.def
ECO_GDS        := $(ECO_LAYOUT_DIR)/final.gds
ECO_CHAINS     := $(ECO_LAYOUT_DIR)/$(notdir $(LAYOUT_CHAINS))

# cell functions for matching the two netlists
ECO_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(LAYOUT_PLL_LIB)

ECO_STAGE_ENV := LAYOUT_DIR=$(ECO_LAYOUT_DIR) PNR_HOOKS=$(PNR_ECO_HOOKS) ECO_START_DB=$(LAYOUT_DIR)/final.odb \
                 ECO_START_CHAINS=$(LAYOUT_CHAINS) ECO_PATCH_DATA=$(ECO_PATCH_DATA)
ECO_TIMING := $(filter-out $(PNR_HOOKS),$(LAYOUT_TIMING)) $(PNR_ECO_HOOKS) $(PNR_HOOKS)

.PHONY: eco1-layout eco1-gds

eco1-layout: $(ECO_FINAL_DEF)
eco1-gds: $(ECO_GDS)

$(ECO_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The changed registers and their cones, with scan shift held off. Test mode stays free, so that the
# nets ahead of the test-mode bypasses of the resets are told from those behind them.
$(ECO_LAYOUT_DIR)/eco1_patch_data.inputs: scripts/eco_patch.py $(ECO_NETLIST) $(LAYOUT_DIR)/final.v $(LAYOUT_CHAINS) \
	$(ECO_LIBERTY)

$(ECO_PATCH_DATA): $(ECO_LAYOUT_DIR)/eco1_patch_data.inputs
	python3 scripts/eco_patch.py --new $(ECO_NETLIST) --routed $(LAYOUT_DIR)/final.v --chains $(LAYOUT_CHAINS) \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 \
		--output $@ --report $(ECO_LAYOUT_DIR)/eco1_patch.txt

# stage name, script, earlier stage, other inputs, other outputs
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(3) $(4)

$(ECO_LAYOUT_DIR)/$(1).odb $(ECO_LAYOUT_DIR)/$(1).def $(5) &: $(ECO_LAYOUT_DIR)/$(1).inputs
	$(ECO_STAGE_ENV) $$(PNR_CMD) flow/$(2).tcl > $(ECO_LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call eco_stage,eco1_patch,eco1_patch,$(LAYOUT_DIR)/final.odb,$(LAYOUT_CHAINS) $(ECO_PATCH_DATA) $(ECO_TIMING),$(ECO_CHAINS) $(ECO_LAYOUT_DIR)/eco1_changes.tsv))
$(eval $(call eco_stage,12_eco,eco1_repair,$(ECO_LAYOUT_DIR)/eco1_patch.odb,$(ECO_TIMING),$(ECO_LAYOUT_DIR)/eco1_repair_changes.tsv))
$(eval $(call eco_stage,13_fill,fill,$(ECO_LAYOUT_DIR)/12_eco.odb))
$(eval $(call eco_stage,final,final,$(ECO_LAYOUT_DIR)/13_fill.odb,$(ECO_TIMING),$(ECO_LAYOUT_DIR)/final.views $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.spef))

$(ECO_GDS): $(ECO_FINAL_DEF) $(ECO_LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(ECO_LAYOUT_DIR))

# the die with a ring round each cell that the ECO added
ECO_PICTURE := $(ECO_LAYOUT_DIR)/eco1_die.png

.PHONY: eco1-picture

eco1-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/12_eco.def flow/eco1_picture.tcl
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco1_picture.tcl \
		> $(ECO_LAYOUT_DIR)/eco1_picture.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/eco1_picture.log; exit 1; }
	magick $(ECO_LAYOUT_DIR)/eco1_die_full.png -fill none -stroke red -strokewidth 2 \
		-draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 9, $$2}' $(ECO_LAYOUT_DIR)/eco1_picture_places.txt)" \
		-resize 700x700 -colors 64 $@
