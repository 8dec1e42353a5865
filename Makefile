# ============================================================================
# Makefile    Build, flow and sign-off of PERCALE-CFR
# ============================================================================

SHELL         := bash

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif
ifndef PDK_ROOT
$(error PDK_ROOT must name the folder that holds sky130A)
endif
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS       ?= 4
ROUTE_THREADS ?= 8
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The block's own values come from design.json and its design configuration
# (flow/design.tcl), and every name below follows from them.
DESIGN_VALUE  := tclsh flow/scripts/design_value.tcl
design_json    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")

DESIGN        := $(call design_json,['top'].split())
PLATFORM      := $(call design_json,['platform'].split())
RTL           := $(call design_json,['files'])
BENCH         := $(call design_json,['bench']['files'])
FLOW_MODE     := $(shell $(DESIGN_VALUE) flow_mode)
MODES         := $(shell $(DESIGN_VALUE) -keys mode_constraints)
SDCS          := $(foreach mode,$(MODES),$(shell $(DESIGN_VALUE) -key $(mode) mode_constraints))
FLOW_SDC      := $(shell $(DESIGN_VALUE) -key $(FLOW_MODE) mode_constraints)
VIEW_CORNERS  := $(shell $(DESIGN_VALUE) view_corners)

ifeq ($(strip $(DESIGN)),)
$(error design.json names no top module)
endif
ifeq ($(strip $(FLOW_SDC)),)
$(error flow/design.tcl names no constraints for the flow mode)
endif

PLATFORM_DIR  := build/platform
SYNTH_DIR     := build/synth/results/$(PLATFORM)/$(DESIGN)/base
RESULTS       := build/$(DESIGN)
STAMPS        := build/stamps
VIEWS         := build/views

export PLATFORM_DIR
export RESULTS_DIR   := $(RESULTS)
export SYNTH_NETLIST := $(SYNTH_DIR)/1_2_yosys.v
export ROUTE_THREADS

OPENROAD      := openroad -exit -no_init -threads $(THREADS)
STAMP         := scripts/stamp.sh
SIGNOFF       := signoff run signoff/$(DESIGN).toml

SETTINGS      := flow/scripts/settings.tcl flow/design.tcl design.json $(SDCS)

.PHONY: all platform synth floorplan place cts grt antenna route eco gds views check-views check-views-faults flow \
        bench ci ci-reuse ci-schedule ci-signoff ci-flow ci-early ci-checks signoff own-checks \
        bench-generators reset-xcheck spare-faults cases clean power-sources scan-shift rc-figures clock-breakdown ci-eco FORCE

all: gds views

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never for a
# date alone, so a build folder restored from a cache keeps what it can.
$(STAMPS)/platform: FORCE
	@$(STAMP) $@ flow/platform/make_platform.tcl flow/platform/layer_rc.tcl design.json

$(STAMPS)/synth: $(STAMPS)/platform FORCE
	@$(STAMP) $@ $(RTL) flow/config.mk $(FLOW_SDC) $(STAMPS)/platform

FORCE:

# ----------------------------------------------------------------------------
# Platform and synthesis
# ----------------------------------------------------------------------------

$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform
	tclsh flow/platform/make_platform.tcl

$(SYNTH_NETLIST): $(STAMPS)/synth $(PLATFORM_DIR)/config.mk
	rm -rf build/synth
	make -f $$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk synth
	python3 scripts/cell_count.py $(SYNTH_NETLIST) --json build/synth/cell_count.json

platform: $(PLATFORM_DIR)/config.mk
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Own stages, each on the database of the one before
# ----------------------------------------------------------------------------

# One set of stage rules for each layout configuration, with its stamps and
# its results in folders of its own:
#   1 results folder        2 stamp folder         3 environment of its commands
#   4 stamped settings      5 synthesized netlist  6 stage threads
#   7 routing threads       8 files its stamps need first
define layout_stages
$(2)/floorplan: $(8) FORCE
	@$$(STAMP) $$@ flow/floorplan.tcl $(4)

$(2)/eco: $(8) FORCE
	@$$(STAMP) $$@ flow/scripts/eco.tcl flow/scripts/extract.tcl $(4)

$(2)/%: $(8) FORCE
	@$$(STAMP) $$@ flow/scripts/$$*.tcl $(4)

