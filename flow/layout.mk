include tools/pnr.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/wewak_chip.v)
LAYOUT_SDC_FUNC ?= constraints/wewak_func.sdc
LAYOUT_PLL_LEF ?= views/pll/wewak_pll.lef
LAYOUT_PLL_LIB ?= views/pll/wewak_pll_slow.lib
LAYOUT_PLACED_DEF := $(LAYOUT_DIR)/8_detail_place.def
LAYOUT_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
LAYOUT_PLACED_NETLIST := $(LAYOUT_DIR)/8_detail_place.v
LAYOUT_PICTURE := $(LAYOUT_DIR)/8_detail_place.png

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC_FUNC LAYOUT_PLL_LEF LAYOUT_PLL_LIB

LAYOUT_SCRIPTS := flow/settings.tcl flow/common.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC_FUNC) $(wildcard $(dir $(LAYOUT_SDC_FUNC))wewak_common.sdc)

.PHONY: place layout-picture FORCE

place: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS) $(LAYOUT_PLACED_NETLIST)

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

# a small picture of the placed die
$(LAYOUT_PICTURE): $(LAYOUT_PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/picture.log; exit 1; }
	magick $(LAYOUT_DIR)/8_detail_place_full.png -resize 700x700 -colors 48 $@
