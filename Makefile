# LAIWU-IVE

PYTHON ?= /usr/bin/python3
THREADS ?= 4
REV ?= base
CONFIG = signoff/ive_$(REV).toml
# extra arguments to the sign-off command, such as --record to keep the run's record in runs/
SIGNOFF_ARGS ?=

.PHONY: all tables cases model-check bench bench-final mutants ci early signoff signoff-base signoff-final signoff-revision check-pins-routed own-checks self-tests check-selftest check-pins clean pictures report-paths report-sram-clocks compare-revisions compare-netlists check-liberty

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

# the whole sign-off of both revisions from a clean checkout, side by side, then the comparisons between
# their layouts and netlists
signoff:
	status=0; \
	$(MAKE) -j2 signoff-base signoff-final || status=1; \
	$(MAKE) check-pins-routed || status=1; \
	$(MAKE) compare-netlists || status=1; \
	exit $$status

signoff-base signoff-final:
	$(MAKE) -j1 signoff-revision REV=$(@:signoff-%=%)

# one revision's flow to GDS with its ECO stage, the command, the hand-off views, then the own scripts. The
# command waits for the router's lock: beside the final revision's ECO stage (44.5 GB in run final-r6) a
# sign-off run ran the machine's 47 GB out of memory in run base-r10.
signoff-revision: final
	status=0; \
	flock build/router.lock signoff run $(CONFIG) -j $(THREADS) --out build/signoff/$(REV) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff HANDOFF_SIGNOFF_REPORT=required || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) self-tests || status=1; \
	exit $$status

# the project's own sign-off scripts on the built revision
own-checks: final
	$(PYTHON) scripts/scan_shift.py build/$(REV)/6_final.v build/$(REV)/scan_chains.txt --work build/scan_check/$(REV)
	$(PYTHON) scripts/xcheck.py --netlist build/$(REV)/6_final.v
	$(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=build/$(REV)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-liberty

# each Liberty view's port arcs and checks against timing of the routed netlist at its corner, several
# OpenROAD sessions of about 3 GB at once
LIBERTY_JOBS ?= 3
check-liberty: handoff
	$(PYTHON) scripts/check_liberty.py --rev $(REV) --threads $(THREADS) --jobs $(LIBERTY_JOBS)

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
	$(PYTHON) scripts/xcheck.py --self-test
	$(PYTHON) scripts/check_liberty.py --self-test --rev $(REV) --threads $(THREADS) --jobs $(LIBERTY_JOBS)

# the floorplan check failing once on each of its broken databases
check-selftest: place
	CHECK_SOURCE=build/$(REV)/3_place.odb sh scripts/check_selftest.sh

clean:
	rm -rf build/$(REV)

# pictures of the placed database for the run records (needs xvfb-run)
pictures: place
	klayout -b -r flow/layout.py -rd def_file=build/$(REV)/3_place.def -rd out_file=build/$(REV)/3_place_small.png -rd width=640
	MAP_DB=build/$(REV)/3_place.odb MAP_PNG=build/$(REV)/3_place_congestion.png xvfb-run -a openroad -gui -no_init scripts/congestion_map.tcl

# the decision stage, head choice and slot-file read paths of the placed database
report-paths: place
	$(OPENROAD) scripts/report_paths.tcl

# each SRAM's clock advance over the flops and its worst input hold, on the ECO stage's extraction
report-sram-clocks: final
	$(OPENROAD) scripts/report_sram_clocks.tcl
