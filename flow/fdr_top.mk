# TOP LEVEL
# The stages of fdr_top come from level_rules in flow.mk. This file adds the
# partitions' abstracts and timing views to them, and the ECO route trial.

# The top reads the routed partitions' views (make views-<block>). TOP_VIEWS_FROM=cts selects the
# views written after the partitions' clock trees, and TOP_VIEWS_FROM=placed those written from
# the placed partitions, so that the top can be built before the partitions are routed.
TOP_VIEWS_FROM ?= routed
ifeq ($(TOP_VIEWS_FROM),placed)
FLOW_SLICE_VIEWS ?= $(PROJECT_HOME)/build/flow_slice/results/asap7/flow_slice/base/placed_views
RESEQ_VIEWS ?= $(PROJECT_HOME)/build/reseq/results/asap7/reseq/base/placed_views
else ifeq ($(TOP_VIEWS_FROM),cts)
FLOW_SLICE_VIEWS ?= $(PROJECT_HOME)/build/flow_slice/results/asap7/flow_slice/base/cts_views
RESEQ_VIEWS ?= $(PROJECT_HOME)/build/reseq/results/asap7/reseq/base/cts_views
else
FLOW_SLICE_VIEWS ?= $(PROJECT_HOME)/build/flow_slice/results/asap7/flow_slice/base
RESEQ_VIEWS ?= $(PROJECT_HOME)/build/reseq/results/asap7/reseq/base
endif
export FLOW_SLICE_VIEWS RESEQ_VIEWS

# The partitions' typical views replace the slow ones that the back-end settings would give
# the top's typical-corner reports.
# The top's registers stand along the north band and beside the partitions, and leaf clusters
# of the stock diameter left long leaf wires: clock-pin slew up to 60 ps on placement wires.
BACKEND_OVERRIDES_fdr_top = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(QUEUE_LIB) \
    $(FLOW_SLICE_VIEWS)/flow_slice_typ.lib $(RESEQ_VIEWS)/reseq_typ.lib' \
    CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 25 \
    -sink_clustering_size 12 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}'

# The ECO's repair also reads the typical corner: run 33's sign-off missed hold there by 4.3 ps
# on four AXI address inputs, which the slow and fast corners that the flow repairs pass.
# The ECO routes its changes on the kept wires, as the reseq's does (flow/reseq/eco.mk): run 44's
# detailed route ended with no marker, and its ECO, which destroyed every wire for 249 changed
# cells, took 1 h 49 min to route the whole top again.
# Hold is repaired to 14 ps, not the 8 ps of flow/fdr_top/config.mk: run 55's ECO repaired it to
# +8.1 ps at FF, and sign-off read -2.7 ps at FF on the ECO's route (u_delay_line stage 0 into
# stage 1, whose capture register hangs 10.1 ps of leaf wire behind its driver). A trial session
# on run 55's detailed route found the same +8.1 ps at FF with scan enable held low as with it
# free, so the gap is the route after the repair and the extraction, not the mode.
ECO_OVERRIDES_fdr_top = CORNERS='slow typ fast' ECO_ROUTE_INCREMENTAL=1 ECO_HOLD_MARGIN=14

TOP_VIEWS = $(FLOW_SLICE_VIEWS)/flow_slice.lef $(FLOW_SLICE_VIEWS)/flow_slice_slow.lib \
            $(FLOW_SLICE_VIEWS)/flow_slice_fast.lib \
            $(RESEQ_VIEWS)/reseq.lef $(RESEQ_VIEWS)/reseq_slow.lib $(RESEQ_VIEWS)/reseq_fast.lib

