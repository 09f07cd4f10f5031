#!/bin/bash
# usage: waivers.sh WORK_DIR PLACED_ODB NETLIST CONFIG
# A derivative's floor plan settings that let a check's miss stand (FLOORPLAN_SRAM_PIN_ROOM_WAIVER)
# or let spares into named regions (SPARE_REGIONS) must change only what they name. Under CONFIG
# as it is, sram_pin_room must print WAIVED, never PASS, and spare_cells must pass; with the waiver
# emptied sram_pin_room must fail, and with SPARE_REGIONS emptied the spares in those regions must
# fail spare_cells. Only those two checks' lines are judged.
set -u
: "${OPENROAD_EXE:?OPENROAD_EXE must name the place and route executable}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder with the asap7 platform}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$1" && pwd)
placed=$(realpath "$2")
netlist=$(realpath "$3")
config=${4:?usage: waivers.sh WORK_DIR PLACED_ODB NETLIST CONFIG}  # relative to the checkout
out=$work/waivers
mkdir -p "$out"

passed=0
failed=0

# run_case NAME [SETTING=VALUE..], then expect NAME LINE for each line it must print.
run_case() {
  local name=$1
  shift
  rm -f "$out/$name.log"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$config" \
    DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" NUM_CORES=4 \
    run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" CHECK_DESIGN="$placed" CHECK_NETLIST="$netlist" \
    SPARE_LIST=none "$@" > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 line=$2
  if grep -qE "^$line" "$out/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "^$line" "$out/$name.log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    local check
    check=$(sed -E 's/^(PASS|FAIL|WAIVED) ([a-z_]+):.*/\2/' <<< "$line")
    echo "FAIL $name: found $(grep -m1 -E "^(PASS|FAIL|WAIVED) $check:" "$out/$name.log" | cut -c1-160 || echo "no $check line")"
    failed=$((failed + 1))
  fi
}

run_case own
expect own "WAIVED sram_pin_room: .*not met, waived by FLOORPLAN_SRAM_PIN_ROOM_WAIVER"
expect own "PASS spare_cells: .*none in a region but "

run_case no_waiver FLOORPLAN_SRAM_PIN_ROOM_WAIVER=
expect no_waiver "FAIL sram_pin_room: free um2"

run_case no_spare_regions SPARE_REGIONS=
expect no_spare_regions "FAIL spare_cells: [0-9]+ faults, first .*lies in a placement region"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
