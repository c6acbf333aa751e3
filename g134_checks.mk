# Sign-off of release 2.0 and the project's own checks on its database, with the grade's patched
# sources. In 2.0 every spare flip-flop takes a live reset of its own clock domain, the lanes' too.

ifeq ($(G134_LAYOUT_DIR),)
$(error the checks of release 2.0 need G134_LAYOUT_DIR from the layout's make file, included ahead of them)
endif

G134_SIGNOFF_OUT := $(BUILD)/signoff/wewak-134
G134_CHECKS_DIR  := $(G134_DIR)/checks
G134_GRADE_SDC   := $(G134_SRC)/constraints/wewak_grade.sdc

G134_ROUTED_DEF := $(G134_LAYOUT_DIR)/final.def
G134_ROUTED_GDS := $(G134_LAYOUT_DIR)/final.gds
G134_ROUTED_V   := $(G134_LAYOUT_DIR)/final.v
G134_SCAN       := $(G134_LAYOUT_DIR)/scan_chains.tsv

G134_CHECKS = CHECKS_DIR=$(G134_CHECKS_DIR) CHECKS_LAYOUT=$(G134_LAYOUT_DIR) CHECKS_NETLIST=$(G134_ROUTED_V) \
              CHECKS_SPEF=$(G134_LAYOUT_DIR)/final.spef CHECKS_CHAINS=$(G134_SCAN) CHECKS_SOURCES=$(G134_SRC) \
              XCHECK_NETLIST=$(G134_ROUTED_V) CAPTURE_SDC=$(G134_SRC)/constraints/wewak_capture.sdc

.PHONY: g134-signoff-run g134-own-checks g134-check-routed g134-check-spares g134-check-spares-bad g134-worst-paths

g134-signoff-run: $(G134_NETLIST) $(G134_ROUTED_GDS) pll-libs
	signoff run $(G134_CONFIG) --out $(G134_SIGNOFF_OUT)

g134-own-checks: $(G134_ROUTED_DEF) $(G134_SRC)/design.json
	$(MAKE) -j 4 scan-shift reset-xcheck capture-timing g134-idle-power g134-check-routed g134-check-spares \
		g134-check-spares-bad $(G134_CHECKS)

g134-check-routed: $(G134_ROUTED_DEF) $(G134_SCAN)
	python3 scripts/check_floorplan.py --def $(G134_ROUTED_DEF) --settings flow/settings.tcl \
		--chains $(G134_SCAN) --pad-list doc/integration.rst --chain-spread $(SPARE_CHAIN_SPREAD)

g134-check-spares: $(G134_ROUTED_DEF) $(G134_SCAN)
	mkdir -p $(G134_CHECKS_DIR)
	$(CHECK_SPARES) --def $(G134_ROUTED_DEF) --chains $(G134_SCAN) --live-resets \
		--report $(G134_CHECKS_DIR)/register_distances.tsv

# One clk_core spare flip-flop is moved onto the tie that holds registers out of reset, and then
# onto the reset of another domain. The check must fail on each (exit 1) and name that flip-flop.
G134_BAD_RESETS := $(G134_CHECKS_DIR)/bad_resets

g134-check-spares-bad: $(G134_ROUTED_DEF) $(G134_SCAN)
	mkdir -p $(G134_BAD_RESETS)
	for fault in tie domain; do \
		flop=$$(python3 tests/cases/spare_reset_fault.py --def $(G134_ROUTED_DEF) --chains $(G134_SCAN) \
			--fault $$fault --output $(G134_BAD_RESETS)/$$fault.def) || exit 1; \
		$(CHECK_SPARES) --def $(G134_BAD_RESETS)/$$fault.def --chains $(G134_SCAN) --live-resets \
			> $(G134_BAD_RESETS)/$$fault.log; \
		code=$$?; grep '^FAIL' $(G134_BAD_RESETS)/$$fault.log; \
		test $$code -eq 1 \
			|| { cat $(G134_BAD_RESETS)/$$fault.log; echo "the spare check gave $$code on the $$fault fault"; exit 1; }; \
		grep -q "^FAIL: $$flop of clk_core RESET_B is on " $(G134_BAD_RESETS)/$$fault.log \
			|| { echo "the spare check did not name the reset of $$flop on the $$fault fault"; exit 1; }; \
		rm $(G134_BAD_RESETS)/$$fault.def; \
	done

g134-worst-paths:
	$(MAKE) worst-paths $(G134_CHECKS) PATHS_RUN=$(G134_SIGNOFF_OUT)

# Idle power at 134.4 MHz, from the grade's workload run. The bench's solve window would outlast
# the faster solve, so it ends ahead of the framer's start by as many core cycles as at 115.2 MHz,
# found from the run's latency and the grade's core period (about 514 us after the last pixel).
G134_WORKLOAD ?= +test=workload_134
G134_IDLE_POWER = python3 scripts/idle_power.py --simulator '$(SIM_ACTIVITY_CMD)' --sources $(G134_SRC) \
                  --spef $(G134_LAYOUT_DIR)/final.spef --run '$(G134_WORKLOAD)' \
                  --core-period-ns "$$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(G134_GRADE_SDC))"

.PHONY: g134-idle-power g134-idle-power-bad-input g134-workload

g134-workload:
	@test -n '$(G134_WORKLOAD)' || { echo "G134_WORKLOAD names no workload run of the grade"; exit 1; }

g134-idle-power: $(G134_ROUTED_V) $(G134_SRC)/design.json g134-workload
	$(G134_IDLE_POWER) --netlist $(G134_ROUTED_V) --window-ns $(POWER_WINDOW_NS) --work $(G134_CHECKS_DIR)/idle_power

g134-idle-power-bad-input: $(G134_ROUTED_V) $(G134_SRC)/design.json g134-workload
	mkdir -p $(G134_CHECKS_DIR)/bad_inputs
	python3 tests/cases/clock_gates_open.py --netlist $(G134_ROUTED_V) --output $(G134_CHECKS_DIR)/bad_inputs/gates_open.v
	$(G134_IDLE_POWER) --netlist $(G134_CHECKS_DIR)/bad_inputs/gates_open.v --window-ns 183322 \
		--work $(G134_CHECKS_DIR)/bad_inputs/idle_power > $(G134_CHECKS_DIR)/bad_inputs/idle_power.log; \
	code=$$?; cat $(G134_CHECKS_DIR)/bad_inputs/idle_power.log; \
	test $$code -eq 1 || { echo "idle power gave $$code with every clock gate open"; exit 1; }; \
	grep -q '^slow_1p08V_125C: .*: FAIL$$' $(G134_CHECKS_DIR)/bad_inputs/idle_power.log \
		|| { echo "idle power did not fail on the slow corner's ratio"; exit 1; }

# The kit's antenna deck made stricter: a diode counts for a layer only where that layer already
# joins it to the gate, so that a diode which only a higher metal reaches protects nothing below.
# The sed must change the deck in both places, or the kit's deck has moved on. Over half an hour
# on the die. The deck takes a relative path from the folder of its GDS, so every path is whole.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
G134_ANTENNA  := $(G134_CHECKS_DIR)/antenna_strict

# GDS, top cell, folder
define strict_antenna
mkdir -p $(3)
rm -f $(3)/antenna_strict.lyrdb
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(3)/antenna_strict.drc
grep -qF "put('has_diode', 0)" $(3)/antenna_strict.drc \
	&& grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(3)/antenna_strict.drc \
	|| { echo "the kit's antenna deck has changed, and the strict copy is not made"; exit 1; }
klayout -b -r $(3)/antenna_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	-rd report=$(abspath $(3))/antenna_strict.lyrdb -rd threads=$(THREADS) > $(3)/antenna_strict.log 2>&1 \
	|| { tail -20 $(3)/antenna_strict.log; exit 1; }
endef

ANTENNA_MARKERS = python3 scripts/antenna_markers.py

.PHONY: g134-antenna-strict g134-antenna-strict-bad-input

$(G134_ANTENNA)/antenna_strict.lyrdb: $(G134_ROUTED_GDS)
	$(call strict_antenna,$<,wewak_chip,$(@D))

g134-antenna-strict: $(G134_ANTENNA)/antenna_strict.lyrdb
	$(ANTENNA_MARKERS) $< --output $(G134_ANTENNA)/markers.tsv > $(G134_ANTENNA)/markers.txt; \
	code=$$?; cat $(G134_ANTENNA)/markers.txt; exit $$code

# a gate with a long Metal1 wire and no diode must fail, on Ant.b_Metal1
g134-antenna-strict-bad-input:
	mkdir -p $(G134_ANTENNA)/bad
	python3 tests/cases/antenna_long_wire.py --output $(G134_ANTENNA)/bad/long_wire.gds
	$(call strict_antenna,$(G134_ANTENNA)/bad/long_wire.gds,long_wire,$(G134_ANTENNA)/bad)
	$(ANTENNA_MARKERS) $(G134_ANTENNA)/bad/antenna_strict.lyrdb > $(G134_ANTENNA)/bad/markers.txt; \
	code=$$?; cat $(G134_ANTENNA)/bad/markers.txt; \
	test $$code -eq 1 || { echo "the strict antenna deck gave $$code on a long wire"; exit 1; }; \
	grep -q '^Ant.b_Metal1 ' $(G134_ANTENNA)/bad/markers.txt || { echo "the long wire shows no Ant.b_Metal1"; exit 1; }
