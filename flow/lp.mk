# The layout of release 1.4: the stages of release 1.0 on the level's netlist, with the spare cells
# placed and stitched before the clock tree as in release 2.0
LP_LAYOUT_DIR := $(LP_DIR)/layout
LP_FINAL_DEF  := $(LP_LAYOUT_DIR)/final.def
LP_GDS        := $(LP_LAYOUT_DIR)/final.gds
LP_CHAINS     := $(LP_LAYOUT_DIR)/scan_chains.tsv
LP_SPARES     := $(LP_LAYOUT_DIR)/spares.tsv
LP_SPARE_PLAN := $(LP_LAYOUT_DIR)/spares_plan.tcl
LP_SDC_FUNC   := $(LP_SRC)/constraints/wewak_func.sdc
LP_SDC_SHIFT  := $(LP_SRC)/constraints/wewak_shift.sdc
LP_TIMING     := $(LP_SDC_FUNC) $(LP_SRC)/constraints/wewak_common.sdc $(LP_SRC)/constraints/wewak_grade.sdc \
                 $(LP_SDC_SHIFT) $(LAYOUT_PLL_LIB) $(LAYOUT_PLL_LIB_FAST) $(PNR_HOOKS)

LP_STAGE_ENV := LAYOUT_DIR=$(LP_LAYOUT_DIR) LAYOUT_NETLIST=$(LP_NETLIST) LAYOUT_SDC_FUNC=$(LP_SDC_FUNC) \
                  LAYOUT_SDC_SHIFT=$(LP_SDC_SHIFT) LAYOUT_LEVEL=lp LAYOUT_CHAIN_FILE=stitch_chains.tsv \
                  LAYOUT_DETAIL_PLACE_START=7_spares

.PHONY: lp-place lp-cts lp-global-route lp-layout lp-gds

lp-place: $(LP_LAYOUT_DIR)/8_detail_place.def
lp-cts: $(LP_LAYOUT_DIR)/9_cts.def
lp-global-route: $(LP_LAYOUT_DIR)/10_global_route.def
lp-layout: $(LP_FINAL_DEF)
lp-gds: $(LP_GDS)