$(1)/2_floorplan.odb: $(5) $(2)/floorplan
	$(3) openroad -exit -no_init -threads $(6) flow/floorplan.tcl 2>&1 | tee $(1)_floorplan.log

$(1)/3_scan.odb: $(1)/2_floorplan.odb $(2)/scan
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/scan.tcl 2>&1 | tee $(1)_scan.log

$(1)/4_pdn.odb: $(1)/3_scan.odb $(2)/pdn
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/pdn.tcl 2>&1 | tee $(1)_pdn.log

$(1)/5_place.odb: $(1)/4_pdn.odb $(2)/place $(2)/scan_stitch $(2)/spares
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/place.tcl 2>&1 | tee $(1)_place.log

$(1)/5_2_macro_buffers.odb: $(1)/5_place.odb $(2)/macro_buffers
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/macro_buffers.tcl 2>&1 | tee $(1)_macro_buffers.log

$(1)/6_1_cts.odb: $(1)/5_2_macro_buffers.odb $(2)/cts
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/cts.tcl 2>&1 | tee $(1)_cts.log

$(1)/6_2_grt.odb: $(1)/6_1_cts.odb $(2)/grt
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/grt.tcl 2>&1 | tee $(1)_grt.log

$(1)/6_3_antenna.odb: $(1)/6_2_grt.odb $(2)/antenna
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/antenna.tcl 2>&1 | tee $(1)_antenna.log

$(1)/6_4_route.odb: $(1)/6_3_antenna.odb $(2)/route
	$(3) ROUTE_THREADS=$(7) openroad -exit -no_init -threads $(7) flow/scripts/route.tcl 2>&1 | tee $(1)_route.log

# Where the stage keeps an earlier database (a rejected first round), the
# result is a copy that keeps the routed database's date, so it is dated
# anew here, or every later make would run the stage again.
$(1)/6_final.odb: $(1)/6_4_route.odb $(2)/eco
	$(3) ROUTE_THREADS=$(7) openroad -exit -no_init -threads $(7) flow/scripts/eco.tcl 2>&1 | tee $(1)_eco.log
	touch $$@

$(1)/6_final.gds: $(1)/6_final.odb $(2)/finish
	$(3) openroad -exit -no_init -threads $(6) flow/scripts/finish.tcl 2>&1 | tee $(1)_finish.log

# Parasitics and timing model in sessions of their own for each corner, so
# that no view takes another corner's delays, then the constraints of each
# mode. The GDS is the finish stage's stream, which holds the SRAM layouts.
$(1)/views/$(DESIGN).gds: $(1)/6_final.gds $(2)/views scripts/pin_table.tcl
	for corner in $(VIEW_CORNERS); do \
	  for step in parasitics model; do \
	    $(3) VIEW_STEP=$$$$step VIEW_CORNER=$$$$corner openroad -exit -no_init -threads $(6) flow/scripts/views.tcl 2>&1 \
	      | tee $(1)_views_$$$${step}_$$$$corner.log; \
	  done; \
	done
	for mode in $(MODES); do \
	  $(3) VIEW_STEP=constraints VIEW_MODE=$$$$mode openroad -exit -no_init -threads $(6) flow/scripts/views.tcl 2>&1 \
	    | tee $(1)_views_$$$$mode.log; \
	done
	$(3) DATABASE=$(1)/6_final.odb ABSTRACT=$(1)/views/$(DESIGN).lef \
	  PINS=$(1)/views/$(DESIGN)_pins.inc openroad -exit -no_init -threads $(6) scripts/pin_table.tcl
	cp $(1)/6_final.gds $$@

# The timing model of each corner against the netlist and its SPEF at the
# ports, and each mode's SDC read alone
$(1)-check-views: $(1)/views/$(DESIGN).gds
	for corner in $(VIEW_CORNERS); do \
	  for side in netlist model; do \
	    $(3) CHECK_SIDE=$$$$side CHECK_CORNER=$$$$corner VIEWS_DIR=$(1)/views \
	      openroad -exit -no_init -threads $(6) scripts/check_views.tcl 2>&1 | tee $(1)_check_views_$$$${side}_$$$$corner.log; \
	  done; \
	done
	for mode in $(MODES); do \
	  for corner in ss ff; do \
	    $(3) CHECK_SIDE=constraints CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner VIEWS_DIR=$(1)/views \
	      openroad -exit -no_init -threads $(6) scripts/check_views.tcl 2>&1 | tee $(1)_check_views_$$$${mode}_$$$$corner.log; \
	  done; \
	done
