# The layout of release 2.0 at 134.4 MHz: the stages of release 1.0 on the grade's netlist and
# constraints, with the spare cells placed and stitched before the clock tree, and useful skew on
# the flow SRAMs' read registers in the clock tree stage
G134_LAYOUT_DIR := $(G134_DIR)/layout
G134_FINAL_DEF  := $(G134_LAYOUT_DIR)/final.def
G134_GDS        := $(G134_LAYOUT_DIR)/final.gds
G134_CHAINS     := $(G134_LAYOUT_DIR)/scan_chains.tsv
G134_SPARES     := $(G134_LAYOUT_DIR)/spares.tsv
G134_SPARE_PLAN := $(G134_LAYOUT_DIR)/spares_plan.tcl
G134_SDC_FUNC   := $(G134_SRC)/constraints/wewak_func.sdc
G134_SDC_SHIFT  := $(G134_SRC)/constraints/wewak_shift.sdc
G134_TIMING     := $(G134_SDC_FUNC) $(G134_SRC)/constraints/wewak_common.sdc $(G134_SRC)/constraints/wewak_grade.sdc \
                   $(G134_SDC_SHIFT) $(LAYOUT_PLL_LIB) $(LAYOUT_PLL_LIB_FAST) $(PNR_HOOKS)

G134_STAGE_ENV := LAYOUT_DIR=$(G134_LAYOUT_DIR) LAYOUT_NETLIST=$(G134_NETLIST) LAYOUT_SDC_FUNC=$(G134_SDC_FUNC) \
                  LAYOUT_SDC_SHIFT=$(G134_SDC_SHIFT) LAYOUT_GRADE=134 LAYOUT_CHAIN_FILE=stitch_chains.tsv \
                  LAYOUT_DETAIL_PLACE_START=7_spares

.PHONY: g134-place g134-cts g134-global-route g134-layout g134-gds

g134-place: $(G134_LAYOUT_DIR)/8_detail_place.def
g134-cts: $(G134_LAYOUT_DIR)/9_cts.def
g134-global-route: $(G134_LAYOUT_DIR)/10_global_route.def
g134-layout: $(G134_FINAL_DEF)
g134-gds: $(G134_GDS)

