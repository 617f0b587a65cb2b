# SIGN-OFF
# Every level from its sources to GDS, a whole sign-off run of each, then the project's own
# checks of the targets that sign-off does not measure. The partitions go first, because the
# top reads their views and the verdicts of their runs. A failed check does not stop the
# others; the summary at the end fails if any verdict is short of SIGNOFF PASS or any own
# check fails.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS = build/signoff/logs

.PHONY: signoff signoff-flow_slice signoff-reseq signoff-fdr_top project-checks

signoff-flow_slice signoff-reseq: signoff-%: views-%
	mkdir -p $(SIGNOFF_LOGS)
	-signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) --record \
	    > $(SIGNOFF_LOGS)/$*.log 2>&1
	tail -n 1 $(SIGNOFF_LOGS)/$*.log

signoff-fdr_top: final-fdr_top signoff-flow_slice signoff-reseq
	mkdir -p $(SIGNOFF_LOGS)
	-signoff run signoff/fdr_top.toml --out build/signoff/fdr_top -j $(SIGNOFF_JOBS) --record \
	    > $(SIGNOFF_LOGS)/fdr_top.log 2>&1
	tail -n 1 $(SIGNOFF_LOGS)/fdr_top.log

# PROJECT CHECKS
# Each writes its own log; the summary reads the exit codes.
PROJECT_CHECKS = targets floorplan-flow_slice floorplan-reseq floorplan-fdr_top ir-split \
                 scan-flow_slice scan-reseq scan-fdr_top flat-slow flat-fast eco-trial churn

project-checks: signoff-fdr_top
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/*.status
	$(PYTHON) scripts/check_targets.py --top build/fdr_top/reports/base/final \
	    build/flow_slice/reports/base/final build/reseq/reports/base/final \
	    > $(SIGNOFF_LOGS)/targets.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/targets.status
	for level in flow_slice reseq fdr_top; do \
	    $(PYTHON) scripts/check_floorplan.py --block $$level \
	        --db build/$$level/results/asap7/$$level/base/3_place.odb \
	        --floorplan build/$$level/results/asap7/$$level/base/2_floorplan.odb \
	        > $(SIGNOFF_LOGS)/floorplan-$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/floorplan-$$level.status; \
	done
	$(PYTHON) scripts/check_ir_split.py build/signoff/fdr_top/report.json \
	    build/signoff/flow_slice/report.json build/signoff/reseq/report.json \
	    > $(SIGNOFF_LOGS)/ir-split.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/ir-split.status
	for level in flow_slice reseq fdr_top; do \
	    $(MAKE) --no-print-directory scan-shift-$$level > $(SIGNOFF_LOGS)/scan-$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/scan-$$level.status; \
	done
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory flat-timing-$$corner > $(SIGNOFF_LOGS)/flat-$$corner.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/flat-$$corner.status; \
	done
	$(MAKE) --no-print-directory eco-trial-fdr_top > $(SIGNOFF_LOGS)/eco-trial.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/eco-trial.status
	$(MAKE) --no-print-directory bench-churn > $(SIGNOFF_LOGS)/churn.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/churn.status

signoff: project-checks
	@status=0; \
	for level in flow_slice reseq fdr_top; do \
	    verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log); \
	    echo "$$level: $$verdict"; \
	    [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	    code=$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null || echo missing); \
	    if [ "$$code" = 0 ]; then echo "$$check: pass"; else echo "$$check: FAIL ($(SIGNOFF_LOGS)/$$check.log)"; status=1; fi; \
	done; \
	exit $$status

# FLAT TIMING
# The top and every partition instance in one sta session a corner, each level's final netlist
# with its extracted parasitics, and the clock arrival at every register of the hierarchy.
.PHONY: flat-timing-slow flat-timing-fast
flat-timing-slow flat-timing-fast: flat-timing-%: $(call stamps,flow_slice)/final.done \
    $(call stamps,reseq)/final.done $(call stamps,fdr_top)/final.done
	scripts/flat_timing.sh --top-variant $(VARIANT) --variant $(VARIANT) $*
