#!/bin/bash
# usage: derivative_util.sh WORK_DIR PLACED_ODB NETLIST CONFIG
# Under a derivative's settings (FLOORPLAN_START_UTIL and FLOORPLAN_PLACED_UTIL in CONFIG) a
# netlist padded just over the start's maximum must fail utilization_start, and one padded just
# under must pass it. The placed database must pass the placed bound and fail one a point below
# its own figure. Only the utilization lines are judged.
set -u
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$1" && pwd)
placed=$(realpath "$2")
netlist=$(realpath "$3")
config=${4:?usage: derivative_util.sh WORK_DIR PLACED_ODB NETLIST CONFIG}  # relative to the checkout
out=$work/derivative_util

# BOUNDS
read -r start_low start_high < <(sed -nE 's/^export FLOORPLAN_START_UTIL *= *([0-9]+) ([0-9]+) *$/\1 \2/p' "$root/$config")
placed_high=$(sed -nE 's/^export FLOORPLAN_PLACED_UTIL *= *([0-9]+) *$/\1/p' "$root/$config")
if [ -z "${start_high:-}" ] || [ -z "$placed_high" ]; then
  echo "FAIL bounds: FLOORPLAN_START_UTIL or FLOORPLAN_PLACED_UTIL cannot be read from $config"
  exit 1
fi
mkdir -p "$out"

flow() {
  local config=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$config" \
    DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
    NUM_CORES=4 "$@"
}

passed=0
failed=0

# PADDED NETLISTS
over=$start_high.1
under=$((start_high - 1)).9
for target in $over $under; do
  padded=$out/pad_$target.v
  rm -f "$padded"
  if flow flow/config.mk run RUN_SCRIPT="$root/tests/cases/floorplan/pad_netlist.tcl" CHECK_DESIGN="$placed" \
      CHECK_NETLIST="$netlist" PAD_SHARE=$target PAD_NETLIST="$padded" > "$out/pad_$target.log" 2>&1; then
    echo "PASS pad_$target: $(grep -m1 '^padded:' "$out/pad_$target.log")"
    passed=$((passed + 1))
  else
    echo "FAIL pad_$target: the netlist could not be made: $(grep -m1 -i 'error' "$out/pad_$target.log")"
    failed=$((failed + 1))
  fi
done

# CASES
# run_case NAME CONFIG NETLIST [SETTING=VALUE..], then expect NAME LINE for each line it must print.
run_case() {
  local name=$1 config=$2 design_netlist=$3
  shift 3
  rm -f "$out/$name.log"
  if [ ! -s "$design_netlist" ]; then
    echo "FAIL $name: no netlist $design_netlist"
    failed=$((failed + 1))
    return
  fi
  flow "$config" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" CHECK_DESIGN="$placed" \
    CHECK_NETLIST="$design_netlist" SPARE_LIST=none "$@" > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 line=$2
  if [ ! -f "$out/$name.log" ]; then
    return
  fi
  if grep -qE "^$line" "$out/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "^$line" "$out/$name.log")"
    passed=$((passed + 1))
  else
    local check
    check=$(sed -E 's/^(PASS|FAIL) ([a-z_]+):.*/\2/' <<< "$line")
    echo "FAIL $name: found $(grep -m1 -E "^(PASS|FAIL) $check:" "$out/$name.log" || echo "no $check line")"
    failed=$((failed + 1))
  fi
}

share='[0-9.]+% of the core'
bounds="\($start_low to $start_high% by FLOORPLAN_START_UTIL\)"

run_case own "$config" "$netlist"
expect own "PASS utilization_start: $share $bounds"
expect own "PASS utilization_placed: $share \(at most $placed_high% by FLOORPLAN_PLACED_UTIL\)"

run_case over "$config" "$out/pad_$over.v"
expect over "FAIL utilization_start: $share $bounds"

run_case under "$config" "$out/pad_$under.v"
expect under "PASS utilization_start: $share $bounds"

# The placed figure, rounded down, as the bound must fail.
figure=$(sed -nE 's/^PASS utilization_placed: ([0-9]+)\.[0-9]+% of the core.*/\1/p' "$out/own.log")
if [ -z "$figure" ]; then
  echo "FAIL placed_at: no placed utilization in $out/own.log"
  failed=$((failed + 1))
else
  run_case placed_at "$config" "$netlist" FLOORPLAN_PLACED_UTIL=$figure
  expect placed_at "FAIL utilization_placed: $share \(at most $figure% by FLOORPLAN_PLACED_UTIL\)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
