# LAIWU-IVE

PYTHON ?= /usr/bin/python3
THREADS ?= 4
REV ?= base
CONFIG = signoff/ive_$(REV).toml
# extra arguments to the sign-off command, such as --record to keep the run's record in runs/
SIGNOFF_ARGS ?=

.PHONY: all tables cases model-check bench bench-final mutants ci early signoff global-route-base global-route-final signoff-base signoff-final signoff-revision check-pins-routed own-checks self-tests check-selftest check-pins check-abstract handoff-figures report-scan-enable estimates clean pictures report-paths report-sram-clocks compare-revisions compare-netlists check-liberty

all: place

include flow/flow.mk

# reference model and its generated inputs
tables:
	$(PYTHON) model/ive_tables.py tests/cases/tables

cases: tables
	$(PYTHON) model/ive_cases.py --out tests/cases

model-check:
	$(PYTHON) scripts/check_generated.py
	cd model && $(PYTHON) ive_accuracy.py --quotes 2000 --spread 1 --bound 1e-3
	cd model && $(PYTHON) ive_accuracy.py --quotes 20000 --spread 1 --years 0.05 0.08 --volatility 0.08 0.1 --moneyness 0.85 1 --bound 1.6e-3

# register-transfer checks through sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench/$(REV)

# the final revision's bench, with the supersede test and the comparison against the base's results
bench-final:
	$(MAKE) bench REV=final

mutants:
	signoff run $(CONFIG) --only coverage,mutants -j $(THREADS) --out build/signoff-mutants/$(REV)

early: place
	signoff run $(CONFIG) --early build/$(REV)/3_place.odb -j $(THREADS) --out build/signoff-early/$(REV)

# every bench test on both revisions, each result compared with the base's by sequence number, and the
# comparison failing on broken logs
compare-revisions:
	$(PYTHON) scripts/compare_revisions.py --threads $(THREADS) --work build/compare/rtl
	$(PYTHON) scripts/compare_revisions.py --self-test --threads $(THREADS) --work build/compare/rtl

# the same on both routed netlists
compare-netlists:
	$(MAKE) final REV=base
	$(MAKE) final REV=final
	$(PYTHON) scripts/compare_revisions.py --base build/base/6_final.v --final build/final/6_final.v --threads $(THREADS) --work build/compare/netlists

# what every landing runs: model, bench, mutants, the comparison of the two revisions, the flow of both
# through placement with the early sign-off and the pin comparison, and the floorplan check's failure on
# broken databases
ci: model-check bench bench-final mutants compare-revisions place early check-floorplan check-selftest
	$(MAKE) early REV=final
	$(MAKE) check-pins
	@echo "ci: every step passed"

# the whole sign-off of both revisions from a clean checkout, then the comparisons between their layouts and
# netlists. The router holds up to 45 GB of the machine's 47 GB and the final revision's ECO stage as much, so
# only the stages ahead of them run side by side: both revisions to global route, then each revision's route
# and ECO stage in turn, then the finishing, hand-off and checks of both side by side. Every step over a few
# GB (the sign-off run, the Liberty check, the floorplan check's self-test) takes HEAVY_LOCK, by default the
# router's lock. Once both ECO stages have passed, no route is left to run, so each revision takes a lock of
# its own and the two sign-off runs (11.5 GiB each at -j 7 in run base-r11) may run together; after a failed
# route or ECO stage the last part keeps the router's lock, since it would run that stage again.
HEAVY_LOCK ?= build/router.lock
signoff:
	status=0; \
	$(MAKE) -j2 global-route-base global-route-final || status=1; \
	$(MAKE) eco REV=base || status=1; \
	$(MAKE) eco REV=final || status=1; \
	if [ $$status = 0 ]; then split=SPLIT_HEAVY_LOCK=1; else split=; fi; \
	$(MAKE) -j2 signoff-base signoff-final $$split || status=1; \
	$(MAKE) check-pins-routed || status=1; \
	$(MAKE) compare-netlists || status=1; \
	exit $$status

global-route-base global-route-final:
	$(MAKE) -j1 global-route REV=$(@:global-route-%=%)

signoff-base signoff-final:
	$(MAKE) -j1 signoff-revision REV=$(@:signoff-%=%) $(if $(SPLIT_HEAVY_LOCK),HEAVY_LOCK=build/heavy-$(@:signoff-%=%).lock)

# one revision's flow to GDS with its ECO stage, the command, the hand-off views, the own scripts, and the
# SRAM clock and scan-enable reports in build/REV. The command waits for HEAVY_LOCK and its peak memory is
# printed.
signoff-revision: final
	status=0; \
	/usr/bin/time -f "signoff: $(REV) took %e s, peak %M kB" flock $(HEAVY_LOCK) signoff run $(CONFIG) -j $(THREADS) --out build/signoff/$(REV) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff HANDOFF_SIGNOFF_REPORT=required || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) self-tests || status=1; \
	$(OPENROAD) scripts/report_sram_clocks.tcl > build/$(REV)/sram_clocks.rpt 2>&1 || status=1; \
	$(OPENROAD) scripts/report_scan_enable.tcl > build/$(REV)/scan_enable.rpt 2>&1 || status=1; \
	grep -h -E "^(sram_clocks|scan_enable):" build/$(REV)/sram_clocks.rpt build/$(REV)/scan_enable.rpt; \
	exit $$status

