#!/bin/bash
# usage: run.sh WORK_HOME DESIGN SPARE_LIST
# Each fault must make the floorplan check fail on its own line, and the
# design itself, and each case marked all, must pass.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$1" && pwd)
placed=$(realpath "$2")
spares=$(realpath "$3")
out=$work/floorplan_cases
mkdir -p "$out"

flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
    NUM_CORES=4 "$@"
}

passed=0
failed=0

if flow run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" CHECK_DESIGN="$placed" SPARE_LIST="$spares" \
    > "$out/placed.log" 2>&1; then
  echo "PASS design passes"
  passed=$((passed + 1))
else
  echo "FAIL design fails: $(grep -m1 '^FAIL' "$out/placed.log")"
  failed=$((failed + 1))
fi

# SPARE CASES
# A case marked all is a correct use of spares, which every item must pass.
for case in swapped_pins:pins_south turned_macro:window_srams moved_port_register:port_registers \
    spare_in_region:spare_cells used_unmarked:spare_cells marked_unused:spare_cells \
    flop_unchained:scan_chains stitched_unmarked:scan_chains unlisted_spare:spare_cells unreadable_list:spare_cells \
    used_marked:all flop_stitched:all; do
  fault=${case%%:*}
  expected=${case##*:}
  bad=$out/$fault.def
  bad_list=$out/$fault.spare_cells.txt
  if ! flow run RUN_SCRIPT="$root/tests/cases/floorplan/mutate.tcl" CHECK_DESIGN="$placed" SPARE_LIST="$spares" \
      FAULT="$fault" BAD_DESIGN="$bad" BAD_SPARE_LIST="$bad_list" > "$out/$fault.mutate.log" 2>&1; then
    echo "FAIL $fault: the case could not be made"
    failed=$((failed + 1))
    continue
  fi
  if flow run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" CHECK_DESIGN="$bad" SPARE_LIST="$bad_list" \
      > "$out/$fault.log" 2>&1; then
    if [ "$expected" = all ]; then
      echo "PASS $fault: $(grep -m1 '^PASS spare_cells:' "$out/$fault.log")"
      passed=$((passed + 1))
    else
      echo "FAIL $fault: the check passed"
      failed=$((failed + 1))
    fi
  elif [ "$expected" = all ]; then
    echo "FAIL $fault: the check failed: $(grep -m1 '^FAIL' "$out/$fault.log")"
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
