#!/bin/bash
# usage: util_bounds.sh WORK_DIR PLACED_ODB NETLIST
# Under the speed grade's settings a netlist padded just over 60% of the core must fail
# utilization_start, and one padded just under must pass it but fail under the block's 54%.
# A bound that cannot be read must stop its check. Only the utilization lines are judged.
set -u
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$1" && pwd)
placed=$(realpath "$2")
netlist=$(realpath "$3")
out=$work/util_bounds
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
for target in 60.1 59.9; do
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
grade='\(50 to 60% by FLOORPLAN_START_UTIL\)'

run_case grade fru_1200/config.mk "$netlist"
expect grade "PASS utilization_start: $share $grade"
expect grade "PASS utilization_placed: $share \(at most 70% by FLOORPLAN_PLACED_UTIL\)"

run_case over_60 fru_1200/config.mk "$out/pad_60.1.v"
expect over_60 "FAIL utilization_start: $share $grade"

run_case under_60 fru_1200/config.mk "$out/pad_59.9.v"
expect under_60 "PASS utilization_start: $share $grade"

run_case under_60_block flow/config.mk "$out/pad_59.9.v"
expect under_60_block "FAIL utilization_start: $share \(50 to 54% by the block's own bounds\)"

# Every legal netlist fills at least 50% of the core, so a placed bound of 50% must fail.
run_case placed_over fru_1200/config.mk "$netlist" FLOORPLAN_PLACED_UTIL=50
expect placed_over "FAIL utilization_placed: $share \(at most 50% by FLOORPLAN_PLACED_UTIL\)"

# MALFORMED SETTINGS
run_case start_reversed fru_1200/config.mk "$netlist" FLOORPLAN_START_UTIL="60 50"
expect start_reversed "FAIL utilization_start: cannot run: FLOORPLAN_START_UTIL is '60 50', its minimum above its maximum"

run_case start_single fru_1200/config.mk "$netlist" FLOORPLAN_START_UTIL=60
expect start_single "FAIL utilization_start: cannot run: FLOORPLAN_START_UTIL is '60', MIN MAX expected"

run_case start_empty fru_1200/config.mk "$netlist" FLOORPLAN_START_UTIL=
expect start_empty "FAIL utilization_start: cannot run: FLOORPLAN_START_UTIL is '', MIN MAX expected"

run_case start_text fru_1200/config.mk "$netlist" FLOORPLAN_START_UTIL="50 sixty"
expect start_text "FAIL utilization_start: cannot run: FLOORPLAN_START_UTIL is '50 sixty', not percentages"

run_case placed_pair fru_1200/config.mk "$netlist" FLOORPLAN_PLACED_UTIL="70 80"
expect placed_pair "FAIL utilization_placed: cannot run: FLOORPLAN_PLACED_UTIL is '70 80', MAX expected"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
