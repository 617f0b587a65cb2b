#!/usr/bin/env bash
# Usage: tests/run_check_tests.sh [ir] [bumps] [targets] [floorplan] [flatslew]   (all when none is named)
# Generated databases go to CHECK_TESTS_DIR, by default build/check_tests.
set -u
cd "$(dirname "$0")/.."

groups=${*:-ir bumps targets floorplan flatslew}
out=${CHECK_TESTS_DIR:-build/check_tests}
cases=tests/cases
passed=0
failed=0

# Run one case and look for its expected last word and line in the output.
expect() {
  local name=$1 outcome=$2 line=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -qF -- "$line" <<<"$output"; then
      echo "ok      $name"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "FAILED  $name: expected $outcome with '$line', got exit $status"
  sed 's/^/        /' <<<"$output" | tail -n 15
  failed=$((failed + 1))
}

# IR SPLIT
if [[ " $groups " == *" ir "* ]]; then
  split="python3 scripts/check_ir_split.py"
  expect ir/good pass "check_ir_split: pass" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice.json $cases/ir_reseq.json
  expect ir/top_over fail "fdr_top: static IR drop 2.300% is over its share of 2%" \
    $split $cases/ir_fdr_top_over.json $cases/ir_flow_slice.json $cases/ir_reseq.json
  expect ir/partition_over fail "flow_slice: static IR drop 1.200% is over its share of 1%" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice_over.json $cases/ir_reseq.json
  expect ir/not_run fail "reseq: the ir check was not run" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice.json $cases/ir_reseq_not_run.json
  expect ir/check_error fail "fdr_top: the ir check ended 'error'" \
    $split $cases/ir_fdr_top_error.json $cases/ir_flow_slice.json $cases/ir_reseq.json
  expect ir/no_figure fail "flow_slice: the ir check gave no ir_drop_pct figure" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice_no_figure.json $cases/ir_reseq.json
  expect ir/missing_report fail "No such file or directory" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice.json $out/absent/report.json
  expect ir/missing_level fail "reseq: no report given" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice.json
  expect ir/twice fail "flow_slice: more than one report given" \
    $split $cases/ir_fdr_top.json $cases/ir_flow_slice.json $cases/ir_flow_slice.json $cases/ir_reseq.json
fi

# BUMPS
# The committed feed file passes; run 60's, with 31 bumps over one strap, fails.
if [[ " $groups " == *" bumps "* ]]; then
  bumps="python3 scripts/check_bumps.py"
  expect bumps/committed pass "check_bumps: pass" \
    $bumps signoff/fdr_top_bumps.toml
  expect bumps/run60_one_strap fail "VSS bump at y 34.400 um: 1 of 2 straps fed (x 484.160 um)" \
    $bumps $cases/bumps_run60.toml
  expect bumps/run60_count fail "VSS 288 feed points, 44 bumps" \
    $bumps $cases/bumps_run60.toml
  expect bumps/short_strap fail "VSS bump at y 34.400 um: 3 of 4 points on the strap at x 28.525 um" \
    $bumps $cases/bumps_short_strap.toml
  expect bumps/missing_file fail "No such file or directory" \
    $bumps $out/absent/power_sources.toml
fi

# TARGETS
# The top is held to the SLVT and hold-buffer limits, the partitions to the skew rows as well.
if [[ " $groups " == *" targets "* ]]; then
  targets="python3 scripts/check_targets.py"
  reports=$cases/targets
  expect targets/good pass "check_targets: pass" \
    $targets --top $reports/top $reports/flow_slice $reports/reseq
  expect targets/top_slvt_over fail "top $reports/top_slvt_over slow slvt_pct 28.4, limit 28" \
    $targets --top $reports/top_slvt_over $reports/flow_slice $reports/reseq
  expect targets/top_hold_over fail "top $reports/top_hold_over slow hold_buffer_area_pct 11.3, under 10" \
    $targets --top $reports/top_hold_over $reports/flow_slice $reports/reseq
  expect targets/top_hold_at_limit fail "top $reports/top_hold_at_limit slow hold_buffer_area_pct 10, under 10" \
    $targets --top $reports/top_hold_at_limit $reports/flow_slice $reports/reseq
  expect targets/top_no_slvt fail "$reports/top_no_slvt/slow.txt: no slvt_pct" \
    $targets --top $reports/top_no_slvt $reports/flow_slice $reports/reseq
  expect targets/top_no_hold fail "$reports/top_no_hold/slow.txt: no hold_buffer_area_pct" \
    $targets --top $reports/top_no_hold $reports/flow_slice $reports/reseq
  expect targets/top_unread_line fail "$reports/top_unread/slow.txt:15: cannot read 'slvt_pct'" \
    $targets --top $reports/top_unread $reports/flow_slice $reports/reseq
  expect targets/top_missing_report fail "$out/absent/slow.txt: missing" \
    $targets --top $out/absent $reports/flow_slice $reports/reseq
  expect targets/top_not_given fail "the following arguments are required: --top" \
    $targets $reports/flow_slice $reports/reseq
  # The good top's 90.8 ps of skew passes above and fails as a partition's.
  expect targets/top_skew_as_partition fail "partition $reports/top slow clock_skew_ps 90.8, limit 50" \
    $targets --top $reports/top $reports/top $reports/reseq
