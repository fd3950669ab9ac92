SHELL := /bin/bash

# INPUTS
# The checks read the placed database until the flow writes a final one; make signoff sets
# CHECK_ODB and CHECK_NETLIST to the final database and netlist, and CHECK_REQUIRE_TREE to 1, so
# that ideal clocks fail the port skew check there.
CHECK_BUILD ?= build/checks
CHECK_ODB ?= build/flow/3_4_place.odb
CHECK_FLOORPLAN_ODB ?= $(dir $(CHECK_ODB))2_2_floorplan.odb
CHECK_FLOORPLAN_SCRIPT ?= flow/scripts/floorplan.tcl
CHECK_NETLIST ?= $(CHECK_BUILD)/netlist.v
CHECK_SPEF ?=
CHECK_REQUIRE_TREE ?= 0
CHECK_BIST_RESULT ?= $(CHECK_BUILD)/bist_simulation_result.log
CHECK_THREADS ?= 4
CHECK_SUMMARY ?= $(CHECK_BUILD)/summary.txt
CHECK_WORK ?= $(CHECK_BUILD)/work
CHECK_MODELS = $(CHECK_WORK)/cells.v
MACRO_MODEL := tb/macro/fakeram_256x128.sv
CHECK_TIMEOUT := timeout 1800
CHECK_VIEWS ?= $(VIEWS_BUILD)
CHECK_DESIGN ?= design.json
CHECK_BIST_FLAGS ?=

.PHONY: own-checks check-own-faults check-scan-shift check-four-state check-memory-margin check-slvt \
	check-utilization check-port-skew check-macro-observe check-bist-netlist check-views

own-checks:
	@status=0; for check in check-scan-shift check-four-state check-memory-margin check-slvt check-utilization \
		check-port-skew check-macro-observe check-bist-netlist check-views; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	echo "summary in $(CHECK_SUMMARY):"; cat $(CHECK_SUMMARY); exit $$status

# $(call run_check,KEY,COMMAND): runs a check with its log beside the summary, and records its verdict.
# A check that ends without a verdict line, or exits nonzero, is recorded as failed.
define run_check
	@mkdir -p $(CHECK_WORK) $(dir $(CHECK_SUMMARY))
	@set -o pipefail; status=0; \
		$(CHECK_TIMEOUT) $(2) 2>&1 | tee $(CHECK_WORK)/$(1).log || status=$$?; \
		python3 scripts/record_result.py $(CHECK_SUMMARY) $(1) $(CHECK_WORK)/$(1).log $$status
endef

