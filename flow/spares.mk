# Spare cells on the routed database of release 1.1, for release 1.2: the clusters' plan, their
# stage and its repair, and then the release's own fill, final and GDS steps in a folder of their own
SPARES_DIR        := $(BUILD)/spares
SPARES_LAYOUT_DIR := $(SPARES_DIR)/layout
SPARES_PLAN       := $(SPARES_LAYOUT_DIR)/spares_plan.tcl
SPARES_FINAL_DEF  := $(SPARES_LAYOUT_DIR)/final.def
SPARES_GDS        := $(SPARES_LAYOUT_DIR)/final.gds
SPARES_CHAINS     := $(SPARES_LAYOUT_DIR)/$(notdir $(LAYOUT_CHAINS))

# Every register within the cover radius of a cluster centre, and within the second radius of a
# spare flip-flop of its own clock domain; see the integration notes, Spare cells.
SPARE_COVER_RADIUS := 180
SPARE_FLOP_RADIUS  := 300

# Spare flip-flops join the chains by their clusters, so the chains may differ by this many.
SPARE_CHAIN_SPREAD := 16

SPARES_STAGE_ENV := LAYOUT_DIR=$(SPARES_LAYOUT_DIR) PNR_HOOKS=$(PNR_ECO_HOOKS) SPARES_START_DB=$(ECO_LAYOUT_DIR)/final.odb \
                    SPARES_START_CHAINS=$(ECO_CHAINS) SPARES_PLAN=$(SPARES_PLAN) SPARE_COVER_RADIUS=$(SPARE_COVER_RADIUS)

.PHONY: spares-layout spares-gds

spares-layout: $(SPARES_FINAL_DEF)
spares-gds: $(SPARES_GDS)

$(SPARES_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_LAYOUT_DIR)/spares_plan.inputs: scripts/spare_plan.py $(ECO_FINAL_DEF) $(ECO_CHAINS) flow/spares.mk

$(SPARES_PLAN): $(SPARES_LAYOUT_DIR)/spares_plan.inputs
	python3 scripts/spare_plan.py --def $(ECO_FINAL_DEF) --chains $(ECO_CHAINS) --radius $(SPARE_COVER_RADIUS) \
		--flop-radius $(SPARE_FLOP_RADIUS) --output $@ --report $(SPARES_LAYOUT_DIR)/spares_plan.txt

# stage name, script, earlier stage, other inputs, other outputs
define spares_stage
$(SPARES_LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(3) $(4)

$(SPARES_LAYOUT_DIR)/$(1).odb $(SPARES_LAYOUT_DIR)/$(1).def $(5) &: $(SPARES_LAYOUT_DIR)/$(1).inputs
	$(SPARES_STAGE_ENV) $$(PNR_CMD) flow/$(2).tcl > $(SPARES_LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(SPARES_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call spares_stage,spares_patch,spares_patch,$(ECO_LAYOUT_DIR)/final.odb,$(ECO_CHAINS) $(SPARES_PLAN) $(ECO_TIMING),$(SPARES_CHAINS) $(SPARES_LAYOUT_DIR)/spares.tsv))
$(eval $(call spares_stage,12_eco,spares_repair,$(SPARES_LAYOUT_DIR)/spares_patch.odb,$(ECO_TIMING),$(SPARES_LAYOUT_DIR)/spares_repair_changes.tsv))
$(eval $(call spares_stage,13_fill,fill,$(SPARES_LAYOUT_DIR)/12_eco.odb))
$(eval $(call spares_stage,final,final,$(SPARES_LAYOUT_DIR)/13_fill.odb,$(ECO_TIMING),$(SPARES_LAYOUT_DIR)/final.views $(SPARES_LAYOUT_DIR)/final.v $(SPARES_LAYOUT_DIR)/final.spef))

$(SPARES_GDS): $(SPARES_FINAL_DEF) $(SPARES_LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(SPARES_LAYOUT_DIR))
