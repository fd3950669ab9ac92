# Masirah-ERE build and checks. `make ci` is what CI runs; `make signoff` rebuilds everything to GDS.
SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/masirah_ere.toml
# The release run's thread count, pinned, since runs repeat exactly only at a fixed count.
THREADS ?= 12
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with.
SIGNOFF_FLAGS ?=

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include eco/eco.mk
include eco/views.mk

.PHONY: ci check-function test-model signoff clean

# FUNCTION
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

test-model:
	python3 -m pytest -q tests

# CI
ci: test-model check-function eco-function flow-ci

# SIGN-OFF
# The base flow to GDS, then the signoff command on every check, the project's own checks on the
# final database and netlist, and their runs on damaged inputs, side by side, since none reads
# another's result. The counter ECO's synthesis runs beside the base flow, and the rest of the ECO,
# the run's longest chain, starts on the base's final database. Each job writes its own folder and log;
# every one runs even when another fails, and the target fails if any of them did.
# Beside the ECO's chain the base's jobs run at a lower priority (nice 10), which changes no result:
# its GDS and views at once, then its sign-off, which must end before the ECO's sign-off can begin, about
# 80 minutes later (it took 72 minutes in run "Release 1.2 run", beside all the rest). The ECO's first
# detailed routing spends half its time in two sweeps over the whole die (its first two iterations),
# which every thread works on; in run "Release 1.2 run" the first sweep took 27.9 minutes beside the
# base's sign-off, own checks and fault runs, against 13.6 alone in run "Counter ECO, one-round
# development run". So the base's own checks and fault runs, which compile and simulate on many cores,
# start once the router begins its third iteration (or the ECO has ended), at the lowest priority (nice
# 19), below the base's sign-off, for which the ECO's sign-off waits.
# The ECO's sign-off starts once its GDS, abstract and timing models are written, the only views that it
# reads, and once the base's sign-off has ended: with both sign-offs in their first minutes beside the
# own checks and fault runs, the out-of-memory killer ended the ECO's on this machine (47 GB; run
# record "Counter ECO, one-round development run"). Beside it, at nice 10, run the ECO's own checks and
# fault runs, and its final report, then its SDC views and their checks two sessions at a time (3.9 GB
# each; one at a time they took as long as the sign-off).
SIDE_NICE := nice -n 10
LAST_NICE := nice -n 19
ECO_SWEEPS_DONE := Start 2nd optimization iteration
ECO_CHECKS := CHECK_ODB=$(ECO_FLOW)/final.odb CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_SPEF=$(ECO_FLOW)/final.spef \
	CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/2_2_floorplan.odb CHECK_VIEWS=$(ECO_VIEWS) CHECK_DESIGN=$(ECO_SRC)/design.json CHECK_BIST_FLAGS=--counters
signoff:
	@status=0; mkdir -p build; \
	$(MAKE) --no-print-directory eco-synth $(ECO_FLOW)/generic_eco.json > build/eco-synth.log 2>&1 & eco_synth_pid=$$!; \
	$(MAKE) --no-print-directory final || { wait $$eco_synth_pid; exit 1; }; \
	wait $$eco_synth_pid || status=1; \
	$(MAKE) --no-print-directory -j3 eco-views-signoff > build/eco.log 2>&1 & eco_pid=$$!; \
	$(SIDE_NICE) $(MAKE) --no-print-directory -j3 gds views || status=1; \
	$(SIDE_NICE) signoff run $(CONFIG) --out build/signoff $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 & signoff_pid=$$!; \
	while kill -0 $$eco_pid 2>/dev/null && ! grep -qs "$(ECO_SWEEPS_DONE)" $(ECO_FLOW)/eco_2_route.log; do sleep 20; done; \
	$(LAST_NICE) $(MAKE) --no-print-directory own-checks CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_NETLIST=$(FLOW_BUILD)/final.v \
		CHECK_SPEF=$(FLOW_BUILD)/final.spef CHECK_REQUIRE_TREE=1 CHECK_BUILD=build/checks-final \
		> build/own-checks.log 2>&1 & checks_pid=$$!; \
	$(LAST_NICE) $(MAKE) --no-print-directory check-own-faults CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_NETLIST=$(FLOW_BUILD)/final.v \
		CHECK_BUILD=build/checks-faults > build/own-faults.log 2>&1 & faults_pid=$$!; \
	wait $$eco_pid || status=1; \
	date -u +"counter ECO, its GDS, abstract and timing models ended %FT%TZ" >> $(FLOW_BUILD)/stage_times.txt; \
	wait $$signoff_pid || status=1; \
	date -u +"base sign-off ended %FT%TZ" >> $(FLOW_BUILD)/stage_times.txt; \
	signoff run $(ECO_CONFIG) --out build/signoff-eco $(SIGNOFF_FLAGS) > build/signoff-eco.log 2>&1 & eco_signoff_pid=$$!; \
	{ $(SIDE_NICE) $(MAKE) --no-print-directory eco && $(SIDE_NICE) $(MAKE) --no-print-directory -j2 eco-views \
		&& $(SIDE_NICE) $(MAKE) --no-print-directory check-eco-sdc-fault; } > build/eco-views.log 2>&1 & eco_views_pid=$$!; \
	$(SIDE_NICE) $(MAKE) --no-print-directory own-checks $(ECO_CHECKS) CHECK_REQUIRE_TREE=1 CHECK_BUILD=build/checks-eco \
		> build/own-checks-eco.log 2>&1 & eco_checks_pid=$$!; \
	$(SIDE_NICE) $(MAKE) --no-print-directory check-own-faults $(ECO_CHECKS) CHECK_BUILD=build/checks-eco-faults \
		> build/own-faults-eco.log 2>&1 & eco_faults_pid=$$!; \
	for pid in $$checks_pid $$faults_pid $$eco_signoff_pid $$eco_views_pid $$eco_checks_pid $$eco_faults_pid; do \
		wait $$pid || status=1; \
	done; \
	for log in build/eco-synth.log build/signoff.log build/own-checks.log build/own-faults.log build/eco.log \
		build/signoff-eco.log build/eco-views.log build/own-checks-eco.log build/own-faults-eco.log; do echo "== $$log"; cat $$log; done; \
	date -u +"sign-off, own checks and fault runs ended %FT%TZ" >> $(FLOW_BUILD)/stage_times.txt; \
	exit $$status

clean:
	rm -rf build/*
