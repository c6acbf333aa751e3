# Sign-off of release 3.0 and the project's own checks on its routed database, with the
# derivative's patched sources. As in 2.0, every spare flip-flop takes a live reset of its own
# clock domain.

ifeq ($(LANE4_LAYOUT_DIR),)
$(error the checks of release 3.0 need LANE4_LAYOUT_DIR from the layout's make file, included ahead of them)
endif

LANE4_SIGNOFF_OUT := $(BUILD)/signoff/wewak-4lane
LANE4_CHECKS_DIR  := $(LANE4_DIR)/checks

LANE4_ROUTED_DEF  := $(LANE4_LAYOUT_DIR)/final.def
LANE4_ROUTED_V    := $(LANE4_LAYOUT_DIR)/final.v
LANE4_ROUTED_SPEF := $(LANE4_LAYOUT_DIR)/final.spef

LANE4_CHECKS = CHECKS_DIR=$(LANE4_CHECKS_DIR) CHECKS_LAYOUT=$(LANE4_LAYOUT_DIR) CHECKS_NETLIST=$(LANE4_ROUTED_V) \
               CHECKS_SPEF=$(LANE4_ROUTED_SPEF) CHECKS_CHAINS=$(LANE4_CHAINS) CHECKS_SOURCES=$(LANE4_SRC) \
               XCHECK_NETLIST=$(LANE4_ROUTED_V) CAPTURE_SDC=$(LANE4_SRC)/constraints/wewak_capture.sdc LAYOUT_LANES=4

.PHONY: lane4-signoff-run lane4-own-checks lane4-check-routed lane4-check-spares lane4-check-spares-bad lane4-worst-paths

lane4-signoff-run: $(LANE4_NETLIST) $(LANE4_GDS) pll-libs
	signoff run $(LANE4_CONFIG) --out $(LANE4_SIGNOFF_OUT)

lane4-own-checks: $(LANE4_ROUTED_DEF) $(LANE4_SRC)/design.json
	$(MAKE) -j 4 scan-shift reset-xcheck capture-timing lane4-idle-power lane4-idle-power-bad-window \
		lane4-check-routed lane4-check-spares lane4-check-spares-bad lane4-cell-checks-bad-inputs $(LANE4_CHECKS)

lane4-check-routed: $(LANE4_ROUTED_DEF) $(LANE4_CHAINS)
	$(LANE4_CHECK_FLOORPLAN) --def $(LANE4_ROUTED_DEF) --chains $(LANE4_CHAINS)

lane4-check-spares: $(LANE4_ROUTED_DEF) $(LANE4_CHAINS)
	mkdir -p $(LANE4_CHECKS_DIR)
	$(CHECK_SPARES) --def $(LANE4_ROUTED_DEF) --chains $(LANE4_CHAINS) --live-resets \
		--report $(LANE4_CHECKS_DIR)/register_distances.tsv

# One clk_core spare flip-flop is moved onto the tie that holds registers out of reset, and then
# onto the reset of another domain. The check must fail on each (exit 1) and name that flip-flop.
LANE4_BAD_RESETS := $(LANE4_CHECKS_DIR)/bad_resets

lane4-check-spares-bad: $(LANE4_ROUTED_DEF) $(LANE4_CHAINS)
	mkdir -p $(LANE4_BAD_RESETS)
	for fault in tie domain; do \
		flop=$$(python3 tests/cases/spare_reset_fault.py --def $(LANE4_ROUTED_DEF) --chains $(LANE4_CHAINS) \
			--fault $$fault --output $(LANE4_BAD_RESETS)/$$fault.def) || exit 1; \
		$(CHECK_SPARES) --def $(LANE4_BAD_RESETS)/$$fault.def --chains $(LANE4_CHAINS) --live-resets \
			> $(LANE4_BAD_RESETS)/$$fault.log; \
		code=$$?; grep '^FAIL' $(LANE4_BAD_RESETS)/$$fault.log; \
		test $$code -eq 1 \
			|| { cat $(LANE4_BAD_RESETS)/$$fault.log; echo "the spare check gave $$code on the $$fault fault"; exit 1; }; \
		grep -q "^FAIL: $$flop of clk_core RESET_B is on " $(LANE4_BAD_RESETS)/$$fault.log \
			|| { echo "the spare check did not name the reset of $$flop on the $$fault fault"; exit 1; }; \
		rm $(LANE4_BAD_RESETS)/$$fault.def; \
	done

lane4-worst-paths:
	$(MAKE) worst-paths $(LANE4_CHECKS) PATHS_RUN=$(LANE4_SIGNOFF_OUT)

# Idle power from the derivative's workload. A four-lane solve and its framer run on into the next
# frame's capture, so the capturing window opens 100 us after the last flow byte ahead of the
# measured frame, and the check fails where a pass or the framer runs inside it, or the framer
# inside the solve window. The solve window of 1.x (20 to 600 us after the last pixel) lies inside
# the longer solve. lane4-idle-power-windows finds the windows on the RTL alone.
LANE4_IDLE_POWER = python3 scripts/idle_power.py --simulator '$(SIM_ACTIVITY_CMD)' --sources $(LANE4_SRC) \
                   --capture-after-field

.PHONY: lane4-idle-power lane4-idle-power-windows lane4-idle-power-bad-input lane4-idle-power-bad-window

lane4-idle-power: $(LANE4_ROUTED_V) $(LANE4_SRC)/design.json
	$(LANE4_IDLE_POWER) --netlist $(LANE4_ROUTED_V) --spef $(LANE4_ROUTED_SPEF) --window-ns $(POWER_WINDOW_NS) \
		--work $(LANE4_CHECKS_DIR)/idle_power

lane4-idle-power-windows: $(LANE4_SRC)/design.json
	$(LANE4_IDLE_POWER) --windows-only --work $(LANE4_CHECKS_DIR)/idle_windows

lane4-idle-power-bad-input: $(LANE4_ROUTED_V) $(LANE4_SRC)/design.json
	mkdir -p $(LANE4_CHECKS_DIR)/bad_inputs
	python3 tests/cases/clock_gates_open.py --netlist $(LANE4_ROUTED_V) --output $(LANE4_CHECKS_DIR)/bad_inputs/gates_open.v
	$(LANE4_IDLE_POWER) --netlist $(LANE4_CHECKS_DIR)/bad_inputs/gates_open.v --spef $(LANE4_ROUTED_SPEF) --window-ns 183322 \
		--work $(LANE4_CHECKS_DIR)/bad_inputs/idle_power > $(LANE4_CHECKS_DIR)/bad_inputs/idle_power.log; \
	code=$$?; cat $(LANE4_CHECKS_DIR)/bad_inputs/idle_power.log; \
	test $$code -eq 1 || { echo "idle power gave $$code with every clock gate open"; exit 1; }; \
	grep -q '^slow_1p08V_125C: .*: FAIL$$' $(LANE4_CHECKS_DIR)/bad_inputs/idle_power.log \
		|| { echo "idle power did not fail on the slow corner's ratio"; exit 1; }

# The workload with one more solved frame ahead of the measured one. With that frame's field held
# back, no byte comes ahead of the capture, so the window opens 100 us after the frame's start and
# takes in the added frame's solve. The check must fail on it (exit 1) and name that pass. With the
# field sent, the window must open 100 us after its last byte and hold.
LANE4_BAD_WINDOW := $(LANE4_CHECKS_DIR)/bad_window

lane4-idle-power-bad-window: $(LANE4_SRC)/design.json
	for previous in unsent sent; do \
		folder=$(LANE4_BAD_WINDOW)/$$previous; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		cp -r $(LANE4_SRC) $$folder/src; \
		python3 tests/cases/lane4_idle_frames.py --model $$folder/src/model --previous $$previous \
			--output $$folder/src/tests/cases || exit 1; \
		python3 scripts/idle_power.py --simulator '$(SIM_ACTIVITY_CMD)' --sources $$folder/src --capture-after-field \
			--windows-only --work $$folder/idle_power > $$folder/idle_power.log; \
		code=$$?; cat $$folder/idle_power.log; \
		if [ $$previous = sent ]; then \
			test $$code -eq 0 || { echo "idle power gave $$code with the field of the frame before sent"; exit 1; }; \
			grep -q '^the field before ends [0-9]* ns, so the capturing window opens at ' $$folder/idle_power.log \
				|| { echo "the capturing window did not open after the field before"; exit 1; }; \
		else \
			test $$code -eq 1 || { echo "idle power gave $$code with the solve before inside the capturing window"; exit 1; }; \
			grep -q '^the pass from [0-9]* to [0-9]* ns runs inside the capturing window .*: FAIL$$' $$folder/idle_power.log \
				|| { echo "idle power did not name the pass inside the capturing window"; exit 1; }; \
		fi; \
	done

# the kit's antenna deck made stricter, as for release 2.0 (g134_checks.mk)
LANE4_ANTENNA := $(LANE4_CHECKS_DIR)/antenna_strict

.PHONY: lane4-antenna-strict

$(LANE4_ANTENNA)/antenna_strict.lyrdb: $(LANE4_GDS)
	$(call strict_antenna,$<,wewak_chip,$(@D))

lane4-antenna-strict: $(LANE4_ANTENNA)/antenna_strict.lyrdb
	$(ANTENNA_MARKERS) $< --output $(LANE4_ANTENNA)/markers.tsv > $(LANE4_ANTENNA)/markers.txt; \
	code=$$?; cat $(LANE4_ANTENNA)/markers.txt; exit $$code

# Where each unit of the core landed on the routed die, from a query of the database: cells, cell
# area, bounding box, the box of the middle 90% and the centroid, and each flow output's register
# against its pad. Then the core clock's insertion delay and skew and the flow outputs' slack against
# flow_clk, at the slow and fast corners, on the sign-off run's parasitics.
.PHONY: lane4-unit-placement lane4-clock-outputs

lane4-unit-placement: $(LANE4_LAYOUT_DIR)/final.odb
	mkdir -p $(LANE4_CHECKS_DIR)
	$(LANE4_STAGE_ENV) UNITS_STAGE=final UNITS_OUTPUT=$(LANE4_CHECKS_DIR)/unit_placement.tsv $(PNR_CMD) \
		flow/unit_placement.tcl > $(LANE4_CHECKS_DIR)/unit_placement.log 2>&1 \
		|| { tail -20 $(LANE4_CHECKS_DIR)/unit_placement.log; exit 1; }
	column -t -s '	' $(LANE4_CHECKS_DIR)/unit_placement.tsv

LANE4_CORNER_slow := slow_1p08V_125C
LANE4_CORNER_fast := fast_1p32V_m40C

lane4-clock-outputs:
	mkdir -p $(LANE4_CHECKS_DIR)
	for corner in slow fast; do \
		case $$corner in slow) name=$(LANE4_CORNER_slow);; fast) name=$(LANE4_CORNER_fast);; esac; \
		LAYOUT_DIR=$(LANE4_LAYOUT_DIR) LAYOUT_LANES=4 CLOCKS_CORNER=$$corner \
			CLOCKS_SPEF=$(LANE4_SIGNOFF_OUT)/parasitics/$$name.spef CLOCKS_SDC=$(LANE4_SDC_FUNC) \
			sta -no_init -no_splash -threads 4 -exit scripts/clock_outputs.tcl > $(LANE4_CHECKS_DIR)/clock_outputs_$$corner.log 2>&1 \
			|| { grep -v '^Warning' $(LANE4_CHECKS_DIR)/clock_outputs_$$corner.log | tail -20; exit 1; }; \
		grep -E '^(clk_core|output) ' $(LANE4_CHECKS_DIR)/clock_outputs_$$corner.log; \
	done