$(G134_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage name, script, earlier stage, other inputs, other outputs
define g134_stage
$(G134_LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(if $(3),$(G134_LAYOUT_DIR)/$(3).odb) $(4)

$(G134_LAYOUT_DIR)/$(1).odb $(G134_LAYOUT_DIR)/$(1).def $(5) &: $(G134_LAYOUT_DIR)/$(1).inputs
	$(G134_STAGE_ENV) $$(PNR_CMD) flow/$(2).tcl > $(G134_LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(G134_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call g134_stage,1_floorplan,floorplan,,$(G134_NETLIST) $(LAYOUT_PLL_LEF) $(LAYOUT_PLL_LIB)))
$(eval $(call g134_stage,2_pads,pads,1_floorplan))
$(eval $(call g134_stage,3_macros,macros,2_pads))
$(eval $(call g134_stage,4_pdn,pdn,3_macros))
$(eval $(call g134_stage,5_scan_swap,scan_swap,4_pdn,$(LAYOUT_PLL_LIB)))
$(eval $(call g134_stage,6_place,place,5_scan_swap,$(G134_TIMING)))
$(eval $(call g134_stage,7_scan_stitch,scan_stitch,6_place,$(LAYOUT_PLL_LIB),$(G134_LAYOUT_DIR)/stitch_chains.tsv))

# spare cells before the clock tree, by release 1.2's plan: clusters over the stitched registers,
# their flip-flops stitched into the nearest link of their domain
G134_STAGE_ENV += SPARES_PLAN=$(G134_SPARE_PLAN) SPARE_COVER_RADIUS=$(SPARE_COVER_RADIUS)

$(G134_LAYOUT_DIR)/spares_plan.inputs: scripts/spare_plan.py $(G134_LAYOUT_DIR)/7_scan_stitch.def \
	$(G134_LAYOUT_DIR)/stitch_chains.tsv flow/spares.mk

$(G134_SPARE_PLAN): $(G134_LAYOUT_DIR)/spares_plan.inputs
	python3 scripts/spare_plan.py --def $(G134_LAYOUT_DIR)/7_scan_stitch.def --chains $(G134_LAYOUT_DIR)/stitch_chains.tsv \
		--radius $(SPARE_COVER_RADIUS) --flop-radius $(SPARE_FLOP_RADIUS) --output $@ \
		--report $(G134_LAYOUT_DIR)/spares_plan.txt

$(eval $(call g134_stage,7_spares,spares_place,7_scan_stitch,$(G134_SPARE_PLAN) $(LAYOUT_PLL_LIB),$(G134_CHAINS) $(G134_SPARES)))
$(eval $(call g134_stage,8_detail_place,detail_place,7_spares,$(G134_TIMING),$(G134_LAYOUT_DIR)/8_detail_place.v))
$(eval $(call g134_stage,9_cts,cts,8_detail_place,$(G134_TIMING)))
$(eval $(call g134_stage,10_global_route,global_route,9_cts,$(G134_TIMING)))
$(eval $(call g134_stage,11_detail_route,detail_route,10_global_route,$(G134_TIMING)))
# The router's own slew and load pass stops with an internal error on this database, so the routed
# repair takes the ECO stages' hooks, which run that pass apart (tools/README.rst).
$(G134_LAYOUT_DIR)/12_eco.inputs: flow/eco.tcl $(LAYOUT_SCRIPTS) $(G134_LAYOUT_DIR)/11_detail_route.odb $(G134_TIMING) $(PNR_ECO_HOOKS)

$(G134_LAYOUT_DIR)/12_eco.odb $(G134_LAYOUT_DIR)/12_eco.def &: $(G134_LAYOUT_DIR)/12_eco.inputs
	$(G134_STAGE_ENV) PNR_HOOKS=$(PNR_ECO_HOOKS) $(PNR_CMD) flow/eco.tcl > $(G134_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -30 $(G134_LAYOUT_DIR)/eco.log; exit 1; }
$(eval $(call g134_stage,13_fill,fill,12_eco))
$(eval $(call g134_stage,final,final,13_fill,$(G134_TIMING),$(G134_LAYOUT_DIR)/final.views $(G134_LAYOUT_DIR)/final.v $(G134_LAYOUT_DIR)/final.spef))

$(G134_GDS): $(G134_FINAL_DEF) $(G134_LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(G134_LAYOUT_DIR))

# the placed layout in CI: the early sign-off, the floorplan rules, and the placed, scan-stitched
# netlist against the grade's RTL in functional mode
.PHONY: g134-signoff-early g134-check-floorplan g134-equiv-placed

g134-signoff-early: $(G134_LAYOUT_DIR)/8_detail_place.def
	signoff run $(G134_CONFIG) --early $< --out $(BUILD)/signoff/g134_early

g134-check-floorplan: $(G134_LAYOUT_DIR)/8_detail_place.def $(G134_CHAINS)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(G134_CHAINS) \
		--pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

g134-equiv-placed: $(G134_LAYOUT_DIR)/8_detail_place.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_REFERENCE=$(G134_SYNTH_DIR) EQUIV_DIR=$(G134_SYNTH_DIR)/equiv_placed \
		"EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

# a small picture of the routed die
G134_PICTURE := $(G134_LAYOUT_DIR)/g134_die.png

.PHONY: g134-picture

g134-picture: $(G134_PICTURE)

$(G134_PICTURE): $(G134_FINAL_DEF) flow/picture.tcl
	LAYOUT_DIR=$(G134_LAYOUT_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(G134_LAYOUT_DIR)/picture.log 2>&1 || { tail -30 $(G134_LAYOUT_DIR)/picture.log; exit 1; }
	magick $(G134_LAYOUT_DIR)/final_full.png -resize 700x700 -colors 48 $@
