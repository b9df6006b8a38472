#!/bin/bash
# Scan shift simulation of the bpu netlist through every chain.
#   scripts/scan_shift.sh [NETLIST]   the netlist given, else the final or placed database's
#   scripts/scan_shift.sh test        faulty copies must fail, each on its own chain
set -euo pipefail
cd "$(dirname "$0")/.."
source tests/gls/models.sh

OPENROAD="openroad -no_init -no_splash -exit"

# shift_check NETLIST DIRECTORY: trace the chains, then shift through them
shift_check() {
  local netlist=$1
  local out=$2
  rm -rf "$out"
  mkdir -p "$out"

  if ! SCAN_NETLIST=$netlist SCAN_OUT=$out $OPENROAD scripts/scan_shift.tcl > "$out/trace.log" 2>&1; then
    if [ -f "$out/chains.rpt" ]; then
      cat "$out/chains.rpt"
    else
      tail -20 "$out/trace.log"
    fi
    echo "SCAN FAIL: the chains of $netlist do not hold"
    return 1
  fi
  cat "$out/chains.rpt"

  gls_cells "$netlist" "$out/cells.v" || return 1
  if ! iverilog -g2005 -o "$out/sim" -s scan_shift_tb tests/gls/scan_shift_tb.v \
      tests/gls/asap7_sequential.v tests/gls/fakeram7.v "$out/cells.v" "$netlist" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    echo "SCAN FAIL: $netlist does not compile"
    return 1
  fi
  vvp -n "$out/sim" $(cat "$out/chains.plusargs") > "$out/sim.log" 2>&1 || true
  grep "^SCAN" "$out/sim.log" | grep -v " 0 errors$" || true
  grep -qx "SCAN PASS" "$out/sim.log"
}

if [ "${1:-}" != "test" ]; then
  netlist=${1:-}
  if [ -z "$netlist" ]; then
    netlist=$GLS_BUILD/netlist.v
    gls_netlist "$netlist"
  fi
  shift_check "$netlist" "$GLS_BUILD/scan/$(basename "$netlist" .v)"
  exit
fi

# Faulty copies of the current netlist
netlist=$GLS_BUILD/netlist.v
faults=$GLS_BUILD/scan/faults
gls_netlist "$netlist"
rm -rf "$faults"
mkdir -p "$faults"
if ! SCAN_NETLIST=$netlist SCAN_OUT=$faults $OPENROAD scripts/scan_shift.tcl > "$faults/trace.log" 2>&1 ||
   ! SCAN_NETLIST=$netlist SCAN_ORDER=$faults/chains.txt SCAN_OUT=$faults \
     $OPENROAD tests/gls/scan_faults.tcl > "$faults/faults.log" 2>&1; then
  tail -n 5 "$faults/trace.log" "$faults/faults.log"
  echo "no faulty copies of $netlist"
  exit 1
fi

# Two scan inputs exchanged: chain 5 loses 200 flops to a loop
echo "== swap"
if shift_check "$faults/swap.v" "$faults/swap"; then
  echo "the scan shift check passes a netlist with two scan inputs swapped"
  exit 1
fi
grep -q "error: 200 scan flops are on no chain" "$faults/swap/chains.rpt"
grep -q "longer than chain 5 (" "$faults/swap/chains.rpt"

# A scan enable tied low: the trace holds, the shift breaks chain 9 only
echo "== enable"
if shift_check "$faults/enable.v" "$faults/enable"; then
  echo "the scan shift check passes a netlist with a scan enable tied low"
  exit 1
fi
test "$(grep -c '^SCAN chain .* 0 errors$' "$faults/enable/sim.log")" = 15
grep -q "^SCAN chain 9: .* [1-9][0-9]* errors$" "$faults/enable/sim.log"

echo "scan shift check fails as it should on $faults/swap.v and $faults/enable.v"
