#!/bin/bash
# Usage: scripts/scan_shift.sh tile [NETLIST]
#        scripts/scan_shift.sh top [TOP_NETLIST] [TILE_NETLIST]
#        SCAN_SHIFT_OUT=DIR SCAN_SHIFT_SIMULATOR=icarus|verilator SCAN_SHIFT_SEED=N scripts/scan_shift.sh ...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tile_final=$root/build/corr_tile/results/asap7/corr_tile/base/6_final.v
top_final=$root/build/libra_corr/results/asap7/libra_corr/base/6_final.v
simulator=${SCAN_SHIFT_SIMULATOR:-icarus}
seed=${SCAN_SHIFT_SEED:-1}
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

stop() {
  echo "FAIL scan shift: $*"
  failed=$((failed + 1))
  finish
}

# ARGUMENTS
level=${1:-}
case $level in
  tile)
    [ $# -le 2 ] || stop "tile takes one netlist"
    netlist=$(realpath -ms "${2:-$tile_final}")
    tile_netlist=$netlist
    ;;
  top)
    [ $# -le 3 ] || stop "top takes a top and a tile netlist"
    netlist=$(realpath -ms "${2:-$top_final}")
    tile_netlist=$(realpath -ms "${3:-$tile_final}")
    ;;
  *)
    stop "give the level, tile or top"
    ;;
esac
out=$(realpath -ms "${SCAN_SHIFT_OUT:-$root/build/scan_shift}")/$level

# TOOLS AND FILES
case $simulator in
  verilator) tools="python3 timeout verilator" ;;
  icarus) tools="python3 timeout iverilog vvp" ;;
  *) stop "unknown simulator $simulator" ;;
esac
for tool in $tools; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
for file in "$netlist" "$tile_netlist" "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/models/fakeram7_256x256.v" \
    "$root/tests/scan/scan_shift_tb.sv"; do
  [ -f "$file" ] || stop "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
cd "$root"
echo "scan shift $level: $netlist"

# CHAIN TRACE
timeout 600 python3 scripts/scan_shift.py --level "$level" --netlist "$netlist" --tile-netlist "$tile_netlist" \
  --out "$out" > "$out/trace.log" 2>&1
status=$?
grep -e '^FAIL' -e '^scan flops' "$out/trace.log"
failed=$((failed + $(grep -c '^FAIL' "$out/trace.log")))
if [ $status -ne 0 ] && [ "$failed" -eq 0 ]; then
  tail -n 5 "$out/trace.log"
  stop "trace exit $status, see $out/trace.log"
fi
[ -f "$out/scan_chains.svh" ] || finish
traced=$(grep -c '^traced chain' "$out/trace.log")
[ "$traced" -gt 0 ] || finish

# BUILD
sources=("$out/cells.v" tb/models/ICGx1_ASAP7_75t_R.v)
defines=()
if [ "$level" = top ]; then
  sources+=(tb/models/fakeram7_256x256.v "$tile_netlist")
  defines+=(-DSCAN_TOP)
fi
sources+=("$netlist" tests/scan/scan_shift_tb.sv)
start=$SECONDS
if [ "$simulator" = verilator ]; then
  # Flops start from random values, which stand in for X in this two-state simulator.
  timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --timescale 1ns/1ps --top-module scan_shift_tb "${defines[@]}" -I"$out" --Mdir "$out/obj" -o scan_shift_tb \
    "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  command=("$out/obj/scan_shift_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed")
else
  timeout 3600 iverilog -g2012 "${defines[@]}" -I "$out" -s scan_shift_tb -o "$out/scan_shift_tb.vvp" \
    "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  command=(vvp -n "$out/scan_shift_tb.vvp" +seed="$seed")
fi
if [ $status -ne 0 ]; then
  grep -m 10 -i -e error -e sorry "$out/build.log"
  stop "$simulator build exit $status, see $out/build.log"
fi
echo "build: $((SECONDS - start)) s with $simulator"

# SIMULATION
start=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" "${command[@]}" > "$out/sim.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
grep -e '^PASS chain' -e '^FAIL chain' "$out/sim.log"
passed=$(grep -c '^PASS chain' "$out/sim.log")
failed=$((failed + $(grep -c '^FAIL chain' "$out/sim.log")))
summary=$(grep -E '^SCAN SHIFT [0-9]+ cycles, [0-9]+ bits compared' "$out/sim.log" | tail -n 1)
[ $status -eq 124 ] && stop "simulation timed out, see $out/sim.log"
[ $status -ne 0 ] && stop "simulation exit $status, see $out/sim.log"
[ -n "$summary" ] || stop "simulation gave no result, see $out/sim.log"
echo "$summary"
[[ "$summary" =~ \ 0\ bits\ compared ]] && stop "simulation compared nothing"
reported=$((passed + $(grep -c '^FAIL chain' "$out/sim.log")))
[ "$reported" -eq "$traced" ] || stop "simulation reported on $reported of $traced chains"
finish
