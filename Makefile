# Cumberland-DCR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := dcr
FLOW := flow/$(DESIGN)
LIB := flow/lib
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# Tool settings, read by the flow scripts
export DCR_BUILD := $(abspath $(BUILD))
export DCR_RTL ?= $(CURDIR)/rtl/dcr_pkg.sv $(filter-out %/dcr_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))
export DCR_SDC ?= $(CURDIR)/constraints/dcr_func.sdc
export DCR_THREADS ?= 8
export TMPDIR ?= /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads 4
OPENROAD_PLACE := openroad -no_init -exit -threads $(DCR_THREADS)
TIME := /usr/bin/time -f "run: %e s, %M kB peak"

# Inputs of each stage, hashed for the content stamps
SETUP := $(FLOW)/setup.tcl $(LIB)/load.tcl $(LIB)/checks.tcl
SYNTH_INPUTS := $(DCR_RTL) $(FLOW)/setup.tcl $(FLOW)/synth.tcl $(LIB)/cell_count.tcl $(LIB)/abc_delay.script
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(DCR_SDC) $(SETUP) $(FLOW)/floorplan.tcl
PINS_INPUTS := $(BUILD)/2_1_floorplan.odb constraints/dcr_pins.csv $(SETUP) $(FLOW)/pins.tcl
SCAN_INPUTS := $(BUILD)/2_2_pins.odb $(SETUP) $(FLOW)/scan.tcl
PDN_INPUTS := $(BUILD)/2_3_scan.odb $(SETUP) $(FLOW)/pdn.tcl
GLOBAL_INPUTS := $(BUILD)/2_4_pdn.odb $(DCR_SDC) $(SETUP) $(LIB)/ties.tcl $(FLOW)/place.tcl
SPARES_INPUTS := $(BUILD)/3_1_global.odb $(SETUP) $(FLOW)/spares.tcl
RESIZE_INPUTS := $(BUILD)/3_2_spares.odb $(DCR_SDC) $(SETUP) $(LIB)/ties.tcl $(FLOW)/resize.tcl
REPORT_INPUTS := $(BUILD)/3_place.odb $(DCR_SDC) $(SETUP) $(FLOW)/report_place.tcl
STITCH_INPUTS := $(BUILD)/3_place.odb $(DCR_SDC) $(SETUP) $(FLOW)/stitch.tcl
CLOCK_INPUTS := $(BUILD)/3_stitch.odb $(DCR_SDC) $(SETUP) $(FLOW)/clock.tcl $(LIB)/walls.tcl
HOLD_INPUTS := $(BUILD)/4_1_clock.odb constraints/dcr_shift.sdc $(SETUP) $(FLOW)/hold.tcl
ROUTE_INPUTS := $(BUILD)/4_clock.odb $(DCR_SDC) $(SETUP) $(FLOW)/route.tcl $(LIB)/detours.tcl $(LIB)/walls.tcl $(LIB)/diodes.tcl
DETAIL_INPUTS := $(BUILD)/5_1_global_route.odb $(DCR_SDC) $(SETUP) $(FLOW)/detail_route.tcl
ECO_INPUTS := $(BUILD)/5_route.odb $(DCR_SDC) $(SETUP) $(FLOW)/eco.tcl $(LIB)/walls.tcl $(LIB)/diodes.tcl $(FLOW)/extract.tcl $(LIB)/extract.tcl
ECO2_INPUTS := $(BUILD)/6_0_eco.odb $(DCR_SDC) $(SETUP) $(FLOW)/eco.tcl $(LIB)/walls.tcl $(LIB)/diodes.tcl $(FLOW)/extract.tcl $(LIB)/extract.tcl
ANTENNA_INPUTS := $(BUILD)/6_1_eco.odb $(SETUP) $(FLOW)/antenna.tcl
FINAL_INPUTS := $(BUILD)/final.odb $(DCR_SDC) $(SETUP) $(FLOW)/final.tcl $(LIB)/extract.tcl $(LIB)/stream.py $(LIB)/picture.py
VIEWS_INPUTS := $(BUILD)/final.gds $(DCR_SDC) $(SETUP) $(FLOW)/views.tcl

