# Release 1.4, power recovery at 115.2 MHz: release 1.3's sources with the patches in eco/lp/
# applied after ECO 2's, on a layout of its own

LP_DIR       := $(BUILD)/lp
LP_SRC       := $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST   := $(LP_SYNTH_DIR)/wewak_chip.v
LP_CONFIG    := signoff/wewak_lp.toml

.PHONY: lp-src lp-synth lp-equiv lp-signoff-ci

# patched copy of the sources
LP_PATCHES     := $(ECO2_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_COPY_INPUTS := scripts/patched_copy.py $(LP_PATCHES) \
                  $(sort $(shell find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

lp-src: $(LP_SRC)/design.json

$(LP_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SRC)/design.json: $(LP_DIR)/src.inputs
	python3 scripts/patched_copy.py --output $(LP_SRC) $(addprefix --patch ,$(LP_PATCHES)) $(ECO2_COPIED)

# synthesis of the copy, with the script and settings of release 1.0
lp-synth: $(LP_NETLIST)

$(LP_SYNTH_DIR)/synth.inputs: $(LP_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(LP_SRC)/rtl/*.sv $(LP_SRC)/constraints/*.sdc $(LP_SRC)/views/pll/wewak_pll_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_NETLIST): $(LP_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(LP_SRC),$(LP_SYNTH_DIR),6)

lp-equiv: $(LP_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(LP_NETLIST) EQUIV_REFERENCE=$(LP_SYNTH_DIR) EQUIV_DIR=$(LP_SYNTH_DIR)/equiv

# the sign-off of the patched RTL and testbench alone, for CI
lp-signoff-ci: $(LP_SRC)/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lp_ci

# The gate checks in the simulator: every run of the bench, with the checks bound into the
# patched RTL, as the sign-off's extra bench runs them.
LP_BENCH_DIR := $(LP_DIR)/bench_sim
LP_CASES     := $(LP_SRC)/tests/cases
LP_GATE_RUNS := workload sizes settings restart overrun ring reset_rst reset_core reset_lock reset_capture pll dropped lock_lost

.PHONY: lp-bench-sim lp-bench-bad-inputs

lp-bench-sim: $(LP_SRC)/design.json
	$(BENCH_SIM) --config $(LP_CONFIG) --rtl $(LP_SRC)/rtl --work $(LP_BENCH_DIR) \
		$(foreach run,$(LP_GATE_RUNS),--run 'extra/test=$(run),cases=$(LP_CASES)')

# Each patch in tests/cases/lp_gate_*.patch takes a load term out of one gate's enable in a copy of
# the patched RTL. The named run must then fail with a miss (exit 1) that names the group.
LP_BAD_DIR := $(LP_BENCH_DIR)/bad_inputs

lp-bench-bad-inputs: $(LP_SRC)/design.json
	set -e; while read -r name run group; do \
		case $$name in '#'*|'') continue;; esac; \
		rm -rf $(LP_BAD_DIR)/$$name; mkdir -p $(LP_BAD_DIR)/$$name; \
		cp -r $(LP_SRC)/rtl $(LP_BAD_DIR)/$$name/rtl; \
		patch -s -d $(LP_BAD_DIR)/$$name -p1 < tests/cases/lp_gate_$$name.patch; \
		code=0; $(BENCH_SIM) --config $(LP_CONFIG) --rtl $(LP_BAD_DIR)/$$name/rtl \
			--run "extra/test=$$run,cases=$(LP_CASES)" --work $(LP_BAD_DIR)/$$name > $(LP_BAD_DIR)/$$name.log || code=$$?; \
		test $$code -eq 1 || { cat $(LP_BAD_DIR)/$$name.log; echo "lp_gate_$$name: the bench gave $$code"; exit 1; }; \
		grep -q "$$group" $(LP_BAD_DIR)/$$name.log || { echo "lp_gate_$$name: no '$$group' in the report"; exit 1; }; \
		echo "lp_gate_$$name: fails on $$run, naming $$group"; \
	done < tests/cases/lp_gate_bad_inputs.tsv

# The checks in tb/wewak_cell_checks.sv read kit cell pins, so they also run in the mutant check's
# flattened design. Each row of tests/cases/cell_checks_bad_inputs.tsv plants a survivor in a copy
# of the level's RTL, and its run must fail with a miss (exit 1) that prints the check's words.
LP_CELL_BAD_DIR := $(LP_BENCH_DIR)/cell_bad_inputs

.PHONY: lp-cell-checks-bad-inputs

lp-cell-checks-bad-inputs: $(LP_SRC)/design.json
	set -e; grep '^lp	' tests/cases/cell_checks_bad_inputs.tsv | while IFS='	' read -r level name run words; do \
		rm -rf $(LP_CELL_BAD_DIR)/$$name; mkdir -p $(LP_CELL_BAD_DIR)/$$name; \
		cp -r $(LP_SRC)/rtl $(LP_CELL_BAD_DIR)/$$name/rtl; \
		patch -s -d $(LP_CELL_BAD_DIR)/$$name -p1 < tests/cases/$$name.patch; \
		code=0; $(BENCH_SIM) --config $(LP_CONFIG) --rtl $(LP_CELL_BAD_DIR)/$$name/rtl \
			--run "extra/test=$$run,cases=$(LP_CASES)" --work $(LP_CELL_BAD_DIR)/$$name > $(LP_CELL_BAD_DIR)/$$name.log || code=$$?; \
		test $$code -eq 1 || { cat $(LP_CELL_BAD_DIR)/$$name.log; echo "$$name: the bench gave $$code"; exit 1; }; \
		grep -qF "$$words" $(LP_CELL_BAD_DIR)/$$name.log || { echo "$$name: no '$$words' in the report"; exit 1; }; \
		echo "$$name: fails on $$run, '$$words'"; \
	done

# the level's layout stages and its own checks
include flow/lp.mk
-include lp_checks.mk
