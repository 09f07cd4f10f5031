#!/bin/bash
# usage: pins_table.sh EDGE_TABLE LEF PIN_ORDER REFERENCE_PIN_ORDER OUTDIR
# The LEF and pin order must pass pins_equal.py's table mode, and each fault must fail it on its
# own line: a pin moved ten pitches or one database unit, or put on the other layer, a north pin on
# the south edge, and a pin order that differs from the reference only in a comment.
set -u
if [ $# -ne 5 ]; then
  echo "usage: $0 EDGE_TABLE LEF PIN_ORDER REFERENCE_PIN_ORDER OUTDIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
table=$(realpath "$1")
lef=$(realpath "$2")
pin_order=$(realpath "$3")
reference=$(realpath "$4")
mkdir -p "$5"
out=$(cd "$5" && pwd)

compare() {
  python3 "$here/pins_equal.py" --table "$table" "$1" "$2" "$reference"
}

passed=0
failed=0

if compare "$lef" "$pin_order" > "$out/views.log" 2>&1; then
  echo "PASS views: $(grep -c '^PASS' "$out/views.log") checks pass"
  passed=$((passed + 1))
else
  echo "FAIL views: $(grep -m1 '^FAIL' "$out/views.log" || tail -n 1 "$out/views.log")"
  failed=$((failed + 1))
fi

# FAULTS
# Each case is NAME:CHECK, made from the LEF by the awk program of its name.
declare -A programs=(
  [moved_pin]='$1 == "PIN" { pin = $2 } pin == "in0_valid" && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 2.88); $4 = sprintf("%.3f", $4 + 2.88) } { print }'
  [nudged_pin]='$1 == "PIN" { pin = $2 } pin == "in0_valid" && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.001); $4 = sprintf("%.3f", $4 + 0.001) } { print }'
  [other_layer]='$1 == "PIN" { pin = $2 } pin == "in0_valid" && $1 == "LAYER" { $2 = ($2 == "M5" ? "M7" : "M5") } { print }'
  [north_pin_south]='$1 == "PIN" { pin = $2 } pin == "clk" && $1 == "RECT" { $3 = 0; $5 = 0.192 } { print }'
)
for case in moved_pin:lef_edge nudged_pin:lef_edge other_layer:lef_edge north_pin_south:lef_edge comment:pin_order; do
  fault=${case%%:*}
  expected=${case##*:}
  bad_lef=$lef
  bad_order=$pin_order
  if [ "$fault" = comment ]; then
    bad_order=$out/comment.pin_order
    { cat "$pin_order"; echo "# edited"; } > "$bad_order"
  else
    bad_lef=$out/$fault.lef
    awk "${programs[$fault]}" "$lef" > "$bad_lef"
    if cmp -s "$lef" "$bad_lef"; then
      echo "FAIL $fault: the case could not be made from $lef"
      failed=$((failed + 1))
      continue
    fi
  fi
  if compare "$bad_lef" "$bad_order" > "$out/$fault.log" 2>&1; then
    echo "FAIL $fault: the check passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL $expected:" "$out/$fault.log"; then
    echo "PASS $fault: $(grep -m1 "^FAIL $expected:" "$out/$fault.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: the check failed, but not on $expected"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
