# ECO HAND-OFF VIEWS
# The ECO's views come from its own final database with the base's view scripts. Only the constraints
# differ from the base's views: each mode's SDC is written out as read on the final database, so that
# it stands alone.
ECO_FLOW ?= build/eco/flow
ECO_VIEWS ?= build/eco/views
ECO_ODB := $(ECO_FLOW)/final.odb
ECO_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/masirah_ere_func_$(corner).lib)
ECO_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/masirah_ere_$(corner).spef)
ECO_SDC := $(foreach mode,$(MODES),$(ECO_VIEWS)/masirah_ere_$(mode).sdc)
ECO_SDC_CHECKS := $(foreach mode,$(MODES),$(ECO_VIEWS)/sdc_check/$(mode).log)
ECO_VIEW_ENV := THREADS=$(THREADS) FLOW_SCRIPTS=$(CURDIR)/$(FLOW_SCRIPTS) VIEW_ODB=$(ECO_ODB)

.PHONY: eco-views eco-views-signoff eco-views-commit check-eco-sdc check-eco-sdc-fault

eco-views: $(ECO_VIEWS)/masirah_ere.gds $(ECO_VIEWS)/masirah_ere.lef $(ECO_LIBERTY) $(ECO_SPEF) $(ECO_SDC) $(ECO_SDC_CHECKS)
	@ls -l $(ECO_VIEWS)
	@grep -h "^PASS" $(ECO_SDC_CHECKS)

# The views that the ECO's sign-off (its rebuilt item) and own checks (views) read: the layout, the
# abstract with the netlists, and the timing models with the parasitics that they are written from.
# make signoff writes the SDC views and their checks beside the ECO's sign-off, since neither reads them.
eco-views-signoff: $(ECO_VIEWS)/masirah_ere.gds $(ECO_VIEWS)/masirah_ere.lef $(ECO_LIBERTY) $(ECO_SPEF)

# Release 1.2's committed views are the ECO database's; views/ keeps release 1.1's, which the base's
# sign-off holds equal to its rebuilt ones.
ECO_VIEWS_COMMITTED := eco/counters/views
eco-views-commit: $(ECO_VIEWS)/masirah_ere.lef $(ECO_LIBERTY)
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $^ $(ECO_VIEWS_COMMITTED)/

# LAYOUT
$(ECO_VIEWS)/masirah_ere.gds: $(ECO_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(ECO_VIEWS)/masirah_ere.lef: $(ECO_ODB) $(FLOW_SCRIPTS)/view_abstract.tcl
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW_LEF=$@ VIEW_NETLIST=$(ECO_VIEWS)/masirah_ere.v VIEW_POWER_NETLIST=$(ECO_VIEWS)/masirah_ere_power.v \
		openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/view_abstract.tcl \
		> $(ECO_VIEWS)/abstract.log 2>&1 || { tail -20 $(ECO_VIEWS)/abstract.log; exit 1; }

$(ECO_VIEWS)/masirah_ere.v $(ECO_VIEWS)/masirah_ere_power.v: $(ECO_VIEWS)/masirah_ere.lef

# PARASITICS
$(ECO_VIEWS)/masirah_ere_%.spef: $(ECO_ODB) $(FLOW_SCRIPTS)/extract_spef.tcl
	@mkdir -p $(@D)
	THREADS=$(THREADS) EXTRACT_INPUT=$(ECO_ODB) EXTRACT_SPEF=$@ \
		openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/extract_spef.tcl \
		> $(ECO_VIEWS)/extract_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/extract_$*.log; exit 1; }

# TIMING MODELS
$(ECO_VIEWS)/masirah_ere_func_%.lib: $(ECO_VIEWS)/masirah_ere_%.spef $(ECO_ODB) $(FLOW_SCRIPTS)/view_timing.tcl \
		$(FLOW_SCRIPTS)/corner_libraries.tcl constraints/func.sdc constraints/masirah_ere.tcl
	$(ECO_VIEW_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_SDC=constraints/func.sdc \
		VIEW_SPEF=$< VIEW_LIBRARY=masirah_ere_func_$* VIEW_LIBERTY=$@ \
		openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/view_timing.tcl \
		> $(ECO_VIEWS)/timing_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/timing_$*.log; exit 1; }

