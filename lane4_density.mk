# Density margins of release 3.0's GDS from the kit's density deck. Every minimum-density rule must
# keep one point over its bound, and no maximum may be exceeded. A run takes about 25 minutes alone,
# and took over an hour beside two sign-off runs (r41); a deck still running after DENSITY_TIMEOUT
# seconds is stopped and the check fails.
DENSITY_TIMEOUT ?= 10800
LANE4_DENSITY     := $(LANE4_DIR)/checks/density
LANE4_DENSITY_BAD := $(LANE4_DIR)/checks/density_bad

DENSITY_MARGINS = python3 scripts/density_margins.py --kit $(KIT_KLAYOUT) --threads $(THREADS) \
	--timeout $(DENSITY_TIMEOUT)

.PHONY: lane4-density-margins lane4-density-margins-bad

lane4-density-margins: $(LANE4_GDS)
	mkdir -p $(LANE4_DENSITY)
	$(DENSITY_MARGINS) $(LANE4_GDS) --work $(LANE4_DENSITY) --output $(LANE4_DENSITY)/margins.tsv \
		> $(LANE4_DENSITY).txt; code=$$?; cat $(LANE4_DENSITY).txt; exit $$code

# The Metal2 fill taken out of the die's central window must fail the check (exit 1) on M2Fil.h.
lane4-density-margins-bad: $(LANE4_GDS)
	mkdir -p $(LANE4_DENSITY_BAD)
	python3 tests/cases/density_thin_window.py --input $(LANE4_GDS) --window 800,800 \
		--output $(LANE4_DENSITY_BAD)/thin_window.gds
	$(DENSITY_MARGINS) $(LANE4_DENSITY_BAD)/thin_window.gds --work $(LANE4_DENSITY_BAD) > $(LANE4_DENSITY_BAD).txt; \
	code=$$?; cat $(LANE4_DENSITY_BAD).txt; \
	test $$code -eq 1 || { echo "the density margins gave $$code without the Metal2 fill of one window"; exit 1; }; \
	grep -q '^FAIL: M2Fil.h window (800,800)-(1600,1600) at ' $(LANE4_DENSITY_BAD).txt \
		|| { echo "the density margins did not name M2Fil.h in the window without fill"; exit 1; }
	rm $(LANE4_DENSITY_BAD)/thin_window.gds
