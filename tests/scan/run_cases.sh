#!/bin/bash
# usage: run_cases.sh NETLIST CHAIN_ORDER SPARE_LIST OUT_DIR SIMULATE...
# SIMULATE runs the bench scan_shift_tb from OUT_DIR/files.f, as for scan_shift.sh. A spare
# flop stitched into a chain and marked used must shift, and each fault must stop the shift
# simulation for its own reason.
set -u
if [ $# -lt 5 ]; then
  echo "usage: run_cases.sh NETLIST CHAIN_ORDER SPARE_LIST OUT_DIR SIMULATE..."
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
order=$2
spares=$3
out=$4
shift 4
cases=$out/cases
mkdir -p "$cases"
target='u_egress0.credits[7]$_SDFFE_PP0P_'

if ! python3 "$root/tests/scan/stitch_spare.py" "$netlist" "$order" "$spares" "$target" "$cases" \
    > "$cases/stitch.log" 2>&1; then
  echo "FAIL the stitched netlist could not be made: $(tail -1 "$cases/stitch.log")"
  exit 1
fi
cat "$cases/stitch.log"

passed=0
failed=0

# CASES
# Each case gives the netlist, order file and spare list, and the line that its run must end
# with: SCAN PASS for a good stitch, else the reason before SCAN FAIL.
run_case() {
  local name=$1 case_netlist=$2 case_order=$3 case_spares=$4 expected=$5
  shift 5
  "$root/scripts/scan_shift.sh" "$case_netlist" "$case_order" "$case_spares" "$out" "$@" \
    > "$cases/$name.log" 2>&1
  local status=$?
  local reason
  reason=$(grep -v '^SCAN FAIL$' "$cases/$name.log" | tail -1)
  if [ "$expected" = "SCAN PASS" ] && [ $status -eq 0 ] && [ "$(tail -1 "$cases/$name.log")" = "SCAN PASS" ]; then
    echo "PASS $name: $(grep -m1 '^scan flops:' "$cases/$name.log")"
    passed=$((passed + 1))
  elif [ "$expected" != "SCAN PASS" ] && [ $status -ne 0 ] && [ "$(tail -1 "$cases/$name.log")" = "SCAN FAIL" ] \
      && [[ $reason == "$expected"* ]]; then
    echo "PASS $name: $reason"
    passed=$((passed + 1))
  else
    echo "FAIL $name: ended with '$(tail -1 "$cases/$name.log")' after '$reason', '$expected' expected"
    failed=$((failed + 1))
  fi
}

stitched=$cases/stitched.v
run_case stitched "$stitched" "$cases/scan_chains_cts.txt" "$cases/spare_cells.txt" "SCAN PASS" "$@"
run_case left_out "$stitched" "$order" "$cases/spare_cells.txt" "1 used spare flops not in the order file" "$@"
run_case unmarked "$stitched" "$cases/scan_chains_cts.txt" "$spares" "1 spare flops in the order file but not marked used" "$@"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
