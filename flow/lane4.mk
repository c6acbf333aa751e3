# The layout of release 3.0, the four-lane derivative: the stages of release 1.0 on the derivative's
# netlist, with two rows of two lanes on a smaller die, and the spare cells placed and stitched
# before the clock tree as in release 2.0
LANE4_LAYOUT_DIR := $(LANE4_DIR)/layout
LANE4_FINAL_DEF  := $(LANE4_LAYOUT_DIR)/final.def
LANE4_GDS        := $(LANE4_LAYOUT_DIR)/final.gds
LANE4_CHAINS     := $(LANE4_LAYOUT_DIR)/scan_chains.tsv
LANE4_SPARES     := $(LANE4_LAYOUT_DIR)/spares.tsv
LANE4_SPARE_PLAN := $(LANE4_LAYOUT_DIR)/spares_plan.tcl
LANE4_SDC_FUNC   := $(LANE4_SRC)/constraints/wewak_func.sdc
LANE4_SDC_SHIFT  := $(LANE4_SRC)/constraints/wewak_shift.sdc
LANE4_TIMING     := $(LANE4_SDC_FUNC) $(LANE4_SRC)/constraints/wewak_common.sdc $(LANE4_SRC)/constraints/wewak_grade.sdc \
                   $(LANE4_SDC_SHIFT) $(LAYOUT_PLL_LIB) $(LAYOUT_PLL_LIB_FAST) $(PNR_HOOKS)

LANE4_STAGE_ENV := LAYOUT_DIR=$(LANE4_LAYOUT_DIR) LAYOUT_NETLIST=$(LANE4_NETLIST) LAYOUT_SDC_FUNC=$(LANE4_SDC_FUNC) \
                  LAYOUT_SDC_SHIFT=$(LANE4_SDC_SHIFT) LAYOUT_LANES=4 LAYOUT_CHAIN_FILE=stitch_chains.tsv \
                  LAYOUT_DETAIL_PLACE_START=7_spares LAYOUT_STITCH_START=6_guides

.PHONY: lane4-place lane4-cts lane4-global-route lane4-layout lane4-gds

lane4-place: $(LANE4_LAYOUT_DIR)/8_detail_place.def
lane4-cts: $(LANE4_LAYOUT_DIR)/9_cts.def
lane4-global-route: $(LANE4_LAYOUT_DIR)/10_global_route.def
lane4-layout: $(LANE4_FINAL_DEF)
lane4-gds: $(LANE4_GDS)

