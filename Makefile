# Kentor-FDR build entry points

.PHONY: all
all: place

-include flow/flow.mk
-include flow/fdr_top.mk
-include flow/fdr_top/hold_round.mk
-include flow/signoff.mk
include formal/model.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# LAYOUT PICTURES
# Drawn from each level's placed database for the documents.
PYTHON_EXE ?= python3
.PHONY: pictures
pictures:
	for level in flow_slice reseq fdr_top; do \
	    test -s build/$$level/base_placed.odb || continue; \
	    $(PYTHON_EXE) scripts/layout_picture.py build/$$level/base_placed.odb doc/pictures/$${level}_placed.png || exit 1; \
	done

# SCAN SHIFT
# Every chain of a level flushed in Icarus, on its final netlist unless SCAN_NETLIST names
# another. At the top the partitions stand as stubs that pass their chains on.
SCAN_PARTITIONS_fdr_top = --partition u_slice0=0 --partition u_slice1=12 --partition u_slice2=24 \
                          --partition u_slice3=36 --partition u_reseq=48
.PHONY: scan-shift-flow_slice scan-shift-reseq scan-shift-fdr_top
scan-shift-flow_slice scan-shift-reseq scan-shift-fdr_top: scan-shift-%:
	$(PYTHON) scripts/scan_shift.py \
	    --netlist $(or $(SCAN_NETLIST),build/$*/results/asap7/$*/$(VARIANT)/6_final.v) \
	    --chains build/$*/reports/asap7/$*/$(VARIANT)/scan_chains.txt $(SCAN_PARTITIONS_$*)

# UNIT CHECKS
# Checks of single units against cases that the bench can't line up at the ports.
.PHONY: unit-checks
unit-checks:
	tests/axi_reset/run.sh
	tests/port_reset/run.sh
	tests/slice_scanner/run.sh

# BENCH UNDER FLOW CHURN
# The churn runs are 150,000 to 200,000 measured cycles, too long for the sign-off's netlist and mutant
# repeats, so they run here for a fixed list of test and seed pairs. churn, churn_6000 and churn_10000 draw
# their keys from 3,000, 6,000 and 10,000 flows and churn_new gives every descriptor a new flow. Each test
# runs seeds 1 and 2 and one more: churn 15, churn_6000 18, churn_10000 19 and churn_new 40 held the ingress
# for 2 to 5 cycles on the scanner and 16-entry write buffer before daee421, so the list fails on that design.
# The runs go two at a time, and their lines come out in list order once all have ended. The build is
# unoptimised because the bench's main process compiles to a single coroutine that takes about 20 minutes
# to optimise. The kit's clock gate is modelled as the latch that the sign-off derives from Liberty, since a
# flop on the falling edge would race the bench's inputs.
BENCH_CHURN_RUNS = churn/1 churn/2 churn/15 churn_6000/1 churn_6000/2 churn_6000/18 \
                   churn_10000/1 churn_10000/2 churn_10000/19 churn_new/1 churn_new/2 churn_new/40
BENCH_CHURN_JOBS = 2
BENCH_CHURN_DIR = build/bench-churn
BENCH_CHURN_MODELS = rtl/models/mem_inject_pkg.sv rtl/models/fakeram_256x128.sv rtl/models/regfile_model.sv \
                     rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv $(BENCH_CHURN_DIR)/clock_gate_cell.sv
BENCH_CHURN_SOURCES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                      $(BENCH_CHURN_MODELS) \
                      $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CHURN_PERIOD = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-churn
bench-churn:
	@command -v verilator >/dev/null || { echo "bench-churn: verilator not found"; exit 1; }
	rm -rf $(BENCH_CHURN_DIR)
	mkdir -p $(BENCH_CHURN_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);' \
	    '  logic enable_latch;' '  always_latch if (!CLK) enable_latch = ENA || SE;' \
	    '  assign GCLK = CLK && enable_latch;' 'endmodule' >$(BENCH_CHURN_DIR)/clock_gate_cell.sv
	verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --top-module fdr_tb --Mdir $(BENCH_CHURN_DIR)/obj -o bench -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	    $(BENCH_CHURN_SOURCES) >$(BENCH_CHURN_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_CHURN_DIR)/build.log; echo "bench-churn: build failed"; exit 1; }
	@lane=0; \
	while [ $$lane -lt $(BENCH_CHURN_JOBS) ]; do \
	    ( index=0; \
	    for run in $(BENCH_CHURN_RUNS); do \
	        if [ $$((index % $(BENCH_CHURN_JOBS))) -eq $$lane ]; then \
	            test=$${run%/*}; seed=$${run#*/}; log=$(BENCH_CHURN_DIR)/$$test-seed$$seed.log; \
	            start=$$(date +%s); \
	            $(BENCH_CHURN_DIR)/obj/bench +verilator+seed+1 +verilator+quiet +test=$$test +seed=$$seed \
	                +period_ns=$(BENCH_CHURN_PERIOD) >$$log 2>&1; \
	            status=$$?; \
	            echo "$$status $$(($$(date +%s) - start))" >$$log.status; \
	        fi; \
	        index=$$((index + 1)); \
	    done ) & \
	    lane=$$((lane + 1)); \
	done; \
	wait; \
	failed=0; \
	for run in $(BENCH_CHURN_RUNS); do \
	    test=$${run%/*}; seed=$${run#*/}; log=$(BENCH_CHURN_DIR)/$$test-seed$$seed.log; \
	    status=none; seconds=0; \
	    if [ -s $$log.status ]; then read status seconds <$$log.status; fi; \
	    last=$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1); \
	    grep -E '^(ERROR|churn:)' $$log 2>/dev/null; \
	    if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -Eq '^%Error|BENCH FAIL' $$log; then \
	        echo "PASS $$test seed $$seed, $$seconds s"; \
	    else \
	        echo "FAIL $$test seed $$seed, exit status $$status, $$seconds s ($$log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# CHECK TESTS
# The project's own checks, each run on inputs that must fail and on inputs that must pass.
.PHONY: check-tests
check-tests:
	tests/scan_shift/run_cases.sh
	tests/run_check_tests.sh ir bumps targets flatslew