# PARTITION VIEWS
# Synthesis needs the views to exist, the floorplan reruns when their content
# changes. A missing view stops the build.
ifeq ($(TOP_VIEWS_FROM),placed)
$(call stamps,fdr_top)/partition_views.hash: FORCE
else ifeq ($(TOP_VIEWS_FROM),cts)
$(call stamps,fdr_top)/partition_views.hash: FORCE $(call stamps,flow_slice)/cts_views.done $(call stamps,reseq)/cts_views.done
else
$(call stamps,fdr_top)/partition_views.hash: FORCE $(call stamps,flow_slice)/views.done $(call stamps,reseq)/views.done
endif
	@$(PYTHON) flow/lib/stamp.py $@ $(TOP_VIEWS) -- $(VARIANT)

# The top's GDS takes in the routed partitions' layouts.
$(call stamps,fdr_top)/final.done: $(call stamps,flow_slice)/final.done $(call stamps,reseq)/final.done

# Synthesis writes 1_synth.odb, and the later stages take the partitions' masters from it, not
# from the LEF files. A top synthesized before the partitions' views changed kept their old
# obstructions: run 55's top held the reseq's placement-time LEF, whose obstructions began 2 um
# above the routed reseq's bottom edge, and sign-off's macros check found 11 differences on each
# partition. Synthesis therefore reruns when the views' content changes.
$(call stamps,fdr_top)/synth.done: $(call stamps,fdr_top)/partition_views.hash
$(call stamps,fdr_top)/floorplan.done: $(call stamps,fdr_top)/partition_views.hash

# ECO ROUTE TRIAL
# Global route of the ECO revision's completion nets on the placed base, with
# the completion ports moved to the east edge.
.PHONY: eco-trial-fdr_top
eco-trial-fdr_top: $(call stamps,fdr_top)/place.done flow/fdr_top/eco_trial.tcl
	rm -rf build/fdr_top/eco_trial/$(VARIANT)
	mkdir -p build/fdr_top/eco_trial/$(VARIANT)
	$(call orfs,fdr_top) run RUN_SCRIPT=$(PROJECT_HOME)/flow/fdr_top/eco_trial.tcl \
	    RUN_LOG_NAME_STEM=eco_trial \
	    TRIAL_DB=$(PROJECT_HOME)/$(call results,fdr_top)/3_place.odb \
	    TRIAL_DIR=$(PROJECT_HOME)/build/fdr_top/eco_trial/$(VARIANT)
	cat build/fdr_top/eco_trial/$(VARIANT)/summary.txt
	grep -q '^complete' build/fdr_top/eco_trial/$(VARIANT)/summary.txt

# SYNTHESIS WITHOUT PARTITION VIEWS
# CI places only flow_slice, so it synthesizes the top with both partitions as
# black boxes, for the early constraint checks on the top's own logic.
.PHONY: synth-fdr_top-blackbox
synth-fdr_top-blackbox:
	rm -rf build/fdr_top/results/asap7/fdr_top/blackbox
	$(call orfs,fdr_top) FLOW_VARIANT=blackbox SYNTH_BLACKBOXES='flow_slice reseq' \
	    BLOCK_RTL='$(abspath $(wildcard rtl/top/*.sv rtl/slice/*.sv rtl/reseq/*.sv))' \
	    ADDITIONAL_LEFS='$$(QUEUE_LEF)' \
	    ADDITIONAL_LIBS='$$(QUEUE_LIB) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib' \
	    SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(QUEUE_LIB)' \
	    FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(QUEUE_LIB)' \
	    do-yosys-canonicalize do-yosys
	$(PYTHON) flow/lib/strip_blackbox_parameters.py build/fdr_top/results/asap7/fdr_top/blackbox/1_2_yosys.v flow_slice reseq

# BUMPS
# Sign-off feeds the top's grid at the bumps that the floorplan stage writes. The committed copy
# is what signoff/fdr_top.toml includes.
.PHONY: bumps-fdr_top
bumps-fdr_top: $(call stamps,fdr_top)/floorplan.done
	$(PYTHON) scripts/check_bumps.py $(call results,fdr_top)/power_sources.toml
	cp $(call results,fdr_top)/power_sources.toml signoff/fdr_top_bumps.toml
