# wewak-ofp build: synthesis, layout stages, sign-off and hand-off views

BUILD   := build
THREADS ?= 4
LANES   ?= 6

export THREADS LANES

.PHONY: all ci signoff signoff-ci signoff-early check-floorplan check-floorplan-bad equiv-placed handoff clean

all: place

include tools/tools.mk
include flow/layout.mk
-include checks.mk
include tb/bench.mk
include eco1.mk
include flow/spares.mk
include spares.mk
include eco2.mk
include g134.mk
include lane4.mk
include lp.mk
include port_distance.mk
include power.mk

# checks that run on every landing, the patched copies of ECO 1 and ECO 2 with their synthesis, and
# ECO 2's extra bench in the simulator; then the copies of release 2.0 and of the four-lane
# derivative and of release 1.4, each with its bench and its layout through placement, with the early
# sign-off, the floorplan rules and the equivalence of the placed netlist
ci: signoff-ci bench-checks-bad-inputs place check-floorplan check-floorplan-bad signoff-early equiv-placed \
	eco1-signoff-ci eco1-equiv eco2-signoff-ci eco2-equiv eco2-bench-sim \
	g134-signoff-ci g134-signoff-early g134-check-floorplan g134-equiv-placed \
	lane4-signoff-ci lane4-signoff-early lane4-check-floorplan lane4-check-floorplan-bad lane4-equiv-placed \
	lp-signoff-ci lp-signoff-early lp-check-floorplan lp-equiv-placed \
	port-distance lane4-port-distance lane4-port-distance-bad port-distance-hazard-bad

signoff-ci:
	signoff run signoff/wewak.toml --only lock,design,bench,coverage,mutants

signoff-early: $(LAYOUT_PLACED_DEF)
	signoff run signoff/wewak.toml --early $(LAYOUT_PLACED_DEF)

check-floorplan: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS)
	python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings flow/settings.tcl --chains $(LAYOUT_CHAINS) \
		--pad-list doc/integration.rst

# the rule check must reject every bad input: settings, a keep-out, and two faults of the pad list
check-floorplan-bad: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS)
	! python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings tests/cases/floorplan_bad_settings.tcl --chains $(LAYOUT_CHAINS)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout.def --settings flow/settings.tcl --chains tests/cases/floorplan_keepout_chains.tsv
	mkdir -p $(BUILD)/checks/bad_inputs
	for direction in larger smaller; do \
		python3 tests/cases/floorplan_outline_step.py $$direction --def $(LAYOUT_PLACED_DEF) \
			--output $(BUILD)/checks/bad_inputs/outline_$$direction.def || exit 1; \
		python3 scripts/check_floorplan.py --def $(BUILD)/checks/bad_inputs/outline_$$direction.def --settings flow/settings.tcl \
			--chains $(LAYOUT_CHAINS) > $(BUILD)/checks/bad_inputs/outline_$$direction.log; \
		code=$$?; grep '^FAIL: core side' $(BUILD)/checks/bad_inputs/outline_$$direction.log; \
		test $$code -eq 1 || { echo "the floorplan rule check gave $$code on a core one step $$direction"; exit 1; }; \
		grep -q '^FAIL: core side .* more than half a core step' $(BUILD)/checks/bad_inputs/outline_$$direction.log \
			|| { echo "the floorplan rule check did not name the outline one step $$direction"; exit 1; }; \
	done
	for fault in cell order; do \
		python3 tests/cases/pad_list_fault.py $$fault --notes doc/integration.rst --output $(BUILD)/checks/bad_inputs/pad_list_$$fault.rst || exit 1; \
		python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings flow/settings.tcl --chains $(LAYOUT_CHAINS) \
			--pad-list $(BUILD)/checks/bad_inputs/pad_list_$$fault.rst; \
		test $$? -eq 1 || { echo "the floorplan rule check let the $$fault fault of the pad list pass"; exit 1; }; \
	done

# the placed, scan-stitched netlist against the RTL, in functional mode
equiv-placed: $(LAYOUT_PLACED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_PLACED_NETLIST) EQUIV_DIR=$(SYNTH_DIR)/equiv_placed "EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

