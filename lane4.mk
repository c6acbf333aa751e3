# Release 3.0, the four-lane derivative: release 1.3's sources with the patches in eco/lane4/
# applied after ECO 2's, on a die of its own

LANE4_DIR       := $(BUILD)/lane4
LANE4_SRC       := $(LANE4_DIR)/src
LANE4_SYNTH_DIR := $(LANE4_DIR)/synth
LANE4_NETLIST   := $(LANE4_SYNTH_DIR)/wewak_chip.v
LANE4_CONFIG    := signoff/wewak_4lane.toml

.PHONY: lane4-src lane4-synth lane4-equiv lane4-signoff-ci

# patched copy of the sources
LANE4_PATCHES     := $(ECO2_PATCHES) $(sort $(wildcard eco/lane4/*.patch))
LANE4_COPY_INPUTS := scripts/patched_copy.py $(LANE4_PATCHES) \
                     $(sort $(shell find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

lane4-src: $(LANE4_SRC)/design.json

$(LANE4_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LANE4_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE4_SRC)/design.json: $(LANE4_DIR)/src.inputs
	python3 scripts/patched_copy.py --output $(LANE4_SRC) $(addprefix --patch ,$(LANE4_PATCHES)) $(ECO2_COPIED)

# synthesis of the copy, whose chip top sets the lane count, with the script and settings of release 1.0
lane4-synth: $(LANE4_NETLIST)

$(LANE4_SYNTH_DIR)/synth.inputs: $(LANE4_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(LANE4_SRC)/rtl/*.sv $(LANE4_SRC)/constraints/*.sdc $(LANE4_SRC)/views/pll/wewak_pll_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE4_NETLIST): $(LANE4_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(LANE4_SRC),$(LANE4_SYNTH_DIR),6)

lane4-equiv: $(LANE4_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(LANE4_NETLIST) EQUIV_REFERENCE=$(LANE4_SYNTH_DIR) EQUIV_DIR=$(LANE4_SYNTH_DIR)/equiv

# the sign-off of the patched RTL and testbench alone, for CI
lane4-signoff-ci: $(LANE4_SRC)/design.json
	signoff run $(LANE4_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lane4_ci

# the derivative's layout stages, its own checks and its bench
include flow/lane4.mk
-include lane4_checks.mk
-include lane4_bench.mk
-include lane4_density.mk
