# Routing of a metal-only ECO's nets with every other wire held, tried on the final layout of
# release 1.1: ten short nets lose their wires and are routed again, the result is checked net by
# net and read back by the router, and its GDS gets new fill on the changed layers alone. The
# layer comparison of GDS files is tried on releases 1.0 and 1.1 as well.
HOLD_DIR      ?= $(BUILD)/hold_route
HOLD_RELEASE  ?= $(BUILD)/eco1/layout
HOLD_FIRST    ?= $(BUILD)/layout
HOLD_TECH_LEF ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)/lef/sg13g2_tech.lef
HOLD_ROUTE    := python3 scripts/hold_route.py
HOLD_BASE     := $(HOLD_DIR)/base
HOLD_GDS_DIR  := $(HOLD_DIR)/gds

.PHONY: hold-route-trial hold-route-trial-bad hold-route-scratch-check hold-route-gds gds-layers-trial

hold-route-trial: $(HOLD_DIR)/compare.txt $(HOLD_DIR)/hold_route_check.log hold-route-trial-bad

# The releases' files are copied once, so that the trials never set off their stages.
$(HOLD_BASE)/final.def:
	mkdir -p $(@D)
	cp $(HOLD_RELEASE)/final.def $(HOLD_RELEASE)/final.views $(HOLD_RELEASE)/final.gds $(@D)

$(HOLD_DIR)/release_1.0/final.gds:
	mkdir -p $(@D)
	cp $(HOLD_FIRST)/final.gds $@

$(HOLD_DIR)/hold_route_patched.def $(HOLD_DIR)/nets.txt &: $(HOLD_BASE)/final.def tests/cases/hold_route_unroute.tcl
	HOLD_ROUTE_BASE=$< HOLD_ROUTE_NETS=$(HOLD_DIR)/nets.txt HOLD_ROUTE_PATCHED=$(HOLD_DIR)/hold_route_patched.def \
		$(PNR_CMD) tests/cases/hold_route_unroute.tcl > $(HOLD_DIR)/unroute.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/unroute.log; exit 1; }

$(HOLD_DIR)/hold_route_scratch.def: $(HOLD_DIR)/hold_route_patched.def $(HOLD_DIR)/nets.txt scripts/hold_route.py
	$(HOLD_ROUTE) scratch --def $< --nets $(HOLD_DIR)/nets.txt --tech-lef $(HOLD_TECH_LEF) --output $@

$(HOLD_DIR)/hold_route_routed.def: $(HOLD_DIR)/hold_route_scratch.def flow/hold_route.tcl $(LAYOUT_SCRIPTS) \
	$(PNR_HOLD_ROUTE_HOOKS)
	LAYOUT_DIR=$(HOLD_DIR) PNR_HOOKS=$(PNR_HOLD_ROUTE_HOOKS) $(PNR_CMD) flow/hold_route.tcl > $(HOLD_DIR)/hold_route.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/hold_route.log; exit 1; }

$(HOLD_DIR)/hold_route_spliced.def: $(HOLD_DIR)/hold_route_routed.def scripts/hold_route.py
	$(HOLD_ROUTE) splice --def $(HOLD_DIR)/hold_route_patched.def --routed $< --nets $(HOLD_DIR)/nets.txt \
		--tech-lef $(HOLD_TECH_LEF) --output $@

# every net off the list as in the release, and the layers that the listed nets use
$(HOLD_DIR)/compare.txt $(HOLD_DIR)/layers.txt &: $(HOLD_DIR)/hold_route_spliced.def
	$(HOLD_ROUTE) compare --before $(HOLD_BASE)/final.def --after $< --nets $(HOLD_DIR)/nets.txt \
		--tech-lef $(HOLD_TECH_LEF) --layers $(HOLD_DIR)/layers.txt > $(HOLD_DIR)/compare.txt \
		|| { cat $(HOLD_DIR)/compare.txt; exit 1; }
	cat $(HOLD_DIR)/compare.txt

$(HOLD_DIR)/hold_route_check.log: $(HOLD_DIR)/hold_route_spliced.def flow/hold_route_check.tcl $(PNR_HOLD_ROUTE_HOOKS)
	LAYOUT_DIR=$(HOLD_DIR) PNR_HOOKS=$(PNR_HOLD_ROUTE_HOOKS) $(PNR_CMD) flow/hold_route_check.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# a wire of a net off the list moved by one track: the comparison and the read-back must both fail
hold-route-trial-bad: $(HOLD_DIR)/hold_route_spliced.def
	mkdir -p $(HOLD_DIR)/bad
	python3 tests/cases/hold_route_bad_wire.py --def $< --nets $(HOLD_DIR)/nets.txt \
		--output $(HOLD_DIR)/bad/hold_route_spliced.def
	$(HOLD_ROUTE) compare --before $(HOLD_BASE)/final.def --after $(HOLD_DIR)/bad/hold_route_spliced.def \
		--nets $(HOLD_DIR)/nets.txt --tech-lef $(HOLD_TECH_LEF) > $(HOLD_DIR)/bad/compare.txt; \
		test $$? -eq 1 || { echo "the comparison let a moved wire pass"; exit 1; }
	LAYOUT_DIR=$(HOLD_DIR)/bad PNR_HOOKS=$(PNR_HOLD_ROUTE_HOOKS) $(PNR_CMD) flow/hold_route_check.tcl > $(HOLD_DIR)/bad/hold_route_check.log 2>&1; \
		test $$? -eq 1 || { echo "the read-back let a moved wire pass"; exit 1; }
	grep -h "DIFFERS\|FLOW-ERROR" $(HOLD_DIR)/bad/compare.txt $(HOLD_DIR)/bad/hold_route_check.log

