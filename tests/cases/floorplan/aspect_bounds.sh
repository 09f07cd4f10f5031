#!/bin/bash
# usage: aspect_bounds.sh WORK_DIR PLACED_ODB CONFIG
# Under the outline's own settings the placed design's core must pass the aspect check. Bounds one
# step of 0.001 from its aspect, derived from the core that the check reports, must pass it, and
# moved one step further, so that the aspect lies just above the maximum or just below the minimum,
# must fail it. A bound that cannot be read must stop the check. Only the aspect lines are judged.
set -u
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$1" && pwd)
placed=$(realpath "$2")
config=$(realpath "$3")
out=$work/aspect_bounds
mkdir -p "$out"

flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
    NUM_CORES=4 "$@"
}

passed=0
failed=0

# CASES
# run_case NAME [SETTING=VALUE..], then expect NAME LINE for each line it must print.
run_case() {
  local name=$1
  shift
  rm -f "$out/$name.log"
  flow run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" CHECK_DESIGN="$placed" SPARE_LIST=none "$@" \
    > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 line=$2
  if grep -qE "^$line" "$out/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "^$line" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: found $(grep -m1 -E '^(PASS|FAIL) aspect:' "$out/$name.log" || echo "no aspect line")"
    failed=$((failed + 1))
  fi
}

number='[0-9]+\.[0-9]+'

# OWN BOUNDS
# The design's core and its bounds, from the flow settings or the block's own.
run_case own
expect own "PASS aspect: core $number x $number um, $number:1 \(($number) to ($number) by (FLOORPLAN_ASPECT|the block's own bounds)\)"
if ! read -r width height low high < <(sed -nE \
    "s/^PASS aspect: core ($number) x ($number) um, $number:1 \(($number) to ($number) by .*/\1 \2 \3 \4/p" "$out/own.log"); then
  echo "FAIL aspect: the design's own aspect could not be read from $out/own.log"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi

# The core in database units (1000 a micron), and the steps of 0.001 just below and just above
# its aspect, in thousandths, by integer arithmetic.
dx=$(awk -v um="$width" 'BEGIN { printf "%d", um * 1000 + 0.5 }')
dy=$(awk -v um="$height" 'BEGIN { printf "%d", um * 1000 + 0.5 }')
below=$(((dx * 1000 - 1) / dy))
above=$((dx * 1000 / dy + 1))
below=$((below / 1000)).$(printf %03d $((below % 1000)))
above=$((above / 1000)).$(printf %03d $((above % 1000)))
aspect="$number:1"
setting='by FLOORPLAN_ASPECT'

run_case tight FLOORPLAN_ASPECT="$below $above"
expect tight "PASS aspect: core $width x $height um, $aspect \($below to $above $setting\)"

run_case max_below FLOORPLAN_ASPECT="$low $below"
expect max_below "FAIL aspect: core $width x $height um, $aspect \($low to $below $setting\)"

run_case min_above FLOORPLAN_ASPECT="$above $high"
expect min_above "FAIL aspect: core $width x $height um, $aspect \($above to $high $setting\)"

# MALFORMED SETTINGS
run_case single FLOORPLAN_ASPECT="$low"
expect single "FAIL aspect: cannot run: FLOORPLAN_ASPECT is '$low', MIN MAX expected"

run_case reversed FLOORPLAN_ASPECT="$high $low"
expect reversed "FAIL aspect: cannot run: FLOORPLAN_ASPECT is '$high $low', its minimum above its maximum"

run_case percent FLOORPLAN_ASPECT="180% 190%"
expect percent "FAIL aspect: cannot run: FLOORPLAN_ASPECT is '180% 190%', not ratios above 0"

run_case empty FLOORPLAN_ASPECT=
expect empty "FAIL aspect: cannot run: FLOORPLAN_ASPECT is '', MIN MAX expected"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
