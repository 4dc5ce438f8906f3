SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# flow
export DESIGN ?= goppingen_msd
export ENGINES ?= 3
export BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export CLOCK_PERIOD_PS ?= 1111
export CLOCK_GATE_MIN_FLOPS ?= 4
THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

SYNTH := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PDN := $(BUILD)/pdn/$(DESIGN).odb
GLOBAL_PLACE := $(BUILD)/global_place/$(DESIGN).odb
PLACE := $(BUILD)/place/$(DESIGN).odb
REPAIR := $(BUILD)/repair/$(DESIGN).odb
SCAN := $(BUILD)/scan/$(DESIGN).odb
CTS := $(BUILD)/cts/$(DESIGN).odb
POSTCTS := $(BUILD)/postcts/$(DESIGN).odb
GLOBAL_ROUTE := $(BUILD)/global_route/$(DESIGN).odb
ROUTE := $(BUILD)/route/$(DESIGN).odb
ECO := $(BUILD)/eco/$(DESIGN).odb
FINAL := $(BUILD)/final/$(DESIGN).odb
GDS := $(BUILD)/final/$(DESIGN).gds
VIEWS := $(BUILD)/views
TIMING := $(BUILD)/place/reports/timing.txt
IMAGE := doc/images/placed.png
ROUTED_IMAGE := doc/images/routed.png

# input stamps
# A stage is rebuilt when the digest of its inputs changes, never for a file date alone. Each
# stamp holds the one before it, so a change reaches every later stage.
STAMPS := $(BUILD)/stamps
STAMP := $(PYTHON) flow/stamp.py
FLOW_TCL := flow/common.tcl flow/config.tcl
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl -- ENGINES=$(ENGINES) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS)
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_TCL)
$(STAMPS)/floorplan_constraints: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/constraints.tcl $(SDC) $(FLOW_TCL)
$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(FLOW_TCL)
$(STAMPS)/global_place: $(STAMPS)/pdn FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/macros.tcl constraints/func.sdc $(FLOW_TCL)
$(STAMPS)/global_place_constraints: $(STAMPS)/global_place FORCE
	@$(STAMP) $@ $< flow/constraints.tcl $(SDC) $(FLOW_TCL)
$(STAMPS)/place: $(STAMPS)/global_place FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/macros.tcl $(FLOW_TCL)
$(STAMPS)/repair: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< flow/repair.tcl constraints/func.sdc $(FLOW_TCL)
$(STAMPS)/cts: $(STAMPS)/repair FORCE
	@$(STAMP) $@ $< flow/cts.tcl constraints/func.sdc $(FLOW_TCL)
$(STAMPS)/scan: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< flow/stitch.tcl flow/scan.tcl $(FLOW_TCL)
$(STAMPS)/postcts: $(STAMPS)/scan FORCE
	@$(STAMP) $@ $< flow/postcts.tcl $(SDC) $(FLOW_TCL)
$(STAMPS)/global_route: $(STAMPS)/postcts FORCE
	@$(STAMP) $@ $< flow/global_route.tcl constraints/func.sdc $(FLOW_TCL)
$(STAMPS)/route: $(STAMPS)/global_route FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/eco.tcl $(SDC) $(FLOW_TCL)
$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(STAMP) $@ $< flow/final.tcl $(FLOW_TCL)
$(STAMPS)/gds: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< flow/gds.py
$(STAMPS)/views: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< flow/views.tcl $(SDC) $(FLOW_TCL)
$(STAMPS)/%_timing: $(STAMPS)/% FORCE
	@$(STAMP) $@ $< flow/timing.tcl constraints/func.sdc $(FLOW_TCL)
$(STAMPS)/image: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< flow/placement_image.py checks/floorplan_check.py
$(STAMPS)/routed_image: $(STAMPS)/gds FORCE
	@$(STAMP) $@ $< flow/routed_image.py

# stages
.PHONY: flow synth floorplan pdn global_place place timing floorplan_check image flow_ci clean_flow
.PHONY: repair cts scan postcts global_route route eco final gds views routed_image stage_timing
flow: gds timing stage_timing floorplan_check
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global_place: $(GLOBAL_PLACE)
place: $(PLACE)
repair: $(REPAIR)
cts: $(CTS)
scan: $(SCAN)
postcts: $(POSTCTS)
global_route: $(GLOBAL_ROUTE)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)
timing: $(TIMING)
stage_timing: $(foreach stage,repair postcts final,$(BUILD)/$(stage)/reports/timing.txt)
image: $(IMAGE)
routed_image: $(ROUTED_IMAGE)

