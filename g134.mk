# Release 2.0, the 134.4 MHz speed grade: release 1.3's sources with the patches in eco/g134/
# applied after ECO 2's, on a layout of its own

G134_DIR       := $(BUILD)/g134
G134_SRC       := $(G134_DIR)/src
G134_SYNTH_DIR := $(G134_DIR)/synth
G134_NETLIST   := $(G134_SYNTH_DIR)/wewak_chip.v
G134_CONFIG    := signoff/wewak_134.toml

.PHONY: g134-src g134-synth g134-equiv g134-signoff-ci

# patched copy of the sources
G134_PATCHES     := $(ECO2_PATCHES) $(sort $(wildcard eco/g134/*.patch))
G134_COPY_INPUTS := scripts/patched_copy.py $(G134_PATCHES) \
                    $(sort $(shell find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

g134-src: $(G134_SRC)/design.json

$(G134_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(G134_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G134_SRC)/design.json: $(G134_DIR)/src.inputs
	python3 scripts/patched_copy.py --output $(G134_SRC) $(addprefix --patch ,$(G134_PATCHES)) $(ECO2_COPIED)

# synthesis of the copy, with the script and settings of release 1.0 and the grade's constraints
g134-synth: $(G134_NETLIST)

$(G134_SYNTH_DIR)/synth.inputs: $(G134_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(G134_SRC)/rtl/*.sv $(G134_SRC)/constraints/*.sdc $(G134_SRC)/views/pll/wewak_pll_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G134_NETLIST): $(G134_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(G134_SRC),$(G134_SYNTH_DIR),6)

g134-equiv: $(G134_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(G134_NETLIST) EQUIV_REFERENCE=$(G134_SYNTH_DIR) EQUIV_DIR=$(G134_SYNTH_DIR)/equiv

# the sign-off of the patched RTL and testbench alone, for CI
g134-signoff-ci: $(G134_SRC)/design.json
	signoff run $(G134_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/g134_ci

# the grade's layout stages
include flow/g134.mk
include g134_checks.mk

# The grade's runs in the simulator, on the patched RTL: the copy's own bench and the extra bench.
# The script takes the main bench from the design file of release 1.0, so both go to it as extra
# benches in a configuration written here. A run in both, such as pll, runs once, with the checks.
G134_CASES     := $(G134_SRC)/tests/cases
G134_BENCH_DIR := $(G134_DIR)/bench_sim

define G134_BENCHES
import json, sys, tomllib
design, config, output = sys.argv[1:]
with open(design) as handle:
    benches = [json.load(handle)["bench"]]
with open(config, "rb") as handle:
    benches += tomllib.load(handle).get("extra_bench", [])
runs = {}
with open(output, "w") as handle:
    for bench in benches:
        handle.write("[[extra_bench]]\n")
        for key in ("top", "files", "plusargs"):
            handle.write(f"{key} = {json.dumps(bench[key])}\n")
        for entry in bench["plusargs"]:
            runs["extra/" + ",".join(word.lstrip("+") for word in entry.split())] = None
if not runs:
    sys.exit(f"no runs in {design} or {config}")
print(" ".join(f"--run {name}" for name in runs))
endef
export G134_BENCHES

.PHONY: g134-bench-sim g134-bench-bad-input

g134-bench-sim: $(G134_SRC)/design.json
	mkdir -p $(G134_BENCH_DIR)
	python3 -c "$$G134_BENCHES" $(G134_SRC)/design.json $(G134_CONFIG) $(G134_BENCH_DIR)/benches.toml \
		> $(G134_BENCH_DIR)/runs.args
	$(BENCH_SIM) --config $(G134_BENCH_DIR)/benches.toml --rtl $(G134_SRC)/rtl --work $(G134_BENCH_DIR) \
		$$(cat $(G134_BENCH_DIR)/runs.args)

# The patch puts the ring's divider clamp back at 6 in a copy of the patched RTL. The run pll must
# then fail with a miss (exit 1, not 2) that names pll_div.
G134_BAD_DIR := $(G134_BENCH_DIR)/bad_input

g134-bench-bad-input: $(G134_SRC)/design.json
	rm -rf $(G134_BAD_DIR)
	mkdir -p $(G134_BAD_DIR)
	cp -r $(G134_SRC)/rtl $(G134_BAD_DIR)/rtl
	patch -s -d $(G134_BAD_DIR) -p1 < tests/cases/g134_divider_clamp_6.patch
	$(BENCH_SIM) --config $(G134_CONFIG) --rtl $(G134_BAD_DIR)/rtl --run 'extra/test=pll,cases=$(G134_CASES)' \
		--work $(G134_BAD_DIR) > $(G134_BAD_DIR).log; \
		code=$$?; cat $(G134_BAD_DIR).log; \
		test $$code -eq 1 || { echo "g134_divider_clamp_6: the bench gave $$code"; exit 1; }
	grep -q 'pll_div' $(G134_BAD_DIR).log || { echo "g134_divider_clamp_6: no pll_div in the report"; exit 1; }
