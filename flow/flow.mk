# Implementation flow

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
REV ?= base
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export REV THREADS

BUILD = build/$(REV)
DESIGN_JSON = designs/$(REV).json
OPENROAD = openroad -no_init -exit

# Last detailed-routing iteration; empty lets the router run until it is clean or gives up
ROUTE_END_ITERATION ?=
export ROUTE_END_ITERATION

# Timing ECO on the routed database, 0 to pass the routed database through unrepaired
ECO ?= 1
export ECO

# Threads of the detailed router, 12 in every recorded run. The count is an input of the route and ECO stages,
# since their results depend on it, so it does not follow THREADS: a later make call with another THREADS
# would otherwise start the route again. A route of this block holds 35 to 45 GB, and the ECO stage 27 to
# 45 GB, so two builds take turns at the router through a lock.
ROUTE_THREADS ?= 12
ROUTER = env THREADS=$(ROUTE_THREADS) flock build/router.lock $(OPENROAD)

# Outline, fixed at RTL freeze from the measured cell area and shared by both revisions
CORE_SIZE ?= 236.088 198.450
export CORE_SIZE

# Die of the fixed outline: the core with the floorplan's margin of eight rows on each side
DIE = 0 0 240.408 202.770

# Keep-out for the chip's monitor and its access corridor to the south edge, die coordinates in um
KEEPOUT = 138.813 76.540 148.813 86.540
CORRIDOR = 140.400 0.000 142.560 86.540
CORRIDOR_LAYERS = M5
export KEEPOUT CORRIDOR CORRIDOR_LAYERS

