# Release 3.0's runs in the simulator, on the patched RTL and testbench: the copy's own bench and the
# extra bench, gathered into one configuration as for release 2.0
LANE4_CASES     := $(LANE4_SRC)/tests/cases
LANE4_BENCH_DIR := $(LANE4_DIR)/bench_sim

.PHONY: lane4-bench-sim lane4-bench-bad-input lane4-bench-checks-bad-inputs

lane4-bench-sim: $(LANE4_SRC)/design.json
	mkdir -p $(LANE4_BENCH_DIR)
	python3 -c "$$G134_BENCHES" $(LANE4_SRC)/design.json $(LANE4_CONFIG) $(LANE4_BENCH_DIR)/benches.toml \
		> $(LANE4_BENCH_DIR)/runs.args
	$(BENCH_SIM) --config $(LANE4_BENCH_DIR)/benches.toml --rtl $(LANE4_SRC)/rtl --work $(LANE4_BENCH_DIR) \
		$$(cat $(LANE4_BENCH_DIR)/runs.args)

# The patch puts the SRAM clock check's bound back at the six-lane 17 edges in a copy of the patched
# testbench, and the extra bench is pointed at that copy. The run pll must then fail with a miss
# (exit 1, not 2) that names the check.
LANE4_BAD_DIR := $(LANE4_BENCH_DIR)/bad_input

lane4-bench-bad-input: $(LANE4_SRC)/design.json
	rm -rf $(LANE4_BAD_DIR)
	mkdir -p $(LANE4_BAD_DIR)
	cp -r $(LANE4_SRC)/tb $(LANE4_BAD_DIR)/tb
	patch -s -d $(LANE4_BAD_DIR) -p1 < tests/cases/lane4_sram_clock_bound_17.patch
	sed 's|$(LANE4_SRC)/tb/|$(LANE4_BAD_DIR)/tb/|g' $(LANE4_CONFIG) > $(LANE4_BAD_DIR)/config.toml
	grep -q '$(LANE4_BAD_DIR)/tb/wewak_checks.sv' $(LANE4_BAD_DIR)/config.toml \
		|| { echo "lane4_sram_clock_bound_17: the extra bench does not name the patched checks"; exit 1; }
	$(BENCH_SIM) --config $(LANE4_BAD_DIR)/config.toml --rtl $(LANE4_SRC)/rtl \
		--run 'extra/test=pll,cases=$(LANE4_CASES)' --work $(LANE4_BAD_DIR) > $(LANE4_BAD_DIR).log; \
		code=$$?; cat $(LANE4_BAD_DIR).log; \
		test $$code -eq 1 || { echo "lane4_sram_clock_bound_17: the bench gave $$code"; exit 1; }
	grep -q 'SRAM clock still running 18 edges' $(LANE4_BAD_DIR).log \
		|| { echo "lane4_sram_clock_bound_17: no SRAM clock miss in the report"; exit 1; }

# The four-lane mutant draw leaves two survivors in the capture that only checks bound into RTL
# modules see, so they are planted by hand in copies of the four-lane RTL, with the patch, run and
# words of release 1.0's bad inputs.
LANE4_SURVIVORS    := bench_frame_valid_reset bench_first_flag
LANE4_SURVIVOR_DIR := $(LANE4_BENCH_DIR)/survivors

lane4-bench-checks-bad-inputs: $(LANE4_SRC)/design.json
	rm -rf $(LANE4_SURVIVOR_DIR)
	mkdir -p $(LANE4_SURVIVOR_DIR)
	for name in $(LANE4_SURVIVORS); do \
		grep "^$$name	" tests/cases/bench_bad_inputs.tsv > $(LANE4_SURVIVOR_DIR)/$$name.tsv \
			|| { echo "$$name: not in tests/cases/bench_bad_inputs.tsv"; exit 1; }; \
		run=$$(cut -f 2 $(LANE4_SURVIVOR_DIR)/$$name.tsv); \
		words=$$(cut -f 3 $(LANE4_SURVIVOR_DIR)/$$name.tsv); \
		mkdir -p $(LANE4_SURVIVOR_DIR)/$$name; \
		cp -r $(LANE4_SRC)/rtl $(LANE4_SURVIVOR_DIR)/$$name/rtl; \
		patch -s -d $(LANE4_SURVIVOR_DIR)/$$name -p1 < tests/cases/$$name.patch || exit 1; \
		$(BENCH_SIM) --config $(LANE4_CONFIG) --rtl $(LANE4_SURVIVOR_DIR)/$$name/rtl --run "$$run,cases=$(LANE4_CASES)" \
			--work $(LANE4_SURVIVOR_DIR)/$$name > $(LANE4_SURVIVOR_DIR)/$$name.log; \
		code=$$?; cat $(LANE4_SURVIVOR_DIR)/$$name.log; \
		test $$code -eq 1 || { echo "$$name: the bench gave $$code"; exit 1; }; \
		grep -qF "$$words" $(LANE4_SURVIVOR_DIR)/$$name.log || { echo "$$name: no '$$words' in the report"; exit 1; }; \
	done

# the rows of tests/cases/cell_checks_bad_inputs.tsv for the four-lane RTL, as lp-cell-checks-bad-inputs
LANE4_CELL_BAD_DIR := $(LANE4_BENCH_DIR)/cell_bad_inputs

.PHONY: lane4-cell-checks-bad-inputs

lane4-cell-checks-bad-inputs: $(LANE4_SRC)/design.json
	set -e; grep '^lane4	' tests/cases/cell_checks_bad_inputs.tsv | while IFS='	' read -r level name run words; do \
		rm -rf $(LANE4_CELL_BAD_DIR)/$$name; mkdir -p $(LANE4_CELL_BAD_DIR)/$$name; \
		cp -r $(LANE4_SRC)/rtl $(LANE4_CELL_BAD_DIR)/$$name/rtl; \
		patch -s -d $(LANE4_CELL_BAD_DIR)/$$name -p1 < tests/cases/$$name.patch; \
		code=0; $(BENCH_SIM) --config $(LANE4_CONFIG) --rtl $(LANE4_CELL_BAD_DIR)/$$name/rtl \
			--run "extra/test=$$run,cases=$(LANE4_CASES)" --work $(LANE4_CELL_BAD_DIR)/$$name > $(LANE4_CELL_BAD_DIR)/$$name.log || code=$$?; \
		test $$code -eq 1 || { cat $(LANE4_CELL_BAD_DIR)/$$name.log; echo "$$name: the bench gave $$code"; exit 1; }; \
		grep -qF "$$words" $(LANE4_CELL_BAD_DIR)/$$name.log || { echo "$$name: no '$$words' in the report"; exit 1; }; \
		echo "$$name: fails on $$run, '$$words'"; \
	done
