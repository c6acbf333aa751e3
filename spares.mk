# Checks, hand-off list and pictures of the spare cells that release 1.2 adds to the routed
# database of release 1.1. Each target reads SPARES_LAYOUT_DIR, which can also name a folder
# written by tests/cases/spare_clusters.py.

SPARES_LAYOUT_DIR     ?= $(BUILD)/spares/layout
SPARES_CHECKS_DIR     ?= $(BUILD)/spares_checks
SPARES_MAX_CLUSTER_UM ?= 200
SPARES_MAX_FLOP_UM    ?= 300

SPARES_LIMITS = --max-cluster-um $(SPARES_MAX_CLUSTER_UM) --max-flop-um $(SPARES_MAX_FLOP_UM)
CHECK_SPARES  = python3 scripts/check_spares.py --settings flow/settings.tcl $(SPARES_LIMITS)

.PHONY: check-spares check-spares-bad spares-picture
.PHONY: spares-handoff-list spares-handoff-check spares-handoff-check-bad

# the routed spare layout, ahead of the fillers
SPARES_CHECK_DEF    ?= $(SPARES_LAYOUT_DIR)/12_eco.def
SPARES_CHECK_CHAINS ?= $(SPARES_LAYOUT_DIR)/scan_chains.tsv

check-spares: $(SPARES_CHECK_DEF) $(SPARES_CHECK_CHAINS)
	mkdir -p $(SPARES_CHECKS_DIR)
	$(CHECK_SPARES) --def $(SPARES_CHECK_DEF) --chains $(SPARES_CHECK_CHAINS) \
		--report $(SPARES_CHECKS_DIR)/register_distances.tsv

# Clusters written into the routed DEF of release 1.1, once without a fault, which the check must
# pass, and once with each fault, which it must fail (exit 1) and name. The DEF is read as it
# stands, so that this target never starts the ECO's layout stages.
SPARES_BASE_LAYOUT ?= $(BUILD)/eco1/layout
SPARES_FAULTS      := far floating tie9 loaded clock9 unchained reset nokind nodomain

check-spares-bad:
	for fault in none $(SPARES_FAULTS); do \
		folder=$(SPARES_CHECKS_DIR)/bad_$$fault; \
		python3 tests/cases/spare_clusters.py --def $(SPARES_BASE_LAYOUT)/12_eco.def \
			--chains $(SPARES_BASE_LAYOUT)/scan_chains.tsv --fault $$fault $(SPARES_LIMITS) --output $$folder || exit 1; \
		$(CHECK_SPARES) --def $$folder/12_eco.def --chains $$folder/scan_chains.tsv > $$folder/check.log; \
		code=$$?; \
		if [ $$fault = none ]; then \
			test $$code -eq 0 || { cat $$folder/check.log; echo "the spare check rejected clusters without a fault"; exit 1; }; \
			continue; \
		fi; \
		grep '^FAIL' $$folder/check.log; \
		test $$code -eq 1 || { cat $$folder/check.log; echo "the spare check gave $$code on the $$fault fault"; exit 1; }; \
		grep -qF -- "$$(cat $$folder/named.txt)" $$folder/check.log \
			|| { echo "the spare check did not name $$(cat $$folder/named.txt) on the $$fault fault"; exit 1; }; \
		rm $$folder/12_eco.def; \
	done

# The hand-off list of the spare cells, and its read-back against the final DEF
SPARES_HANDOFF_DEF    ?= $(SPARES_LAYOUT_DIR)/final.def
SPARES_HANDOFF_CHAINS ?= $(SPARES_LAYOUT_DIR)/scan_chains.tsv
SPARES_HANDOFF_LIST   ?= $(SPARES_LAYOUT_DIR)/wewak_spares.tsv
HANDOFF_SPARES         = python3 scripts/handoff_spares.py --settings flow/settings.tcl \
                         --def $(SPARES_HANDOFF_DEF) --chains $(SPARES_HANDOFF_CHAINS)

spares-handoff-list: $(SPARES_HANDOFF_DEF) $(SPARES_HANDOFF_CHAINS)
	$(HANDOFF_SPARES) --output $(SPARES_HANDOFF_LIST)

spares-handoff-check:
	$(HANDOFF_SPARES) --check $(SPARES_HANDOFF_LIST)

