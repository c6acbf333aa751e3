# Power of a routed netlist by unit and by group over the capturing window, the solve window and the
# whole workload, at typ_1p20V_25C and slow_1p08V_125C. The default is the layout of release 1.3 with
# the patched sources of ECO 2. The netlist's three runs in the simulator take about 45 minutes, and
# BREAKDOWN_WINDOW_NS shortens every window for a quicker look.
BREAKDOWN_NETLIST   ?= $(ECO2_DIR)/layout/final.v
BREAKDOWN_SPEF      ?= $(ECO2_DIR)/layout/final.spef
BREAKDOWN_SOURCES   ?= $(ECO2_SRC)
BREAKDOWN_WORK      ?= $(BUILD)/power_breakdown
BREAKDOWN_WINDOW_NS ?= 0
POWER_BREAKDOWN      = python3 scripts/power_breakdown.py --simulator '$(SIM_ACTIVITY_CMD)' --sessions $(THREADS) \
                       --spef $(BREAKDOWN_SPEF) --sources $(BREAKDOWN_SOURCES)

.PHONY: power-breakdown power-breakdown-bad

# The inputs are not prerequisites, so that a stale layout is measured as it stands rather than
# rebuilt, and the script fails where one is missing.
power-breakdown:
	$(POWER_BREAKDOWN) --netlist $(BREAKDOWN_NETLIST) --window-ns $(BREAKDOWN_WINDOW_NS) --work $(BREAKDOWN_WORK)

# With the clock pin of one gradient SRAM left open, that SRAM's access counts are missing and the
# script must stop with exit 2 and name the pin. The first 20 us of the workload are enough.
BREAKDOWN_BAD_DIR := $(BREAKDOWN_WORK)/bad_input
BREAKDOWN_BAD_SRAM := u_core.u_solver.lanes\[2\].lane_unit.gradient_memory.macro

power-breakdown-bad:
	mkdir -p $(BREAKDOWN_BAD_DIR)
	sed -e '/$(BREAKDOWN_BAD_SRAM) /,/;/ s/\.A_CLK([^)]*)/.A_CLK()/' $(BREAKDOWN_NETLIST) > $(BREAKDOWN_BAD_DIR)/open_clock.v
	! cmp -s $(BREAKDOWN_NETLIST) $(BREAKDOWN_BAD_DIR)/open_clock.v || { echo "no SRAM clock pin was opened"; exit 1; }
	$(POWER_BREAKDOWN) --netlist $(BREAKDOWN_BAD_DIR)/open_clock.v --windows workload --window-ns 20000 \
		--work $(BREAKDOWN_BAD_DIR)/work > $(BREAKDOWN_BAD_DIR)/power_breakdown.log; \
	code=$$?; cat $(BREAKDOWN_BAD_DIR)/power_breakdown.log; \
	test $$code -eq 2 || { echo "the power breakdown gave $$code with an SRAM clock pin open"; exit 1; }; \
	grep -q '^power breakdown: ERROR: .*A_CLK of u_core.u_solver.lanes\[2\].lane_unit.gradient_memory.macro ' \
		$(BREAKDOWN_BAD_DIR)/power_breakdown.log \
		|| { echo "the power breakdown did not name the open clock pin"; exit 1; }