# CONSTRAINTS
# Each mode's SDC is read on the database and the three corners' parasitics, as the final stage reads
# it, and written out with its reference registers and port budgets as numbers. The session also
# records the slack, endpoints and exceptions of those constraints, which the check below compares
# with the written file read back alone.
ECO_SDC_INPUTS := $(ECO_ODB) $(ECO_SPEF) $(FLOW_SCRIPTS)/view_sdc.tcl $(FLOW_SCRIPTS)/sdc_figures.tcl \
	$(FLOW_SCRIPTS)/corner_libraries.tcl constraints/masirah_ere.tcl
ECO_SDC_ENV = THREADS=$(THREADS) FLOW_SCRIPTS=$(CURDIR)/$(FLOW_SCRIPTS) VIEW_ODB=$(ECO_ODB) \
	STAGE_CORNERS="$(foreach corner,$(VIEW_CORNERS),$(VIEW_CORNER_$(corner)))" \
	VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(VIEW_CORNER_$(corner)) $(ECO_VIEWS)/masirah_ere_$(corner).spef)"

$(ECO_VIEWS)/masirah_ere_%.sdc: constraints/%.sdc $(ECO_SDC_INPUTS)
	@mkdir -p $(ECO_VIEWS)/sdc_check
	$(ECO_SDC_ENV) VIEW_MODE=$* VIEW_SDC=$< VIEW_SDC_OUT=$@ VIEW_FIGURES=$(ECO_VIEWS)/sdc_check/$*_constraints.txt \
		openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/view_sdc.tcl \
		> $(ECO_VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/sdc_$*.log; exit 1; }

# $(call check_sdc_view,MODE,SDC,WORK FOLDER,LOG)
define check_sdc_view
	(set -o pipefail; $(ECO_SDC_ENV) python3 scripts/check_sdc_view.py --mode $(1) --sdc $(2) \
		--constraints $(ECO_VIEWS)/sdc_check/$(1)_constraints.txt --work $(3) --threads $(THREADS) 2>&1 | tee $(4))
endef

$(ECO_VIEWS)/sdc_check/%.log: $(ECO_VIEWS)/masirah_ere_%.sdc scripts/check_sdc_view.py scripts/sdc_view_timing.tcl \
		$(FLOW_SCRIPTS)/sdc_figures.tcl
	$(call check_sdc_view,$*,$<,$(ECO_VIEWS)/sdc_check/$*,$@.part)
	mv $@.part $@

check-eco-sdc: $(ECO_SDC_CHECKS)
	@grep -h "^PASS" $^

# DAMAGED SDC VIEW
# A copy of the func view loses its first -max input delay, and the check must fail on that port.
ECO_SDC_FAULT := $(ECO_VIEWS)/sdc_fault
$(ECO_SDC_FAULT)/masirah_ere_func.sdc: $(ECO_VIEWS)/masirah_ere_func.sdc
	@mkdir -p $(@D)
	sed '0,/^set_input_delay .* -max /{//d}' $< > $@
	@diff $< $@ | grep "^< set_input_delay" || { echo "no input delay removed from $<"; exit 1; }

check-eco-sdc-fault: $(ECO_SDC_FAULT)/masirah_ere_func.sdc scripts/check_sdc_view.py scripts/sdc_view_timing.tcl
	@if $(call check_sdc_view,func,$<,$(ECO_SDC_FAULT)/func,$(ECO_SDC_FAULT)/func.log); then \
		echo "check_sdc_view.py accepted the damaged SDC"; exit 1; \
	fi
	@grep "^differs: inputs with a setup path" $(ECO_SDC_FAULT)/func.log \
		|| { echo "check_sdc_view.py failed for another cause"; exit 1; }
	@echo "check_sdc_view.py rejected the damaged SDC"
