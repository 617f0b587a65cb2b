#!/bin/bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top=fdr_top
top_variant=base
variant=base
sdc=$project/flow/$top/func.sdc
out=""
parasitics=spef
declare -A netlist_override=()
declare -A spef_override=()
unset ECO_PORT_BUDGETS

fail() {
  echo "flat_timing: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-variant) top_variant=$2; shift 2 ;;
    --variant) variant=$2; shift 2 ;;
    --netlist) netlist_override[${2%%=*}]=${2#*=}; shift 2 ;;
    --spef) spef_override[${2%%=*}]=${2#*=}; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --eco-budgets) export ECO_PORT_BUDGETS=1; shift ;;
    --no-parasitics) parasitics=none; shift ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || fail "usage: $0 [--top-variant NAME] [--variant NAME] [--netlist LEVEL=FILE]" \
  "[--spef INSTANCE=FILE] [--sdc FILE] [--out DIR] [--eco-budgets] [--no-parasitics] slow|fast"
corner=$1
case $corner in
  slow) cell_libs_var=WC_NLDM_LIB_FILES ;;
  fast) cell_libs_var=BC_NLDM_LIB_FILES ;;
  *) fail "unknown corner $corner" ;;
esac
out=${out:-$project/build/flat_timing/$corner}
mkdir -p "$out"
rm -f "$out"/figures.txt "$out"/*.rpt "$out"/flat_timing.log

# LIBRARIES
# Taken from the levels' own configurations, so that the cell libraries and macro views are
# those the flow used.
orfs_value() {
  make --no-print-directory -s -f "$flow_home/Makefile" DESIGN_CONFIG="$project/flow/$1/config.mk" \
      PROJECT_HOME="$project" WORK_HOME="$out/orfs" FLOW_VARIANT="$variant" "print-$2" |
    sed -n "s/^$2: //p"
}
cell_libs=$(orfs_value $top "$cell_libs_var")
macro_libs="$(orfs_value flow_slice ADDITIONAL_LIBS) $(orfs_value reseq ADDITIONAL_LIBS) $(orfs_value $top QUEUE_LIB)"
macro_libs=$(printf '%s\n' $macro_libs | sort -u | tr '\n' ' ')
rm -rf "$out/orfs"
[ -n "$cell_libs" ] || fail "no $cell_libs_var from the platform"
[ -n "${macro_libs// /}" ] || fail "no macro views from the level configurations"

# NETLISTS AND PARASITICS
partitions="u_slice0 flow_slice u_slice1 flow_slice u_slice2 flow_slice u_slice3 flow_slice u_reseq reseq"
results() {
  local level=$1 level_variant=$variant
  [ "$level" = $top ] && level_variant=$top_variant
  echo "$project/build/$level/results/asap7/$level/$level_variant"
}
for level in "${!netlist_override[@]}"; do
  case $level in
    $top|flow_slice|reseq) ;;
    *) fail "no level $level" ;;
  esac
done
netlists=""
for level in $top flow_slice reseq; do
  netlists+=" ${netlist_override[$level]:-$(results $level)/6_final.v}"
done
spefs="$top=${spef_override[$top]:-$(results $top)/6_final.spef}"
set -- $partitions
while [ $# -gt 0 ]; do
  spefs+=" $1=${spef_override[$1]:-$(results $2)/6_final.spef}"
  shift 2
done
for instance in "${!spef_override[@]}"; do
  case " $spefs " in
    *" $instance="*) ;;
    *) spefs+=" $instance=${spef_override[$instance]}" ;;
  esac
done

# STA SESSION
log=$out/flat_timing.log
start=$(date +%s)
status=0
FLAT_TOP=$top FLAT_CORNER=$corner FLAT_DIR=$out FLAT_PARTITIONS=$partitions \
FLAT_CELL_LIBS=$cell_libs FLAT_MACRO_LIBS=$macro_libs FLAT_NETLISTS=$netlists \
FLAT_PARASITICS=$parasitics FLAT_SPEFS=$spefs FLAT_SDC=$sdc FLAT_SKEW_LIMIT=100 \
  sta -no_init -no_splash -exit "$project/flow/lib/flat_timing.tcl" > "$log" 2>&1 || status=$?
echo "flat_timing: sta exited $status after $(( $(date +%s) - start )) s" >> "$log"

# Every warning other than the cell libraries' known timing groups on output pins is an error
# here, because a name that the constraints or the SPEF miss leaves a path or net untimed.
messages=$(grep -v 'Warning 1212: .*timing group from output port' "$log" | grep '^\(Warning\|Error\)' || true)
if [ -n "$messages" ]; then
  head -n 10 <<< "$messages" >&2
  echo "flat_timing: $(wc -l <<< "$messages") warnings and errors in all" >&2
  [ "$status" -ne 0 ] || status=1
fi
if [ "$status" -ne 0 ] || [ ! -s "$out/figures.txt" ]; then
  rm -f "$out/figures.txt"
  fail "$corner corner failed, see $log"
fi
cat "$out/figures.txt"
if ! grep -q '^verdict  *PASS$' "$out/figures.txt"; then
  echo "flat_timing: $corner corner misses its slack, skew or slew limit" >&2
  exit 2
fi