endef

$(eval $(call layout_stages,$(RESULTS),$(STAMPS),,$(SETTINGS),$(SYNTH_NETLIST),$(THREADS),$(ROUTE_THREADS),))

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_1_cts.odb
grt: $(RESULTS)/6_2_grt.odb
antenna: $(RESULTS)/6_3_antenna.odb
route: $(RESULTS)/6_4_route.odb
eco: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
views: $(RESULTS)/views/$(DESIGN).gds
check-views: $(RESULTS)-check-views

# The model side of that check on bad inputs, each of which must fail it
check-views-faults: check-views
	scripts/check_views_faults.sh $(RESULTS)/views $(RESULTS)/reports

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

cases:
	cd model && python3 make_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

scan-shift: place
	scripts/scan_shift.sh $(RESULTS)/5_place.odb

# The spare check on a copy of the placed database with one island removed,
# which must fail it
spare-faults: place
	scripts/spare_reach_fault.sh $(RESULTS)/5_place.odb

# Requirement 4 and 5 figures on the final layout (not in CI)
rc-figures: eco
	tclsh scripts/rc_fit.tcl
	tclsh scripts/stage_drift.tcl
	tclsh scripts/rc_correlation.tcl

bench-generators:
	tests/bench_generators.sh

reset-xcheck:
	tests/reset_xcheck.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-reuse ci-schedule ci-signoff ci-flow ci-early ci-checks ci-eco ci-compact

# The reusable part of the flow names nothing of this block
ci-reuse:
	python3 scripts/check_reuse.py

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

