#!/bin/bash
set -u
if [ $# -lt 5 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_ORDER SPARE_LIST OUT_DIR SIMULATE..."
  echo "SIMULATE runs the bench scan_shift_tb from the file list OUT_DIR/files.f."
  echo "SCAN FAIL"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
order=$2
spares=$3
out=$4
shift 4
time_limit=${SCAN_TIME_LIMIT:-900}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# INPUTS
[ -s "$netlist" ] || fail "missing netlist: $netlist"
[ -s "$order" ] || fail "missing chain order file: $order"
[ -f "$spares" ] && [ -s "$spares" ] || fail "missing spare list: $spares"
cell_models=$(ls "$models"/asap7sc7p5t_*.v 2> /dev/null)
[ -n "$cell_models" ] || fail "no cell models in $models"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/{files.f,netlist.v,scan_flops.svh,sim.log} \
  "$out"/{lengths,flops,order_flops,order_sorted,spare_flops,used_flops,unused_flops}.txt \
  "$out"/{netlist_flops,netlist_spares,chained_flops,found}.txt

# CHAIN ORDER
# Each chain is a line 'chain K length L inversions I' and then its L flops, scan_in side
# first. Every stage is a QN flop, so I must equal L. The bench gets the lengths, and one call
# a flop that checks the bit the flop holds at the last edges of the shift.
awk -v svh="$out/scan_flops.svh" -v lengths="$out/lengths.txt" -v total="$out/flops.txt" -v names="$out/order_flops.txt" '
  function finish() {
    if (chain >= 0 && count != size[chain]) {
      printf "chain %d: %d flops listed, length says %d\n", chain, count, size[chain]
      bad = 1
    }
  }
  /^chain / {
    finish()
    chain++
    if ($2 != chain || $3 != "length" || $5 != "inversions" || $4 !~ /^[0-9]+$/) {
      printf "unreadable chain line: %s\n", $0
      bad = 1
      exit
    }
    if ($6 != $4) {
      printf "chain %d: %d inversions for %d stages\n", chain, $6, $4
      bad = 1
    }
    size[chain] = $4
    count = 0
    next
  }
  NF == 0 { next }
  {
    if (chain < 0 || NF != 1) {
      printf "unreadable line: %s\n", $0
      bad = 1
      exit
    }
    name = $1
    gsub(/\\/, "", name)
    if (name in seen) {
      printf "flop listed twice: %s\n", name
      bad = 1
    }
    seen[name] = 1
    print name > names
    count++
    flops++
    printf "    check_flop(%d, %d, dut.\\%s .QN, \"%s\");\n", chain, count, name, name > svh
  }
  BEGIN { chain = -1 }
  END {
    if (!bad) finish()
    if (chain != 7) {
      printf "%d chains in the order file, 8 expected\n", chain + 1
      bad = 1
    }
    line = size[0]
    for (k = 1; k <= chain; k++) line = line "," size[k]
    print line > lengths
    print flops > total
    exit bad
  }' "$order" || fail "chain order file is not as expected: $order"

# SPARE LIST
# Lines 'name cell x y orientation', with a sixth field 'used' on each spare that a fix put to
# use. A used spare flop counts as a scan flop, and the unused ones stay off the chains.
: > "$out/spare_flops.txt"
: > "$out/used_flops.txt"
awk -v flops="$out/spare_flops.txt" -v used="$out/used_flops.txt" '
  /^#/ || NF == 0 { next }
  NF < 5 || NF > 6 || (NF == 6 && $6 != "used") || $1 !~ /^spare_/ || $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ {
    printf "unreadable spare list line: %s\n", $0
    bad = 1
    exit
  }
  $1 in seen {
    printf "spare listed twice: %s\n", $1
    bad = 1
  }
  { seen[$1] = 1; spares++ }
  $2 ~ /^SDF/ { print $1 > flops }
  $2 ~ /^SDF/ && NF == 6 { print $1 > used }
  END {
    if (!bad && spares == 0) {
      print "no spare in the list"
      bad = 1
    }
    exit bad
  }' "$spares" || fail "spare list is not as expected: $spares"

# NETLIST
# The kit's models are the RVT ones; the LVT and SLVT cells of the same name and function take
# them, so the cell names are changed in a copy.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' "$netlist" > "$out/netlist.v" \
  || fail "cannot copy the netlist"

# FLOPS BY NAME
# The order file must hold every scan flop of the netlist but the unused spares, and no other.
sorted() { LC_ALL=C sort "$@"; }
compared() { LC_ALL=C comm "$@"; }
grep -E '^ +SDF[A-Za-z0-9]*_ASAP7_75t_R ' "$out/netlist.v" | awk '{ sub(/^\\/, "", $2); print $2 }' \
  | sorted > "$out/netlist_flops.txt"
grep '^spare_' "$out/netlist_flops.txt" > "$out/netlist_spares.txt"
sorted -o "$out/spare_flops.txt" "$out/spare_flops.txt"
sorted -o "$out/used_flops.txt" "$out/used_flops.txt"
sorted "$out/order_flops.txt" > "$out/order_sorted.txt"
compared -23 "$out/spare_flops.txt" "$out/used_flops.txt" > "$out/unused_flops.txt"
compared -23 "$out/netlist_flops.txt" "$out/unused_flops.txt" > "$out/chained_flops.txt"
echo "scan flops: $(wc -l < "$out/chained_flops.txt") in the netlist ($(wc -l < "$out/used_flops.txt") used spares)" \
  "besides $(wc -l < "$out/unused_flops.txt") unused spares, $(cat "$out/flops.txt") in the order file"

# Lines that comm finds with the option given are faults, and the first three are named.
none() {
  compared "$1" "$2" "$3" > "$out/found.txt"
  if [ -s "$out/found.txt" ]; then
    fail "$(wc -l < "$out/found.txt") $4: $(head -3 "$out/found.txt" | tr '\n' ' ')"
  fi
}
none -23 "$out/netlist_spares.txt" "$out/spare_flops.txt" "spare flops of the netlist not in the spare list"
none -13 "$out/netlist_spares.txt" "$out/spare_flops.txt" "listed spare flops not in the netlist"
none -23 "$out/used_flops.txt" "$out/order_sorted.txt" "used spare flops not in the order file"
none -12 "$out/unused_flops.txt" "$out/order_sorted.txt" "spare flops in the order file but not marked used"
none -23 "$out/chained_flops.txt" "$out/order_sorted.txt" "scan flops of the netlist not in the order file"
none -13 "$out/chained_flops.txt" "$out/order_sorted.txt" "flops of the order file not among the netlist's scan flops"

{
  echo "$cell_models"
  echo "$root/models/fakeram_256x128.v"
  echo "$root/models/fakeregfile_128x64.v"
  echo "$out/netlist.v"
  echo "+incdir+$out"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

# SIMULATION
start=$(date +%s)
timeout "$time_limit" "$@" +lengths="$(cat "$out/lengths.txt")" > "$out/sim.log" 2>&1
status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status"
grep -E '^chain [0-9]' "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s (log: $out/sim.log)"
if [ $status -ne 0 ]; then
  tail -20 "$out/sim.log"
  fail "simulation failed (log: $out/sim.log)"
fi
[ "$(grep -cE '^chain [0-9] length ' "$out/sim.log")" -eq 8 ] || fail "not every chain reported (log: $out/sim.log)"
[ "$(grep -cE '^SCAN (PASS|FAIL)$' "$out/sim.log")" -eq 1 ] && grep -qx 'SCAN PASS' "$out/sim.log" \
  || fail "no SCAN PASS (log: $out/sim.log)"
echo "SCAN PASS"
