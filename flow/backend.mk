# BACK END
# Clock tree, routing, finishing and views of the hardened partitions. ORFS reads the back-end
# settings through flow/common/backend.mk, which includes the partition's own configuration.

BACKEND_SETTINGS = flow/common/backend.mk
CTS_INPUTS = $(LEVEL_INPUTS) flow/common/place.mk $(BACKEND_SETTINGS) \
             flow/lib/clock_tree.tcl flow/lib/post_cts.tcl flow/lib/pin_padding.tcl $(wildcard flow/$(1)/clock_balance.tcl) \
             $(wildcard flow/$(1).mk)
ROUTE_INPUTS = $(LEVEL_INPUTS) flow/common/place.mk $(BACKEND_SETTINGS) flow/lib/post_global_route.tcl flow/lib/pin_padding.tcl \
               $(wildcard flow/$(1)/global_route.tcl)
ECO_INPUTS = $(LEVEL_INPUTS) $(BACKEND_SETTINGS) flow/lib/eco_extract.tcl flow/lib/eco_route.tcl flow/lib/final_names.tcl flow/lib/eco_access.tcl \
             $(wildcard flow/$(1).mk) \
             $(wildcard flow/$(1)/eco_clock.tcl) $(wildcard flow/$(1)/eco.mk)
FINAL_INPUTS = $(LEVEL_INPUTS) $(BACKEND_SETTINGS) flow/lib/final_layer_rc.tcl flow/lib/final_names.tcl
VIEWS_INPUTS = $(LEVEL_INPUTS) $(BACKEND_SETTINGS) flow/lib/write_views.tcl

# A partition's own ECO settings (ECO_OVERRIDES_<partition> in flow/<partition>/eco.mk) count for
# its ECO stage only, so that setting them does not route the partition again before its ECO.
-include $(wildcard $(patsubst %,flow/%/eco.mk,$(PARTITIONS)))

backend_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_HOME)/$(BACKEND_SETTINGS) \
               BLOCK_CONFIG=$(PROJECT_HOME)/flow/$(1)/config.mk \
               WORK_HOME=$(PROJECT_HOME)/build/$(1) FLOW_VARIANT=$(VARIANT) \
               PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)' \
               $(if $(BLOCK_RTL),BLOCK_RTL='$(abspath $(BLOCK_RTL))') $$(BACKEND_OVERRIDES_$(1)) \
               $(if $(wildcard flow/$(1)/global_route.tcl),PRE_GLOBAL_ROUTE_TCL=$(PROJECT_HOME)/flow/$(1)/global_route.tcl)

stage_reports = build/$(1)/reports/$(VARIANT)/$(2)

