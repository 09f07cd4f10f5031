#!/bin/bash
# usage: def_masters_cases.sh OUTDIR
# The master comparison must pass a swap of a logic cell's flavor and fail every other change.
set -u
if [ $# -ne 1 ]; then
  echo "usage: $0 OUTDIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/def_masters.py
mkdir -p "$1"
out=$(cd "$1" && pwd)

layout() {
  cat <<DEF
VERSION 5.8 ;
DESIGN fru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_logic.nand $1 + PLACED ( 1000 1080 ) N ;
    - hold12 $2 + PLACED ( 2000 1080 ) FS ;
    - u_reg.q_reg $3 + PLACED ( 3000 2160 ) N ;
    - clkbuf_leaf_0_clk $4 + PLACED ( ${5:-4000} 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - ${6:-n1} ( u_logic.nand Y ) ( hold12 A ) ;
END NETS
END DESIGN
DEF
}

passed=0
failed=0
run_case() {
  local name=$1 expect=$2
  shift 2
  layout NAND2x1_ASAP7_75t_SL BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L > "$out/before.def"
  layout "$@" > "$out/$name.def"
  if python3 "$check" "$out/before.def" "$out/$name.def" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ]; then
    echo "PASS $name: the comparison gave $result, $(tail -n 1 "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the comparison gave $result, $expect expected: $(tail -n 1 "$out/$name.log")"
    failed=$((failed + 1))
  fi
}

run_case flavors pass NAND2x1_ASAP7_75t_L BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
run_case unchanged fail NAND2x1_ASAP7_75t_SL BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
run_case size fail NAND2x1_ASAP7_75t_SL BUFx4_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
run_case flop fail NAND2x1_ASAP7_75t_SL BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R BUFx4_ASAP7_75t_L
run_case clock_buffer fail NAND2x1_ASAP7_75t_SL BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_R
run_case moved fail NAND2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L 4216
run_case rewired fail NAND2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx4_ASAP7_75t_L 4000 n2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
