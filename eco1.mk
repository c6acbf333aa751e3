# ECO 1, the dropped count in status bits 89:82, made on the routed database of release 1.0 for
# release 1.1. Its RTL and test changes are patches in eco/, applied to a copy of the sources.

ECO_DIR       := $(BUILD)/eco1
ECO_SRC       := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/wewak_chip.v

ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DEF  := $(ECO_LAYOUT_DIR)/final.def
ECO_GDS        := $(ECO_LAYOUT_DIR)/final.gds
ECO_CHAINS     := $(ECO_LAYOUT_DIR)/scan_chains.tsv

ECO_CONFIG      := signoff/wewak_eco1.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/wewak-eco1
ECO_CHECKS_DIR  := $(ECO_DIR)/checks

.PHONY: eco1-src eco1-synth eco1-equiv eco1-signoff-ci eco1-signoff-run
.PHONY: eco1-own-checks eco1-check-routed eco1-worst-paths

# patched copy of the sources
ECO_COPIED      := rtl tb model tests constraints views design.json
ECO_PATCHES     ?= $(sort $(wildcard eco/*.patch))
ECO_COPY_INPUTS := scripts/patched_copy.py $(ECO_PATCHES) \
                   $(sort $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

eco1-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/src.inputs
	python3 scripts/patched_copy.py --output $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES)) $(ECO_COPIED)

# Synthesis of the copy, with the script and settings of release 1.0. Only a change of what it
# reads starts it again, and not every new copy.
eco1-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/views/pll/wewak_pll_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(ECO_SRC),$(ECO_SYNTH_DIR),6)

eco1-equiv: $(ECO_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_REFERENCE=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_SYNTH_DIR)/equiv

# the sign-off of the patched RTL and testbench alone, for CI
eco1-signoff-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_ci

eco1-signoff-run: $(ECO_NETLIST) $(ECO_GDS) pll-libs
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT)

# The project's own checks on the ECO's database, with the patched RTL and testbench. Each variable
# that names a layout file is given, so that no stage of release 1.0 can start from here.
ECO_CHECKS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_LAYOUT=$(ECO_LAYOUT_DIR) CHECKS_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
             CHECKS_SPEF=$(ECO_LAYOUT_DIR)/final.spef CHECKS_CHAINS=$(ECO_CHAINS) CHECKS_SOURCES=$(ECO_SRC) \
             XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/final.v CAPTURE_SDC=$(ECO_SRC)/constraints/wewak_capture.sdc

eco1-own-checks: $(ECO_FINAL_DEF) $(ECO_SRC)/design.json
	$(MAKE) -j 4 checks capture-timing eco1-check-routed $(ECO_CHECKS)

# the floorplan rules on the routed ECO layout, ahead of the fillers that the utilization would count
eco1-check-routed: $(ECO_LAYOUT_DIR)/12_eco.def $(ECO_CHAINS)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(ECO_CHAINS) \
		--pad-list doc/integration.rst

eco1-worst-paths:
	$(MAKE) worst-paths $(ECO_CHECKS) PATHS_RUN=$(ECO_SIGNOFF_OUT)

# the ECO's layout stages
ifeq ($(wildcard flow/eco1.mk),)
.PHONY: eco1-layout
eco1-layout $(ECO_LAYOUT_DIR)/12_eco.def $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_CHAINS):
	@echo "the ECO's layout stages (flow/eco1.mk) are not in this checkout"; exit 1
else
include flow/eco1.mk
endif
