#!/bin/bash
# usage: fixed_arrival.sh LEF SS_LIB FF_LIB PIN_ORDER OUTDIR PERIOD_PS SS_PS,FF_PS
# The views must pass the consumer test with the router registers clocked at the given arrivals.
# Arrivals moved 5 ps past the slack that this run reports must fail it on the check that they break:
# a later capture at FF on hold of out0_valid, an earlier launch at FF on hold of in0_valid and a
# later launch at SS on setup of in0_valid. An arrival given at one corner only must stop the test.
set -u
if [ $# -ne 7 ]; then
  echo "usage: $0 LEF SS_LIB FF_LIB PIN_ORDER OUTDIR PERIOD_PS SS_PS,FF_PS" >&2
  exit 2
fi
number='-?[0-9]+(\.[0-9]+)?'
if ! [[ $7 =~ ^($number),($number)$ ]]; then
  echo "$0: the router arrivals '$7' are not SS_PS,FF_PS" >&2
  exit 2
fi
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
here=$(cd "$(dirname "$0")" && pwd)
lef=$(realpath "$1")
ss_lib=$(realpath "$2")
ff_lib=$(realpath "$3")
pin_order=$(realpath "$4")
mkdir -p "$5"
out=$(cd "$5" && pwd)
period=$6
arrival_ss=${7%,*}
arrival_ff=${7#*,}

# consumer NAME SS_PS FF_PS, into NAME.log
consumer() {
  BLOCK_LEF="$lef" BLOCK_LIB_SS="$ss_lib" BLOCK_LIB_FF="$ff_lib" PIN_ORDER="$pin_order" CLOCK_PERIOD_PS="$period" \
    EDGE_TABLE= ROUTER_ARRIVAL_SS="$2" ROUTER_ARRIVAL_FF="$3" \
    "$OPENROAD_EXE" -no_init -exit -threads 2 "$here/consumer.tcl" > "$out/$1.log" 2>&1
}

passed=0
failed=0

# GIVEN ARRIVALS
if consumer given "$arrival_ss" "$arrival_ff" && [ "$(grep -c '^PASS arrival_fixed_' "$out/given.log")" -eq 2 ]; then
  echo "PASS given: $(grep -c '^PASS' "$out/given.log") checks pass at $arrival_ss ps at SS and $arrival_ff ps at FF"
  grep '^hold .* fixed' "$out/given.log"
  passed=$((passed + 1))
else
  echo "FAIL given: $(grep -m1 '^FAIL' "$out/given.log" || tail -n 1 "$out/given.log")"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

slack() {
  local value
  value=$(sed -nE "s/^PASS $1: slack ($number) ps.*/\1/p" "$out/given.log")
  if [ -z "$value" ]; then
    echo "FAIL $1: no slack in $out/given.log" >&2
    exit 1
  fi
  echo "$value"
}

shift_by() {
  awk -v base="$1" -v slack="$2" -v sign="$3" 'BEGIN { printf "%.2f", base + sign * (slack + 5) }'
}

# FAULTS
# Each case is NAME:CHECK, with the arrivals that break CHECK by 5 ps.
hold_out=$(slack hold_out_fixed_FF) && hold_in=$(slack hold_in_fixed_FF) && setup_in=$(slack setup_in_fixed_SS) || exit 1
late_ff=$(shift_by "$arrival_ff" "$hold_out" 1)
early_ff=$(shift_by "$arrival_ff" "$hold_in" -1)
late_ss=$(shift_by "$arrival_ss" "$setup_in" 1)
declare -A arrivals=(
  [late_ff]="$arrival_ss $late_ff"
  [early_ff]="$arrival_ss $early_ff"
  [late_ss]="$late_ss $arrival_ff"
)
for case in late_ff:hold_out_fixed_FF early_ff:hold_in_fixed_FF late_ss:setup_in_fixed_SS; do
  fault=${case%%:*}
  expected=${case##*:}
  read -r ss ff <<< "${arrivals[$fault]}"
  if consumer "$fault" "$ss" "$ff"; then
    echo "FAIL $fault: the test passed at $ss ps at SS and $ff ps at FF"
    failed=$((failed + 1))
  elif grep -q "^FAIL $expected:" "$out/$fault.log"; then
    echo "PASS $fault: $(grep -m1 "^FAIL $expected:" "$out/$fault.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: the test failed, but not on $expected"
    failed=$((failed + 1))
  fi
done

# ONE CORNER
if consumer one_corner "$arrival_ss" ""; then
  echo "FAIL one_corner: the test passed with an arrival at SS only"
  failed=$((failed + 1))
elif grep -q 'must be given together' "$out/one_corner.log"; then
  echo "PASS one_corner: $(grep -m1 -o 'ROUTER_ARRIVAL_SS and .* together' "$out/one_corner.log")"
  passed=$((passed + 1))
else
  echo "FAIL one_corner: the test failed, but not on the missing arrival"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
