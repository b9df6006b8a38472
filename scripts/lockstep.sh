#!/bin/bash
# Release 2.0's RTL against release 1.2's, every output in every cycle
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-rtl}
case $mode in
  rtl|fault) ;;
  *)
    echo "usage: scripts/lockstep.sh [fault]" >&2
    exit 1
    ;;
esac

out=build/lockstep/$mode
jobs=4

fail() {
  echo "LOCKSTEP FAIL: $*"
  exit 1
}
trap 'fail "scripts/lockstep.sh stopped at line $LINENO"' ERR

for tool in git patch jq perl verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"

# Release 1.2 is commit 81f511f: release 1.1's rtl/ with its eco/rtl.patch.
# A shallow clone lacks it, and then nothing can be compared.
release12=81f511f
git rev-parse --quiet --verify "$release12^{commit}" > /dev/null \
  || fail "release 1.2 (commit $release12) is not in this clone's history; fetch it with git fetch --unshallow"
old=$out/release12
mkdir -p "$old"
git archive "$release12" rtl design.json eco/rtl.patch | tar -x -C "$old" \
  || fail "cannot read rtl/, design.json and eco/rtl.patch of $release12"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$old" -i eco/rtl.patch \
  > "$out/release12_patch.log" || fail "eco/rtl.patch of $release12 does not apply to its rtl/"

# The redirect repair of release 2.0 on release 1.2's RTL: release 1.2 lets
# a waiting table redirect go ahead of its own thread's back-end redirect and
# queues the back-end redirects of both threads in one order. The comparison
# covers everything else.
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$old" -i "$PWD/tests/lockstep/redirect_repair.patch" \
  > "$out/redirect_repair.log" || fail "tests/lockstep/redirect_repair.patch does not apply to release 1.2's rtl/"
mapfile -t old_files < <(jq -r '.files[]' "$old/design.json" | sed "s|^|$old/|")

# Release 2.0's identification values in the copy of release 1.2: ring ID
# revision 0x12 becomes 0x20 and IDCODE version 0x3 becomes 0x4, so that
# every difference left is one of function.
set_value() {
  local file=$1 name=$2 from=$3 to=$4
  local pattern="^( *localparam \[[0-9]+:0\] +$name += *)$from;"
  [ "$(grep -cE "$pattern" "$file")" = 1 ] || fail "no $name = $from in release 1.2's $(basename "$file")"
  sed -E -i "s/$pattern/\1$to;/" "$file"
}
set_value "$old/rtl/bpu_ring.v" REVISION "8'h12" "8'h20"
set_value "$old/rtl/bpu_tap.v" VERSION "4'h3" "4'h4"

