FLOW_HOME ?= /opt/orfs/flow
PROJECT_HOME := $(CURDIR)
PARTITIONS := flow_slice reseq
VARIANT ?= base
NUM_CORES ?= 8
PYTHON ?= python3

# DFFHQx4 has no scan twin, so synthesis must map every register to DFFHQN. SLVT buffers are
# left out to keep SLVT under 28% of the cells.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL

RTL_DIR_flow_slice := rtl/slice
RTL_DIR_reseq := rtl/reseq
RTL_DIR_fdr_top := rtl/top

# STAGE INPUTS
# A stage's stamp hashes these files and the settings passed after them, never their dates.
LEVEL_INPUTS = flow/common/platform.mk flow/common/settings.mk \
               flow/$(1)/config.mk flow/$(1)/func.sdc
SYNTH_INPUTS = $(LEVEL_INPUTS) flow/common/synth.mk \
               rtl/fdr_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(if $(BLOCK_RTL),$(BLOCK_RTL),$(sort $(wildcard $(RTL_DIR_$(1))/*.sv)))
# A level's own hook scripts count from the floorplan on, except those of later stages.
LATER_HOOKS = %/clock_balance.tcl %/global_route.tcl %/eco_trial.tcl %/eco_clock.tcl %/eco_hold.tcl
LEVEL_HOOKS = $(filter-out $(LATER_HOOKS),$(sort $(wildcard flow/$(1)/*.tcl)))
FLOORPLAN_INPUTS = $(LEVEL_INPUTS) flow/common/floorplan.mk $(LEVEL_HOOKS) \
                   flow/lib/prepare_floorplan.tcl flow/lib/replace_scan_flops.tcl \
                   flow/lib/floorplan_util.tcl flow/lib/bridge_macro_supplies.tcl
PLACE_INPUTS = $(LEVEL_INPUTS) flow/common/place.mk $(LEVEL_HOOKS) \
               flow/lib/stitch_scan.tcl flow/lib/finish_place.tcl \
               flow/lib/pin_padding.tcl $(PLACE_LIBS_$(1))
# Library scripts that only some levels' hooks read.
PLACE_LIBS_reseq := flow/lib/port_buffers.tcl
PLACE_LIBS_fdr_top := flow/lib/port_buffers.tcl
CHECK_INPUTS = flow/$(1)/func.sdc flow/$(1)/shift.sdc flow/lib/check_placed.tcl

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(1)/config.mk \
       WORK_HOME=$(PROJECT_HOME)/build/$(1) FLOW_VARIANT=$(VARIANT) \
       PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       $(if $(BLOCK_RTL),BLOCK_RTL='$(abspath $(BLOCK_RTL))')

results = build/$(1)/results/asap7/$(1)/$(VARIANT)
stamps = build/$(1)/stamps/$(VARIANT)

.PHONY: FORCE
FORCE:

define level_rules

# SYNTHESIS
.PHONY: synth-$(1)
synth-$(1): $(call stamps,$(1))/synth.done

$(call stamps,$(1))/synth.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call SYNTH_INPUTS,$(1)) -- '$(FLOW_DONT_USE)' $(VARIANT)

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.hash
	rm -f $(call results,$(1))/1_*
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

# FLOORPLAN
.PHONY: floorplan-$(1)
floorplan-$(1): $(call stamps,$(1))/floorplan.done

$(call stamps,$(1))/floorplan.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call FLOORPLAN_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/synth.done $(call stamps,$(1))/floorplan.hash
	rm -f $(call results,$(1))/2_*
	$(call orfs,$(1)) do-floorplan
	touch $$@

# PLACEMENT
.PHONY: place-$(1)
place-$(1): $(call stamps,$(1))/place.done

$(call stamps,$(1))/place.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call PLACE_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/place.done: $(call stamps,$(1))/floorplan.done $(call stamps,$(1))/place.hash
	rm -f $(call results,$(1))/3_*
	$(call orfs,$(1)) do-place
	cp $(call results,$(1))/3_place.odb build/$(1)/$(VARIANT)_placed.odb
	touch $$@

# CHECKS ON THE PLACED DATABASE
# CHECK_DB and CHECK_SDC_DIR point the checks at another database or at other mode files.
.PHONY: check-$(1)
check-$(1): $(if $(CHECK_DB),,$(call stamps,$(1))/place.done) $(call CHECK_INPUTS,$(1))
	rm -rf build/$(1)/checks/$(VARIANT)
	mkdir -p build/$(1)/checks/$(VARIANT)
	for mode in func shift; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/check_placed.tcl \
	        RUN_LOG_NAME_STEM=check_$$$$mode CHECK_MODE=$$$$mode \
	        CHECK_DB=$(abspath $(or $(CHECK_DB),$(call results,$(1))/3_place.odb)) \
	        CHECK_SDC_DIR=$(abspath $(or $(CHECK_SDC_DIR),flow/$(1))) \
	        CHECK_DIR=$(PROJECT_HOME)/build/$(1)/checks/$(VARIANT) > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	    result=build/$(1)/checks/$(VARIANT)/$$$$mode.result; \
	    test -s $$$$result || { echo "check-$(1): $$$$mode check did not finish"; exit 1; }; \
	    cat $$$$result; \
	    if grep -q '^FAIL' $$$$result; then exit 1; fi; \
	done
	$(PYTHON) scripts/check_floorplan.py --block $(1) \
	    --db $(or $(CHECK_DB),$(call results,$(1))/3_place.odb) \
	    --floorplan $(call results,$(1))/2_floorplan.odb

endef

$(foreach level,$(PARTITIONS) fdr_top,$(eval $(call level_rules,$(level))))

# AGGREGATES
.PHONY: synth floorplan place ci-flow
synth: $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))

# The flow check in CI runs the main partition through global placement.
ci-flow: check-flow_slice

# PLACED TIMING REPORT
# Slack at the slow corner with estimated wires, cell count, area and SLVT share.
define report_rules
.PHONY: report-place-$(1)
report-place-$(1):
	mkdir -p build/$(1)/reports
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/report_placed.tcl \
	    RUN_LOG_NAME_STEM=report_placed \
	    REPORT_DB=$(abspath $(call results,$(1))/3_place.odb) \
	    REPORT_SDC=$(abspath flow/$(1)/func.sdc) \
	    REPORT_FILE=$(PROJECT_HOME)/build/$(1)/reports/placed.txt > /dev/null
	head -n 6 build/$(1)/reports/placed.txt

endef

$(foreach level,$(PARTITIONS) fdr_top,$(eval $(call report_rules,$(level))))

include flow/backend.mk
