include tools/pnr.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/wewak_chip.v)
LAYOUT_SDC_FUNC ?= constraints/wewak_func.sdc
LAYOUT_PLL_LEF ?= views/pll/wewak_pll.lef
LAYOUT_PLL_LIB ?= views/pll/wewak_pll_slow.lib
LAYOUT_PLL_LIB_FAST ?= views/pll/wewak_pll_fast.lib
LAYOUT_SDC_SHIFT ?= constraints/wewak_shift.sdc
LAYOUT_PLACED_DEF := $(LAYOUT_DIR)/8_detail_place.def
LAYOUT_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
LAYOUT_PLACED_NETLIST := $(LAYOUT_DIR)/8_detail_place.v
LAYOUT_PICTURE := $(LAYOUT_DIR)/8_detail_place.png

LAYOUT_FINAL_DEF := $(LAYOUT_DIR)/final.def
LAYOUT_GDS := $(LAYOUT_DIR)/final.gds

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC_FUNC LAYOUT_PLL_LEF LAYOUT_PLL_LIB LAYOUT_PLL_LIB_FAST LAYOUT_SDC_SHIFT

LAYOUT_SCRIPTS := flow/settings.tcl flow/common.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC_FUNC) $(wildcard $(addprefix $(dir $(LAYOUT_SDC_FUNC)),wewak_common.sdc wewak_grade.sdc))
LAYOUT_TIMING := $(LAYOUT_CONSTRAINTS) $(LAYOUT_SDC_SHIFT) $(LAYOUT_PLL_LIB) $(LAYOUT_PLL_LIB_FAST) $(PNR_HOOKS)

.PHONY: place cts global-route route layout gds check-routed layout-picture FORCE

place: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS) $(LAYOUT_PLACED_NETLIST)
cts: $(LAYOUT_DIR)/9_cts.def
global-route: $(LAYOUT_DIR)/10_global_route.def
route: $(LAYOUT_DIR)/11_detail_route.def
layout: $(LAYOUT_FINAL_DEF)
gds: $(LAYOUT_GDS)

layout-picture: $(LAYOUT_PICTURE)

# A stage is redone when the content of its inputs changes: each stage has a list of their sums,
# which is rewritten only when a sum differs.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage name, script, earlier stage, other inputs
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SCRIPTS) $(if $(3),$(LAYOUT_DIR)/$(3).odb) $(4)

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(5) &: $(LAYOUT_DIR)/$(1).inputs
	$$(PNR_CMD) flow/$(2).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,,$(LAYOUT_NETLIST) $(LAYOUT_PLL_LEF) $(LAYOUT_PLL_LIB)))
$(eval $(call layout_stage,2_pads,pads,1_floorplan))
$(eval $(call layout_stage,3_macros,macros,2_pads))
$(eval $(call layout_stage,4_pdn,pdn,3_macros))
$(eval $(call layout_stage,5_scan_swap,scan_swap,4_pdn,$(LAYOUT_PLL_LIB)))
$(eval $(call layout_stage,6_place,place,5_scan_swap,$(LAYOUT_CONSTRAINTS) $(LAYOUT_PLL_LIB)))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,6_place,$(LAYOUT_PLL_LIB),$(LAYOUT_CHAINS)))
$(eval $(call layout_stage,8_detail_place,detail_place,7_scan_stitch,$(LAYOUT_CONSTRAINTS) $(LAYOUT_PLL_LIB),$(LAYOUT_PLACED_NETLIST)))
$(eval $(call layout_stage,9_cts,cts,8_detail_place,$(LAYOUT_TIMING)))
$(eval $(call layout_stage,10_global_route,global_route,9_cts,$(LAYOUT_TIMING)))
$(eval $(call layout_stage,11_detail_route,detail_route,10_global_route,$(LAYOUT_TIMING)))
$(eval $(call layout_stage,12_eco,eco,11_detail_route,$(LAYOUT_TIMING)))
$(eval $(call layout_stage,13_fill,fill,12_eco))
$(eval $(call layout_stage,final,final,13_fill,$(LAYOUT_TIMING),$(LAYOUT_DIR)/final.views $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef))

# the floorplan rules on the routed layout, ahead of the fillers that the utilization would count
check-routed: $(LAYOUT_DIR)/12_eco.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(LAYOUT_CHAINS) \
		--pad-list doc/integration.rst

# GDS: the streamed layout with the kit's cells, then in its top cell the kit's seal ring and metal
# fill, and Activ, GatPoly and more metal fill of the flow's own where the density needs it
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

# the steps to the GDS of the layout in folder $(1)
define gds_steps
	klayout -zz -r flow/gds.py -rd views=$(1)/final.views -rd layout_def=$(1)/final.def \
		-rd output=$(1)/final_merged.gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		$$(awk '$$1 == "die" {print "-rd width=" $$2, "-rd height=" $$3}' $(1)/final.views) \
		-rd input=$(1)/final_merged.gds -rd output=$(1)/final_sealed.gds >> $(1)/gds.log 2>&1 \
		|| { tail -20 $(1)/gds.log; exit 1; }
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
		-rd output_file=$(1)/final_metal_fill.gds $(1)/final_sealed.gds >> $(1)/gds.log 2>&1 \
		|| { tail -20 $(1)/gds.log; exit 1; }
	klayout -zz -r flow/gds_fill.py -rd views=$(1)/final.views -rd input=$(1)/final_metal_fill.gds $(2) \
		-rd output=$(1)/final_filled.gds >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	mv $(1)/final_filled.gds $(1)/final.gds
endef

$(LAYOUT_GDS): $(LAYOUT_FINAL_DEF) $(LAYOUT_DIR)/final.views flow/gds.py flow/gds_fill.py
	$(call gds_steps,$(LAYOUT_DIR))

# a small picture of the placed die
$(LAYOUT_PICTURE): $(LAYOUT_PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/picture.log; exit 1; }
	magick $(LAYOUT_DIR)/8_detail_place_full.png -resize 700x700 -colors 48 $@
