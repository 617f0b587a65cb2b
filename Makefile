# Kentor-FDR build entry points

.PHONY: all
all: place

-include flow/flow.mk
-include flow/fdr_top.mk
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
SCAN_PARTITIONS_fdr_top = --partition u_slice0=0 --partition u_slice1=8 --partition u_slice2=16 \
                          --partition u_slice3=24 --partition u_reseq=32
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

# CHECK TESTS
# The project's own checks, each run on inputs that must fail and on inputs that must pass.
.PHONY: check-tests
check-tests:
	tests/scan_shift/run_cases.sh
	tests/run_check_tests.sh ir targets flatslew
