#!/bin/bash
# Good and bad inputs of scripts/scan_shift.py: each case must end with the expected verdict and message.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/scan_shift/cases
mkdir -p "$out"
python=$(python3 -c 'import sys; print(sys.executable)')
passed=0
failed=0

expect() {
  local name=$1
  local verdict=$2
  local message=$3
  shift 3
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local expected_status=1
  if [ "$verdict" = PASS ]; then
    expected_status=0
  fi
  if [ $status -eq $expected_status ] && grep -q "^scan_shift: $verdict" "$out/$name.log" \
     && grep -qF -- "$message" "$out/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (expected $verdict with '$message', exit $status)"
    tail -n 8 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

check() {
  local name=$1
  shift
  "$python" scripts/scan_shift.py --work "$out/$name" "$@"
}

mini="--netlist tests/scan_shift/mini.v --chains tests/scan_shift/mini_chains.txt"
top="--chains tests/scan_shift/mini_top_chains.txt --partition u_part=0"

# GOOD INPUTS
expect mini PASS "3 chains, 9 scan flops" check mini $mini
expect mini_top PASS "3 chains, 3 scan flops" check mini_top --netlist tests/scan_shift/mini_top.v $top

# BAD NETLISTS
expect broken FAIL "chain 0: first mismatch" \
  check broken --netlist tests/cases/scan_shift_broken.v --chains tests/scan_shift/mini_chains.txt
expect swapped FAIL "chain 1: netlist order differs from the report at position 1" \
  check swapped --netlist tests/cases/scan_shift_swapped.v --chains tests/scan_shift/mini_chains.txt
expect wrong_clock FAIL "chain 2: first mismatch" \
  check wrong_clock --netlist tests/cases/scan_shift_wrong_clock.v --chains tests/scan_shift/mini_chains.txt
expect gate_enable FAIL "chain 1: first mismatch" \
  check gate_enable --netlist tests/cases/scan_shift_gate_enable.v --chains tests/scan_shift/mini_chains.txt
expect inverter FAIL "chain 2: the netlist path is inverting, the report says non-inverting" \
  check inverter --netlist tests/cases/scan_shift_inverter.v --chains tests/scan_shift/mini_chains.txt
expect top_swapped FAIL "chain 0: scan_in[0] reaches u_part scan_in[1]" \
  check top_swapped --netlist tests/cases/scan_shift_top_swapped.v $top
expect truncated FAIL "has no endmodule" \
  check truncated --netlist tests/cases/scan_shift_truncated.v --chains tests/scan_shift/mini_chains.txt

# BAD REPORTS
expect wrong_length FAIL "chain 0: first mismatch at step 4 (read 0), measured length 3" \
  check wrong_length --netlist tests/scan_shift/mini.v --chains tests/cases/scan_shift_wrong_length.txt
expect garbage FAIL "cannot parse" \
  check garbage --netlist tests/scan_shift/mini.v --chains tests/cases/scan_shift_garbage.txt

# CHECKS THAT CANNOT RUN
expect no_netlist FAIL "is missing" \
  check no_netlist --netlist "$out/absent.v" --chains tests/scan_shift/mini_chains.txt
expect no_report FAIL "is missing" \
  check no_report --netlist tests/scan_shift/mini.v --chains "$out/absent.txt"
expect no_simulator FAIL "iverilog not found" env PATH=/nonexistent "$python" scripts/scan_shift.py \
  --work "$out/no_simulator" $mini
expect time_out FAIL "timed out" check time_out $mini --timeout 0.01

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
