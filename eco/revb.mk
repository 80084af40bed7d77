# Revision B sources and synthesis

# Changes applied to the copy, in this order. REVB_CHANGES=overflow_flag
# builds the variant with the sticky flag alone.
REVB_CHANGES ?= strong_pair overflow_flag
REVB_DIR ?= build/revb

# Revision A sources and the selected patches, hashed for the copy
REVB_PATCHES := $(foreach change,$(REVB_CHANGES),$(wildcard eco/$(change).patch eco/$(change).model.patch eco/$(change).tb.patch))
REVB_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*)) design.json eco/revb_bench_runs.json $(REVB_PATCHES)

# Patched RTL, package first as for revision A
REVB_RTL := $(patsubst rtl/%,$(abspath $(REVB_DIR))/rtl/%,rtl/dcr_pkg.sv $(filter-out rtl/dcr_pkg.sv,$(sort $(wildcard rtl/*.sv))))
REVB_SYNTH_INPUTS := $(REVB_RTL) $(REVB_DIR)/design.json flow/dcr/setup.tcl flow/dcr/synth.tcl flow/lib/cell_count.tcl flow/lib/abc_delay.script

.PHONY: revb-sources revb-synth

revb-sources: $(REVB_DIR)/design.json
revb-synth: $(REVB_DIR)/dcr/1_synth.v

# Rewrite a stamp only when its inputs or the selected changes differ
define revb_source_stamp
	@mkdir -p $(@D)
	@{ echo "changes: $(REVB_CHANGES)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: revb $(notdir $@) changed"; fi
endef

$(REVB_DIR)/stamps/sources.sum: force
	$(call revb_source_stamp,$(REVB_SOURCES))

$(REVB_DIR)/stamps/synth.sum: $(REVB_DIR)/design.json force
	$(call revb_source_stamp,$(REVB_SYNTH_INPUTS))

# Copy the sources afresh and patch the copy. Every selected change needs
# its RTL patch, and its model and testbench patches are applied when they
# exist. A patch must apply exactly, without fuzz.
$(REVB_DIR)/design.json: $(REVB_DIR)/stamps/sources.sum
	@test -n "$(strip $(REVB_CHANGES))" || { echo "revb: REVB_CHANGES is empty"; exit 1; }
	@echo "revb: copying rtl, model and tb to $(REVB_DIR)"
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/model $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)/rtl $(REVB_DIR)/model $(REVB_DIR)/tb
	cp -p rtl/*.sv $(REVB_DIR)/rtl/
	cp -p model/*.py $(REVB_DIR)/model/
	cp -p tb/* $(REVB_DIR)/tb/
	@for change in $(REVB_CHANGES); do \
	  test -f eco/$$change.patch || { echo "revb: eco/$$change.patch is missing"; exit 1; }; \
	  for patch_file in eco/$$change.patch eco/$$change.model.patch eco/$$change.tb.patch; do \
	    test -f $$patch_file || continue; \
	    echo "revb: applying $$patch_file"; \
	    patch -p1 -d $(REVB_DIR) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	  done; \
	done

# Point the design description at the copies, with the runs of revision B
	sed -e 's|"rtl/|"$(REVB_DIR)/rtl/|' -e 's|"model/|"$(REVB_DIR)/model/|' -e 's|"tb/|"$(REVB_DIR)/tb/|' design.json > $@.base
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] += json.load(open(sys.argv[2])); json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $@.base eco/revb_bench_runs.json $@
	rm $@.base
	@echo "revb: wrote $@ with changes: $(REVB_CHANGES)"

# Synthesize the patched RTL with revision A's script
$(REVB_DIR)/dcr/1_synth.v: $(REVB_DIR)/stamps/synth.sum
	@mkdir -p $(REVB_DIR)/dcr/logs
	DCR_BUILD=$(abspath $(REVB_DIR)/dcr) DCR_RTL="$(REVB_RTL)" $(TIME) $(YOSYS) -c flow/dcr/synth.tcl 2>&1 \
	  | tee $(REVB_DIR)/dcr/logs/1_synth.log | $(call show,synth)