# the project's own sign-off scripts on the built revision
own-checks: final
	$(PYTHON) scripts/scan_shift.py build/$(REV)/6_final.v build/$(REV)/scan_chains.txt --work build/scan_check/$(REV)
	$(PYTHON) scripts/xcheck.py --netlist build/$(REV)/6_final.v --work $(BUILD)/xcheck
	$(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=build/$(REV)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-liberty
	$(MAKE) check-abstract

# the abstract's openings for the monitor and its supply ports
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py $(HANDOFF)/laiwu_ive.lef --die "$(DIE)" --keepout "$(KEEPOUT)" --corridor "$(CORRIDOR)" --corridor-layers "$(CORRIDOR_LAYERS)"
check-abstract: handoff
	$(ABSTRACT_CHECK)

# each Liberty view's port arcs and checks against timing of the routed netlist at its corner, several
# OpenROAD sessions of about 3 GB at once
LIBERTY_JOBS ?= 3
check-liberty: handoff
	flock $(HEAVY_LOCK) $(PYTHON) scripts/check_liberty.py --rev $(REV) --threads $(THREADS) --jobs $(LIBERTY_JOBS)

# identical pins between the revisions, on their routed databases and abstracts
check-pins-routed:
	$(MAKE) handoff REV=base
	$(MAKE) handoff REV=final
	$(PYTHON) scripts/check_pins.py build/base/6_final.def build/final/6_final.def
	$(PYTHON) scripts/check_pins.py --self-test build/base/6_final.def build/final/6_final.def
	$(PYTHON) scripts/check_pins.py build/base/handoff/laiwu_ive.lef build/final/handoff/laiwu_ive.lef
	$(PYTHON) scripts/check_pins.py --self-test build/base/handoff/laiwu_ive.lef build/final/handoff/laiwu_ive.lef

# identical pins between the revisions, on their placed databases, and the check failing on a moved pin
check-pins:
	$(MAKE) place REV=base
	$(MAKE) place REV=final
	$(PYTHON) scripts/check_pins.py build/base/3_place.def build/final/3_place.def
	$(PYTHON) scripts/check_pins.py --self-test build/base/3_place.def build/final/3_place.def

# each own script seen to fail on broken inputs
self-tests: final handoff check-selftest
	$(PYTHON) scripts/scan_shift.py --self-test build/$(REV)/6_final.v build/$(REV)/scan_chains.txt --work build/scan_check/$(REV)
	$(PYTHON) scripts/xcheck.py --self-test --work $(BUILD)/xcheck_self_test
	$(ABSTRACT_CHECK) --self-test --work $(BUILD)/abstract_check
	flock $(HEAVY_LOCK) $(PYTHON) scripts/check_liberty.py --self-test --rev $(REV) --threads $(THREADS) --jobs $(LIBERTY_JOBS)

# the floorplan check failing once on each of its broken databases
check-selftest: place
	CHECK_SOURCE=build/$(REV)/3_place.odb CHECK_WORK=$(BUILD)/check_selftest flock $(HEAVY_LOCK) sh scripts/check_selftest.sh

clean:
	rm -rf build/$(REV)

# pictures of the placed database for the run records (needs xvfb-run)
pictures: place
	klayout -b -r flow/layout.py -rd def_file=build/$(REV)/3_place.def -rd out_file=build/$(REV)/3_place_small.png -rd width=640
	MAP_DB=build/$(REV)/3_place.odb MAP_PNG=build/$(REV)/3_place_congestion.png xvfb-run -a openroad -gui -no_init scripts/congestion_map.tcl

# the decision stage, head choice and slot-file read paths of the placed database
report-paths: place
	$(OPENROAD) scripts/report_paths.tcl

# the integration notes' figures from the finished build of both revisions, for example
# make handoff-figures RUNS="base-r11 final-r7" after make signoff
handoff-figures:
	$(if $(RUNS),,$(error RUNS is not set, give the base and final run names))
	$(PYTHON) scripts/handoff_figures.py --runs $(RUNS)

# scan_en's arrivals at every scan flop and clock-gate enable against their clocks, on the finished database
report-scan-enable: final
	$(OPENROAD) scripts/report_scan_enable.tcl

# the decap cells' capacitance and leakage and the spare flops' clock power, from the kit's netlists, models
# and Liberty, written to doc/cell_estimates.rst
estimates:
	$(PYTHON) scripts/estimate_cells.py

# each SRAM's clock advance over the flops and its worst input hold, on the finishing stage's extraction
report-sram-clocks: final
	$(OPENROAD) scripts/report_sram_clocks.tcl
