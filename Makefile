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

# checks that run on every landing
ci: signoff-ci place check-floorplan check-floorplan-bad signoff-early equiv-placed

signoff-ci:
	signoff run signoff/wewak.toml --only lock,design,bench,coverage,mutants

signoff-early: $(LAYOUT_PLACED_DEF)
	signoff run signoff/wewak.toml --early $(LAYOUT_PLACED_DEF)

check-floorplan: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS)
	python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings flow/settings.tcl --chains $(LAYOUT_CHAINS)

# the rule check must reject both bad inputs
check-floorplan-bad: $(LAYOUT_PLACED_DEF) $(LAYOUT_CHAINS)
	! python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings tests/cases/floorplan_bad_settings.tcl --chains $(LAYOUT_CHAINS)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_keepout.def --settings flow/settings.tcl --chains tests/cases/floorplan_keepout_chains.tsv

# the placed, scan-stitched netlist against the RTL, in functional mode
equiv-placed: $(LAYOUT_PLACED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_PLACED_NETLIST) EQUIV_DIR=$(SYNTH_DIR)/equiv_placed "EQUIV_CONSTANTS=scan_en: 0, test_mode: 0"

# the whole sign-off: GDS, the project's own checks, then every check of the sign-off command
signoff: $(LAYOUT_GDS)
	$(MAKE) checks capture-timing check-routed
	signoff run signoff/wewak.toml

# hand-off views: GDS, abstract LEF, Liberty at three corners, netlist, SPEF and the constraints
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(LAYOUT_GDS)
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(LAYOUT_GDS) $(HANDOFF_DIR)/wewak_chip.gds

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff $(BUILD)/handoff
