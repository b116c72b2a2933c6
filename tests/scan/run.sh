#!/bin/bash
# Usage: tests/scan/run.sh [TILE_NETLIST]
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/corr_tile/results/asap7/corr_tile/base/6_final.v}
out=build/scan_shift/negative
passed=0
failed=0

check() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2, see $out/$3.log"
    failed=$((failed + 1))
  fi
}

rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$netlist" ]; then
  echo "FAIL $netlist not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# BROKEN CHAINS
# A skipped flop must be caught by the trace and a scan enable tied low by the simulation, each on its own chain
# and on no other.
for fault in skip:1 scan-enable:2; do
  name=${fault%:*}
  chain=${fault#*:}
  if ! python3 tests/scan/break_chain.py "$name" "$chain" "$netlist" "$out/$name.v" > "$out/$name.log" 2>&1; then
    check 1 "$name: no broken netlist" "$name"
    continue
  fi
  SCAN_SHIFT_OUT=$out/$name scripts/scan_shift.sh tile "$out/$name.v" >> "$out/$name.log" 2>&1
  status=$?
  wrong=$(grep '^FAIL chain' "$out/$name.log" | grep -v "^FAIL chain $chain:")
  grep -e '^FAIL chain' "$out/$name.log" | sed "s/^/  /"
  [ $status -ne 0 ] && grep -q "^FAIL chain $chain:" "$out/$name.log" && [ -z "$wrong" ] &&
    [ "$(tail -n 1 "$out/$name.log")" = "3 passed, 1 failed" ]
  check $? "$name: fails on chain $chain alone" "$name"
done

# INTACT CHAINS
SCAN_SHIFT_OUT=$out/intact scripts/scan_shift.sh tile "$netlist" > "$out/intact.log" 2>&1
status=$?
[ $status -eq 0 ] && [ "$(tail -n 1 "$out/intact.log")" = "4 passed, 0 failed" ]
check $? "intact: every chain passes" intact

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
