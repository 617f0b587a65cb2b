# HOLD ROUND AFTER THE TOP'S ECO
# flow/fdr_top/eco_hold.tcl repairs hold once more on the ECO's own routed database and the SPEF
# that the ECO extracted from it, routes the changes on the kept wires and fills; the top's
# finishing stage then starts from its result. In run 60 the ECO repaired hold to +14.0 ps on
# estimates for its clock step's new nets; its routed extraction read -4.1 ps at FF, and the
# final report -2.7 ps.
# This file and the script are read by no earlier stage, so that adding them reran none.
# The round takes the procedures of the ECO's clock step from flow/fdr_top/eco_clock.tcl and
# flow/lib/eco_access.tcl.
ECO_HOLD_ROUND_INPUTS = $(call LEVEL_INPUTS,fdr_top) $(BACKEND_SETTINGS) flow/fdr_top/eco_hold.tcl \
                        flow/fdr_top/hold_round.mk flow/lib/pin_padding.tcl flow/fdr_top/eco_clock.tcl \
                        flow/lib/eco_access.tcl

# The rules go through eval, as the back-end rules do, so that the level's overrides
# ($(BACKEND_OVERRIDES_fdr_top): the partitions' typical views) reach ORFS.
define hold_round_rules
.PHONY: eco-hold-fdr_top
eco-hold-fdr_top: $(call stamps,fdr_top)/eco_hold.done

$(call stamps,fdr_top)/eco_hold.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $$@ $(ECO_HOLD_ROUND_INPUTS) -- $(VARIANT)

$(call stamps,fdr_top)/eco_hold.done: $(call stamps,fdr_top)/eco.done $(call stamps,fdr_top)/eco_hold.hash
	rm -f $(call results,fdr_top)/5_3_fillcell.odb $(call results,fdr_top)/5_route.odb
	$(call backend_orfs,fdr_top) run RUN_SCRIPT=$(PROJECT_HOME)/flow/fdr_top/eco_hold.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_hold $(ECO_OVERRIDES_fdr_top) ECO_HOLD_ROUND_MARGIN=10 > /dev/null
	test -s $(call results,fdr_top)/5_3_fillcell.odb
	$(call backend_orfs,fdr_top) do-5_route do-5_route.sdc
	touch $$@

$(call stamps,fdr_top)/final.done: $(call stamps,fdr_top)/eco_hold.done
endef
$(eval $(hold_round_rules))
