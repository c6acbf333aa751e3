# Sign-off of release 1.4 and the project's own checks on its database, with the level's patched
# sources. Spare flip-flops take live resets of their own clock domains, as in release 2.0.

ifeq ($(LP_LAYOUT_DIR),)
$(error the checks of release 1.4 need LP_LAYOUT_DIR from the layout's make file, included ahead of them)
endif

LP_SIGNOFF_OUT := $(BUILD)/signoff/wewak-lp
LP_CHECKS_DIR  := $(LP_DIR)/checks

LP_ROUTED_DEF := $(LP_LAYOUT_DIR)/final.def
LP_ROUTED_GDS := $(LP_LAYOUT_DIR)/final.gds
LP_ROUTED_V   := $(LP_LAYOUT_DIR)/final.v
LP_SCAN       := $(LP_LAYOUT_DIR)/scan_chains.tsv

LP_CHECKS = CHECKS_DIR=$(LP_CHECKS_DIR) CHECKS_LAYOUT=$(LP_LAYOUT_DIR) CHECKS_NETLIST=$(LP_ROUTED_V) \
            CHECKS_SPEF=$(LP_LAYOUT_DIR)/final.spef CHECKS_CHAINS=$(LP_SCAN) CHECKS_SOURCES=$(LP_SRC) \
            XCHECK_NETLIST=$(LP_ROUTED_V) CAPTURE_SDC=$(LP_SRC)/constraints/wewak_capture.sdc

.PHONY: lp-signoff-run lp-own-checks lp-check-routed lp-check-spares lp-check-spares-bad lp-worst-paths

lp-signoff-run: $(LP_NETLIST) $(LP_ROUTED_GDS) pll-libs
	signoff run $(LP_CONFIG) --out $(LP_SIGNOFF_OUT)

lp-own-checks: $(LP_ROUTED_DEF) $(LP_SRC)/design.json
	$(MAKE) -j 4 scan-shift reset-xcheck capture-timing idle-power idle-power-bad-input lp-check-routed \
		lp-check-spares lp-check-spares-bad lp-bench-bad-inputs lp-cell-checks-bad-inputs $(LP_CHECKS)

lp-check-routed: $(LP_ROUTED_DEF) $(LP_SCAN)
	LAYOUT_LEVEL=lp python3 scripts/check_floorplan.py --def $(LP_ROUTED_DEF) --settings flow/settings.tcl \
		--chains $(LP_SCAN) --pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

lp-check-spares: $(LP_ROUTED_DEF) $(LP_SCAN)
	mkdir -p $(LP_CHECKS_DIR)
	$(CHECK_SPARES) --def $(LP_ROUTED_DEF) --chains $(LP_SCAN) --live-resets \
		--report $(LP_CHECKS_DIR)/register_distances.tsv

# One clk_core spare flip-flop is moved onto the tie that holds registers out of reset, and then
# onto the reset of another domain. The check must fail on each (exit 1) and name that flip-flop.
LP_BAD_RESETS := $(LP_CHECKS_DIR)/bad_resets

lp-check-spares-bad: $(LP_ROUTED_DEF) $(LP_SCAN)
	mkdir -p $(LP_BAD_RESETS)
	for fault in tie domain; do \
		flop=$$(python3 tests/cases/spare_reset_fault.py --def $(LP_ROUTED_DEF) --chains $(LP_SCAN) \
			--fault $$fault --output $(LP_BAD_RESETS)/$$fault.def) || exit 1; \
		$(CHECK_SPARES) --def $(LP_BAD_RESETS)/$$fault.def --chains $(LP_SCAN) --live-resets \
			> $(LP_BAD_RESETS)/$$fault.log; \
		code=$$?; grep '^FAIL' $(LP_BAD_RESETS)/$$fault.log; \
		test $$code -eq 1 \
			|| { cat $(LP_BAD_RESETS)/$$fault.log; echo "the spare check gave $$code on the $$fault fault"; exit 1; }; \
		grep -q "^FAIL: $$flop of clk_core RESET_B is on " $(LP_BAD_RESETS)/$$fault.log \
			|| { echo "the spare check did not name the reset of $$flop on the $$fault fault"; exit 1; }; \
		rm $(LP_BAD_RESETS)/$$fault.def; \
	done

lp-worst-paths:
	$(MAKE) worst-paths $(LP_CHECKS) PATHS_RUN=$(LP_SIGNOFF_OUT)

# density margins of the level's GDS, with the kit's density deck
LP_DENSITY     := $(LP_CHECKS_DIR)/density
LP_DENSITY_BAD := $(LP_CHECKS_DIR)/density_bad

.PHONY: lp-density-margins lp-density-margins-bad

lp-density-margins: $(LP_GDS)
	mkdir -p $(LP_DENSITY)
	$(DENSITY_MARGINS) $(LP_GDS) --work $(LP_DENSITY) --output $(LP_DENSITY)/margins.tsv \
		> $(LP_DENSITY).txt; code=$$?; cat $(LP_DENSITY).txt; exit $$code

# The Metal2 fill taken out of one window must fail the check (exit 1) on M2Fil.h.
lp-density-margins-bad: $(LP_GDS)
	mkdir -p $(LP_DENSITY_BAD)
	python3 tests/cases/density_thin_window.py --input $(LP_GDS) --window 800,800 \
		--output $(LP_DENSITY_BAD)/thin_window.gds
	$(DENSITY_MARGINS) $(LP_DENSITY_BAD)/thin_window.gds --work $(LP_DENSITY_BAD) > $(LP_DENSITY_BAD).txt; \
	code=$$?; cat $(LP_DENSITY_BAD).txt; \
	test $$code -eq 1 || { echo "the density margins gave $$code without the Metal2 fill of one window"; exit 1; }; \
	grep -q '^FAIL: M2Fil.h window (800,800)-(1600,1600) at ' $(LP_DENSITY_BAD).txt \
		|| { echo "the density margins did not name M2Fil.h in the window without fill"; exit 1; }
	rm $(LP_DENSITY_BAD)/thin_window.gds

# the stricter antenna deck of release 2.0's checks on the level's GDS
LP_ANTENNA := $(LP_CHECKS_DIR)/antenna_strict

.PHONY: lp-antenna-strict

$(LP_ANTENNA)/antenna_strict.lyrdb: $(LP_GDS)
	$(call strict_antenna,$<,wewak_chip,$(@D))

lp-antenna-strict: $(LP_ANTENNA)/antenna_strict.lyrdb
	$(ANTENNA_MARKERS) $< --output $(LP_ANTENNA)/markers.tsv > $(LP_ANTENNA)/markers.txt; \
	code=$$?; cat $(LP_ANTENNA)/markers.txt; exit $$code

# the level's power by unit and group over the capturing and solve windows and the workload, at the
# typical and slow corners, from its routed netlist (about an hour)
.PHONY: lp-power-breakdown lp-power-goal lp-power-goal-bad

LP_BREAKDOWN := $(LP_CHECKS_DIR)/power_breakdown

lp-power-breakdown:
	$(MAKE) power-breakdown BREAKDOWN_NETLIST=$(LP_ROUTED_V) BREAKDOWN_SPEF=$(LP_LAYOUT_DIR)/final.spef \
		BREAKDOWN_SOURCES=$(LP_SRC) BREAKDOWN_WORK=$(LP_BREAKDOWN)

# The power goal on the project's terms, beside the sign-off's figure, which gives the analog pads'
# unconnected padres pins the analyzer's default activity: the workload's power by the breakdown on
# 1.4's routed netlist, the PLL once, the analog pads left out and the SRAM clock pins from their
# counted edges, against 90% of release 1.3's by the same script (run r32), at typical and slow.
LP_POWER_GOAL := $(LP_CHECKS_DIR)/power_goal

lp-power-goal: $(LP_ROUTED_DEF)
	$(MAKE) lp-power-breakdown
	python3 scripts/power_goal.py --measured $(LP_BREAKDOWN)/power_breakdown.rst --reference $(POWER_REFERENCE) \
		--reference-run r32 --share 0.9 > $(LP_POWER_GOAL).txt; code=$$?; cat $(LP_POWER_GOAL).txt; exit $$code

# 1.3's own figures in 1.4's place must fail at both corners (exit 1).
lp-power-goal-bad:
	mkdir -p $(LP_CHECKS_DIR)
	python3 scripts/power_goal.py --measured $(POWER_REFERENCE) --reference $(POWER_REFERENCE) \
		--reference-run r32 --share 0.9 > $(LP_POWER_GOAL)_bad.txt; code=$$?; cat $(LP_POWER_GOAL)_bad.txt; \
	test $$code -eq 1 || { echo "the power goal check gave $$code with release 1.3's figures as 1.4's"; exit 1; }; \
	test $$(grep -c '^FAIL: workload at ' $(LP_POWER_GOAL)_bad.txt) -eq 2 \
		|| { echo "the power goal check did not fail at both corners"; exit 1; }
