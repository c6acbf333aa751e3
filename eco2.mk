# ECO 2, lock_lost in status bit 90, made from spare cells on the routed database of release 1.2
# for release 1.3. Its RTL and test changes are patches in eco/eco2/, applied after those of ECO 1.

ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/wewak_chip.v

ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_FINAL_DEF  := $(ECO2_LAYOUT_DIR)/final.def
ECO2_GDS        := $(ECO2_LAYOUT_DIR)/final.gds
ECO2_CHAINS     := $(ECO2_LAYOUT_DIR)/scan_chains.tsv

ECO2_CONFIG := signoff/wewak_eco2.toml

.PHONY: eco2-src eco2-synth eco2-equiv eco2-signoff-ci eco2-bench-sim eco2-bench-bad-input

# patched copy of the sources
ECO2_COPIED      := rtl tb model tests constraints views design.json
ECO2_PATCHES     := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPY_INPUTS := scripts/patched_copy.py $(ECO2_PATCHES) \
                    $(sort $(shell find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

eco2-src: $(ECO2_SRC)/design.json

$(ECO2_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.inputs
	python3 scripts/patched_copy.py --output $(ECO2_SRC) $(addprefix --patch ,$(ECO2_PATCHES)) $(ECO2_COPIED)

# synthesis of the copy, with the script and settings of release 1.0
eco2-synth: $(ECO2_NETLIST)

$(ECO2_SYNTH_DIR)/synth.inputs: $(ECO2_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/constraints/*.sdc $(ECO2_SRC)/views/pll/wewak_pll_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(ECO2_SRC),$(ECO2_SYNTH_DIR),6)

eco2-equiv: $(ECO2_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO2_NETLIST) EQUIV_REFERENCE=$(ECO2_SYNTH_DIR) EQUIV_DIR=$(ECO2_SYNTH_DIR)/equiv

# the sign-off of the patched RTL and testbench alone, for CI
eco2-signoff-ci: $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2_ci

# The extra bench's runs in the simulator, on the patched RTL. The main bench's runs are left out,
# because the script reads them from the design file of release 1.0.
ECO2_CASES      := $(ECO2_SRC)/tests/cases
ECO2_EXTRA_RUNS := ring pll dropped lock_lost
ECO2_BENCH_DIR  := $(ECO2_DIR)/bench_sim

eco2-bench-sim: $(ECO2_SRC)/design.json
	$(BENCH_SIM) --config $(ECO2_CONFIG) --rtl $(ECO2_SRC)/rtl --work $(ECO2_BENCH_DIR) \
		$(foreach run,$(ECO2_EXTRA_RUNS),--run 'extra/test=$(run),cases=$(ECO2_CASES)')

# Each patch breaks lock_lost in a copy of the patched RTL. The run lock_lost must then fail with
# a miss (exit 1, not 2) that names lock_lost.
ECO2_BAD_INPUTS := eco2_lock_lost_every_edge eco2_lock_lost_load_edge

eco2-bench-bad-input: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_BENCH_DIR)/bad_inputs
	for name in $(ECO2_BAD_INPUTS); do \
		mkdir -p $(ECO2_BENCH_DIR)/bad_inputs/$$name; \
		cp -r $(ECO2_SRC)/rtl $(ECO2_BENCH_DIR)/bad_inputs/$$name/rtl; \
		patch -s -d $(ECO2_BENCH_DIR)/bad_inputs/$$name -p1 < tests/cases/$$name.patch || exit 1; \
		$(BENCH_SIM) --config $(ECO2_CONFIG) --rtl $(ECO2_BENCH_DIR)/bad_inputs/$$name/rtl \
			--run 'extra/test=lock_lost,cases=$(ECO2_CASES)' --work $(ECO2_BENCH_DIR)/bad_inputs/$$name \
			> $(ECO2_BENCH_DIR)/bad_inputs/$$name.log; \
		code=$$?; cat $(ECO2_BENCH_DIR)/bad_inputs/$$name.log; \
		test $$code -eq 1 || { echo "$$name: the bench gave $$code"; exit 1; }; \
		grep -q 'lock_lost' $(ECO2_BENCH_DIR)/bad_inputs/$$name.log || { echo "$$name: no lock_lost in the report"; exit 1; }; \
	done

# the ECO's layout stages
ifeq ($(wildcard flow/eco2.mk),)
.PHONY: eco2-layout
eco2-layout $(ECO2_FINAL_DEF) $(ECO2_GDS) $(ECO2_CHAINS):
	@echo "the ECO's layout stages (flow/eco2.mk) are not in this checkout"; exit 1
else
include flow/eco2.mk
endif

# Sign-off of release 1.3 and the project's own checks on its database, with the patched sources
# of ECO 2. The spare check takes the spares that the ECO used, which no longer hold ties.
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/wewak-eco2
ECO2_CHECKS_DIR  := $(ECO2_DIR)/checks

ECO2_CHECKS = CHECKS_DIR=$(ECO2_CHECKS_DIR) CHECKS_LAYOUT=$(ECO2_LAYOUT_DIR) CHECKS_NETLIST=$(ECO2_LAYOUT_DIR)/final.v \
              CHECKS_SPEF=$(ECO2_LAYOUT_DIR)/final.spef CHECKS_CHAINS=$(ECO2_CHAINS) CHECKS_SOURCES=$(ECO2_SRC) \
              XCHECK_NETLIST=$(ECO2_LAYOUT_DIR)/final.v CAPTURE_SDC=$(ECO2_SRC)/constraints/wewak_capture.sdc

.PHONY: eco2-signoff-run eco2-own-checks eco2-check-routed eco2-check-spares eco2-worst-paths

eco2-signoff-run: $(ECO2_NETLIST) $(ECO2_GDS) pll-libs
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT)

eco2-own-checks: $(ECO2_FINAL_DEF) $(ECO2_SRC)/design.json
	$(MAKE) -j 4 checks capture-timing eco2-check-routed eco2-check-spares eco2-check-spares-bad $(ECO2_CHECKS)

eco2-check-routed: $(ECO2_FINAL_DEF) $(ECO2_CHAINS)
	python3 scripts/check_floorplan.py --def $(ECO2_FINAL_DEF) --settings flow/settings.tcl \
		--chains $(ECO2_CHAINS) --pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

eco2-check-spares: $(ECO2_FINAL_DEF) $(ECO2_CHAINS)
	mkdir -p $(ECO2_CHECKS_DIR)
	$(CHECK_SPARES) --def $(ECO2_FINAL_DEF) --chains $(ECO2_CHAINS) --used $(ECO2_LAYOUT_DIR)/eco2_changes.tsv \
		--report $(ECO2_CHECKS_DIR)/register_distances.tsv

# without the ECO's list of used spares the check must fail, since those spares hold no ties
.PHONY: eco2-check-spares-bad

eco2-check-spares-bad: $(ECO2_FINAL_DEF) $(ECO2_CHAINS)
	mkdir -p $(ECO2_CHECKS_DIR)
	$(CHECK_SPARES) --def $(ECO2_FINAL_DEF) --chains $(ECO2_CHAINS) > $(ECO2_CHECKS_DIR)/check_spares_unlisted.log; \
		test $$? -eq 1 || { cat $(ECO2_CHECKS_DIR)/check_spares_unlisted.log; echo "the spare check let the used spares pass"; exit 1; }
	grep -m 3 '^FAIL' $(ECO2_CHECKS_DIR)/check_spares_unlisted.log

eco2-worst-paths:
	$(MAKE) worst-paths $(ECO2_CHECKS) PATHS_RUN=$(ECO2_SIGNOFF_OUT)
