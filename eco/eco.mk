# COUNTER ECO
# Release 1.2 is a functional ECO on release 1.1's final database. The frozen RTL, testbench and model
# stay as they are; the patches in eco/counters/ are applied to a copy, which is synthesised with the
# base's settings, and the ECO stages edit a copy of the base's final database.
ECO_PATCHES := $(addprefix eco/counters/,rtl.patch tb.patch model.patch)
ECO_SRC := build/eco/src
ECO_FLOW ?= build/eco/flow
ECO_CONFIG := signoff/masirah_ere_eco.toml
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs \
	NUM_CORES=$(THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'
ECO_ORFS_RESULTS := $(ECO_FLOW)/orfs/results/asap7/masirah_ere/base

.PHONY: eco-src eco-synth eco eco-function eco-frozen-table

# PATCHED COPY
# The copy holds the design's and the bench's sources and the model with its tests; its design.json
# is rewritten so that sign-off, which runs from the project root, reads the copy.
ECO_COPY_INPUTS := $(shell find rtl tb model tests -type f -not -name '*.pyc' 2>/dev/null) design.json
$(ECO_SRC)/design.json: $(ECO_COPY_INPUTS) $(wildcard $(ECO_PATCHES)) eco/copy_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -delete
	python3 eco/copy_design.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# SYNTHESIS
# The base's settings, on the patched sources.
ECO_VERILOG = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
# The copy's sources follow from the base's and the RTL patch, which the stamp hashes.
$(ECO_FLOW)/1_synth.sum: $(ECO_SRC)/design.json eco/counters/rtl.patch $(VERILOG_SOURCES) design.json flow/config.mk \
		constraints/func.sdc FORCE
	$(call content_stamp,$(FLOW_DONT_USE))

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.sum
	$(ECO_ORFS) clean_synth
	@start=$$(date +%s); \
	$(ECO_ORFS) 'VERILOG_FILES=$(addprefix $(CURDIR)/,$(ECO_VERILOG))' synth > $(ECO_FLOW)/1_synth.log 2>&1 || { tail -20 $(ECO_FLOW)/1_synth.log; exit 1; }; \
	echo "eco 1_synth $$(( $$(date +%s) - start )) s at $(THREADS) threads, ended $$(date -u +%FT%TZ)" >> $(ECO_FLOW)/stage_times.txt
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(ECO_FLOW)/reports
	python3 $(FLOW_SCRIPTS)/synth_summary.py $(ECO_FLOW)/orfs/reports/asap7/masirah_ere/base/synth_stat.txt > $(ECO_FLOW)/reports/synth_cells.txt
	cat $(ECO_FLOW)/reports/synth_cells.txt

eco-synth: $(ECO_FLOW)/1_synth.v

# GENERIC NETLISTS
# Gate netlists of both designs before technology mapping, from synthesis's own reading of the
# sources, on which the patch decides which registers changed.
GENERIC_SYNTH = yosys -q -p "read_rtlil $(1); hierarchy -check -top masirah_ere; synth -top masirah_ere -flatten -noabc; write_json $(2)" > $(2:.json=.log) 2>&1 || { tail -20 $(2:.json=.log); exit 1; }
$(ECO_FLOW)/generic_base.json: $(FLOW_BUILD)/1_synth.odb
	$(call GENERIC_SYNTH,$(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil,$@)

$(ECO_FLOW)/generic_eco.json: $(ECO_FLOW)/1_synth.v
	$(call GENERIC_SYNTH,$(ECO_ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil,$@)

# PATCH
# The changed registers' cones are copied into release 1.1's final database and the dead gates swept;
# the new flops join clock leaves and scan chains. The extraction of the release's final database
# loses the nets that the patch touched.
$(ECO_FLOW)/eco_1_patch.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/1_synth.odb $(ECO_FLOW)/1_synth.v \
		$(ECO_FLOW)/generic_base.json $(ECO_FLOW)/generic_eco.json eco/patch_netlist.py scripts/netlist.py
	@start=$$(date +%s); \
	openroad -no_init -no_splash -exit -python eco/patch_netlist.py --base-synth $(FLOW_BUILD)/1_synth.v \
		--eco-synth $(ECO_FLOW)/1_synth.v --base-generic $(ECO_FLOW)/generic_base.json \
		--eco-generic $(ECO_FLOW)/generic_eco.json --database $< --output $@ --report $(ECO_FLOW)/patch.json \
		> $(ECO_FLOW)/eco_1_patch.log 2>&1 || { tail -20 $(ECO_FLOW)/eco_1_patch.log; exit 1; }; \
	echo "eco_1_patch $$(( $$(date +%s) - start )) s, ended $$(date -u +%FT%TZ)" >> $(ECO_FLOW)/stage_times.txt
	grep "^eco patch" $(ECO_FLOW)/eco_1_patch.log | cut -c1-200

$(ECO_FLOW)/patch.json: $(ECO_FLOW)/eco_1_patch.odb

$(ECO_FLOW)/eco_1_patch.spef: $(FLOW_BUILD)/final.odb $(ECO_FLOW)/patch.json eco/filter_spef.py
	python3 eco/filter_spef.py $(FLOW_BUILD)/final.spef $(ECO_FLOW)/patch.json $@

# PLACE, REPAIR AND ROUTE
ECO_STAGE_ENV := $(STAGE_ENV) $(ROUTED_ENV)
$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/eco_1_patch.odb $(ECO_FLOW)/eco_1_patch.spef eco/eco_route.tcl \
		eco/filter_spef.py eco/merge_spef.py $(LATE_INPUTS)
	@start=$$(date +%s); \
	$(ECO_STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_REPORT=$(ECO_FLOW)/patch.json ECO_SPEF=$(ECO_FLOW)/eco_1_patch.spef \
		openroad -no_init -no_splash -exit -threads $(THREADS) eco/eco_route.tcl \
		> $(ECO_FLOW)/eco_2_route.log 2>&1 || { tail -20 $(ECO_FLOW)/eco_2_route.log; exit 1; }; \
	echo "eco_2_route $$(( $$(date +%s) - start )) s at $(THREADS) threads, ended $$(date -u +%FT%TZ)" >> $(ECO_FLOW)/stage_times.txt

# FILL, FINAL DATABASE AND GDS
# The base's own fill script, and its final script in two sessions: the database, DEF, netlist and
# extraction first, then the timing report beside the GDS and the views, which read only the first's
# files (the final stage took 321 s in one session in run "Counter ECO, one-round development run", and
# its first session 45 s, with files byte for byte those of the one session).
$(ECO_FLOW)/eco_3_fill.odb: $(ECO_FLOW)/eco_2_route.odb $(FLOW_SCRIPTS)/fill.tcl
	$(STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ openroad -no_init -no_splash -exit -threads $(THREADS) \
		$(FLOW_SCRIPTS)/fill.tcl > $(ECO_FLOW)/eco_3_fill.log 2>&1 || { tail -20 $(ECO_FLOW)/eco_3_fill.log; exit 1; }

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco_3_fill.odb eco/final.tcl
	@start=$$(date +%s); \
	$(ECO_STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ openroad -no_init -no_splash -exit -threads $(THREADS) \
		eco/final.tcl > $(ECO_FLOW)/final.log 2>&1 || { tail -20 $(ECO_FLOW)/final.log; exit 1; }; \
	echo "eco final $$(( $$(date +%s) - start )) s at $(THREADS) threads, ended $$(date -u +%FT%TZ)" >> $(ECO_FLOW)/stage_times.txt

$(ECO_FLOW)/reports/final.rpt: $(ECO_FLOW)/final.odb eco/final_report.tcl $(LATE_INPUTS)
	@start=$$(date +%s); \
	$(ECO_STAGE_ENV) STAGE_OUTPUT=$< openroad -no_init -no_splash -exit -threads $(THREADS) \
		eco/final_report.tcl > $(ECO_FLOW)/final_report.log 2>&1 || { tail -20 $(ECO_FLOW)/final_report.log; exit 1; }; \
	echo "eco final report $$(( $$(date +%s) - start )) s at $(THREADS) threads, ended $$(date -u +%FT%TZ)" >> $(ECO_FLOW)/stage_times.txt
	head -12 $@

$(ECO_FLOW)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_LEFS) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=masirah_ere -rd in_def=$(ECO_FLOW)/final.def \
		-rd in_files="$(PLATFORM_GDS)" -rd seal_file= -rd out_file=$(ECO_FLOW)/final.part.gds \
		-rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; exit 1; }
	if grep -i "warn\|error" $(ECO_FLOW)/gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match"; then exit 1; fi
	mv $(ECO_FLOW)/final.part.gds $@

eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/final.rpt

# FUNCTION CHECKS OF THE PATCHED COPY
eco-function: $(ECO_SRC)/design.json
	python3 -m pytest -q $(ECO_SRC)/tests
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco-function

# FROZEN TABLE
# The sign-off configuration's [frozen] exceptions name every cell that the patch swept and every new
# flop, written from the patch report and committed.
eco-frozen-table: $(ECO_FLOW)/patch.json eco/frozen_table.py
	python3 eco/frozen_table.py $< signoff/masirah_ere_eco.frozen.toml

# LAYOUT PICTURE
# The new cells of ECO_PICTURE_ODB by kind over the macros, for the run record. The counts of removed,
# moved and resized release cells are printed with it.
ECO_PICTURE_ODB ?= $(ECO_FLOW)/final.odb
ECO_PICTURE ?= runs/images/r15_counter_eco.png
.PHONY: eco-picture
eco-picture: $(FLOW_BUILD)/final.odb $(ECO_PICTURE_ODB) eco/picture_data.py eco/picture.py
	@mkdir -p $(ECO_FLOW)/reports $(dir $(ECO_PICTURE))
	openroad -no_init -no_splash -exit -threads $(THREADS) -python eco/picture_data.py $(FLOW_BUILD)/final.odb \
		$(ECO_PICTURE_ODB) $(ECO_FLOW)/reports/eco_cells.csv
	klayout -zz -rd table=$(ECO_FLOW)/reports/eco_cells.csv -rd image=$(ECO_PICTURE) -rd width=1200 -r eco/picture.py

# TIMING MODELS AGAINST RELEASE 1.1
# The largest shifts of each corner's Liberty tables, and the tables that only one release has, for
# the integration notes.
.PHONY: eco-compare-views
eco-compare-views: eco/compare_views.py
	@for corner in $(VIEW_CORNERS); do echo "== $$corner"; \
		python3 eco/compare_views.py views/masirah_ere_func_$$corner.lib $(ECO_VIEWS_COMMITTED)/masirah_ere_func_$$corner.lib 8 || exit 1; \
	done