$(LANE4_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage name, script, earlier stage, other inputs, other outputs
define lane4_stage
$(LANE4_LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(if $(3),$(LANE4_LAYOUT_DIR)/$(3).odb) $(4)

$(LANE4_LAYOUT_DIR)/$(1).odb $(LANE4_LAYOUT_DIR)/$(1).def $(5) &: $(LANE4_LAYOUT_DIR)/$(1).inputs
	$(LANE4_STAGE_ENV) $$(PNR_CMD) flow/$(2).tcl > $(LANE4_LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(LANE4_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call lane4_stage,1_floorplan,floorplan,,$(LANE4_NETLIST) $(LAYOUT_PLL_LEF) $(LAYOUT_PLL_LIB)))
$(eval $(call lane4_stage,2_pads,pads,1_floorplan))
$(eval $(call lane4_stage,3_macros,macros,2_pads))
$(eval $(call lane4_stage,4_pdn,pdn,3_macros))
$(eval $(call lane4_stage,5_scan_swap,scan_swap,4_pdn,$(LAYOUT_PLL_LIB)))
$(eval $(call lane4_stage,6_place,place,5_scan_swap,$(LANE4_TIMING)))
# the clock mux and the flow_clk divider moved to their places in the floorplan before stitching
$(eval $(call lane4_stage,6_guides,guide_cells,6_place))
$(eval $(call lane4_stage,7_scan_stitch,scan_stitch,6_guides,$(LAYOUT_PLL_LIB),$(LANE4_LAYOUT_DIR)/stitch_chains.tsv))

# spare cells before the clock tree, by release 1.2's plan: clusters over the stitched registers,
# their flip-flops stitched into the nearest link of their domain
LANE4_STAGE_ENV += SPARES_PLAN=$(LANE4_SPARE_PLAN) SPARE_COVER_RADIUS=$(SPARE_COVER_RADIUS)

# The plan reaches each register from a spare flip-flop of its domain within 270 um, so that the
# spare check's 300 um still holds after the later stages move registers. Planned at 300 um, the
# routed die had seven clk_core registers up to 321.8 um away (r25).
LANE4_SPARE_FLOP_RADIUS := 270

$(LANE4_LAYOUT_DIR)/spares_plan.inputs: scripts/spare_plan.py $(LANE4_LAYOUT_DIR)/7_scan_stitch.def \
	$(LANE4_LAYOUT_DIR)/stitch_chains.tsv flow/spares.mk flow/lane4.mk

$(LANE4_SPARE_PLAN): $(LANE4_LAYOUT_DIR)/spares_plan.inputs
	python3 scripts/spare_plan.py --def $(LANE4_LAYOUT_DIR)/7_scan_stitch.def --chains $(LANE4_LAYOUT_DIR)/stitch_chains.tsv \
		--radius $(SPARE_COVER_RADIUS) --flop-radius $(LANE4_SPARE_FLOP_RADIUS) --output $@ \
		--report $(LANE4_LAYOUT_DIR)/spares_plan.txt

$(eval $(call lane4_stage,7_spares,spares_place,7_scan_stitch,$(LANE4_SPARE_PLAN) $(LAYOUT_PLL_LIB),$(LANE4_CHAINS) $(LANE4_SPARES)))
$(eval $(call lane4_stage,8_detail_place,detail_place,7_spares,$(LANE4_TIMING),$(LANE4_LAYOUT_DIR)/8_detail_place.v))
$(eval $(call lane4_stage,9_cts,cts,8_detail_place,$(LANE4_TIMING)))
$(eval $(call lane4_stage,10_global_route,global_route,9_cts,$(LANE4_TIMING)))
$(eval $(call lane4_stage,11_detail_route,detail_route,10_global_route,$(LANE4_TIMING)))
# The routed repair takes the ECO stages' hooks, which run the router's slew and load pass apart,
# as in release 2.0, where that pass stopped with an internal error (tools/README.rst).
$(LANE4_LAYOUT_DIR)/12_eco.inputs: flow/eco.tcl $(LAYOUT_SCRIPTS) $(LANE4_LAYOUT_DIR)/11_detail_route.odb $(LANE4_TIMING) $(PNR_ECO_HOOKS)

$(LANE4_LAYOUT_DIR)/12_eco.odb $(LANE4_LAYOUT_DIR)/12_eco.def &: $(LANE4_LAYOUT_DIR)/12_eco.inputs
	$(LANE4_STAGE_ENV) PNR_HOOKS=$(PNR_ECO_HOOKS) $(PNR_CMD) flow/eco.tcl > $(LANE4_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -30 $(LANE4_LAYOUT_DIR)/eco.log; exit 1; }
$(eval $(call lane4_stage,13_fill,fill,12_eco))
$(eval $(call lane4_stage,final,final,13_fill,$(LANE4_TIMING),$(LANE4_LAYOUT_DIR)/final.views $(LANE4_LAYOUT_DIR)/final.v $(LANE4_LAYOUT_DIR)/final.spef))

# On the smaller die the standard cells' share of an 800 um window is larger, and the first pass
# gave GatPoly 14.2% of the die against 15% and one window of Metal2 at 23.7% against 25% (r25).
# Wide tiles and short Metal2 bars then left Activ at 35.4% of the die against 35%, and the window
# (400,800)-(1200,1600), whose dense logic flanks the lane 3 flow memory, at 25.4% of Metal2 and 25.5%
# of Metal3 against 25%. Bars that keep their clearances from themselves, short bars on Metal3 too and
# Activ tiles out to the seal ring take these to 41.0%, 28.6% and 31.4% on r25's layout.
LANE4_FILL_OPTIONS := -rd tiles=wide -rd short_bars=Metal2,Metal3 -rd clearance=bar -rd front_area=seal

$(LANE4_GDS): $(LANE4_FINAL_DEF) $(LANE4_LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(LANE4_LAYOUT_DIR),$(LANE4_FILL_OPTIONS))

# the placed layout in CI: the early sign-off, the floorplan rules, and the placed, scan-stitched
# netlist against the derivative's RTL in functional mode
.PHONY: lane4-signoff-early lane4-check-floorplan lane4-check-floorplan-bad lane4-equiv-placed

lane4-signoff-early: $(LANE4_LAYOUT_DIR)/8_detail_place.def
	signoff run $(LANE4_CONFIG) --early $< --out $(BUILD)/signoff/lane4_early

LANE4_CHECK_FLOORPLAN = LAYOUT_LANES=4 python3 scripts/check_floorplan.py --settings flow/settings.tcl \
                        --pad-list doc/integration.rst --pad-centres doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

lane4-check-floorplan: $(LANE4_LAYOUT_DIR)/8_detail_place.def $(LANE4_CHAINS)
	$(LANE4_CHECK_FLOORPLAN) --def $< --chains $(LANE4_CHAINS)

# the derivative's rules and pad centres must fail on release 1.0's placed die, and the outline rule on
# the derivative's own placed die with its core one step larger or smaller
lane4-check-floorplan-bad: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS) $(LANE4_LAYOUT_DIR)/8_detail_place.def $(LANE4_CHAINS)
	$(LANE4_CHECK_FLOORPLAN) --def $(LAYOUT_PLACED_DEF) --chains $(LAYOUT_CHAINS) > $(LANE4_LAYOUT_DIR)/check_floorplan_bad.log; \
	code=$$?; cat $(LANE4_LAYOUT_DIR)/check_floorplan_bad.log; \
	test $$code -eq 1 || { echo "the floorplan rule check gave $$code on release 1.0's die"; exit 1; }; \
	grep -q '^FAIL: west pad 1 (pad_pix_data_0) is centred at ' $(LANE4_LAYOUT_DIR)/check_floorplan_bad.log \
		|| { echo "the floorplan rule check did not name the first pad's centre"; exit 1; }
	for direction in larger smaller; do \
		python3 tests/cases/floorplan_outline_step.py $$direction --def $(LANE4_LAYOUT_DIR)/8_detail_place.def \
			--output $(LANE4_LAYOUT_DIR)/outline_$$direction.def || exit 1; \
		$(LANE4_CHECK_FLOORPLAN) --def $(LANE4_LAYOUT_DIR)/outline_$$direction.def --chains $(LANE4_CHAINS) \
			> $(LANE4_LAYOUT_DIR)/outline_$$direction.log; \
		code=$$?; grep '^FAIL: core side' $(LANE4_LAYOUT_DIR)/outline_$$direction.log; \
		test $$code -eq 1 || { echo "the floorplan rule check gave $$code on a core one step $$direction"; exit 1; }; \
		grep -q '^FAIL: core side .* more than half a core step' $(LANE4_LAYOUT_DIR)/outline_$$direction.log \
			|| { echo "the floorplan rule check did not name the outline one step $$direction"; exit 1; }; \
	done

lane4-equiv-placed: $(LANE4_LAYOUT_DIR)/8_detail_place.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_REFERENCE=$(LANE4_SYNTH_DIR) EQUIV_DIR=$(LANE4_SYNTH_DIR)/equiv_placed \
		"EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

# a small picture of the routed die
LANE4_PICTURE := $(LANE4_LAYOUT_DIR)/lane4_die.png

.PHONY: lane4-picture

lane4-picture: $(LANE4_PICTURE)

$(LANE4_PICTURE): $(LANE4_FINAL_DEF) flow/picture.tcl
	LAYOUT_DIR=$(LANE4_LAYOUT_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(LANE4_LAYOUT_DIR)/picture.log 2>&1 || { tail -30 $(LANE4_LAYOUT_DIR)/picture.log; exit 1; }
	magick $(LANE4_LAYOUT_DIR)/final_full.png -resize 700x700 -colors 48 $@

# ring hops and framer paths of the placed die with the placer's wire estimates
.PHONY: lane4-placed-paths

lane4-placed-paths: $(LANE4_LAYOUT_DIR)/8_detail_place.odb
	$(LANE4_STAGE_ENV) PATHS_STAGE=8_detail_place $(PNR_CMD) flow/placed_paths.tcl > $(LANE4_LAYOUT_DIR)/placed_paths.log 2>&1 \
		|| { tail -30 $(LANE4_LAYOUT_DIR)/placed_paths.log; exit 1; }
	grep -E '^(func|shift)_|^worst |^ring |framer ' $(LANE4_LAYOUT_DIR)/placed_paths.log
