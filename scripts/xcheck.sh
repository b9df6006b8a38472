#!/bin/bash
# Four-state runs in Icarus: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-rtl}
case $mode in
  rtl|fault|netlist|netlist-fault) ;;
  *)
    echo "usage: scripts/xcheck.sh [rtl|fault|netlist [NETLIST]|netlist-fault [NETLIST]]" >&2
    exit 1
    ;;
esac

# Netlist runs from unknown, random and all-ones macro contents. With
# "netlist-fault" the macros ignore writes, so the table clear does nothing,
# and the runs must fail.
if [ "$mode" = "netlist" ] || [ "$mode" = "netlist-fault" ]; then
  source tests/gls/models.sh
  # Own folder, apart from the scan and BIST runs in build/gls
  GLS_BUILD=build/gls_xcheck

  netlist=${2:-}
  if [ -z "$netlist" ]; then
    netlist=$GLS_BUILD/netlist.v
    gls_netlist "$netlist"
  fi
  if [ ! -s "$netlist" ]; then
    echo "XCHECK FAIL: no netlist $netlist"
    exit 1
  fi
  out=$GLS_BUILD/$mode/$(basename "$netlist" .v)
  rm -rf "$out"
  mkdir -p "$out"

  if ! gls_cells "$netlist" "$out/cells.v"; then
    echo "XCHECK FAIL: no cell models for $netlist"
    exit 1
  fi
  if ! iverilog -g2012 -o "$out/sim" -s bpu_xcheck_tb tests/xcheck/bpu_xcheck_tb.v \
      tests/gls/asap7_sequential.v tests/gls/fakeram7.v "$out/cells.v" "$netlist" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    echo "XCHECK FAIL: $netlist does not compile"
    exit 1
  fi

  # One vvp process per run, side by side. Random contents are left out of
  # the faulty runs, because whether stale counters redirect depends on the
  # seed.
  if [ "$mode" = "netlist" ]; then
    runs=(x random ones)
    faulty=""
  else
    runs=(x ones)
    faulty=+ram_ignore_writes
  fi
  for contents in "${runs[@]}"; do
    vvp -n "$out/sim" +ram_init=$contents +ram_seed=1 $faulty > "$out/$contents.log" 2>&1 &
  done
  wait

  # Every macro must report its contents. With writes ignored, unknown
  # contents must show at the outputs and all-ones contents as table
  # redirects.
  failed=0
  for contents in "${runs[@]}"; do
    log=$out/$contents.log
    echo "== $contents"
    grep "^XCHECK" "$log" || true
    reported=$(grep -c "^GLS .*\.ram: contents $contents\b" "$log" || true)
    if [ "$reported" != 14 ]; then
      echo "XCHECK ERROR: $reported of 14 macros report contents $contents"
      failed=1
    fi
    if [ "$mode" = "netlist" ]; then
      if ! grep -q "^XCHECK PASS" "$log"; then
        failed=1
      fi
      continue
    fi
    if [ "$(grep -c "^GLS .*\.ram: writes ignored$" "$log" || true)" != 14 ]; then
      echo "XCHECK ERROR: not every macro ignores writes"
      failed=1
    fi
    if [ $contents = x ]; then
      expected="^XCHECK FAIL: [1-9][0-9]* cycles with an unknown control output"
    else
      expected="^XCHECK [1-9][0-9]* table redirects"
    fi
    if ! grep -q "$expected" "$log" || ! grep -q "^XCHECK FAIL: " "$log"; then
      echo "XCHECK ERROR: the run with macros that ignore writes does not fail as it should"
      failed=1
    fi
  done
  if [ "$mode" = "netlist-fault" ] && [ $failed = 0 ]; then
    echo "four-state check fails as it should on macros that ignore writes"
  fi
  exit $failed
fi

# RTL, or with "fault" a copy whose ic_valid register has no reset, which
# must fail
out=build/xcheck
mkdir -p $out
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

if [ "$mode" = "fault" ]; then
  mkdir -p $out/fault
  cp "${files[@]}" $out/fault/
  grep -q "ic_valid_q <= 1'b0;" $out/fault/bpu_nfp.v
  sed -i "/ic_valid_q <= 1'b0;/d" $out/fault/bpu_nfp.v
  files=("${files[@]/#rtl\//$out/fault/}")
fi

iverilog -g2012 -o $out/sim -s bpu_xcheck_tb tests/xcheck/*.v "${files[@]}"
vvp -n $out/sim | tee $out/run.log | grep "^XCHECK"
grep -q "^XCHECK PASS" $out/run.log
