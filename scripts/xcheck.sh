#!/bin/bash
# Four-state run of the RTL in Icarus: no control output unknown after reset.
# With "fault" it runs on a copy whose ic_valid register has no reset, and
# must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p $out
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

if [ "${1:-}" = "fault" ]; then
  mkdir -p $out/fault
  cp "${files[@]}" $out/fault/
  grep -q "ic_valid_q <= 1'b0;" $out/fault/bpu_nfp.v
  sed -i "/ic_valid_q <= 1'b0;/d" $out/fault/bpu_nfp.v
  files=("${files[@]/#rtl\//$out/fault/}")
fi

iverilog -g2012 -o $out/sim -s bpu_xcheck_tb tests/xcheck/*.v "${files[@]}"
vvp -n $out/sim | tee $out/run.log | grep "^XCHECK"
grep -q "^XCHECK PASS" $out/run.log