# Design files from the design's JSON, or every RTL file until it exists
design_key = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
ifneq ($(wildcard $(DESIGN_JSON)),)
VERILOG_FILES := $(call design_key,files)
VERILOG_DEFINES := $(call design_key,defines)
else
VERILOG_FILES := $(wildcard rtl/*.v)
VERILOG_DEFINES :=
endif
export VERILOG_FILES VERILOG_DEFINES

# Record a stage's input checksums, rewriting the record only when they change
define inputs
	@mkdir -p $(BUILD)/logs
	@{ md5sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F:.inputs=) changed"; fi
endef

# Run a stage into its log, print its summary lines, its time and the peak memory of its largest process
define stage
	@echo "flow: $(1) of $(REV) started"
	@start=$$(date +%s); \
	if ! /usr/bin/time -f %M -o $(BUILD)/logs/$(1).peak $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -40 $(BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; fi; \
	grep -E '^(floorplan|scan|place|cts|route|global_route|eco|finish|handoff):|^(worst slack|tns|Design area)|Chip area for module|GRT-0018|RSZ-0032|RSZ-0062|RSZ-0064|DRT-0267|layout: wrote' $(BUILD)/logs/$(1).log || true; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s, peak $$(awk '{ printf "%.1f", $$1 / 1048576 }' $(BUILD)/logs/$(1).peak) GiB"
endef

FLOW_COMMON = flow/setup.tcl
CONSTRAINTS = constraints/clocks.sdc constraints/interfaces.sdc constraints/func.sdc

.PHONY: synth floorplan place cts global-route route eco final FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds

$(BUILD)/synth.inputs: $(VERILOG_FILES) $(FLOW_COMMON) flow/synth.tcl FORCE
	$(call inputs,$(VERILOG_FILES) $(VERILOG_DEFINES))
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(call stage,1_synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl FORCE
	$(call inputs,$(CORE_SIZE) keepout=$(KEEPOUT) corridor=$(CORRIDOR) $(CORRIDOR_LAYERS))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.inputs: $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call inputs,)
$(BUILD)/2_floorplan.odb: $(BUILD)/pdn.inputs
	$(call stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.inputs: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) $(CONSTRAINTS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/layout.py FORCE
	$(call inputs,)
$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(call stage,3_place,$(OPENROAD) flow/place.tcl)
	$(call stage,3_picture,klayout -b -r flow/layout.py -rd def_file=$(BUILD)/3_place.def -rd out_file=$(BUILD)/3_place.png -rd width=1400)

$(BUILD)/cts.inputs: $(BUILD)/3_place.odb $(FLOW_COMMON) $(CONSTRAINTS) flow/cts.tcl flow/scan.tcl flow/scan_order.tcl FORCE
	$(call inputs,)
$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	$(call stage,4_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/global_route.inputs: $(BUILD)/4_cts.odb $(FLOW_COMMON) $(CONSTRAINTS) flow/global_route.tcl flow/decap.tcl FORCE
	$(call inputs,)
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.inputs
	$(call stage,5_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/route.inputs: $(BUILD)/5_1_grt.odb $(FLOW_COMMON) flow/route.tcl FORCE
	$(call inputs,$(ROUTE_END_ITERATION) threads=$(ROUTE_THREADS))
$(BUILD)/5_route.odb: $(BUILD)/route.inputs
	$(call stage,5_2_route,$(ROUTER) flow/route.tcl)

$(BUILD)/extract.inputs: $(BUILD)/5_route.odb $(FLOW_COMMON) flow/extract.tcl FORCE
	$(call inputs,)
$(BUILD)/5_route.spef: $(BUILD)/extract.inputs
	$(call stage,5_3_extract,$(OPENROAD) flow/extract.tcl)

$(BUILD)/eco.inputs: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(FLOW_COMMON) $(CONSTRAINTS) flow/eco.sh flow/eco.tcl flow/eco_markers.tcl flow/extract.tcl FORCE
	$(call inputs,$(ROUTE_END_ITERATION) eco=$(ECO) threads=$(ROUTE_THREADS))
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	$(call stage,5_3_eco,env THREADS=$(ROUTE_THREADS) flock build/router.lock sh flow/eco.sh)

$(BUILD)/finish.inputs: $(BUILD)/5_3_eco.odb $(FLOW_COMMON) $(CONSTRAINTS) constraints/shift.sdc flow/finish.tcl flow/extract.tcl flow/layout.py FORCE
	$(call inputs,)
$(BUILD)/6_final.gds: $(BUILD)/finish.inputs
	$(call stage,6_finish,$(OPENROAD) flow/finish.tcl)
	$(call stage,6_gds,klayout -b -r flow/layout.py -rd mode=gds -rd def_file=$(BUILD)/6_final.def -rd out_file=$(BUILD)/6_final.gds)
	$(call stage,6_picture,klayout -b -r flow/layout.py -rd def_file=$(BUILD)/6_final.def -rd out_file=$(BUILD)/6_final.png -rd width=1400)

# Hold a placed database to the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views: abstract, netlists, parasitics and SDC, then a Liberty view for each corner and mode
HANDOFF = $(BUILD)/handoff
HANDOFF_SIGNOFF_REPORT ?= optional
.PHONY: handoff handoff-report
handoff: $(HANDOFF)/laiwu_ive.gds handoff-report

# Copy the sign-off report of the same database, which `make signoff` requires
handoff-report: $(HANDOFF)/laiwu_ive.gds
	env HANDOFF_VIEW=report HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) $(OPENROAD) flow/handoff.tcl

$(BUILD)/handoff.inputs: $(BUILD)/6_final.gds $(FLOW_COMMON) $(CONSTRAINTS) constraints/shift.sdc flow/handoff.tcl FORCE
	$(call inputs,keepout=$(KEEPOUT) corridor=$(CORRIDOR) $(CORRIDOR_LAYERS))
$(HANDOFF)/laiwu_ive.gds: $(BUILD)/handoff.inputs
	$(call stage,7_handoff_layout,env HANDOFF_VIEW=layout $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_slow_func,env HANDOFF_VIEW=slow:func $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_fast_func,env HANDOFF_VIEW=fast:func $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_typical_func,env HANDOFF_VIEW=typical:func $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_slow_shift,env HANDOFF_VIEW=slow:shift $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_fast_shift,env HANDOFF_VIEW=fast:shift $(OPENROAD) flow/handoff.tcl)
	$(call stage,7_handoff_typical_shift,env HANDOFF_VIEW=typical:shift $(OPENROAD) flow/handoff.tcl)
	cp $(BUILD)/6_final.gds $@