# the read-back must fail on the list with one cell moved, and name that cell
spares-handoff-check-bad:
	mkdir -p $(SPARES_CHECKS_DIR)
	moved=$$(python3 tests/cases/spare_list_moved.py $(SPARES_HANDOFF_LIST) $(SPARES_CHECKS_DIR)/spares_moved.tsv) \
		|| exit 1; \
	$(HANDOFF_SPARES) --check $(SPARES_CHECKS_DIR)/spares_moved.tsv > $(SPARES_CHECKS_DIR)/spares_moved.log; \
	code=$$?; cat $(SPARES_CHECKS_DIR)/spares_moved.log; \
	test $$code -eq 1 || { echo "the spare list read-back gave $$code on a moved cell"; exit 1; }; \
	grep -qF "FAIL: $$moved is listed at" $(SPARES_CHECKS_DIR)/spares_moved.log \
		|| { echo "the spare list read-back did not name $$moved"; exit 1; }

# The die with its clusters ringed by flop domain, and a zoom on three clusters with the leaf nets
# and buffers of their flops. The highlights need the GUI, so OpenROAD runs it offscreen.
SPARES_PICTURE_DEF ?= $(SPARES_LAYOUT_DIR)/12_eco.def
SPARES_LIST        ?= $(SPARES_LAYOUT_DIR)/spares.tsv
SPARES_PICTURES    := $(SPARES_LAYOUT_DIR)/spares_die.png $(SPARES_LAYOUT_DIR)/spares_zoom.png

spares-picture: $(SPARES_PICTURES)

$(SPARES_PICTURES) &: $(SPARES_PICTURE_DEF) $(SPARES_LIST) flow/spares_picture.tcl
	LAYOUT_DIR=$(SPARES_LAYOUT_DIR) SPARES_DEF=$(SPARES_PICTURE_DEF) SPARES_LIST=$(SPARES_LIST) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/spares_picture.tcl > $(SPARES_LAYOUT_DIR)/spares_picture.log 2>&1 \
		|| { tail -30 $(SPARES_LAYOUT_DIR)/spares_picture.log; exit 1; }
	for view in die zoom; do \
		magick $(SPARES_LAYOUT_DIR)/spares_$${view}_full.png -draw "$$(cat $(SPARES_LAYOUT_DIR)/spares_$${view}_marks.mvg)" \
			-resize 700x700 -colors 64 $(SPARES_LAYOUT_DIR)/spares_$$view.png || exit 1; \
	done

# Sign-off of release 1.2 and the project's own checks on its database, with ECO 1's patched
# sources, which release 1.2 keeps. Each variable that names a layout file is given, so that no
# stage of an earlier release can start from here.
SPARES_CONFIG          := signoff/wewak_spares.toml
SPARES_SIGNOFF_OUT     := $(BUILD)/signoff/wewak-spares
SPARES_OWN_CHECKS_DIR  := $(SPARES_DIR)/checks

SPARES_CHECKS = CHECKS_DIR=$(SPARES_OWN_CHECKS_DIR) CHECKS_LAYOUT=$(SPARES_LAYOUT_DIR) \
                CHECKS_NETLIST=$(SPARES_LAYOUT_DIR)/final.v CHECKS_SPEF=$(SPARES_LAYOUT_DIR)/final.spef \
                CHECKS_CHAINS=$(SPARES_CHAINS) CHECKS_SOURCES=$(ECO_SRC) XCHECK_NETLIST=$(SPARES_LAYOUT_DIR)/final.v \
                CAPTURE_SDC=$(ECO_SRC)/constraints/wewak_capture.sdc

.PHONY: spares-signoff-run spares-own-checks spares-check-routed spares-worst-paths

spares-signoff-run: $(ECO_NETLIST) $(SPARES_GDS) pll-libs
	signoff run $(SPARES_CONFIG) --out $(SPARES_SIGNOFF_OUT)

spares-own-checks: $(SPARES_FINAL_DEF) $(ECO_SRC)/design.json
	$(MAKE) -j 4 checks capture-timing spares-check-routed check-spares check-spares-bad $(SPARES_CHECKS)

spares-check-routed: $(SPARES_LAYOUT_DIR)/12_eco.def $(SPARES_CHAINS)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(SPARES_CHAINS) \
		--pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

spares-worst-paths:
	$(MAKE) worst-paths $(SPARES_CHECKS) PATHS_RUN=$(SPARES_SIGNOFF_OUT)