# STAGE REPORT
# $(1) partition, $(2) stage, $(3) database, $(4) parasitics: placement, extract, or a SPEF file.
# The slow corner's session extracts a routed database, and the other corners read its SPEF.
define stage_report
	rm -rf $(call stage_reports,$(1),$(2))
	mkdir -p $(call stage_reports,$(1),$(2))
	for corner in slow typ fast; do \
	    parasitics=$(4); \
	    if [ $$$$corner != slow ] && [ $(4) = extract ]; then \
	        parasitics=$(PROJECT_HOME)/$(call stage_reports,$(1),$(2))/extracted.spef; \
	    fi; \
	    $(call backend_orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/report_stage.tcl \
	        RUN_LOG_NAME_STEM=report_$(2)_$$$$corner REPORT_CORNER=$$$$corner \
	        REPORT_DB=$(PROJECT_HOME)/$(call results,$(1))/$(3) \
	        REPORT_SDC=$(PROJECT_HOME)/flow/$(1)/func.sdc \
	        REPORT_PARASITICS=$$$$parasitics \
	        REPORT_DIR=$(PROJECT_HOME)/$(call stage_reports,$(1),$(2)) > /dev/null || exit 1; \
	    test -s $(call stage_reports,$(1),$(2))/$$$$corner.txt || \
	        { echo "$(2)-$(1): no $$$$corner report"; exit 1; }; \
	done
	cat $(call stage_reports,$(1),$(2))/slow.txt $(call stage_reports,$(1),$(2))/typ.txt \
	    $(call stage_reports,$(1),$(2))/fast.txt
endef

# PARTITION VIEWS
# $(1) partition, $(2) database, $(3) parasitics (a SPEF file or placement), $(4) output folder,
# $(5) log name. One session a corner, each with only that corner loaded.
define partition_views
	mkdir -p $(4) build/$(1)/views/$(VARIANT)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' flow/$(1)/func.sdc > build/$(1)/views/$(VARIANT)/views.sdc
	for corner in slow typ fast; do \
	    $(call backend_orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/write_views.tcl \
	        RUN_LOG_NAME_STEM=$(5)_$$$$corner VIEW_CORNER=$$$$corner \
	        VIEW_DB=$(PROJECT_HOME)/$(2) VIEW_SPEF=$(3) \
	        VIEW_SDC=$(PROJECT_HOME)/build/$(1)/views/$(VARIANT)/views.sdc \
	        VIEW_DIR=$(PROJECT_HOME)/$(4) \
	        $$$$(test $$$$corner = slow && echo VIEW_LEF=$(PROJECT_HOME)/$(4)/$(1).lef) \
	        > /dev/null || exit 1; \
	    test -s $(4)/$(1)_$$$$corner.lib || { echo "$(1): no $$$$corner view in $(4)"; exit 1; }; \
	done
	test -s $(4)/$(1).lef
endef

define backend_rules

# CLOCK TREE
.PHONY: cts-$(1) report-cts-$(1)
cts-$(1): $(call stamps,$(1))/cts.done

$(call stamps,$(1))/cts.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call CTS_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/cts.done: $(call stamps,$(1))/place.done $(call stamps,$(1))/cts.hash
	rm -f $(call results,$(1))/4_*
	$(call backend_orfs,$(1)) do-cts
	$(call stage_report,$(1),cts,4_cts.odb,placement)
	touch $$@

report-cts-$(1):
	$(call stage_report,$(1),cts,4_cts.odb,placement)

# ROUTING
# Global route with repair, and detailed route with antenna repair.
.PHONY: route-$(1)
route-$(1): $(call stamps,$(1))/route.done

$(call stamps,$(1))/route.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call ROUTE_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/route.done: $(call stamps,$(1))/cts.done $(call stamps,$(1))/route.hash
	rm -f $(call results,$(1))/5_* $(call results,$(1))/route.guide
	$(call backend_orfs,$(1)) do-5_1_grt do-5_2_route
	cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_drt.odb
	touch $$@

# ECO AND FILLERS
# Extraction of the routed database in a session of its own (flow/lib/eco_extract.tcl), repair on
# its wires (flow/lib/eco_route.tcl), then filler cells. Its report
# is the routed stage's. The detailed route's own database is kept as 5_2_route_drt.odb.
.PHONY: eco-$(1) report-route-$(1)
eco-$(1): $(call stamps,$(1))/eco.done

$(call stamps,$(1))/eco.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call ECO_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/eco.done: $(call stamps,$(1))/route.done $(call stamps,$(1))/eco.hash
	rm -f $(call results,$(1))/5_3_* $(call results,$(1))/5_route.odb $(call results,$(1))/5_route.sdc
	test -s $(call results,$(1))/5_2_route_drt.odb || \
	    cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_drt.odb
	rm -f $(call results,$(1))/5_2_route_drt.spef
	$(call backend_orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_2_eco_extract > /dev/null
	test -s $(call results,$(1))/5_2_route_drt.spef
	$(call backend_orfs,$(1)) run RUN_SCRIPT=$(PROJECT_HOME)/flow/lib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_eco $$(ECO_OVERRIDES_$(1)) > /dev/null
	$(call backend_orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_report,$(1),route,5_route.odb,extract)
	touch $$@

report-route-$(1):
	$(call stage_report,$(1),route,5_route.odb,extract)

# FINISHING
# Final database, netlist, DEF and SPEF, then the merged GDS.
.PHONY: final-$(1) report-final-$(1)
final-$(1): $(call stamps,$(1))/final.done

$(call stamps,$(1))/final.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call FINAL_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/final.done: $(call stamps,$(1))/eco.done $(call stamps,$(1))/final.hash
	rm -f $(call results,$(1))/6_*
	$(call backend_orfs,$(1)) do-finish
	$(call backend_orfs,$(1)) do-gds
	test -s $(call results,$(1))/6_final.gds
	$(call stage_report,$(1),final,6_final.odb,$(PROJECT_HOME)/$(call results,$(1))/6_final.spef)
	touch $$@

report-final-$(1):
	$(call stage_report,$(1),final,6_final.odb,$(PROJECT_HOME)/$(call results,$(1))/6_final.spef)

# VIEWS
# LEF abstract and one Liberty view per corner, each corner in its own session, from the mode
# file without its driving cell. Scan enable is left free as well, so that the views keep the
# scan ports' arcs for the top's shift mode.
.PHONY: views-$(1)
views-$(1): $(call stamps,$(1))/views.done

$(call stamps,$(1))/views.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(call VIEWS_INPUTS,$(1)) -- $(VARIANT)

$(call stamps,$(1))/views.done: $(call stamps,$(1))/final.done $(call stamps,$(1))/views.hash
	rm -f $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_*.lib
	$(call partition_views,$(1),$(call results,$(1))/6_final.odb,$(PROJECT_HOME)/$(call results,$(1))/6_final.spef,$(call results,$(1)),views)
	touch $$@

# PLACED VIEWS
# Views of the placed partition with estimated wires, so that the top can be
# floorplanned and placed before the partitions are routed.
.PHONY: placed-views-$(1)
placed-views-$(1): $(call stamps,$(1))/place.done flow/lib/write_views.tcl
	rm -rf $(call results,$(1))/placed_views
	$(call partition_views,$(1),$(call results,$(1))/3_place.odb,placement,$(call results,$(1))/placed_views,placed_views)

# VIEWS AFTER THE CLOCK TREE
# Views of the partition with its clock tree and estimated wires, so that the top can be built
# while the partitions are routed. Their insertion delay is that of the tree as estimated.
.PHONY: cts-views-$(1)
cts-views-$(1): $(call stamps,$(1))/cts_views.done

$(call stamps,$(1))/cts_views.done: $(call stamps,$(1))/cts.done flow/lib/write_views.tcl
	rm -rf $(call results,$(1))/cts_views
	$(call partition_views,$(1),$(call results,$(1))/4_cts.odb,placement,$(call results,$(1))/cts_views,cts_views)
	touch $$@

endef

$(foreach level,$(PARTITIONS) fdr_top,$(eval $(call backend_rules,$(level))))

# AGGREGATES
.PHONY: cts route eco final views
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
eco: $(addprefix eco-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))
