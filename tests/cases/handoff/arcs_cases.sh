#!/bin/bash
# usage: arcs_cases.sh LIB
# A Liberty view compared with itself must pass arcs_compare.py with no change, under a limit of 0 ps.
# Copies of it must fail the comparison on their own line: one arc removed, one table entry 50 ps
# later under a limit of 10 ps, another time unit, and the file cut short. A limit that is not a
# number must be refused as a usage error.
set -u
if [ $# -ne 1 ]; then
  echo "usage: $0 LIB" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
lib=$(realpath "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

compare() {
  python3 "$here/arcs_compare.py" "$@" --top 3
}

passed=0
failed=0

# SAME VIEW
if compare "$lib" "$lib" --limit-ps 0 > "$work/same.log" 2>&1 \
    && grep -q '^PASS compare: .* largest change 0.00 ps$' "$work/same.log"; then
  echo "PASS same: $(grep -m1 '^PASS compare:' "$work/same.log")"
  passed=$((passed + 1))
else
  echo "FAIL same: $(grep -m1 '^FAIL' "$work/same.log" || tail -n 1 "$work/same.log")"
  failed=$((failed + 1))
fi

# FAULTS
# Each case is made from the view by its awk program and compared under its options, and must print
# a failure that starts with its line.
declare -A programs=(
  [removed_arc]='
    /^ *pin\(/ { pin = index($0, "pin(\"in0_valid\")") > 0 }
    pin && !done && /^ *timing\(\) *\{/ { buffer = ""; depth = 0; inside = 1 }
    inside {
      buffer = buffer $0 "\n"
      depth += gsub(/\{/, "{") - gsub(/\}/, "}")
      if (depth == 0) {
        inside = 0
        if (buffer ~ /timing_type : hold_rising;/) { done = 1 } else { printf "%s", buffer }
      }
      next
    }
    { print }'
  [value_50ps]='
    /^ *pin\(/ { pin = index($0, "pin(\"in0_valid\")") > 0 }
    pin && /timing_type : setup_rising;/ { setup = 1 }
    pin && setup && !done && match($0, /values\("-?[0-9.]+/) {
      value = substr($0, RSTART + 8, RLENGTH - 8)
      $0 = substr($0, 1, RSTART + 7) sprintf("%.2f", value + 50) substr($0, RSTART + RLENGTH)
      done = 1
    }
    { print }'
  [time_unit]='/^ *time_unit : "1ps";/ { sub(/1ps/, "1ns") } { print }'
)
declare -A options=([value_50ps]="--limit-ps 10")
declare -A lines=(
  [removed_arc]='FAIL arcs: in0_valid clk hold_rising'
  [value_50ps]='FAIL limit: 1 of [0-9]+ tables change by more than 10 ps, largest \+50\.00 ps \(in0_valid clk setup_rising'
  [time_unit]='FAIL units: time_unit 1ps in .*, 1ns in'
)
for fault in removed_arc value_50ps time_unit; do
  expected=${lines[$fault]}
  bad=$work/$fault.lib
  gzip -dcf "$lib" | awk "${programs[$fault]}" > "$bad"
  if gzip -dcf "$lib" | cmp -s - "$bad"; then
    echo "FAIL $fault: the case could not be made from $lib"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  if compare "$lib" "$bad" ${options[$fault]:-} > "$work/$fault.log" 2>&1; then
    echo "FAIL $fault: the comparison passed"
    failed=$((failed + 1))
  elif grep -qE "^$expected" "$work/$fault.log"; then
    echo "PASS $fault: $(grep -m1 -E "^$expected" "$work/$fault.log" | sed "s|$work/||")"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: the comparison failed, but not on '$expected': $(grep -m1 '^FAIL' "$work/$fault.log")"
    failed=$((failed + 1))
  fi
done

# UNREADABLE AND MISUSED
head -c 20000 "$lib" > "$work/truncated.lib.gz"
if compare "$lib" "$work/truncated.lib.gz" > "$work/truncated.log" 2>&1; then
  echo "FAIL truncated: the comparison passed"
  failed=$((failed + 1))
elif grep -q '^FAIL read:' "$work/truncated.log"; then
  echo "PASS truncated: $(grep -m1 '^FAIL read:' "$work/truncated.log" | sed "s|$work/||")"
  passed=$((passed + 1))
else
  echo "FAIL truncated: the comparison failed, but not on reading"
  failed=$((failed + 1))
fi

compare "$lib" "$lib" --limit-ps ten > "$work/usage.log" 2>&1
status=$?
if [ "$status" -eq 2 ]; then
  echo "PASS usage: exit 2, $(tail -n 1 "$work/usage.log")"
  passed=$((passed + 1))
else
  echo "FAIL usage: exit $status for --limit-ps ten"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
