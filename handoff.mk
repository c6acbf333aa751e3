# Hand-off views of a release's routed die, and the reports of its sign-off run in SIGNOFF_OUT:
# release 2.0, the 134.4 MHz speed grade, or with RELEASE=1.3 the 115.2 MHz grade, ECO 2 on the
# spare cells, with RELEASE=3.0 the four-lane derivative, or with RELEASE=1.2, 1.1 or 1.0 an earlier
# die. Releases 1.2 and 2.0 add the list of spare cells, and release 1.3 that list and the changed
# masks. Release 3.0 adds its spare list, a pad list, and the sign-off run's parasitics of each
# corner in place of the flow's one SPEF, and release 1.4 its spare list and those parasitics.
RELEASE ?= 2.0

ifeq ($(RELEASE),1.0)
HANDOFF_LAYOUT     := $(LAYOUT_DIR)
HANDOFF_GDS        := $(LAYOUT_GDS)
HANDOFF_DEF        := $(LAYOUT_FINAL_DEF)
HANDOFF_CHAINS     := $(LAYOUT_CHAINS)
HANDOFF_CONFIG     := signoff/wewak.toml
HANDOFF_SDC_FUNC   := $(LAYOUT_SDC_FUNC)
HANDOFF_SDC_SHIFT  := $(LAYOUT_SDC_SHIFT)
HANDOFF_SDC_CAPTURE := constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(BUILD)/signoff/wewak
IDLE_POWER_OUT     ?= $(BUILD)/checks/idle_power
else ifeq ($(RELEASE),1.2)
HANDOFF_LAYOUT     := $(SPARES_LAYOUT_DIR)
HANDOFF_GDS        := $(SPARES_GDS)
HANDOFF_DEF        := $(SPARES_FINAL_DEF)
HANDOFF_CHAINS     := $(SPARES_CHAINS)
HANDOFF_CONFIG     := $(SPARES_CONFIG)
HANDOFF_SDC_FUNC   := $(ECO_SRC)/constraints/wewak_func.sdc
HANDOFF_SDC_SHIFT  := $(ECO_SRC)/constraints/wewak_shift.sdc
HANDOFF_SDC_CAPTURE := $(ECO_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(SPARES_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(SPARES_OWN_CHECKS_DIR)/idle_power
HANDOFF_EXTRA      := spares
else ifeq ($(RELEASE),1.3)
HANDOFF_LAYOUT     := $(ECO2_LAYOUT_DIR)
HANDOFF_GDS        := $(ECO2_GDS)
HANDOFF_DEF        := $(ECO2_FINAL_DEF)
HANDOFF_CHAINS     := $(ECO2_CHAINS)
HANDOFF_CONFIG     := $(ECO2_CONFIG)
HANDOFF_SDC_FUNC   := $(ECO2_SRC)/constraints/wewak_func.sdc
HANDOFF_SDC_SHIFT  := $(ECO2_SRC)/constraints/wewak_shift.sdc
HANDOFF_SDC_CAPTURE := $(ECO2_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(ECO2_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(ECO2_CHECKS_DIR)/idle_power
HANDOFF_EXTRA      := spares masks
else ifeq ($(RELEASE),1.1)
HANDOFF_LAYOUT     := $(ECO_LAYOUT_DIR)
HANDOFF_GDS        := $(ECO_GDS)
HANDOFF_DEF        := $(ECO_FINAL_DEF)
HANDOFF_CHAINS     := $(ECO_CHAINS)
HANDOFF_CONFIG     := $(ECO_CONFIG)
HANDOFF_SDC_FUNC   := $(ECO_SRC)/constraints/wewak_func.sdc
HANDOFF_SDC_SHIFT  := $(ECO_SRC)/constraints/wewak_shift.sdc
HANDOFF_SDC_CAPTURE := $(ECO_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(ECO_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(ECO_CHECKS_DIR)/idle_power
else ifeq ($(RELEASE),2.0)
HANDOFF_LAYOUT     := $(G134_LAYOUT_DIR)
HANDOFF_GDS        := $(G134_LAYOUT_DIR)/final.gds
HANDOFF_DEF        := $(G134_LAYOUT_DIR)/final.def
HANDOFF_CHAINS     := $(G134_LAYOUT_DIR)/scan_chains.tsv
HANDOFF_CONFIG     := $(G134_CONFIG)
HANDOFF_SDC_FUNC   := $(G134_SRC)/constraints/wewak_func.sdc
HANDOFF_SDC_SHIFT  := $(G134_SRC)/constraints/wewak_shift.sdc
HANDOFF_SDC_CAPTURE := $(G134_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(G134_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(G134_CHECKS_DIR)/idle_power
HANDOFF_EXTRA      := spares
else ifeq ($(RELEASE),3.0)
HANDOFF_LAYOUT     := $(LANE4_LAYOUT_DIR)
HANDOFF_GDS        := $(LANE4_GDS)
HANDOFF_DEF        := $(LANE4_FINAL_DEF)
HANDOFF_CHAINS     := $(LANE4_CHAINS)
HANDOFF_CONFIG     := $(LANE4_CONFIG)
HANDOFF_SDC_FUNC   := $(LANE4_SDC_FUNC)
HANDOFF_SDC_SHIFT  := $(LANE4_SDC_SHIFT)
HANDOFF_SDC_CAPTURE := $(LANE4_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(LANE4_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(LANE4_CHECKS_DIR)/idle_power
HANDOFF_EXTRA      := spares pads
HANDOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
else ifeq ($(RELEASE),1.4)
HANDOFF_LAYOUT     := $(LP_LAYOUT_DIR)
HANDOFF_GDS        := $(LP_GDS)
HANDOFF_DEF        := $(LP_FINAL_DEF)
HANDOFF_CHAINS     := $(LP_CHAINS)
HANDOFF_CONFIG     := $(LP_CONFIG)
HANDOFF_SDC_FUNC   := $(LP_SDC_FUNC)
HANDOFF_SDC_SHIFT  := $(LP_SDC_SHIFT)
HANDOFF_SDC_CAPTURE := $(LP_SRC)/constraints/wewak_capture.sdc
SIGNOFF_OUT        ?= $(LP_SIGNOFF_OUT)
IDLE_POWER_OUT     ?= $(LP_CHECKS_DIR)/idle_power
HANDOFF_EXTRA      := spares
HANDOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 2.0 or 3.0, not $(RELEASE))
endif

HANDOFF_DIR    ?= $(BUILD)/handoff/$(RELEASE)
HANDOFF_WORK    = $(HANDOFF_DIR).work
HANDOFF_MODEL   = $(HANDOFF_DIR)/model
HANDOFF_SDC_DIR = $(dir $(HANDOFF_SDC_FUNC))
HANDOFF_SDC     = $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT) $(HANDOFF_SDC_DIR)wewak_common.sdc \
                  $(HANDOFF_SDC_DIR)wewak_grade.sdc $(HANDOFF_SDC_CAPTURE)
HANDOFF_PLL     = views/pll/wewak_pll.lef views/pll/wewak_pll_slow.lib views/pll/wewak_pll_typ.lib \
                  views/pll/wewak_pll_fast.lib views/pll/wewak_pll.cdl views/pll/wewak_pll_stub.v views/pll/wewak_pll_model.sv

# Constraints of the timing models. The board's driving cell is dropped, since the model writer
# counts it into every port arc. clk_core becomes a clock generated from ref_clk through the PLL's
# REF to CLK arc at the grade's divider, so that flow_clk and the flow outputs get arcs from a port.
# The period and the divider stay the grade's variables, which the copied grade file sets.
HANDOFF_MODEL_SDC = sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' \
	-e 's/^create_clock -name clk_core -period \$$core_period \(.*\)$$/create_generated_clock -name clk_core -source [get_ports ref_clk] -multiply_by $$pll_divider \1/'

.PHONY: handoff-views handoff-reports handoff-sums handoff-check handoff-check-bad-input

handoff: $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) handoff-views handoff-reports
	$(MAKE) handoff-sums

handoff-sums:
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# the models' constraints stay in the set, where the check reads them
handoff-views:
	mkdir -p $(HANDOFF_DIR)/pll $(HANDOFF_MODEL) $(HANDOFF_WORK)
	$(HANDOFF_MODEL_SDC) $(HANDOFF_SDC_FUNC) > $(HANDOFF_MODEL)/wewak_func.sdc
	$(HANDOFF_MODEL_SDC) $(HANDOFF_SDC_DIR)wewak_common.sdc > $(HANDOFF_MODEL)/wewak_common.sdc
	cp $(HANDOFF_SDC_DIR)wewak_grade.sdc $(HANDOFF_MODEL)/
	grep -q '^create_generated_clock -name clk_core ' $(HANDOFF_MODEL)/wewak_func.sdc \
		|| { echo "the model constraints define no generated clk_core"; exit 1; }
ifeq ($(HANDOFF_PARASITICS),)
	cp $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_DIR)/wewak_chip.spef
else
	cp $(HANDOFF_PARASITICS)/slow_1p08V_125C.spef $(HANDOFF_DIR)/wewak_chip_slow.spef
	cp $(HANDOFF_PARASITICS)/typ_1p20V_25C.spef $(HANDOFF_DIR)/wewak_chip_typ.spef
	cp $(HANDOFF_PARASITICS)/fast_1p32V_m40C.spef $(HANDOFF_DIR)/wewak_chip_fast.spef
endif
	for corner in slow typ fast; do \
		LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_MODEL)/wewak_func.sdc \
			$(if $(HANDOFF_PARASITICS),HANDOFF_SPEF=$(HANDOFF_DIR)/wewak_chip_$$corner.spef )$(PNR_CMD) flow/handoff.tcl \
			> $(HANDOFF_WORK)/$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/wewak_chip.gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/wewak_chip.v
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/
	cp $(HANDOFF_PLL) $(HANDOFF_DIR)/pll/
	python3 scripts/handoff_scan_chains.py --chains $(HANDOFF_CHAINS) --settings flow/settings.tcl \
		--netlist $(HANDOFF_LAYOUT)/final.v --output $(HANDOFF_DIR)/wewak_scan_chains.txt
ifneq ($(filter spares,$(HANDOFF_EXTRA)),)
	python3 scripts/handoff_spares.py --settings flow/settings.tcl --def $(HANDOFF_DEF) --chains $(HANDOFF_CHAINS) \
		--output $(HANDOFF_DIR)/wewak_spares.tsv
endif
ifneq ($(filter masks,$(HANDOFF_EXTRA)),)
	cp $(ECO2_MASKS) $(HANDOFF_DIR)/wewak_changed_masks.tsv
endif
ifneq ($(filter pads,$(HANDOFF_EXTRA)),)
	python3 scripts/handoff_pads.py --settings flow/settings.tcl --def $(HANDOFF_DEF) --output $(HANDOFF_DIR)/wewak_pads.tsv
endif

handoff-reports:
	python3 scripts/handoff_reports.py --signoff $(SIGNOFF_OUT) --config $(HANDOFF_CONFIG) \
		--layout-def $(HANDOFF_DEF) --netlist $(HANDOFF_LAYOUT)/final.v --idle-power $(IDLE_POWER_OUT) \
		--output $(HANDOFF_DIR)/reports

# Each view read back by another tool than the one that wrote it. The check reads the views as
# they stand and rebuilds nothing.
HANDOFF_CHECK = python3 scripts/handoff_check.py --views $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT) \
                --constraints $(HANDOFF_SDC_DIR) $(if $(HANDOFF_PARASITICS),--parasitics $(HANDOFF_PARASITICS))
HANDOFF_PADS  = python3 scripts/handoff_pads.py --settings flow/settings.tcl --def $(HANDOFF_DEF) --notes doc/integration.rst

handoff-check:
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check
ifneq ($(filter spares,$(HANDOFF_EXTRA)),)
	python3 scripts/handoff_spares.py --settings flow/settings.tcl --def $(HANDOFF_DEF) --chains $(HANDOFF_CHAINS) \
		--check $(HANDOFF_DIR)/wewak_spares.tsv
endif
ifneq ($(filter masks,$(HANDOFF_EXTRA)),)
	python3 scripts/gds_layers.py $(SPARES_GDS) $(HANDOFF_DIR)/wewak_chip.gds --threads $(THREADS) \
		--output $(HANDOFF_WORK)/check/changed_masks.tsv --allow $$(grep -v '^#' $(ECO2_LAYERS))
	grep -v '^#' $(HANDOFF_WORK)/check/changed_masks.tsv > $(HANDOFF_WORK)/check/changed_masks.body
	grep -v '^#' $(HANDOFF_DIR)/wewak_changed_masks.tsv | cmp - $(HANDOFF_WORK)/check/changed_masks.body
endif
ifneq ($(filter pads,$(HANDOFF_EXTRA)),)
	$(HANDOFF_PADS) --check $(HANDOFF_DIR)/wewak_pads.tsv
endif

# The check must fail (exit 1) on a slow view with one arc moved and name the arc, and on model
# constraints with one more changed line, the sensor's input delay, and name that file. Release
# 3.0's pad list read-back must fail on a list with flow_clk's pad one pitch away and name it.
handoff-check-bad-input:
	mkdir -p $(HANDOFF_WORK)/bad
	python3 tests/cases/handoff_moved_arc.py $(HANDOFF_DIR)/wewak_chip_slow.lib $(HANDOFF_WORK)/bad/wewak_chip_slow.lib
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/bad/check --corners slow \
		--replace wewak_chip_slow.lib=$(HANDOFF_WORK)/bad/wewak_chip_slow.lib > $(HANDOFF_WORK)/bad/check.log; \
	code=$$?; cat $(HANDOFF_WORK)/bad/check.log; \
	test $$code -eq 1 || { echo "the hand-off check gave $$code on a moved arc"; exit 1; }; \
	grep -q '^FAIL  liberty/slow/pix_data\[3\]/setup:' $(HANDOFF_WORK)/bad/check.log \
		|| { echo "the hand-off check did not name the moved arc"; exit 1; }
	python3 tests/cases/handoff_model_input_delay.py $(HANDOFF_MODEL)/wewak_func.sdc $(HANDOFF_WORK)/bad/wewak_func.sdc
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/bad/check_sdc --corners slow \
		--replace model/wewak_func.sdc=$(HANDOFF_WORK)/bad/wewak_func.sdc > $(HANDOFF_WORK)/bad/check_sdc.log; \
	code=$$?; cat $(HANDOFF_WORK)/bad/check_sdc.log; \
	test $$code -eq 1 || { echo "the hand-off check gave $$code on a changed input delay"; exit 1; }; \
	grep -q '^FAIL  model/wewak_func.sdc: ' $(HANDOFF_WORK)/bad/check_sdc.log \
		|| { echo "the hand-off check did not name the changed model constraints"; exit 1; }
ifneq ($(filter pads,$(HANDOFF_EXTRA)),)
	pad=$$(python3 tests/cases/handoff_pad_moved.py $(HANDOFF_DIR)/wewak_pads.tsv $(HANDOFF_WORK)/bad/wewak_pads.tsv) || exit 1; \
	$(HANDOFF_PADS) --check $(HANDOFF_WORK)/bad/wewak_pads.tsv > $(HANDOFF_WORK)/bad/pads.log; \
	code=$$?; cat $(HANDOFF_WORK)/bad/pads.log; \
	test $$code -eq 1 || { echo "the pad list read-back gave $$code on a moved pad"; exit 1; }; \
	grep -q "^FAIL: $$pad is listed at " $(HANDOFF_WORK)/bad/pads.log \
		|| { echo "the pad list read-back did not name $$pad"; exit 1; }
endif
