# the project's own checks beside sign-off

CHECKS_DIR := $(BUILD)/checks

# The layout that the checks read, with its netlist, parasitics and scan chains, and the folder
# with the rtl/, tb/, views/ and tests/cases of the simulations. The netlist is the routed one where
# it exists, else in LAYOUT_DIR the placed one.
CHECKS_LAYOUT  ?= $(LAYOUT_DIR)
CHECKS_NETLIST ?= $(or $(wildcard $(CHECKS_LAYOUT)/final.v),$(if $(filter $(LAYOUT_DIR),$(CHECKS_LAYOUT)),$(LAYOUT_PLACED_NETLIST),$(CHECKS_LAYOUT)/final.v))
CHECKS_SPEF    ?= $(CHECKS_LAYOUT)/final.spef
CHECKS_CHAINS  ?= $(LAYOUT_CHAINS)
CHECKS_SOURCES ?= .

.PHONY: checks scan-shift reset-xcheck idle-power
.PHONY: checks-bad-inputs scan-shift-bad-input reset-xcheck-bad-input idle-power-bad-input

checks: scan-shift reset-xcheck idle-power

# scan shift through every chain
SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_CHAINS  ?= $(CHECKS_CHAINS)
SCAN_SHIFT    = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator '$(SIM_CHECK_CMD)'

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_shift

# no control output unknown after reset, on the RTL or on XCHECK_NETLIST
RESET_XCHECK = python3 scripts/reset_xcheck.py --simulator '$(SIM_CHECK_CMD)' --sources $(CHECKS_SOURCES)

reset-xcheck:
	$(RESET_XCHECK) --work $(CHECKS_DIR)/reset_xcheck $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))

# Idle-power ratio, judged at the slow corner and printed at typical beside
# it, with the netlist's SPEF where it exists, else with parasitics estimated
# from its DEF. POWER_WINDOW_NS shortens both windows for a quicker estimate,
# and two binned rows (183,322 ns) are enough for the bad input.
POWER_NETLIST   ?= $(CHECKS_NETLIST)
POWER_SPEF      ?= $(wildcard $(POWER_NETLIST:.v=.spef))
POWER_DEF       ?= $(POWER_NETLIST:.v=.def)
POWER_WINDOW_NS ?= 0
IDLE_POWER       = python3 scripts/idle_power.py --simulator '$(SIM_ACTIVITY_CMD)' --sources $(CHECKS_SOURCES) \
                   $(if $(POWER_SPEF),--spef $(POWER_SPEF),--def $(POWER_DEF))

idle-power: $(POWER_NETLIST)
	$(IDLE_POWER) --netlist $(POWER_NETLIST) --window-ns $(POWER_WINDOW_NS) --work $(CHECKS_DIR)/idle_power

# Each check must fail on its bad input with a miss (exit 1), not with an
# error (exit 2), and name what it missed.
checks-bad-inputs: scan-shift-bad-input reset-xcheck-bad-input idle-power-bad-input

BAD_DIR := $(CHECKS_DIR)/bad_inputs

scan-shift-bad-input: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(BAD_DIR)
	for fault in swap cut pll; do \
		python3 tests/cases/scan_chain_fault.py $$fault --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
			--output $(BAD_DIR)/scan_$$fault.v || exit 1; \
		$(SCAN_SHIFT) --netlist $(BAD_DIR)/scan_$$fault.v --work $(BAD_DIR)/scan_$$fault > $(BAD_DIR)/scan_$$fault.log; \
		code=$$?; cat $(BAD_DIR)/scan_$$fault.log; \
		test $$code -eq 1 || { echo "scan shift gave $$code on the $$fault fault"; exit 1; }; \
		grep -Eq '^(chain 2|PLL).*: FAIL' $(BAD_DIR)/scan_$$fault.log || { echo "scan shift did not name the $$fault fault"; exit 1; }; \
	done

