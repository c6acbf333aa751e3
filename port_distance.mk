# The two ports of the flow SRAM on one address, measured by a module bound into every lane during the
# bench's pll run, which solves at three rows. Release 1.3's copy has six lanes, release 3.0's four.
PORT_DISTANCE_DIR  := $(BUILD)/port_distance
PORT_DISTANCE_BIND := tests/cases/flow_port_distance.sv
PORT_DISTANCE_ROWS := 3

# the extra bench of a sign-off configuration with its pll run alone and the bind module added
define PORT_DISTANCE_BENCH
import json, sys, tomllib
config, bind, cases = sys.argv[1:]
run = f"+test=pll +cases={cases}"
with open(config, "rb") as handle:
    benches = tomllib.load(handle).get("extra_bench", [])
for bench in benches:
    if run in bench["plusargs"]:
        print("[[extra_bench]]")
        print(f"top = {json.dumps(bench['top'])}")
        print(f"files = {json.dumps(bench['files'] + [bind])}")
        print(f"plusargs = {json.dumps([run])}")
        break
else:
    sys.exit(f"no run '{run}' in {config}")
endef
export PORT_DISTANCE_BENCH

# pll run in folder $(1) on the sources in $(2), with the extra bench of configuration $(3)
define port_distance_run
rm -rf $(1)
mkdir -p $(1)
python3 -c "$$PORT_DISTANCE_BENCH" $(3) $(PORT_DISTANCE_BIND) $(2)/tests/cases > $(1)/config.toml
$(BENCH_SIM) --config $(1)/config.toml --rtl $(2)/rtl --run 'extra/test=pll,cases=$(2)/tests/cases' \
	--work $(1) > $(1)/bench.log; \
	code=$$?; cat $(1)/bench.log; test $$code -eq 0
endef

# The figures of the run in folder $(1) against a write $(3) cycles after its read, at $(2) lanes and
# the rows above. It exits 1 on a figure that differs and 2 on a log without the figures.
define port_distance_check
cols=$$((48 / $(2))); distance=$$(($(3))); points=$$(($(PORT_DISTANCE_ROWS) * cols)); \
awk -v distance=$$distance -v margin=$$((points - distance)) -v rows=$(PORT_DISTANCE_ROWS) \
	'$$1 == "FIGURE" && $$2 ~ /^flow_port_/ { figure[$$2] = $$3 } \
	END { \
		split("distance_min distance_max margin_min rows", names, " "); \
		expected["distance_min"] = distance; expected["distance_max"] = distance; \
		expected["margin_min"] = margin; expected["rows"] = rows; \
		code = 0; \
		for (i = 1; i <= 4; i++) { \
			name = "flow_port_" names[i]; \
			if (!(name in figure)) { print "port distance: no FIGURE " name " in the log"; exit 2 } \
			verdict = figure[name] == expected[names[i]] ? "as expected" : "MISMATCH"; \
			if (verdict != "as expected") code = 1; \
			printf "port distance: %s %s, expected %s, %s\n", name, figure[name], expected[names[i]], verdict; \
		} \
		exit code; \
	}' $(1)/extra_test_pll_*/simulation.log
endef

.PHONY: port-distance lane4-port-distance lane4-port-distance-bad port-distance-hazard-bad

# a point's new value is written COLS + 10 cycles after its read, so N - COLS - 10 cycles before the
# next read of it (6 at six lanes and 14 at four, at three rows)
port-distance: $(ECO2_SRC)/design.json
	$(call port_distance_run,$(PORT_DISTANCE_DIR)/eco2,$(ECO2_SRC),$(ECO2_CONFIG))
	$(call port_distance_check,$(PORT_DISTANCE_DIR)/eco2,6,cols + 10)

lane4-port-distance: $(LANE4_SRC)/design.json
	$(call port_distance_run,$(PORT_DISTANCE_DIR)/lane4,$(LANE4_SRC),$(LANE4_CONFIG))
	$(call port_distance_check,$(PORT_DISTANCE_DIR)/lane4,4,cols + 10)

# the same figures against N - COLS - 12, which the four-lane run must fail with exit 1
lane4-port-distance-bad: lane4-port-distance
	$(call port_distance_check,$(PORT_DISTANCE_DIR)/lane4,4,cols + 12); \
		code=$$?; test $$code -eq 1 || { echo "port distance: the check gave $$code on N - COLS - 12"; exit 1; }
	@echo "port distance: N - COLS - 12 rejected"

# A copy of the six-lane RTL whose sequencer writes COLS + 16 cycles after the read, past the next
# read at N = 24. The bound module must then report the hazard, and the run fail with exit 1.
PORT_HAZARD_DIR := $(PORT_DISTANCE_DIR)/hazard

port-distance-hazard-bad: $(ECO2_SRC)/design.json
	rm -rf $(PORT_HAZARD_DIR)
	mkdir -p $(PORT_HAZARD_DIR)/src
	cp -r $(ECO2_SRC)/rtl $(PORT_HAZARD_DIR)/src/rtl
	sed -i -e 's/FLOW_WRITE_TAP = COLS + 10;/FLOW_WRITE_TAP = COLS + 16;/' -e 's/TAPS = COLS + 11;/TAPS = COLS + 17;/' \
		$(PORT_HAZARD_DIR)/src/rtl/wewak_sequencer.sv
	test $$(grep -c 'FLOW_WRITE_TAP = COLS + 16;\|TAPS = COLS + 17;' $(PORT_HAZARD_DIR)/src/rtl/wewak_sequencer.sv) -eq 2 \
		|| { echo "port distance: the sequencer's taps were not moved"; exit 1; }
	python3 -c "$$PORT_DISTANCE_BENCH" $(ECO2_CONFIG) $(PORT_DISTANCE_BIND) $(ECO2_SRC)/tests/cases > $(PORT_HAZARD_DIR)/config.toml
	$(BENCH_SIM) --config $(PORT_HAZARD_DIR)/config.toml --rtl $(PORT_HAZARD_DIR)/src/rtl \
		--run 'extra/test=pll,cases=$(ECO2_SRC)/tests/cases' --work $(PORT_HAZARD_DIR) > $(PORT_HAZARD_DIR)/bench.log; \
		code=$$?; cat $(PORT_HAZARD_DIR)/bench.log; \
		test $$code -eq 1 || { echo "port distance: the hazard run gave $$code"; exit 1; }
	grep -q 'u_flow_port_check: address [0-9]* read again' $(PORT_HAZARD_DIR)/extra_test_pll_*/simulation.log \
		|| { echo "port distance: no hazard in the log"; exit 1; }
	@echo "port distance: hazard reported"