.PHONY: all synth floorplan place stitch clock route final views ci-flow checks signoff signoff-a signoff-b signoff-flag signoff-revb revb-build-b revb-build-flag revb-signoff antenna-b antenna-flag congestion-map detour-units clean force

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_4_pdn.odb
place: $(REPORTS)/place_timing_functional.txt
clock: $(BUILD)/4_clock.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/final.gds
views: $(BUILD)/views/dcr_top.lef
stitch: $(BUILD)/3_stitch.odb
ci-flow: place stitch
	@grep -h "^run:" $(LOGS)/*.log | awk '{total += $$2} END {printf "ci-flow: %.0f s in all stages\n", total}'
	@echo "ci-flow: placement and scan stitching passed their checks"

# The build folder is a link to a cache in a working copy, and a plain
# folder in a fresh clone
build:
	mkdir -p build

# Show only the stage's progress lines and errors on the console
show = { grep -E "^($(1)|run):|ERROR|^Error" || true; }

# Rewrite a stamp only when the hash of its inputs changes, so that a
# stage reruns on new content and never on a new file date alone
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/%.sum: force | build
	$(call stamp,$($(shell echo $* | tr a-z A-Z)_INPUTS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	$(TIME) $(YOSYS) -c $(FLOW)/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | $(call show,synth)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(TIME) $(OPENROAD) $(FLOW)/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log | $(call show,floorplan|check_macros)

$(BUILD)/2_2_pins.odb: $(STAMPS)/pins.sum
	$(TIME) $(OPENROAD) $(FLOW)/pins.tcl 2>&1 | tee $(LOGS)/2_2_pins.log | $(call show,pins|check_pins)

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.sum
	$(TIME) $(OPENROAD) $(FLOW)/scan.tcl 2>&1 | tee $(LOGS)/2_3_scan.log | $(call show,scan)

$(BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sum
	$(TIME) $(OPENROAD) $(FLOW)/pdn.tcl 2>&1 | tee $(LOGS)/2_4_pdn.log | $(call show,check_supplies)

$(BUILD)/3_1_global.odb: $(STAMPS)/global.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/place.tcl 2>&1 | tee $(LOGS)/3_1_global.log | $(call show,place|ties)

$(BUILD)/3_2_spares.odb: $(STAMPS)/spares.sum
	$(TIME) $(OPENROAD) $(FLOW)/spares.tcl 2>&1 | tee $(LOGS)/3_2_spares.log | $(call show,spares|check_spares)

$(BUILD)/3_place.odb: $(STAMPS)/resize.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/resize.tcl 2>&1 | tee $(LOGS)/3_3_resize.log | $(call show,resize)

$(REPORTS)/place_timing_functional.txt: $(STAMPS)/report.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/report_place.tcl 2>&1 | tee $(LOGS)/3_4_report.log | $(call show,report|check_\w+)

$(BUILD)/3_stitch.odb: $(STAMPS)/stitch.sum
	$(TIME) $(OPENROAD) $(FLOW)/stitch.tcl 2>&1 | tee $(LOGS)/3_5_stitch.log | $(call show,stitch)

$(BUILD)/4_1_clock.odb: $(STAMPS)/clock.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/clock.tcl 2>&1 | tee $(LOGS)/4_1_clock.log | $(call show,clock)

$(BUILD)/4_clock.odb: $(STAMPS)/hold.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/hold.tcl 2>&1 | tee $(LOGS)/4_2_hold.log | $(call show,hold)

$(BUILD)/5_1_global_route.odb: $(STAMPS)/route.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log | $(call show,route)

$(BUILD)/5_route.odb: $(STAMPS)/detail.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log | $(call show,detail_route)

$(BUILD)/6_0_eco.odb: $(STAMPS)/eco.sum
	DCR_ECO_FROM=5_route DCR_ECO_TO=6_0_eco $(TIME) $(OPENROAD_PLACE) $(FLOW)/eco.tcl 2>&1 | tee $(LOGS)/6_0_eco.log | $(call show,eco)

$(BUILD)/6_1_eco.odb: $(STAMPS)/eco2.sum
	DCR_ECO_FROM=6_0_eco DCR_ECO_TO=6_1_eco $(TIME) $(OPENROAD_PLACE) $(FLOW)/eco.tcl 2>&1 | tee $(LOGS)/6_1_eco.log | $(call show,eco)

# A repair that leaves router markers fails, and the layout then goes on
# as the ECO wrote it, so that sign-off judges its antenna violations
$(BUILD)/final.odb: $(STAMPS)/antenna.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/antenna.tcl 2>&1 | tee $(LOGS)/6_2_antenna.log | $(call show,antenna) || \
	  DCR_ANTENNA_REPAIR=0 $(TIME) $(OPENROAD_PLACE) $(FLOW)/antenna.tcl 2>&1 | tee $(LOGS)/6_2_antenna_kept.log | $(call show,antenna)

$(BUILD)/final.gds: $(STAMPS)/final.sum
	$(TIME) $(OPENROAD_PLACE) $(FLOW)/final.tcl 2>&1 | tee $(LOGS)/6_3_final.log | $(call show,final|stream|picture)

# Hand-off views, each corner's Liberty in a session of its own
$(BUILD)/views/dcr_top.lef: $(STAMPS)/views.sum
	for view in slow typ fast layout shift; do \
	  DCR_VIEW=$$view $(TIME) openroad -no_init -exit -threads 1 $(FLOW)/views.tcl 2>&1 | tee $(LOGS)/6_4_views_$$view.log | $(call show,views); \
	done

# Stage inputs that an earlier stage makes
$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v
$(STAMPS)/pins.sum: $(BUILD)/2_1_floorplan.odb
$(STAMPS)/scan.sum: $(BUILD)/2_2_pins.odb
$(STAMPS)/pdn.sum: $(BUILD)/2_3_scan.odb
$(STAMPS)/global.sum: $(BUILD)/2_4_pdn.odb
$(STAMPS)/spares.sum: $(BUILD)/3_1_global.odb
$(STAMPS)/resize.sum: $(BUILD)/3_2_spares.odb
$(STAMPS)/report.sum: $(BUILD)/3_place.odb
$(STAMPS)/stitch.sum: $(BUILD)/3_place.odb
$(STAMPS)/clock.sum: $(BUILD)/3_stitch.odb
$(STAMPS)/hold.sum: $(BUILD)/4_1_clock.odb
$(STAMPS)/route.sum: $(BUILD)/4_clock.odb
$(STAMPS)/detail.sum: $(BUILD)/5_1_global_route.odb
$(STAMPS)/eco.sum: $(BUILD)/5_route.odb
$(STAMPS)/eco2.sum: $(BUILD)/6_0_eco.odb
$(STAMPS)/antenna.sum: $(BUILD)/6_1_eco.odb
$(STAMPS)/final.sum: $(BUILD)/final.odb
$(STAMPS)/views.sum: $(BUILD)/final.gds

# Project checks on the final layout. The clock check reads the sign-off
# run's extraction, so it follows that run.
SIGNOFF_OUT := build/signoff/$(DESIGN)
CHECKS := check-xrtl check-xsynth check-xfinal check-clock check-spares check-top-metal check-floorplan check-scan

checks: $(CHECKS) check-antenna

check-xrtl:
	python3 scripts/reset_xcheck.py

check-xsynth:
	python3 scripts/reset_xcheck.py --netlist $(BUILD)/1_synth.v

check-xfinal:
	python3 scripts/reset_xcheck.py --netlist $(BUILD)/final.v

check-clock:
	openroad -python -exit -no_init scripts/check_clock_tree.py $(BUILD)/final.odb \
	  --spef slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  --pending signoff/pending

check-spares:
	openroad -python -exit -no_init scripts/check_spares.py $(BUILD)/final.odb

check-top-metal:
	openroad -python -exit -no_init scripts/check_top_metal.py $(BUILD)/final.odb --gds $(BUILD)/final.gds

check-floorplan:
	openroad -python -exit -no_init scripts/check_floorplan.py $(BUILD)/final.odb --stage final --pending signoff/pending

check-scan:
	python3 scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --chains $(REPORTS)/scan_chains.txt

# Antenna ratios of the GDS with the SRAMs' own wires and gates, which
# the router's check does not see. It takes about half an hour, so make
# signoff runs it beside the sign-off runs.
ANTENNA_THREADS ?= 2

check-antenna:
	python3 scripts/check_antenna_strict.py $(BUILD)/final.gds --out $(BUILD)/antenna_strict --threads $(ANTENNA_THREADS)

# Show the strict check failing on a Metal2 plate whose diode joins it only
# through Metal3, and passing once the diode joins it on Metal2
antenna-self-test:
	python3 scripts/check_antenna_strict.py --self-test --out build/antenna_self_test --threads 1

.PHONY: $(CHECKS) check-antenna antenna-self-test

# Rebuild every stage from the committed files, then judge the result:
# revision A, the full revision B and the variant with the overflow flag
# alone, each by a whole sign-off run with --record, and the project checks
# of each whatever its verdict. One sign-off run of revision A took 17.8 GB
# over its process tree (release 1.1's database, measured to its DRC), and
# three side by side with a layout ran out of the machine's 48 GB, so at
# most SIGNOFF_SLOTS of them run at once (peak_memory.py holds a slot for
# each and logs its peak). Revision A's sign-off starts while both
# revision B variants are built one after the other.
REVB_FLAG_DIR := build/revb_flag
SIGNOFF_SLOTS ?= 2
SIGNOFF_RUN = python3 $(LIB)/peak_memory.py --slots $(SIGNOFF_SLOTS) --lock-dir build/signoff_slots

signoff:
	rm -rf $(BUILD) $(REVB_DIR) $(REVB_FLAG_DIR) build/signoff_slots
	$(MAKE) final views
	$(MAKE) -k -j3 signoff-a signoff-revb check-antenna

signoff-a:
	status=0; \
	$(SIGNOFF_RUN) $(DESIGN) -- signoff run signoff/$(DESIGN).toml --record > $(LOGS)/signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|memory)" $(LOGS)/signoff.log; \
	$(MAKE) -k $(CHECKS) > $(LOGS)/checks.log 2>&1 || status=1; \
	grep -E "PASS|FAIL" $(LOGS)/checks.log; \
	exit $$status

# Both revision B variants on revision A's final database, built side by
# side at half the threads each, then their sign-off runs. Revision A's
# database is taken as made (-o), so that the two builds do not both
# rewrite its stamps.
FLAG_ONLY := REVB_DIR=$(REVB_FLAG_DIR) REVB_CHANGES=overflow_flag REVB_LEVEL=$(DESIGN)_revb_flag
REVB_THREADS := $(shell echo $$(( ($(DCR_THREADS) + 1) / 2 )))

signoff-revb:
	$(MAKE) -j2 revb-build-b revb-build-flag
	$(MAKE) -k -j4 signoff-b signoff-flag antenna-b antenna-flag

antenna-b:
	$(MAKE) check-revb-antenna

antenna-flag:
	$(MAKE) $(FLAG_ONLY) check-revb-antenna

revb-build-b:
	$(MAKE) -o $(BUILD)/final.gds DCR_THREADS=$(REVB_THREADS) revb-synth revb-final revb-views

revb-build-flag:
	$(MAKE) -o $(BUILD)/final.gds DCR_THREADS=$(REVB_THREADS) $(FLAG_ONLY) revb-synth revb-final revb-views

signoff-b: revb-signoff

signoff-flag:
	$(MAKE) $(FLAG_ONLY) revb-signoff

# Judge a revision B variant, built on revision A's final database, by its
# sign-off run and then the project checks of revb-checks. Each variant is a
# level of its own, named by REVB_LEVEL, with the same limits and frozen
# table.
REVB_LEVEL ?= $(DESIGN)_revb

revb-signoff:
	status=0; \
	$(SIGNOFF_RUN) $(REVB_LEVEL) -- signoff run signoff/$(DESIGN)_revb.toml -D level=$(REVB_LEVEL) -D revb=$(REVB_DIR) --record 2>&1 \
	  | tee $(REVB_DIR)/dcr/logs/signoff.log || status=1; \
	$(MAKE) -k $(REVB_CHECKS) 2>&1 | tee $(REVB_DIR)/dcr/logs/checks.log || status=1; \
	exit $$status

# Sort the global route's detour list by driving unit, and fail on a
# line-buffer or tie net (reads the route stage's database)
detour-units:
	openroad -python -exit -no_init $(LIB)/detour_units.py $(BUILD)/5_1_global_route.odb $(REPORTS)/route_detours.txt

# Congestion picture of the global route, from the tree stage's database
congestion-map: $(BUILD)/4_clock.odb
	xvfb-run -a openroad -gui -no_init -exit -threads $(DCR_THREADS) $(LIB)/heatmap.tcl 2>&1 | tee $(LOGS)/heatmap.log | $(call show,heatmap)
	python3 $(LIB)/congestion_map.py $(REPORTS)/route_heatmap.csv $(REPORTS)/route_heatmap.png 0.35

# Revision B: patched sources, synthesis, metal ECO, views and checks
include eco/revb.mk
include eco/revb_layout.mk

clean:
	rm -rf $(BUILD) $(REVB_DIR) $(REVB_FLAG_DIR) build/signoff_slots

# Power by group at the typical corner, on a stage's database with the
# activity of sign-off's workload run. A routed stage reads its typical
# SPEF and an earlier one, such as 4_1_clock, the placement estimate.
POWER_STAGE ?= final
POWER_DB ?= $(BUILD)/$(POWER_STAGE).odb
POWER_SPEF ?= $(if $(filter 5_route 6_0_eco final,$(POWER_STAGE)),$(BUILD)/$(POWER_STAGE)_typ.spef)
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/report.json

.PHONY: power-table

power-table:
	@mkdir -p $(LOGS)
	DCR_POWER_DB=$(POWER_DB) DCR_POWER_SPEF=$(POWER_SPEF) DCR_POWER_ACTIVITY=$(POWER_ACTIVITY) DCR_POWER_SIGNOFF=$(POWER_SIGNOFF) \
	  $(TIME) openroad -no_init -exit -threads 2 $(LIB)/power_split.tcl 2>&1 | tee $(LOGS)/power_$(POWER_STAGE).log | $(call show,power)
	@cat $(REPORTS)/power_$(basename $(notdir $(POWER_DB))).txt

# Proof that both line-buffer channels count as the pixel unit does
.PHONY: formal-copies

formal-copies:
	python3 tests/formal/linebuf_copies.py

# Proofs of the bench's surviving mutants, each with a sanity run that must fail
.PHONY: mutant-proofs

mutant-proofs:
	tests/mutants/prove.sh $(BUILD)/mutants
