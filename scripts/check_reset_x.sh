#!/bin/bash
# Icarus four-state run: no control output of fdr_top is unknown after reset.
# Usage: scripts/check_reset_x.sh [+skip_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_x
mkdir -p "$out"
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit_cells" || { echo "reset_x: FAIL, kit cell model $kit_cells missing"; exit 1; }
command -v iverilog >/dev/null || { echo "reset_x: FAIL, iverilog not found"; exit 1; }

# The kit model is read whole. Its flops and clock gate sample their inputs through the
# delayed_* nets of the timing checks, and without the specify blocks QN and GCLK stay unknown.
cp "$kit_cells" "$out/kit_cells.v"

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  rtl/fdr_pkg.sv rtl/models/mem_inject_pkg.sv rtl/models/*_model.sv rtl/models/fake*.sv \
  rtl/common/*.sv rtl/slice/*.sv rtl/reseq/*.sv rtl/top/*.sv \
  "$out/kit_cells.v" tests/reset_x/reset_x_tb.sv 2>&1 | tee "$out/compile.log"
test -s "$out/reset_x.vvp" || { echo "reset_x: FAIL, compilation"; exit 1; }

timeout 600 vvp -n "$out/reset_x.vvp" "$@" | tee "$out/run.log"
grep -q "^reset_x: PASS" "$out/run.log" || { echo "reset_x: FAIL"; exit 1; }
