#!/bin/bash
# usage: run.sh LEF SS_LIB FF_LIB PIN_ORDER OUTDIR [PERIOD_PS [EDGE_TABLE [SS_PS,FF_PS]]]
# The views must pass the consumer test, and a LEF with one pin moved must fail it on the pin check.
# The router's edge stands at 1.0's positions, or at an edge table's when one is given (an empty
# EDGE_TABLE keeps 1.0's). With SS_PS,FF_PS the router registers are also timed with their clock
# that many ps after the block's clk pin, and must meet setup and hold there.
set -u
if [ $# -lt 5 ] || [ $# -gt 8 ]; then
  echo "usage: $0 LEF SS_LIB FF_LIB PIN_ORDER OUTDIR [PERIOD_PS [EDGE_TABLE [SS_PS,FF_PS]]]" >&2
  exit 2
fi
period=${6:-943}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || [[ $period =~ ^[0.]+$ ]]; then
  echo "$0: the clock period '$period' is not a positive number of ps" >&2
  exit 2
fi
arrival_ss=
arrival_ff=
if [ -n "${8:-}" ]; then
  number='-?[0-9]+(\.[0-9]+)?'
  if ! [[ $8 =~ ^($number),($number)$ ]]; then
    echo "$0: the router arrivals '$8' are not SS_PS,FF_PS" >&2
    exit 2
  fi
  arrival_ss=${8%,*}
  arrival_ff=${8#*,}
fi
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
here=$(cd "$(dirname "$0")" && pwd)
lef=$(realpath "$1")
ss_lib=$(realpath "$2")
ff_lib=$(realpath "$3")
pin_order=$(realpath "$4")
edge_table=
if [ -n "${7:-}" ]; then
  edge_table=$(realpath "$7")
fi
mkdir -p "$5"
out=$(cd "$5" && pwd)

consumer() {
  BLOCK_LEF="$1" BLOCK_LIB_SS="$ss_lib" BLOCK_LIB_FF="$ff_lib" PIN_ORDER="$pin_order" CLOCK_PERIOD_PS="$period" \
    EDGE_TABLE="$edge_table" ROUTER_ARRIVAL_SS="$arrival_ss" ROUTER_ARRIVAL_FF="$arrival_ff" \
    "$OPENROAD_EXE" -no_init -exit -threads 2 "$here/consumer.tcl"
}

passed=0
failed=0

if consumer "$lef" > "$out/views.log" 2>&1; then
  echo "PASS views: $(grep -c '^PASS' "$out/views.log") checks pass"
  passed=$((passed + 1))
else
  echo "FAIL views: $(grep -m1 '^FAIL' "$out/views.log" || tail -n 1 "$out/views.log")"
  failed=$((failed + 1))
fi
grep '^hold ' "$out/views.log"

# MOVED PIN
# in0_valid goes 2.88 um east: ten of 1.0's pitches, onto the place of in0_flit[9] there.
moved=$out/moved_pin.lef
awk '
  $1 == "PIN" && $2 == "in0_valid" { inside = 1 }
  inside && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 2.88); $4 = sprintf("%.3f", $4 + 2.88) }
  $1 == "END" && $2 == "in0_valid" { inside = 0 }
  { print }
' "$lef" > "$moved"
if cmp -s "$lef" "$moved"; then
  echo "FAIL moved_pin: in0_valid has no RECT in $lef"
  failed=$((failed + 1))
elif consumer "$moved" > "$out/moved_pin.log" 2>&1; then
  echo "FAIL moved_pin: the test passed"
  failed=$((failed + 1))
elif grep -q '^FAIL pins_south:' "$out/moved_pin.log"; then
  echo "PASS moved_pin: $(grep -m1 '^FAIL pins_south:' "$out/moved_pin.log")"
  passed=$((passed + 1))
else
  echo "FAIL moved_pin: the test failed, but not on pins_south"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
