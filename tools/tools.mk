SYNTH_CMD := gatesyn
SIM_CMD   := poppy sim
EQUIV_CMD := eqcheck

# The project's own checks fill in {top}, {files} and, for a build, {dir} and
# {binary}. Four-state runs leave out the cells' timing. Activity comes from a
# two-state build, which writes SAIF. Names that start with an underscore are
# traced too, because most of the netlist's nets have them.
SIM_CHECK_CMD    := $(SIM_CMD) -nospecify --threads $(or $(THREADS),4) --top {top} -f {files}
SIM_ACTIVITY_CMD := poppy verilate --binary --timing --trace-saif --trace-underscore \
                    -Wno-fatal -Wno-lint -Wno-style -j $(or $(THREADS),4) \
                    --top {top} -f {files} -Mdir {dir} -o {binary}

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis, with LANES other than 6 in a folder of its own
SYNTH_DIR     := $(BUILD)/synth$(if $(filter-out 6,$(LANES)),/lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/wewak_chip.v
SYNTH_INPUTS  := tools/synth.tcl $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) views/pll/wewak_pll_slow.lib

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(LANES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# Synthesis of another copy of the sources, such as a patched one: the script runs inside folder $(1),
# where it reads rtl/, constraints/ and views/, and writes folder $(2) with $(3) lanes.
define synthesize
rm -f $(2)/wewak_chip.v
mkdir -p $(2)
cd $(1) && $(SYNTH_CMD) $(CURDIR)/tools/synth.tcl $(abspath $(2)) $(3) > $(abspath $(2))/synth.log 2>&1 \
	|| { tail -20 $(abspath $(2))/synth.log; exit 1; }
grep 'FLOW-040' $(2)/synth.log
endef

# Equivalence of a netlist with the RTL that the synthesis run in
# EQUIV_REFERENCE read. The checker refuses paths through links and inputs
# beside its job, so it runs in the real folder with its inputs one level down.
EQUIV_NETLIST   ?= $(SYNTH_NETLIST)
EQUIV_REFERENCE ?= $(SYNTH_DIR)
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_DIR       ?= $(EQUIV_REFERENCE)/equiv
EQUIV_LIBS      := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(EQUIV_REFERENCE)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   views/pll/wewak_pll_slow.lib

equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)/wewak_chip.v tools/equiv.yaml.in tools/equiv_pads.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	# the layout joins the analog pads' pins to the PLL supply nets, which the RTL leaves open
	sed -E 's/(sg13g2_IOPadAnalog [a-z_]+ \()\.pad\((VDDA|VSSA)\)\)/\1)/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/wewak_chip.v
	cp $(EQUIV_REFERENCE)/reference.v $(EQUIV_REFERENCE)/reference.v.boxes $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp -r $(EQUIV_REFERENCE)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_pads.py --constants '$(EQUIV_CONSTANTS)' $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/wewak_chip.v \
		--hints $(EQUIV_DIR)/in/stages/*.v
	sed -e 's/@CONSTANTS@/$(EQUIV_CONSTANTS)/' -e 's/@THREADS@/$(or $(THREADS),4)/' tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	grep 'Verdict' $(EQUIV_DIR)/equiv.log