# The change's patched sources and testbench, under its own configuration
ci-eco: eco-sources
	$(ECO_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_eco

ci-flow: place

ci-early: place
	$(SIGNOFF) --early $(RESULTS)/5_place.odb -j $(SIGNOFF_CORES)

ci-checks: place
	python3 model/check_model.py
	python3 model/halfband_design.py
	tests/reset_xcheck.sh
	$(OPENROAD) scripts/check_floorplan.tcl
	scripts/scan_shift.sh $(RESULTS)/5_place.odb
	DATABASE=$(RESULTS)/5_place.odb $(OPENROAD) scripts/spare_reach.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points in the sign-off configuration must match the built grid.
power-sources: $(RESULTS)/4_pdn.odb
	DATABASE=$< SOURCES=build/$(DESIGN).power.toml $(OPENROAD) scripts/power_sources.tcl
	diff build/$(DESIGN).power.toml signoff/$(DESIGN).power.toml

# Checks that the sign-off command does not make, on the final layout
own-checks: gds views power-sources
	scripts/scan_shift.sh $(RESULTS)/6_final.odb
	python3 scripts/cell_count.py $(RESULTS)/views/$(DESIGN).v --json build/final_cell_count.json
	tests/reset_xcheck.sh $(RESULTS)/views/$(DESIGN).v
	PLACED_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$(RESULTS)/6_final.odb SPARE_TABLE=$(RESULTS)/views/$(DESIGN)_spares.inc \
	  $(OPENROAD) scripts/spare_reach.tcl 2>&1 | tee build/spare_reach.log
	SPEF_SS=$(RESULTS)/views/$(DESIGN)_ss.spef SPEF_FF=$(RESULTS)/views/$(DESIGN)_ff.spef \
	  $(OPENROAD) scripts/clock_figures.tcl
	tests/bench_generators.sh

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The
# block's layout and the derivative's are built side by side, then the
# base, the change and the derivative are signed off by
# scripts/signoff_all.sh, as many side by side as the machine's available
# memory (SIGNOFF_MEM_GB for each) and cores allow, each on its share of the
# cores (SIGNOFF_AT_ONCE sets the count). A layout that fails to build stops
# neither the others nor their sign-off: make goes on with every target
# that does not depend on it (-k), each configuration is then signed off
# (one without its layout fails there, on its missing files), and the
# target fails if any layout or any sign-off did.
ECO_SIGNOFF    = signoff run signoff/$(DESIGN)_$(ECO_NAME).toml
SIGNOFF_MEM_GB ?= 22
LAYOUT_JOBS    ?= 2
export SIGNOFF_MEM_GB SIGNOFF_FLAGS

.PHONY: signoff-layouts
signoff-layouts: gds views own-checks eco-synth eco-gds eco-views eco-own-checks \
                 compact-gds compact-views compact-own-checks

signoff:
	status=0; \
	$(MAKE) -k -j$(LAYOUT_JOBS) signoff-layouts || { status=1; echo "signoff: a layout or its own checks failed"; }; \
	scripts/signoff_all.sh signoff/$(DESIGN).toml:build/signoff_base.log \
	  signoff/$(DESIGN)_$(ECO_NAME).toml:build/signoff_eco.log \
	  signoff/$(DERIV_NAME).toml:build/signoff_$(DERIVATIVE).log || status=1; \
	cat build/signoff_base.log build/signoff_eco.log build/signoff_$(DERIVATIVE).log; \
	$(MAKE) -k clock-breakdown compact-clock-breakdown || status=1; \
	exit $$status

# The sign-off schedule with a stand-in for the sign-off command, and with
# the count forced to three side by side in 47 GB, which must fail it
ci-schedule:
	tests/signoff_schedule.sh
	mkdir -p build/logs
	if SCHEDULE_FAULT_AT_ONCE=3 tests/signoff_schedule.sh > build/logs/signoff_schedule_fault.log 2>&1; then \
	  echo "signoff schedule test passed with three runs side by side"; exit 1; fi

# Clock tree capacitance and power by level, on the signed layout, its
# parasitics at tt and the workload's activity
SIGNED        := build/signoff/$(DESIGN)
clock-breakdown:
	DATABASE=$(SIGNED)/layout/final.odb SPEF_TT=$(SIGNED)/parasitics/tt_025C_1v80.spef \
	  ACTIVITY=$(SIGNED)/activity/activity.tcl SIGNED_POWER=$(SIGNED)/power/instances.tsv \
	  $(OPENROAD) scripts/clock_breakdown.tcl 2>&1 | tee build/clock_breakdown.log

clean:
	rm -rf build/synth $(RESULTS) $(RESULTS)_*.log build/stamps build/views build/signoff

# ----------------------------------------------------------------------------
# ECO sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's patches go on a copy, whose
# RTL is synthesized with the frozen flow configuration.
ECO_NAME      := mute
ECO_DIR       := eco/$(ECO_NAME)
ECO_CONFIG    := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_BUILD     := build/eco_$(ECO_NAME)
ECO_SOURCES   := $(ECO_BUILD)/src
ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH)/results/$(PLATFORM)/$(DESIGN)/base/1_2_yosys.v
ECO_FROZEN    := $(shell git ls-files design.json rtl tb model tests sim)

.PHONY: eco-sources eco-synth