# Yosys runs some minutes faster on jemalloc and writes the same netlist, byte for byte.
JEMALLOC := $(firstword $(wildcard /usr/lib/*/libjemalloc.so.2))
$(SYNTH): $(STAMPS)/synth
	mkdir -p $(@D)
	$(if $(JEMALLOC),,@echo "note: no libjemalloc.so.2, so synthesis runs on the C library's allocator")
	SYNTH_DIR=$(@D) LD_PRELOAD=$(JEMALLOC) yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "cells$$|Chip area|sequential" $(@D)/cells.txt

$(FLOORPLAN): $(STAMPS)/floorplan | $(SYNTH)
	mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Every mode's constraints are read on the stage's database. A warning while reading or an
# untimed item stops the flow.
define constraints_check
$(BUILD)/$(1)/reports/constraints_func.txt $(BUILD)/$(1)/reports/constraints_shift.txt &: $(STAMPS)/$(1)_constraints | $(BUILD)/$(1)/$(DESIGN).odb
	for mode in func shift; do \
	  STAGE=$(1) MODE=$$$$mode $(OPENROAD) flow/constraints.tcl 2>&1 | tee $(BUILD)/$(1)/constraints_$$$$mode.log || exit 1; \
	done
endef
$(eval $(call constraints_check,floorplan))
$(eval $(call constraints_check,global_place))

$(PDN): $(STAMPS)/pdn | $(FLOORPLAN)
	mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(GLOBAL_PLACE): $(STAMPS)/global_place | $(PDN)
	mkdir -p $(@D)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/global_place.log

$(PLACE): $(STAMPS)/place | $(GLOBAL_PLACE) $(BUILD)/floorplan/reports/constraints_func.txt
	mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(REPAIR): $(STAMPS)/repair | $(PLACE)
	mkdir -p $(@D)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(@D)/repair.log

$(CTS): $(STAMPS)/cts | $(REPAIR)
	mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(SCAN): $(STAMPS)/scan | $(CTS)
	mkdir -p $(@D)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(@D)/scan.log

$(POSTCTS): $(STAMPS)/postcts | $(SCAN)
	mkdir -p $(@D)
	$(OPENROAD) flow/postcts.tcl 2>&1 | tee $(@D)/postcts.log

$(GLOBAL_ROUTE): $(STAMPS)/global_route | $(POSTCTS)
	mkdir -p $(@D)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/global_route.log

# The eco on the routed block runs in the router's session and writes its own database.
$(ROUTE) $(ECO) &: $(STAMPS)/route | $(GLOBAL_ROUTE)
	mkdir -p $(BUILD)/route $(BUILD)/eco
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

$(FINAL): $(STAMPS)/final | $(ECO)
	mkdir -p $(@D)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(GDS): $(STAMPS)/gds | $(FINAL)
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final/$(DESIGN).def $@ --design $(DESIGN) 2>&1 | tee $(BUILD)/final/gds.log

# timing by path class; the repaired stages are timed at both corners
$(TIMING): $(STAMPS)/place_timing | $(PLACE)
	mkdir -p $(@D)
	STAGE=place $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/place/timing.log

$(BUILD)/%/reports/timing.txt: $(STAMPS)/%_timing | $(BUILD)/%/$(DESIGN).odb
	mkdir -p $(@D)
	STAGE=$* CORNERS="SS FF" $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/$*/timing.log

# hand-off views, one session for each corner and mode
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
views: $(VIEW_FILES) $(GDS)

# $(1) build folder, $(2) input stamp, $(3) final database
define view_rules
$(1)/views/$(DESIGN).lef: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/lef.log
$(1)/views/$(DESIGN)_pins.tsv: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=pins $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/pins.log
$(1)/views/$(DESIGN)_%.lib: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=liberty CORNER=$$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/liberty_$$*.log
$(1)/views/$(DESIGN)_%.spef: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=spef CORNER=$$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/spef_$$*.log
$(1)/views/$(DESIGN).v: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/netlist.log
$(1)/views/$(DESIGN)_func.sdc $(1)/views/$(DESIGN)_shift.sdc: $(1)/views/$(DESIGN)_%.sdc: $(2) | $(3)
	mkdir -p $(1)/views && BUILD=$(1) VIEW=sdc MODE=$$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/sdc_$$*.log
endef
$(eval $(call view_rules,$(BUILD),$(STAMPS)/views,$(FINAL)))

# hand-off
# Every view, the pin order and the clock and IR reports of one final database, named after the
# design and the corner or mode. The reports come from the last project_checks on that database,
# whatever their verdict, and a missing file stops the target.
BLOCK ?= $(BUILD)
BLOCK_FINAL := $(BLOCK)/final/$(DESIGN).odb
BLOCK_GDS := $(BLOCK)/final/$(DESIGN).gds
BLOCK_VIEWS := $(BLOCK)/views
BLOCK_VIEW_FILES := $(patsubst $(VIEWS)/%,$(BLOCK_VIEWS)/%,$(VIEW_FILES))
CHECKS_OUT := $(BLOCK)/checks
HANDOFF := $(BLOCK)/handoff
.PHONY: handoff
handoff: $(BLOCK_VIEW_FILES) $(BLOCK_GDS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BLOCK_VIEW_FILES) $(BLOCK_GDS) $(HANDOFF)/
	cp $(CHECKS_OUT)/clock_report/clock_report.txt $(HANDOFF)/$(DESIGN)_clock_report.txt
	cp $(CHECKS_OUT)/clock_report/clock_sinks.tsv $(HANDOFF)/$(DESIGN)_clock_arrivals.tsv
	cp $(CHECKS_OUT)/hold_share/hold_share.txt $(HANDOFF)/$(DESIGN)_hold_report.txt
	cp $(CHECKS_OUT)/ir_map/ir_map.txt $(HANDOFF)/$(DESIGN)_ir_map.txt
	for rail in VDD VSS; do for count in stated views; do \
	  cp $(CHECKS_OUT)/ir_map/$${rail}_$${count}.png $(HANDOFF)/$(DESIGN)_ir_$${rail}_$${count}.png || exit 1; \
	done; done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

floorplan_check: $(PLACE)
	$(PYTHON) checks/floorplan_check.py --def $(BUILD)/place/$(DESIGN).def --floorplan-def $(BUILD)/floorplan/$(DESIGN).def \
	  --config flow/config.tcl --engines $(ENGINES)

$(IMAGE): $(STAMPS)/image | $(PLACE)
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/placement_image.py $(BUILD)/place/$(DESIGN).def $@ --width 1200

$(ROUTED_IMAGE): $(STAMPS)/routed_image | $(GDS)
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/routed_image.py $(GDS) $@ --design $(DESIGN) --def $(BUILD)/final/$(DESIGN).def --width 1200

# checks up to global placement
flow_ci: $(GLOBAL_PLACE) $(foreach stage,floorplan global_place,$(BUILD)/$(stage)/reports/constraints_func.txt)
	$(PYTHON) checks/floorplan_check.py --def $(BUILD)/global_place/$(DESIGN).def --floorplan-def $(BUILD)/floorplan/$(DESIGN).def \
	  --config flow/config.tcl --engines $(ENGINES)

clean_flow:
	rm -rf $(STAMPS) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/place \
	  $(BUILD)/repair $(BUILD)/scan $(BUILD)/cts $(BUILD)/postcts $(BUILD)/global_route $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(VIEWS)

# sign-off
# The full run builds the block from the sources, judges it, runs the project's own checks on it
# and collects its hand-off. Every step runs even when one before it fails, and the target fails
# if any did. It is kept out of ci, because a build takes hours. SIGNOFF_FLAGS=--release makes it
# the release run, in which nothing may be open.
SIGNOFF_FLAGS ?=
.PHONY: signoff project_checks
signoff: $(GDS) views
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) project_checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

project_checks: $(BLOCK_FINAL) $(BLOCK_VIEWS)/$(DESIGN)_SS.spef $(BLOCK_VIEWS)/$(DESIGN)_FF.spef $(BLOCK_VIEWS)/$(DESIGN).v
	status=0; \
	$(PYTHON) checks/outline $(FLOORPLAN) $(CHECKS_OUT)/outline --threads $(THREADS) || status=1; \
	$(PYTHON) checks/cell_mix $(BLOCK_FINAL) $(CHECKS_OUT)/cell_mix --threads $(THREADS) || status=1; \
	$(PYTHON) checks/clock_report $(BLOCK_FINAL) $(CHECKS_OUT)/clock_report --spef $(BLOCK_VIEWS)/$(DESIGN)_SS.spef --threads $(THREADS) || status=1; \
	$(PYTHON) checks/hold_share $(BLOCK_FINAL) $(CHECKS_OUT)/hold_share --spef SS=$(BLOCK_VIEWS)/$(DESIGN)_SS.spef --spef FF=$(BLOCK_VIEWS)/$(DESIGN)_FF.spef --threads $(THREADS) || status=1; \
	$(PYTHON) checks/ir_map $(BLOCK_FINAL) constraints/func.sdc $(CHECKS_OUT)/ir_map --spef $(BLOCK_VIEWS)/$(DESIGN)_SS.spef --threads $(THREADS) || status=1; \
	$(PYTHON) checks/scan_shift $(BLOCK_VIEWS)/$(DESIGN).v $(CHECKS_OUT)/scan_shift --chains $(BLOCK)/scan/reports/chains.txt || status=1; \
	$(PYTHON) tb/xcheck/run.py --rtl rtl --case tests/cases/handoff_phases --out $(CHECKS_OUT)/xcheck || status=1; \
	exit $$status

# tests
# Each sign-off run gets its own folder, because a run empties the folder it writes to.
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)
.PHONY: model bench xcheck early ci
model:
	$(PYTHON) model/selftest.py

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

xcheck:
	$(PYTHON) tb/xcheck/run.py --rtl rtl --case tests/cases/handoff_phases --out $(BUILD)/xcheck

early: $(GLOBAL_PLACE)
	$(SIGNOFF) --early $(BUILD)/global_place/$(DESIGN).odb --out $(BUILD)/signoff/early

ci: flow_ci early bench model xcheck
