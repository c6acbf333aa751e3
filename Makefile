# wewak-ofp build: synthesis, layout stages, sign-off and hand-off views

BUILD   := build
THREADS ?= 4
LANES   ?= 6

export THREADS LANES

.PHONY: all ci bench signoff-early check-floorplan equiv clean

all: place

include tools/tools.mk
include flow/layout.mk

# checks that run on every landing
ci: signoff-ci place check-floorplan signoff-early equiv

signoff-ci:
	signoff run signoff/wewak.toml --only lock,design,bench,mutants

signoff-early: $(LAYOUT_PLACED_DEF)
	signoff run signoff/wewak.toml --early $(LAYOUT_PLACED_DEF)

check-floorplan: $(LAYOUT_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(LAYOUT_PLACED_DEF) --settings flow/settings.tcl --chains $(LAYOUT_CHAINS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