# Release 1.2's modules renamed apart from release 2.0's
modules=$(sed -n 's/^ *module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${old_files[@]}" | paste -sd '|')
[ -n "$modules" ] || fail "no module in release 1.2's files"
MODULES=$modules perl -pi -e 's/\b($ENV{MODULES})\b/release12_$1/g' "${old_files[@]}"

# Release 2.0: what rtl/ holds now, with its top renamed
new=$out/release20
mapfile -t new_list < <(jq -r '.files[]' design.json)
for file in "${new_list[@]}"; do
  mkdir -p "$new/$(dirname "$file")"
  cp "$file" "$new/$file"
done
new_files=("${new_list[@]/#/$new/}")

# Fault case: a pushed stack row written a cycle late
if [ "$mode" = fault ]; then
  ras=$new/rtl/bpu_ras.v
  sed -i -f tests/cases/lockstep_ras_late.sed "$ras"
  if [ "$(grep -c 'ft_late_q' "$ras")" != 3 ] || [ "$(grep -c '\.en *(write_push | ' "$ras")" != 1 ]; then
    fail "tests/cases/lockstep_ras_late.sed no longer matches rtl/bpu_ras.v"
  fi
fi

top=$(grep -lE '^module bpu\b' "${new_files[@]}" || true)
[ "$(echo "$top" | grep -c .)" = 1 ] || fail "no single file of design.json declares module bpu"
sed -i -E 's/^module bpu\b/module release20_bpu/' "$top"

# Two builds side by side, the testbench's and the lone return's, each
# with Verilator as the sign-off runs the testbench
bench_top=$(jq -r '.bench.top' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
cells=(tb/fakeram7_models.sv tests/xcheck/icg_model.v tests/xcheck/tie_high_model.v tests/xcheck/tie_low_model.v
       tests/xcheck/and2_model.v)
design=("${cells[@]}" "${old_files[@]}" "${new_files[@]}" tests/lockstep/bpu_lockstep.sv)
# MODDUP is an error here, since a module of one release left with its old
# name would quietly stand in for the other's
options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY
         -Werror-MODDUP --x-initial unique --x-assign unique --cc --main --exe --build --build-jobs 2
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o sim)

start=$SECONDS
verilator "${options[@]}" --Mdir "$out/bench" --top-module "$bench_top" "${design[@]}" "${bench_files[@]}" \
  > "$out/bench_build.log" 2>&1 &
bench_build=$!
verilator "${options[@]}" --Mdir "$out/lone" --top-module lockstep_lone_return_tb "${design[@]}" \
  tests/lockstep/lone_return_tb.sv > "$out/lone_build.log" 2>&1 &
lone_build=$!
if ! wait $bench_build; then
  kill $lone_build 2> /dev/null || true
  tail -20 "$out/bench_build.log"
  fail "the testbench does not build, see $out/bench_build.log"
fi
wait $lone_build || { tail -20 "$out/lone_build.log"; fail "the lone return bench does not build, see $out/lone_build.log"; }
echo "built in $((SECONDS - start)) s"

# The testbench's runs at design.json's core period, and the lone return
period=$(jq -er '.clocks[] | select(.port == "clk") | .period_ns' design.json) || fail "no clk period in design.json"
declare -A run_binary run_args
runs=()
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/+test=//; s/ +/_/g; s/=//g')
  runs+=("$name")
  run_binary[$name]=$out/bench/sim
  run_args[$name]="$args +period_ns=$period"
done < <(jq -r '.bench.plusargs[]' design.json)
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no testbench run"
runs+=(lone_return)
run_binary[lone_return]=$out/lone/sim
run_args[lone_return]="+period_ns=$period"

run() {
  local name=$1
  local status=0
  # shellcheck disable=SC2086
  timeout 600 "${run_binary[$name]}" +verilator+seed+1 ${run_args[$name]} > "$out/$name.log" 2>&1 || status=$?
  echo $status > "$out/$name.status"
}

start=$SECONDS
for name in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n || true
  done
  run "$name" &
done
wait
echo "ran ${#runs[@]} runs in $((SECONDS - start)) s"

# Verdicts: every run must end its own way, with all three clocks counted
# and no mismatch
summary='^LOCKSTEP compared \([0-9]*\) clk, \([0-9]*\) ring_clk and \([0-9]*\) tck cycles: \([0-9]*\) mismatches$'
failed=()
first_result=""
caught=()
clk_total=0
for name in "${runs[@]}"; do
  log=$out/$name.log
  if [ $name = lone_return ]; then
    verdict="LONE RETURN PASS"
  else
    verdict="BENCH PASS"
  fi
  counts=$(sed -n "s/$summary/\1 \2 \3 \4/p" "$log")
  first=$(grep -m1 '^LOCKSTEP MISMATCH' "$log" || true)
  if [ -n "$first" ]; then
    result="${first#LOCKSTEP MISMATCH }"
    caught+=("$name")
  elif [ -z "$counts" ]; then
    result="did not finish (exit $(cat "$out/$name.status")), see $log"
  elif [ "$(echo "$counts" | awk '{print ($1 > 0 && $2 > 0 && $3 > 0 && $4 == 0)}')" != 1 ]; then
    result="compared $counts (clk, ring_clk, tck cycles, mismatches)"
  elif ! grep -q "^$verdict" "$log"; then
    result="equal, but the run did not pass: $(grep -m1 'FAIL' "$log" || echo "no verdict")"
  else
    clk_total=$((clk_total + ${counts%% *}))
    printf '%-16s equal over %s clk cycles\n' "$name" "${counts%% *}"
    continue
  fi
  failed+=("$name")
  [ -n "$first_result" ] || first_result=$result
  printf '%-16s %s\n' "$name" "$result"
done

if [ $mode = rtl ]; then
  if [ ${#failed[@]} = 0 ]; then
    echo "LOCKSTEP PASS: release 2.0 equal to release 1.2 with the redirect repair at every output in ${#runs[@]} runs, $clk_total clk cycles"
    exit 0
  fi
  fail "${#failed[@]} of ${#runs[@]} runs differ or did not pass (${failed[*]}), first ${failed[0]}: $first_result"
fi

# The fault must show first in the lone return at ic_addr, as the block
# after the return: release 1.2 fetches the return address 0x4012 (2009 on
# the bus) and the faulty copy the stale row's zero. The bench must see it
# too, so that its own check of the sequence is known to work.
expected='^LOCKSTEP MISMATCH at [0-9.]* ns after clk rise in cycle [0-9]*: ic_addr (38 bits) release 1.2 2009, release 2.0 0$'
lone_first=$(grep -m1 '^LOCKSTEP MISMATCH' "$out/lone_return.log" || echo "no mismatch")
if ! echo "$lone_first" | grep -q "$expected"; then
  fail "a stack row written a cycle late does not fail the lone return as it should (first: $lone_first)"
fi
if ! grep -q '^LONE RETURN FAIL: .*return address: ic_ transfer' "$out/lone_return.log"; then
  fail "the lone return bench does not see the stale return address itself"
fi
echo "LOCKSTEP PASS: a stack row written a cycle late fails the comparison as it should, in ${#caught[@]} of ${#runs[@]} runs (${caught[*]})"