# NETLIST AND CELL MODELS
$(CHECK_BUILD)/netlist.v: $(CHECK_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
		scripts/write_netlist.tcl > $(CHECK_BUILD)/netlist.log 2>&1 || { tail -20 $(CHECK_BUILD)/netlist.log; exit 1; }

$(CHECK_MODELS): $(CHECK_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(CHECK_NETLIST) $@ --macro-model $(MACRO_MODEL)

# CHECKS ON THE NETLIST
check-scan-shift: $(CHECK_NETLIST) $(CHECK_MODELS)
	$(call run_check,scan_shift,python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --cells $(CHECK_MODELS) \
		--macro-model $(MACRO_MODEL) --bench scripts/scan_shift_tb.sv --build $(CHECK_WORK)/scan_shift --threads $(CHECK_THREADS))

check-four-state: $(CHECK_NETLIST) $(CHECK_MODELS)
	$(call run_check,four_state,python3 scripts/check_four_state.py --netlist $(CHECK_NETLIST) --cells $(CHECK_MODELS) \
		--macro-model $(MACRO_MODEL) --bench scripts/four_state_tb.sv --build $(CHECK_WORK)/four_state)

check-macro-observe: $(CHECK_NETLIST) $(CHECK_MODELS)
	$(call run_check,macro_observe,python3 scripts/check_macro_observe.py --netlist $(CHECK_NETLIST) \
		--cells $(CHECK_MODELS) --macro-model $(MACRO_MODEL))

# The log of the bench's BIST runs is kept as the BIST simulation result, CHECK_BIST_RESULT.
check-bist-netlist: $(CHECK_NETLIST) $(CHECK_MODELS)
	$(call run_check,bist_netlist,python3 scripts/check_bist_netlist.py --netlist $(CHECK_NETLIST) --cells $(CHECK_MODELS) \
		--macro-model $(MACRO_MODEL) --design $(CHECK_DESIGN) --build $(CHECK_WORK)/bist_netlist --result $(CHECK_BIST_RESULT) \
		--threads $(CHECK_THREADS) $(CHECK_BIST_FLAGS))

# RUN RECORDS
# The records of the BIST simulation and the scan shift are written from this build's logs, so run
# check-bist-netlist and check-scan-shift first. RECORD_NETLIST names the pass and commit of CHECK_NETLIST.
RECORD_NETLIST ?= the second full pass (commit d1e791f)

.PHONY: netlist-records
netlist-records:
	python3 scripts/write_netlist_records.py --netlist-name "$(RECORD_NETLIST)" --build $(CHECK_BUILD) \
		--bist-json $(CHECK_WORK)/bist_netlist/results.json --bist-result $(CHECK_BIST_RESULT) \
		--scan-log $(CHECK_WORK)/scan_shift.log --bist-record runs/r08_bist_netlist.rst --scan-record runs/r09_scan_shift.rst

# CHECKS ON THE DATABASE
CHECK_SESSION = env THREADS=$(CHECK_THREADS) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF)

check-memory-margin: $(CHECK_ODB)
	$(call run_check,memory_margin,$(CHECK_SESSION) CHECK_CORNER=slow CHECK_SDC=constraints/func.sdc \
		openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_memory_margin.tcl)

check-port-skew: $(CHECK_ODB)
	$(call run_check,port_skew,python3 scripts/check_port_skew.py --odb $(CHECK_ODB) --spef "$(CHECK_SPEF)" \
		--build $(CHECK_WORK)/port_skew --threads $(CHECK_THREADS) --require-tree $(CHECK_REQUIRE_TREE) \
		func=constraints/func.sdc bist=constraints/bist.sdc shift=constraints/shift.sdc)

check-slvt: $(CHECK_ODB)
	$(call run_check,slvt,openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -python scripts/check_slvt.py $(CHECK_ODB))

check-utilization: $(CHECK_ODB) $(CHECK_FLOORPLAN_ODB) $(CHECK_FLOORPLAN_SCRIPT)
	$(call run_check,utilization,openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
		-python scripts/check_utilization.py $(CHECK_ODB) $(CHECK_FLOORPLAN_ODB) $(CHECK_FLOORPLAN_SCRIPT))

# CHECKS ON THE VIEWS
# The hand-off views are read as make views left them, and a missing one fails the check.
check-views:
	$(call run_check,views,python3 scripts/check_views.py --views $(CHECK_VIEWS) --pins $(PIN_ORDER) \
		--rtl rtl/masirah_ere.sv --floorplan-check scripts/check_floorplan.py)

# CHECKS ON DAMAGED INPUTS
# Each check runs on a copy of its input that tests/faults damages, and must fail there. Their
# verdicts go to a summary of their own.
FAULTS := $(CHECK_BUILD)/faults
FAULT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_WORK=$(FAULTS)/$(1) \
	CHECK_SUMMARY=$(FAULTS)/summary.txt CHECK_BIST_RESULT=$(FAULTS)/bist_simulation_result.log CHECK_FAULT_RUN=1

# A run on a damaged input must not find a rule that remakes that input from itself.
ifndef CHECK_FAULT_RUN

$(FAULTS)/%.v: $(CHECK_NETLIST) tests/faults/%.py tests/faults/edit_netlist.py
	@mkdir -p $(@D)
	python3 tests/faults/$*.py $(CHECK_NETLIST) $@

$(FAULTS)/%.odb: $(CHECK_ODB) tests/faults/%.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$(CHECK_ODB) DAMAGED_ODB=$@ openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
		tests/faults/$*.tcl > $(FAULTS)/$*_damage.log 2>&1 || { tail -20 $(FAULTS)/$*_damage.log; exit 1; }
	@tail -1 $(FAULTS)/$*_damage.log

# The damaged views are made afresh on every run. A rule on the built views would restart the flow
# whenever make views is older than the final database.
$(FAULTS)/%_views/damaged.txt: tests/faults/views.py FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 tests/faults/views.py $* $(CHECK_VIEWS) $(@D) > $@
	@cat $@

$(FAULTS)/floorplan.tcl: $(CHECK_FLOORPLAN_SCRIPT) tests/faults/utilization.py
	@mkdir -p $(@D)
	python3 tests/faults/utilization.py $(CHECK_FLOORPLAN_SCRIPT) $@
endif

# $(call expect_failure,CHECK,KEY,VARIABLES)
define expect_failure
	@if $(call FAULT_RUN,$(2)) $(3) $(1); then \
		echo "$(1) accepted its damaged input"; exit 1; \
	else \
		echo "$(1) rejected its damaged input"; \
	fi
endef

check-own-faults: $(FAULTS)/scan_shift.v $(FAULTS)/four_state.v $(FAULTS)/macro_observe.v $(FAULTS)/observe_fanout.v $(FAULTS)/bist_netlist.v \
		$(if $(CHECK_BIST_FLAGS),$(FAULTS)/counter_read.v) \
		$(FAULTS)/memory_margin.odb $(FAULTS)/slvt.odb $(FAULTS)/port_skew.odb $(FAULTS)/floorplan.tcl \
		$(FAULTS)/lef_views/damaged.txt $(FAULTS)/liberty_views/damaged.txt
	@rm -f $(FAULTS)/summary.txt
	$(call expect_failure,check-scan-shift,scan_shift,CHECK_NETLIST=$(FAULTS)/scan_shift.v)
	$(call expect_failure,check-four-state,four_state,CHECK_NETLIST=$(FAULTS)/four_state.v)
	$(call expect_failure,check-macro-observe,macro_observe,CHECK_NETLIST=$(FAULTS)/macro_observe.v)
	$(call expect_failure,check-macro-observe,observe_fanout,CHECK_NETLIST=$(FAULTS)/observe_fanout.v)
	$(call expect_failure,check-bist-netlist,bist_netlist,CHECK_NETLIST=$(FAULTS)/bist_netlist.v)
	$(if $(CHECK_BIST_FLAGS),$(call expect_failure,check-bist-netlist,counter_read,CHECK_NETLIST=$(FAULTS)/counter_read.v))
	$(if $(CHECK_BIST_FLAGS),@grep "READ_COUNT0 at 0x024 read 00000001" $(FAULTS)/counter_read/bist_netlist.log || { echo "check-bist-netlist failed for another cause"; exit 1; })
	$(call expect_failure,check-memory-margin,memory_margin,CHECK_ODB=$(FAULTS)/memory_margin.odb)
	$(call expect_failure,check-slvt,slvt,CHECK_ODB=$(FAULTS)/slvt.odb)
	$(call expect_failure,check-port-skew,port_skew,CHECK_ODB=$(FAULTS)/port_skew.odb)
	$(call expect_failure,check-utilization,utilization,CHECK_FLOORPLAN_SCRIPT=$(FAULTS)/floorplan.tcl)
	$(call expect_failure,check-views,views_lef,CHECK_VIEWS=$(FAULTS)/lef_views)
	@grep "rd1_valid is missing" $(FAULTS)/views_lef/views.log || { echo "check-views failed for another cause"; exit 1; }
	$(call expect_failure,check-views,views_liberty,CHECK_VIEWS=$(FAULTS)/liberty_views)
	@grep "bist_start is output" $(FAULTS)/views_liberty/views.log || { echo "check-views failed for another cause"; exit 1; }
	@echo "every check rejected its damaged input:"; cat $(FAULTS)/summary.txt