$(LP_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage name, script, earlier stage, other inputs, other outputs
define lp_stage
$(LP_LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(if $(3),$(LP_LAYOUT_DIR)/$(3).odb) $(4)

$(LP_LAYOUT_DIR)/$(1).odb $(LP_LAYOUT_DIR)/$(1).def $(5) &: $(LP_LAYOUT_DIR)/$(1).inputs
	$(LP_STAGE_ENV) $$(PNR_CMD) flow/$(2).tcl > $(LP_LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(LP_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call lp_stage,1_floorplan,floorplan,,$(LP_NETLIST) $(LAYOUT_PLL_LEF) $(LAYOUT_PLL_LIB)))
$(eval $(call lp_stage,2_pads,pads,1_floorplan))
$(eval $(call lp_stage,3_macros,macros,2_pads))
$(eval $(call lp_stage,4_pdn,pdn,3_macros))
$(eval $(call lp_stage,5_scan_swap,scan_swap,4_pdn,$(LAYOUT_PLL_LIB)))
$(eval $(call lp_stage,6_place,place,5_scan_swap,$(LP_TIMING)))
$(eval $(call lp_stage,7_scan_stitch,scan_stitch,6_place,$(LAYOUT_PLL_LIB),$(LP_LAYOUT_DIR)/stitch_chains.tsv))

# spare cells before the clock tree, by release 1.2's plan: clusters over the stitched registers,
# their flip-flops stitched into the nearest link of their domain
LP_STAGE_ENV += SPARES_PLAN=$(LP_SPARE_PLAN) SPARE_COVER_RADIUS=$(SPARE_COVER_RADIUS)

$(LP_LAYOUT_DIR)/spares_plan.inputs: scripts/spare_plan.py $(LP_LAYOUT_DIR)/7_scan_stitch.def \
	$(LP_LAYOUT_DIR)/stitch_chains.tsv flow/spares.mk

$(LP_SPARE_PLAN): $(LP_LAYOUT_DIR)/spares_plan.inputs
	python3 scripts/spare_plan.py --def $(LP_LAYOUT_DIR)/7_scan_stitch.def --chains $(LP_LAYOUT_DIR)/stitch_chains.tsv \
		--radius $(SPARE_COVER_RADIUS) --flop-radius $(SPARE_FLOP_RADIUS) --output $@ \
		--report $(LP_LAYOUT_DIR)/spares_plan.txt

$(eval $(call lp_stage,7_spares,spares_place,7_scan_stitch,$(LP_SPARE_PLAN) $(LAYOUT_PLL_LIB),$(LP_CHAINS) $(LP_SPARES)))
$(eval $(call lp_stage,8_detail_place,detail_place,7_spares,$(LP_TIMING),$(LP_LAYOUT_DIR)/8_detail_place.v))
$(eval $(call lp_stage,9_cts,cts,8_detail_place,$(LP_TIMING)))
$(eval $(call lp_stage,10_global_route,global_route,9_cts,$(LP_TIMING)))
$(eval $(call lp_stage,11_detail_route,detail_route,10_global_route,$(LP_TIMING)))
# The routed repair takes the ECO stages' hooks, which run the router's slew and load pass apart,
# as in releases 2.0 and 3.0 (tools/README.rst).
$(LP_LAYOUT_DIR)/12_eco.inputs: flow/eco.tcl $(LAYOUT_SCRIPTS) $(LP_LAYOUT_DIR)/11_detail_route.odb $(LP_TIMING) $(PNR_ECO_HOOKS)

$(LP_LAYOUT_DIR)/12_eco.odb $(LP_LAYOUT_DIR)/12_eco.def &: $(LP_LAYOUT_DIR)/12_eco.inputs
	$(LP_STAGE_ENV) PNR_HOOKS=$(PNR_ECO_HOOKS) $(PNR_CMD) flow/eco.tcl > $(LP_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -30 $(LP_LAYOUT_DIR)/eco.log; exit 1; }
# The sign-off's extraction leaves out the router's patches, and read the spare tie net below as split
# though its wires join (r36), so it is routed again after the routed repair.
LP_STAGE_ENV += LAYOUT_ROUTE_END=12_reroute LAYOUT_REROUTE_NETS=spare_c25_tie_1_lo
$(eval $(call lp_stage,12_reroute,reroute,12_eco,flow/lp.mk))
$(eval $(call lp_stage,13_fill,fill,12_reroute))
$(eval $(call lp_stage,final,final,13_fill,$(LP_TIMING),$(LP_LAYOUT_DIR)/final.views $(LP_LAYOUT_DIR)/final.v $(LP_LAYOUT_DIR)/final.spef))

# 1.4's cells fill the six-lane die more than 1.3's, and 1.3's fill left Activ at 35.73% and GatPoly
# at 15.46% of the die against 35% and 15% (r36). The four-lane die's options fill the band between
# the pads and the seal ring with Activ and GatPoly tiles as well (r30).
LP_FILL_OPTIONS := -rd tiles=wide -rd short_bars=Metal2,Metal3 -rd clearance=bar -rd front_area=seal

$(LP_GDS): $(LP_FINAL_DEF) $(LP_LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(LP_LAYOUT_DIR),$(LP_FILL_OPTIONS))

# the placed layout in CI: the early sign-off, the floorplan rules, and the placed, scan-stitched
# netlist against the level's RTL in functional mode
.PHONY: lp-signoff-early lp-check-floorplan lp-equiv-placed

lp-signoff-early: $(LP_LAYOUT_DIR)/8_detail_place.def
	signoff run $(LP_CONFIG) --early $< --out $(BUILD)/signoff/lp_early

lp-check-floorplan: $(LP_LAYOUT_DIR)/8_detail_place.def $(LP_CHAINS)
	LAYOUT_LEVEL=lp python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(LP_CHAINS) \
		--pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

lp-equiv-placed: $(LP_LAYOUT_DIR)/8_detail_place.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_REFERENCE=$(LP_SYNTH_DIR) EQUIV_DIR=$(LP_SYNTH_DIR)/equiv_placed \
		"EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

# a small picture of the routed die
LP_PICTURE := $(LP_LAYOUT_DIR)/lp_die.png

.PHONY: lp-picture

lp-picture: $(LP_PICTURE)

$(LP_PICTURE): $(LP_FINAL_DEF) flow/picture.tcl
	LAYOUT_DIR=$(LP_LAYOUT_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(LP_LAYOUT_DIR)/picture.log 2>&1 || { tail -30 $(LP_LAYOUT_DIR)/picture.log; exit 1; }
	magick $(LP_LAYOUT_DIR)/final_full.png -resize 700x700 -colors 48 $@