# The whole sign-off of the two grades on sale, release 1.3, ECO 2 on the spare cells at 115.2 MHz,
# and release 2.0 at 134.4 MHz, of the four-lane derivative of release 3.0 and of release 1.4. The
# layouts are built first, which builds those of releases 1.0 to 1.2 on the way, and the final DEFs
# are held to their recorded sums. Then each database gets the project's own checks beside every
# check of the sign-off command, since the idle-power simulation and 1.4's power breakdown for its
# power goal check take two to three hours beside them. Three sign-off runs side by side ran out
# of 47 GB of memory, so those of 3.0 and 1.4 run after the other two, with 1.4's density deck
# (2 GB). A sign-off run's DRC decks take up to about 16 GB at once, so the bad input of 1.4's
# density margins, its stricter antenna deck and 3.0's density margins with their bad input wait
# for both runs; in the second phase 3.0's decks slowed the power goal check's simulation past its
# time limit (r41). Last come the worst paths on each run's parasitics. signoff-1.0, signoff-1.1 and signoff-1.2 sign off the earlier releases the same way.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 own-checks signoff-run check-release-defs check-release-defs-bad

signoff: $(ECO2_GDS) $(ECO2_MASKS) $(G134_GDS) $(LANE4_GDS) $(LP_GDS)
	$(MAKE) check-release-defs
	$(MAKE) -j 12 eco2-own-checks eco2-signoff-run g134-own-checks g134-signoff-run lane4-own-checks \
		lp-own-checks lp-power-goal lp-power-goal-bad
	$(MAKE) -j 12 lane4-signoff-run lp-signoff-run lp-density-margins
	$(MAKE) -j 4 lp-density-margins-bad lp-antenna-strict lane4-density-margins lane4-density-margins-bad
	$(MAKE) eco2-worst-paths
	$(MAKE) g134-worst-paths
	$(MAKE) lane4-worst-paths
	$(MAKE) lp-worst-paths
	$(MAKE) lane4-clock-outputs
	$(MAKE) lane4-unit-placement

signoff-1.2: $(SPARES_GDS)
	$(MAKE) -j 10 spares-own-checks spares-signoff-run
	$(MAKE) spares-worst-paths

# the final DEFs of releases 1.0 to 1.4, 2.0 and 3.0 against the sums of their release runs
# (runs/final_defs.sha256)
RELEASE_DEFS := $(LAYOUT_FINAL_DEF) $(ECO_FINAL_DEF) $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) $(G134_FINAL_DEF) \
                $(LANE4_FINAL_DEF) $(LP_FINAL_DEF)

check-release-defs: $(RELEASE_DEFS)
	sha256sum --strict -c runs/final_defs.sha256

# the sums must fail on a copy of release 1.3's DEF with one coordinate moved
check-release-defs-bad: $(ECO2_FINAL_DEF)
	mkdir -p $(BUILD)/checks/bad_inputs/defs/$(dir $(ECO2_FINAL_DEF))
	sed '0,/ ( \([0-9]*\) \([0-9]*\) )/s// ( \1 1\2 )/' $(ECO2_FINAL_DEF) > $(BUILD)/checks/bad_inputs/defs/$(ECO2_FINAL_DEF)
	cd $(BUILD)/checks/bad_inputs/defs && grep -F '$(ECO2_FINAL_DEF)' $(CURDIR)/runs/final_defs.sha256 > sums \
		&& ! sha256sum --strict -c sums

signoff-1.0: $(LAYOUT_GDS)
	$(MAKE) -j 10 own-checks signoff-run
	$(MAKE) worst-paths PATHS_RUN=$(BUILD)/signoff/wewak

signoff-1.1: $(ECO_GDS)
	$(MAKE) -j 10 eco1-own-checks eco1-signoff-run
	$(MAKE) eco1-worst-paths

own-checks: checks capture-timing check-routed

signoff-run: pll-libs
	signoff run signoff/wewak.toml

# The PLL's Liberty views as their script writes them, where the sign-off compares them with the
# committed ones.
PLL_BUILT_DIR := $(BUILD)/pll

.PHONY: pll-libs

pll-libs:
	mkdir -p $(PLL_BUILT_DIR)
	python3 views/pll/make_pll_lib.py $(PLL_BUILT_DIR)

include handoff.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff $(BUILD)/handoff $(ECO_DIR) $(SPARES_DIR) $(ECO2_DIR)
