# the chip testbench in the simulator, with its bound checks

BENCH_SIM_DIR ?= $(BUILD)/bench_sim
BENCH_BAD_DIR ?= $(BENCH_SIM_DIR)/bad_inputs
BENCH_SIM      = python3 scripts/bench_sim.py --simulator '$(SIM_CHECK_CMD)'

.PHONY: bench-sim bench-checks-bad-inputs

bench-sim:
	$(BENCH_SIM) --work $(BENCH_SIM_DIR)

# Each patch plants one survivor of the sign-off's mutant draw in a copy of the
# RTL. Its run must fail with a miss (exit 1, not 2) and print the words of the
# check that saw it.
bench-checks-bad-inputs:
	rm -rf $(BENCH_BAD_DIR)
	mkdir -p $(BENCH_BAD_DIR)
	grep -v '^#' tests/cases/bench_bad_inputs.tsv | while IFS='	' read -r name run words; do \
		mkdir -p $(BENCH_BAD_DIR)/$$name; \
		cp -r rtl $(BENCH_BAD_DIR)/$$name/rtl; \
		patch -s -d $(BENCH_BAD_DIR)/$$name -p1 < tests/cases/$$name.patch || exit 1; \
		$(BENCH_SIM) --rtl $(BENCH_BAD_DIR)/$$name/rtl --run $$run --work $(BENCH_BAD_DIR)/$$name \
			> $(BENCH_BAD_DIR)/$$name.log; \
		code=$$?; cat $(BENCH_BAD_DIR)/$$name.log; \
		test $$code -eq 1 || { echo "$$name: the bench gave $$code"; exit 1; }; \
		grep -qF "$$words" $(BENCH_BAD_DIR)/$$name.log || { echo "$$name: no '$$words' in the report"; exit 1; }; \
	done