$(STAMPS)/eco_sources: FORCE
	@$(STAMP) $@ scripts/eco_apply.sh $(filter-out $(ECO_DIR)/mutants,$(wildcard $(ECO_DIR)/*)) $(ECO_FROZEN)

# The copy's RTL is read by the shell when the stamp is made, after the copy
$(STAMPS)/eco_synth: $(ECO_SOURCES)/design.json $(STAMPS)/platform FORCE
	@$(STAMP) $@ $(ECO_SOURCES)/rtl/*.sv flow/config.mk $(FLOW_SDC) $(STAMPS)/platform

$(ECO_SOURCES)/design.json: $(STAMPS)/eco_sources
	mkdir -p $(ECO_BUILD)
	scripts/eco_apply.sh $(ECO_DIR) $(ECO_SOURCES) 2>&1 | tee $(ECO_BUILD)/sources.log

# The file list follows flow/config.mk's, sorted, with the copy's folder
$(ECO_NETLIST): $(STAMPS)/eco_synth $(PLATFORM_DIR)/config.mk
	rm -rf $(ECO_SYNTH)
	make -f $$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SOURCES)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth
	python3 scripts/cell_count.py $@ --json $(ECO_SYNTH)/cell_count.json | tee $(ECO_BUILD)/cell_count.log

eco-sources: $(ECO_SOURCES)/design.json
eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The change is built in metal alone on the base's final database: the gate
# list is mapped onto free spares and the edited netlist is checked at ss
# and ff with estimated wires, its nets are routed below the held layers in
# a session where every other net is fixed special wiring, and that wiring
# goes back into the edited database.
ECO_RESULTS   := build/$(DESIGN)_$(ECO_NAME)
ECO_HELD      := via3 met4 via4 met5
ECO_TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
ECO_ENV       := ECO_RESULTS=$(ECO_RESULTS) RESULTS_DIR=$(ECO_RESULTS) ECO_HELD_LAYERS="$(ECO_HELD)"
ECO_SCRIPTS   := flow/scripts/spare_eco.tcl flow/scripts/spare_eco_timing.tcl flow/scripts/spare_eco_route.tcl \
                 flow/scripts/spare_eco_merge.tcl scripts/eco_def.py

.PHONY: eco-stage eco-gds eco-views eco-check-views eco-own-checks eco-masks eco-mask-faults \
        eco-mutants eco-mutant-faults

$(STAMPS)/eco_stage: FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS) $(ECO_DIR)/gates.tcl $(SETTINGS)

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco_stage
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)/reports
	$(ECO_ENV) ECO_BASE=$(RESULTS)/6_final.odb ECO_GATES=$(ECO_DIR)/gates.tcl \
	  ECO_CHAINS=$(RESULTS)/reports/scan_chains.txt \
	  $(OPENROAD) flow/scripts/spare_eco.tcl 2>&1 | tee $(ECO_RESULTS)_edit.log
	$(ECO_ENV) $(OPENROAD) flow/scripts/spare_eco_timing.tcl 2>&1 | tee $(ECO_RESULTS)_edit_timing.log
	python3 scripts/eco_def.py held $(ECO_RESULTS)/eco_edit.def $(ECO_RESULTS)/eco_nets.txt \
	  $(ECO_RESULTS)/eco_held.def --tech-lef $(ECO_TECH_LEF) --held $(ECO_HELD)
	$(ECO_ENV) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/spare_eco_route.tcl 2>&1 \
	  | tee $(ECO_RESULTS)_route.log
	python3 scripts/eco_def.py wires $(ECO_RESULTS)/eco_edit.def $(ECO_RESULTS)/eco_routed.def \
	  $(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_wires.tcl --tech-lef $(ECO_TECH_LEF) --held $(ECO_HELD)
	$(ECO_ENV) $(OPENROAD) flow/scripts/spare_eco_merge.tcl 2>&1 | tee $(ECO_RESULTS)_merge.log
	$(ECO_ENV) ECO_TIMING_DB=$@ ECO_WIRING=extracted \
	  $(OPENROAD) flow/scripts/spare_eco_timing.tcl 2>&1 | tee $(ECO_RESULTS)_final_timing.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(STAMPS)/finish
	RESULTS_DIR=$(ECO_RESULTS) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO_RESULTS)_finish.log

eco-stage: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Hand-off views of the change, as for the base, from its own folder
$(ECO_RESULTS)/views/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds $(STAMPS)/views scripts/pin_table.tcl
	for corner in $(VIEW_CORNERS); do \
	  for step in parasitics model; do \
	    RESULTS_DIR=$(ECO_RESULTS) VIEW_STEP=$$step VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl 2>&1 \
	      | tee $(ECO_RESULTS)_views_$${step}_$$corner.log; \
	  done; \
	done
	for mode in $(MODES); do \
	  RESULTS_DIR=$(ECO_RESULTS) VIEW_STEP=constraints VIEW_MODE=$$mode $(OPENROAD) flow/scripts/views.tcl 2>&1 \
	    | tee $(ECO_RESULTS)_views_$$mode.log; \
	done
	RESULTS_DIR=$(ECO_RESULTS) DATABASE=$(ECO_RESULTS)/6_final.odb ABSTRACT=$(ECO_RESULTS)/views/$(DESIGN).lef \
	  PINS=$(ECO_RESULTS)/views/$(DESIGN)_pins.inc $(OPENROAD) scripts/pin_table.tcl
	cp $(ECO_RESULTS)/6_final.gds $@

eco-views: $(ECO_RESULTS)/views/$(DESIGN).gds

# The change's views against themselves as for the base, and its abstract
# against the base's, which a metal change below the held layers keeps
eco-check-views: eco-views views
	for corner in $(VIEW_CORNERS); do \
	  for side in netlist model; do \
	    RESULTS_DIR=$(ECO_RESULTS) CHECK_SIDE=$$side CHECK_CORNER=$$corner VIEWS_DIR=$(ECO_RESULTS)/views \
	      $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(ECO_RESULTS)_check_views_$${side}_$$corner.log; \
	  done; \
	done
	for mode in $(MODES); do \
	  for corner in ss ff; do \
	    RESULTS_DIR=$(ECO_RESULTS) CHECK_SIDE=constraints CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      VIEWS_DIR=$(ECO_RESULTS)/views $(OPENROAD) scripts/check_views.tcl 2>&1 \
	      | tee $(ECO_RESULTS)_check_views_$${mode}_$$corner.log; \
	  done; \
	done
	diff $(RESULTS)/views/$(DESIGN).lef $(ECO_RESULTS)/views/$(DESIGN).lef

# GDS layers by which the change differs from the base; every layer below
# mcon and every held layer must be equal
eco-masks: $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	$$PYTHON_EXE scripts/mask_diff.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --held $(ECO_HELD) --report $(ECO_RESULTS)/reports/mask_diff.txt

# The mask report on a copy of the base's GDS with one cell moved, which
# must fail it (not in CI)
eco-mask-faults: $(RESULTS)/6_final.gds
	scripts/mask_diff_fault.sh $(RESULTS)/6_final.gds build/mask_faults

# Hand mutants of the change against its patched bench (not in CI). The
# fault run expects the 16-cycle delay, which meets the bound, to be caught,
# so it must fail.
eco-mutants: eco-sources
	scripts/eco_mutants.sh $(ECO_DIR) $(ECO_CONFIG)

eco-mutant-faults: eco-sources
	mkdir -p build/eco_$(ECO_NAME)
	echo 'delay_16 caught' > build/eco_$(ECO_NAME)/expected_fault
	status=0; scripts/eco_mutants.sh $(ECO_DIR) $(ECO_CONFIG) build/eco_$(ECO_NAME)/expected_fault \
	  > build/eco_$(ECO_NAME)/mutant_faults.log || status=$$?; cat build/eco_$(ECO_NAME)/mutant_faults.log; \
	  test $$status -ne 0 && grep -Eq '^delay_16 +caught +passes +MISS$$' build/eco_$(ECO_NAME)/mutant_faults.log

# Checks that the sign-off command does not make, on the change's layout
eco-own-checks: eco-views eco-masks
	SPARE_MODE=after scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/reports/scan_chains.txt
	python3 scripts/cell_count.py $(ECO_RESULTS)/views/$(DESIGN).v --json build/eco_final_cell_count.json
	tests/reset_xcheck.sh $(ECO_RESULTS)/views/$(DESIGN).v
	SPARE_MODE=after PLACED_DB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl
	SPARE_MODE=after DATABASE=$(ECO_RESULTS)/6_final.odb SPARE_TABLE=$(ECO_RESULTS)/views/$(DESIGN)_spares.inc \
	  $(OPENROAD) scripts/spare_reach.tcl 2>&1 | tee build/eco_spare_reach.log
	RESULTS_DIR=$(ECO_RESULTS) SPEF_SS=$(ECO_RESULTS)/views/$(DESIGN)_ss.spef SPEF_FF=$(ECO_RESULTS)/views/$(DESIGN)_ff.spef \
	  $(OPENROAD) scripts/clock_figures.tcl

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# The change's function, from its patched sources and their synthesis, laid
# out in full on a smaller outline by the same stages, with a design
# configuration, stamps, results and sign-off configuration of its own
DERIVATIVE          := compact
DERIV_NAME          := $(DESIGN)_$(DERIVATIVE)
DERIV_RESULTS       := build/$(DERIV_NAME)
DERIV_STAMPS        := $(STAMPS)/$(DERIV_NAME)
DERIV_CONFIG        := flow/design_$(DERIVATIVE).tcl
DERIV_THREADS       ?= 4
DERIV_ROUTE_THREADS ?= 6
DERIV_ENV           := DESIGN_TCL=$(DERIV_CONFIG) DESIGN_JSON=$(ECO_SOURCES)/design.json \
                       SYNTH_NETLIST=$(ECO_NETLIST) RESULTS_DIR=$(DERIV_RESULTS)
DERIV_SETTINGS      := flow/scripts/settings.tcl flow/design.tcl $(DERIV_CONFIG) $(ECO_SOURCES)/design.json $(SDCS)
DERIV_OPENROAD      := $(DERIV_ENV) openroad -exit -no_init -threads $(DERIV_THREADS)
DERIV_SIGNOFF        = signoff run signoff/$(DERIV_NAME).toml

$(eval $(call layout_stages,$(DERIV_RESULTS),$(DERIV_STAMPS),$(DERIV_ENV),$(DERIV_SETTINGS),$(ECO_NETLIST),$(DERIV_THREADS),$(DERIV_ROUTE_THREADS),$(ECO_SOURCES)/design.json))

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-gds compact-views \
        compact-check-views compact-power-sources compact-own-checks compact-clock-breakdown ci-compact \
        compact-rc-figures

compact-floorplan: $(DERIV_RESULTS)/2_floorplan.odb
compact-place: $(DERIV_RESULTS)/5_place.odb
compact-cts: $(DERIV_RESULTS)/6_1_cts.odb
compact-grt: $(DERIV_RESULTS)/6_2_grt.odb
compact-route: $(DERIV_RESULTS)/6_4_route.odb
compact-gds: $(DERIV_RESULTS)/6_final.gds
compact-views: $(DERIV_RESULTS)/views/$(DESIGN).gds
compact-check-views: $(DERIV_RESULTS)-check-views

# The derivative's feed points, from its own grid
compact-power-sources: $(DERIV_RESULTS)/4_pdn.odb
	DATABASE=$< SOURCES=build/$(DERIV_NAME).power.toml $(DERIV_OPENROAD) scripts/power_sources.tcl
	diff build/$(DERIV_NAME).power.toml signoff/$(DERIV_NAME).power.toml

# Checks that the sign-off command does not make, on its final layout
compact-own-checks: compact-gds compact-views compact-power-sources
	scripts/scan_shift.sh $(DERIV_RESULTS)/6_final.odb $(DERIV_RESULTS)/reports/scan_chains.txt
	python3 scripts/cell_count.py $(DERIV_RESULTS)/views/$(DESIGN).v --json build/$(DERIV_NAME)_cell_count.json
	tests/reset_xcheck.sh $(DERIV_RESULTS)/views/$(DESIGN).v
	PLACED_DB=$(DERIV_RESULTS)/6_final.odb $(DERIV_OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$(DERIV_RESULTS)/6_final.odb SPARE_TABLE=$(DERIV_RESULTS)/views/$(DESIGN)_spares.inc \
	  $(DERIV_OPENROAD) scripts/spare_reach.tcl 2>&1 | tee build/$(DERIV_NAME)_spare_reach.log
	SPEF_SS=$(DERIV_RESULTS)/views/$(DESIGN)_ss.spef SPEF_FF=$(DERIV_RESULTS)/views/$(DESIGN)_ff.spef \
	  $(DERIV_OPENROAD) scripts/clock_figures.tcl

# Clock tree power by level on the derivative's signed layout
DERIV_SIGNED := build/signoff/$(DERIV_NAME)
compact-clock-breakdown:
	DATABASE=$(DERIV_SIGNED)/layout/final.odb SPEF_TT=$(DERIV_SIGNED)/parasitics/tt_025C_1v80.spef \
	  ACTIVITY=$(DERIV_SIGNED)/activity/activity.tcl SIGNED_POWER=$(DERIV_SIGNED)/power/instances.tsv \
	  $(DERIV_OPENROAD) scripts/clock_breakdown.tcl 2>&1 | tee build/$(DERIV_NAME)_clock_breakdown.log

# The derivative's lock and design checks, the reusable files against its
# configuration, and its floorplan and grid against its committed feed
# points
ci-compact: eco-synth
	$(DERIV_SIGNOFF) --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/ci_compact
	DESIGN_TCL=$(DERIV_CONFIG) DESIGN_JSON=$(ECO_SOURCES)/design.json python3 scripts/check_reuse.py
	$(MAKE) compact-power-sources

# Requirement 4 and 5 figures on the derivative's final layout, with the
# block's fitted RC table as handed over (not in CI)
compact-rc-figures: $(DERIV_RESULTS)/6_final.odb
	$(DERIV_ENV) RC_DIR=build/rc_$(DERIVATIVE) tclsh scripts/stage_drift.tcl
	$(DERIV_ENV) RC_DIR=build/rc_$(DERIVATIVE) tclsh scripts/rc_correlation.tcl