reset-xcheck-bad-input:
	rm -rf $(BAD_DIR)/rtl
	mkdir -p $(BAD_DIR)
	cp -r rtl $(BAD_DIR)/rtl
	patch -s -d $(BAD_DIR) -p1 < tests/cases/reset_xcheck_framer.patch
	$(RESET_XCHECK) --rtl $(BAD_DIR)/rtl --work $(BAD_DIR)/reset_xcheck > $(BAD_DIR)/reset_xcheck.log; \
	code=$$?; cat $(BAD_DIR)/reset_xcheck.log; \
	test $$code -eq 1 || { echo "reset x-check gave $$code on the framer without its reset"; exit 1; }; \
	grep -q 'flow_clk=x' $(BAD_DIR)/reset_xcheck.log || { echo "reset x-check did not name flow_clk"; exit 1; }

idle-power-bad-input: $(POWER_NETLIST)
	mkdir -p $(BAD_DIR)
	python3 tests/cases/clock_gates_open.py --netlist $(POWER_NETLIST) --output $(BAD_DIR)/gates_open.v
	$(IDLE_POWER) --netlist $(BAD_DIR)/gates_open.v --window-ns 183322 --work $(BAD_DIR)/idle_power \
		> $(BAD_DIR)/idle_power.log; \
	code=$$?; cat $(BAD_DIR)/idle_power.log; \
	test $$code -eq 1 || { echo "idle power gave $$code with every clock gate open"; exit 1; }; \
	grep -q '^slow_1p08V_125C: .*: FAIL$$' $(BAD_DIR)/idle_power.log \
		|| { echo "idle power did not fail on the slow corner's ratio"; exit 1; }

# Capture-cycle timing in test mode, where clk_scan clocks the core, pixel and ring trees
# together, at the slow and fast corners. It times the routed layout as it stands and does
# not rebuild it, because a new file in constraints/ makes synthesis out of date.
CAPTURE_NETLIST ?= $(CHECKS_LAYOUT)/final.v
CAPTURE_SPEF    ?= $(CHECKS_SPEF)
CAPTURE_SDC     ?= constraints/wewak_capture.sdc
CAPTURE_WORK    ?= $(CHECKS_DIR)/capture_timing
CAPTURE_TIMING   = CAPTURE_NETLIST=$(CAPTURE_NETLIST) CAPTURE_SPEF=$(CAPTURE_SPEF) \
                   sta -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl

.PHONY: capture-timing capture-timing-bad-input

capture-timing:
	CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_WORK=$(CAPTURE_WORK) $(CAPTURE_TIMING)

capture-timing-bad-input:
	mkdir -p $(CAPTURE_WORK)_bad
	CAPTURE_SDC=tests/cases/capture_hold_uncertainty.sdc CAPTURE_WORK=$(CAPTURE_WORK)_bad $(CAPTURE_TIMING) \
		> $(CAPTURE_WORK)_bad/capture_timing.log; \
	code=$$?; cat $(CAPTURE_WORK)_bad/capture_timing.log; \
	test $$code -eq 1 || { echo "capture timing gave $$code with a 1 ns hold uncertainty"; exit 1; }; \
	grep -Eq '^(slow|fast) +cross-domain +[0-9.]+ +-[0-9.]+ ' $(CAPTURE_WORK)_bad/capture_timing.log \
		|| { echo "capture timing did not show a negative cross-domain hold slack"; exit 1; }

# The worst clk_core setup paths at the slow corner by group, and the worst ring link between
# lanes, on the routed layout as it stands. With PATHS_RUN set to a sign-off run's folder, the
# paths are timed on that run's own parasitics and effective constraints.
PATHS_RUN  ?=
PATHS_WORK ?= $(CHECKS_DIR)/worst_paths
PATHS_ENV   = PATHS_NETLIST=$(CHECKS_LAYOUT)/final.v \
              $(if $(PATHS_RUN),PATHS_SPEF=$(PATHS_RUN)/parasitics/slow_1p08V_125C.spef \
              PATHS_SDC=$(PATHS_RUN)/timing/func/slow_1p08V_125C/effective.sdc,PATHS_SPEF=$(CHECKS_SPEF))

.PHONY: worst-paths

worst-paths:
	mkdir -p $(PATHS_WORK)
	$(PATHS_ENV) sta -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl > $(PATHS_WORK)/worst_paths.log 2>&1 \
		|| { grep -v '^Warning' $(PATHS_WORK)/worst_paths.log | tail -20; exit 1; }
	grep -v '^Warning' $(PATHS_WORK)/worst_paths.log | sed -n '/^slack/,/^Startpoint/p'
