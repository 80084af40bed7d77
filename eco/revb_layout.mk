# Revision B layout

REVB_CHANGES ?= strong_pair overflow_flag
REVB_BUILD ?= $(if $(REVB_DIR),$(REVB_DIR)/dcr,build/revb/dcr)
REVB_STAMPS = $(REVB_BUILD)/stamps
REVB_LOGS = $(REVB_BUILD)/logs
PYTHON_EXE ?= python3

REVB_ECO_INPUTS = $(BUILD)/final.odb $(BUILD)/final.gds eco/revb.tcl $(foreach change,$(REVB_CHANGES),eco/$(change).tcl) \
  $(DCR_SDC) $(SETUP) $(LIB)/extract.tcl $(LIB)/stream.py
REVB_VIEWS_INPUTS = $(REVB_BUILD)/final.gds $(DCR_SDC) $(SETUP) $(FLOW)/views.tcl

.PHONY: revb-final revb-views revb-checks check-revb-antenna check-base-xor check-revb-spares check-revb-xrtl check-revb-xsynth check-revb-xfinal check-revb-scan

revb-final: $(REVB_BUILD)/final.gds
revb-views: $(REVB_BUILD)/views/dcr_top.lef
REVB_CHECKS := check-base-xor check-revb-spares check-revb-xrtl check-revb-xsynth check-revb-xfinal check-revb-scan
revb-checks: $(REVB_CHECKS) check-revb-antenna

# Hash the inputs together with the selected changes, so that the ECO runs
# again for another variant as well as for new content
define revb_stamp
	@mkdir -p $(REVB_STAMPS) $(REVB_LOGS)
	@{ sha256sum $(1); echo "changes: $(REVB_CHANGES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: revb $(notdir $@) changed"; fi
endef

$(REVB_STAMPS)/eco.sum: force $(BUILD)/final.gds
	$(call revb_stamp,$(REVB_ECO_INPUTS))

$(REVB_STAMPS)/views.sum: force $(REVB_BUILD)/final.gds
	$(call revb_stamp,$(REVB_VIEWS_INPUTS))

# Apply the changes to revision A's final database, then write the
# database, netlist, GDS and SPEF of revision B
$(REVB_BUILD)/final.gds: $(REVB_STAMPS)/eco.sum
	DCR_REVB_BUILD=$(abspath $(REVB_BUILD)) DCR_REVB_CHANGES="$(REVB_CHANGES)" \
	  $(TIME) openroad -no_init -exit -threads $(DCR_THREADS) eco/revb.tcl 2>&1 | tee $(REVB_LOGS)/revb_final.log | $(call show,eco|revb|stream)

# Hand-off views, each corner's Liberty in a session of its own
$(REVB_BUILD)/views/dcr_top.lef: $(REVB_STAMPS)/views.sum
	for view in slow typ fast layout shift; do \
	  DCR_BUILD=$(abspath $(REVB_BUILD)) DCR_VIEW=$$view $(TIME) openroad -no_init -exit -threads 1 $(FLOW)/views.tcl 2>&1 | tee $(REVB_LOGS)/views_$$view.log | $(call show,views); \
	done

# Base layers against revision A, and the spares each change took, counted
# from the database before and after it
check-base-xor:
	$(PYTHON_EXE) scripts/check_base_xor.py $(BUILD)/final.gds $(REVB_BUILD)/final.gds

check-revb-spares:
	before=$(BUILD)/final.odb; status=0; \
	for change in $(REVB_CHANGES); do \
	  echo "check-revb-spares: $$change"; \
	  openroad -python -exit -no_init scripts/check_revb_spares.py $$before $(REVB_BUILD)/$$change.odb || status=1; \
	  before=$(REVB_BUILD)/$$change.odb; \
	done; \
	exit $$status

# Strict antenna check of the ECO's GDS
check-revb-antenna:
	python3 scripts/check_antenna_strict.py $(REVB_BUILD)/final.gds --out $(REVB_BUILD)/antenna_strict --threads $(ANTENNA_THREADS)

# Reset X-check of the patched RTL, its synthesis and the ECO netlist
check-revb-xrtl:
	python3 scripts/reset_xcheck.py --rtl $(REVB_RTL)

check-revb-xsynth:
	python3 scripts/reset_xcheck.py --netlist $(REVB_DIR)/dcr/1_synth.v

check-revb-xfinal:
	python3 scripts/reset_xcheck.py --netlist $(REVB_BUILD)/final.v

# Scan shift through the chains traced in the ECO netlist, which must be
# revision A's chains as stitched, because the changes leave every scan
# connection in place
check-revb-scan:
	python3 scripts/scan_shift_sim.py --netlist $(REVB_BUILD)/final.v --chains $(REPORTS)/scan_chains.txt