fi

# FLOORPLAN
if [[ " $groups " == *" floorplan "* ]]; then
  floorplan="python3 scripts/check_floorplan.py"
  databases=$out/floorplan
  slice=build/flow_slice/results/asap7/flow_slice/base
  reseq=build/reseq/results/asap7/reseq/base
  expect floorplan/make_cases pass "top_good_placed.odb" \
    python3 tests/floorplan/make_cases.py --out $databases

  expect floorplan/flow_slice pass "check_floorplan flow_slice: pass" \
    $floorplan --block flow_slice --db $slice/3_place.odb --floorplan $slice/2_floorplan.odb
  expect floorplan/reseq pass "check_floorplan reseq: pass" \
    $floorplan --block reseq --db $reseq/3_place.odb --floorplan $reseq/2_floorplan.odb
  expect floorplan/top pass "check_floorplan fdr_top: pass" \
    $floorplan --block fdr_top --db $databases/top_good_placed.odb --floorplan $databases/top_good_floorplan.odb

  expect floorplan/flow_slice_narrow_core fail "MISS flow_slice: starting utilization" \
    $floorplan --block flow_slice --db $slice/3_place.odb --floorplan $databases/flow_slice_narrow_core_floorplan.odb
  expect floorplan/reseq_tall_core fail "MISS reseq: starting utilization" \
    $floorplan --block reseq --db $reseq/3_place.odb --floorplan $databases/reseq_tall_core_floorplan.odb
  expect floorplan/top_port_west fail "port disp_valid[0] is on the west edge, not the north" \
    $floorplan --block fdr_top --db $databases/top_port_west_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_eco pass "check_floorplan fdr_top eco: pass" \
    $floorplan --block fdr_top --revision eco --db $databases/top_eco_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_eco_completion_north fail "port cpl_valid[0] is on the north edge, not the east" \
    $floorplan --block fdr_top --revision eco --db $databases/top_good_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_eco_on_base_plan fail "port cpl_valid[0] is on the east edge, not the north" \
    $floorplan --block fdr_top --db $databases/top_eco_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_queue_r0 fail "macro u_dispatch.g_group\[0\].u_queues.u_queue.u_macro is R0, not MY" \
    $floorplan --block fdr_top --db $databases/top_queue_r0_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_chain_broken fail "chain 60 does not reach scan_out[60]" \
    $floorplan --block fdr_top --db $databases/top_chain_broken_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_chain_forked fail "chain 62 forks after 1 flops to 2 scan inputs and no port" \
    $floorplan --block fdr_top --db $databases/top_chain_forked_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_chain_swapped fail "chain 12 does not reach u_slice1 scan_in[0]" \
    $floorplan --block fdr_top --db $databases/top_chain_swapped_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_chain_clock fail "chain 65 is clocked by clk, not axi_clk" \
    $floorplan --block fdr_top --db $databases/top_chain_clock_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_chain_count fail "65 chains, expected 66" \
    $floorplan --block fdr_top --db $databases/top_chain_count_placed.odb --floorplan $databases/top_good_floorplan.odb
  expect floorplan/top_channel_12um fail "channel u_slice0 / u_slice1 is 12.000 um wide" \
    $floorplan --block fdr_top --db $databases/top_good_placed.odb --floorplan $databases/top_channel_12um_floorplan.odb
  expect floorplan/top_edge_4um fail "u_slice0 is 4.000 um from the die edge" \
    $floorplan --block fdr_top --db $databases/top_good_placed.odb --floorplan $databases/top_edge_4um_floorplan.odb
  expect floorplan/top_notched_die fail "floorplan: die is not a rectangle" \
    $floorplan --block fdr_top --db $databases/top_good_placed.odb --floorplan $databases/top_notched_die_floorplan.odb
  expect floorplan/top_routing_m8 fail "MAX_ROUTING_LAYER M8 is above M7" \
    $floorplan --block fdr_top --db $databases/top_good_placed.odb --floorplan $databases/top_good_floorplan.odb \
    --config $cases/fdr_top_routing_m8.mk
  expect floorplan/missing_database fail "not found" \
    $floorplan --block fdr_top --db $databases/absent.odb --floorplan $databases/top_good_floorplan.odb
fi

# FLAT SLEW COUNT
# The reader of the slew report in flow/lib/flat_timing.tcl, on written reports.
if [[ " $groups " == *" flatslew "* ]]; then
  count() {
    SLEW_REPORT=$1 sta -no_init -no_splash -exit tests/flat_slew/count.tcl
  }
  expect flatslew/over pass "flat slew: 3 pins over, worst 625.4 ps, fdr_top 1, u_slice0 1, u_reseq 1" \
    count $cases/flat_slew_over.rpt
  expect flatslew/none pass "flat slew: 0 pins over" \
    count $cases/flat_slew_none.rpt
  expect flatslew/unread_line fail "unread line in $cases/flat_slew_unread.rpt" \
    count $cases/flat_slew_unread.rpt
  expect flatslew/missing_report fail "couldn't open" \
    count $out/absent/max_slew.rpt
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