# The held nets' special wiring in the scratch against their regular wiring in the patched DEF,
# both streamed as the release's GDS step reads them: no layer may differ.
hold-route-scratch-check: $(HOLD_DIR)/hold_route_scratch.def
	mkdir -p $(HOLD_DIR)/geometry
	for name in patched scratch; do \
		klayout -zz -r flow/gds.py -rd views=$(HOLD_BASE)/final.views -rd layout_def=$(HOLD_DIR)/hold_route_$$name.def \
			-rd output=$(HOLD_DIR)/geometry/$$name.gds > $(HOLD_DIR)/geometry/$$name.log 2>&1 \
			|| { tail -20 $(HOLD_DIR)/geometry/$$name.log; exit 1; }; \
	done
	python3 scripts/gds_layers.py $(HOLD_DIR)/geometry/patched.gds $(HOLD_DIR)/geometry/scratch.gds --threads $(THREADS) \
		--output $(HOLD_DIR)/geometry/layers.tsv

# The spliced layout through the release's GDS steps, and then the release's fill on every layer
# that the ECO leaves as it was. Only the changed layers and their fill may differ from the release.
$(HOLD_GDS_DIR)/final_all_fill.gds: $(HOLD_DIR)/hold_route_spliced.def flow/gds.py flow/gds_fill.py
	mkdir -p $(@D)
	cp $< $(@D)/final.def
	cp $(HOLD_BASE)/final.views $(@D)/final.views
	$(call gds_steps,$(@D))
	mv $(@D)/final.gds $@

$(HOLD_GDS_DIR)/final.gds: $(HOLD_GDS_DIR)/final_all_fill.gds $(HOLD_DIR)/layers.txt flow/gds_eco_fill.py
	klayout -zz -r flow/gds_eco_fill.py -rd views=$(@D)/final.views -rd base=$(HOLD_BASE)/final.gds -rd input=$< \
		-rd layers=$(HOLD_DIR)/layers.txt -rd output=$@ -rd threads=$(THREADS) > $(@D)/gds_eco_fill.log 2>&1 \
		|| { tail -20 $(@D)/gds_eco_fill.log; exit 1; }

# A list of changed layers that leaves out Metal3 and Metal4 must stop the fill exchange, and a
# comparison that allows one changed layer too few must fail.
hold-route-gds: $(HOLD_GDS_DIR)/final.gds
	python3 scripts/gds_layers.py $(HOLD_BASE)/final.gds $< --threads $(THREADS) --output $(HOLD_GDS_DIR)/layers.tsv \
		--allow $$(grep -v '^#' $(HOLD_DIR)/layers.txt)
	klayout -zz -r flow/gds_eco_fill.py -rd views=$(HOLD_GDS_DIR)/final.views -rd base=$(HOLD_BASE)/final.gds \
		-rd input=$(HOLD_GDS_DIR)/final_all_fill.gds -rd layers=tests/cases/hold_route_layers_short.txt \
		-rd output=$(HOLD_GDS_DIR)/bad.gds -rd threads=$(THREADS) > $(HOLD_GDS_DIR)/gds_eco_fill_bad.log 2>&1; \
		test $$? -eq 1 || { echo "the fill exchange kept the base's fill on a changed layer"; exit 1; }
	grep "drawn anew" $(HOLD_GDS_DIR)/gds_eco_fill_bad.log
	python3 scripts/gds_layers.py $(HOLD_BASE)/final.gds $< --threads $(THREADS) \
		--allow $$(grep -v '^#' $(HOLD_DIR)/layers.txt | sed '$$d') > $(HOLD_GDS_DIR)/layers_bad.txt; \
		test $$? -eq 1 || { echo "the layer comparison let a changed layer pass that was not allowed"; exit 1; }
	grep "not allowed" $(HOLD_GDS_DIR)/layers_bad.txt

# The layer comparison on releases 1.0 and 1.1, where ECO 1 added cells and so changed base layers
# too, and on release 1.1 against a copy written again, whose dates and order of records differ.
gds-layers-trial: $(HOLD_DIR)/release_1.0/final.gds $(HOLD_BASE)/final.def
	python3 scripts/gds_layers.py $< $(HOLD_BASE)/final.gds --threads $(THREADS) \
		--output $(HOLD_DIR)/layers_1.0_1.1.tsv > $(HOLD_DIR)/layers_1.0_1.1.txt; \
		test $$? -eq 1 || { echo "no layer differs between releases 1.0 and 1.1"; exit 1; }
	cat $(HOLD_DIR)/layers_1.0_1.1.txt
	grep -q "Activ.drawing" $(HOLD_DIR)/layers_1.0_1.1.txt
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.write(sys.argv[2])" \
		$(HOLD_BASE)/final.gds $(HOLD_DIR)/release_1.1_copy.gds
	! python3 scripts/gds_compare.py $(HOLD_BASE)/final.gds $(HOLD_DIR)/release_1.1_copy.gds
	python3 scripts/gds_layers.py $(HOLD_BASE)/final.gds $(HOLD_DIR)/release_1.1_copy.gds --threads $(THREADS) \
		--output $(HOLD_DIR)/layers_1.1_copy.tsv
