#!/bin/bash
# Hand-off views of bpu against flat timing and the final layout.
# VIEWS_DIR names the views' folder (build/views when unset) and VIEWS_STAGE
# the layout's stage (6_final when unset); the results go to VIEWS_DIR_check.
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:-views}
case $check in
  views) modes="func capture mbist shift" ;;
  fault) modes="func" ;;
  lef-fault) modes="" ;;
  *)
    echo "usage: scripts/views_check.sh [fault|lef-fault]" >&2
    exit 1
    ;;
esac

export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEWS_CHECK_THREADS=2
openroad="openroad -no_init -no_splash -exit -threads $VIEWS_CHECK_THREADS"
export VIEWS_DIR=${VIEWS_DIR:-build/views}
export VIEWS_STAGE=${VIEWS_STAGE:-6_final}
folder=${VIEWS_DIR}_check
fault_port=upd_valid
start=$(date +%s)

fail() {
  echo "VIEWS FAIL: $1"
  exit 1
}

# One session of STEP per corner, side by side, with its results under NAME
run_corners() {
  local step=$1 name=$2 corner
  local -A pids
  for corner in SS FF; do
    VIEWS_CHECK_STEP=$step VIEWS_CHECK_NAME=$name VIEWS_CHECK_CORNER=$corner VIEWS_CHECK_MODE=$mode \
      VIEWS_CHECK_DIR=$folder/$mode/$corner VIEWS_CHECK_LIB=${libs[$corner]:-} VIEWS_CHECK_EARLY=${early[$corner]:-} \
      $openroad scripts/views_check.tcl > $folder/$mode/$corner/$name.log 2>&1 &
    pids[$corner]=$!
  done
  local failed=""
  for corner in SS FF; do
    if ! wait ${pids[$corner]}; then
      tail -5 $folder/$mode/$corner/$name.log
      failed="$failed $corner"
    fi
  done
  if [ -n "$failed" ]; then
    fail "the $mode $name session did not finish at$failed (see $folder/$mode/<corner>/$name.log)"
  fi
}

# The LEF against the layout and the models; the result is the last line
check_lef() {
  local lef=$1 log=$2
  VIEWS_CHECK_STEP=lef VIEWS_CHECK_DIR=$folder VIEWS_CHECK_LEF=$lef \
    $openroad scripts/views_check.tcl > $log 2>&1
  local status=$?
  grep "^LEF\|^fail: \|^VIEWS FAIL: " $log
  case "$status $(tail -1 $log)" in
    "0 LEF PASS") return 0 ;;
    "1 VIEWS FAIL: "*) return 1 ;;
    *) tail -5 $log; fail "the LEF check of $lef did not finish" ;;
  esac
}

for view in bpu.gds bpu.v bpu.lef bpu_scan.stil bpu_SS.lib bpu_FF.lib bpu_SS_early.lib bpu_FF_early.lib \
    bpu_SS.spef bpu_FF.spef \
    bpu_func.sdc bpu_capture.sdc bpu_mbist.sdc bpu_shift.sdc; do
  [ -s $VIEWS_DIR/$view ] || fail "missing $VIEWS_DIR/$view"
done
rm -rf $folder
mkdir -p $folder

# With "lef-fault", copies of the LEF with one pin moved by 1 um and one
# renamed, each of which must fail on that pin
if [ "$check" = "lef-fault" ]; then
  mkdir -p $folder/lef_fault
  awk -v pin=$fault_port '
    $1 == "PIN" { inside = ($2 == pin) }
    inside && $1 == "RECT" && !moved { $3 += 1.0; $5 += 1.0; moved = 1; $0 = "        " $0 }
    { print }' $VIEWS_DIR/bpu.lef > $folder/lef_fault/moved.lef
  sed "s/^  PIN $fault_port\$/  PIN ${fault_port}_renamed/; s/^  END $fault_port\$/  END ${fault_port}_renamed/" \
    $VIEWS_DIR/bpu.lef > $folder/lef_fault/renamed.lef
  for fault in moved renamed; do
    echo "== $fault"
    ! cmp -s $VIEWS_DIR/bpu.lef $folder/lef_fault/$fault.lef || fail "the $fault copy equals the LEF"
    if check_lef $folder/lef_fault/$fault.lef $folder/lef_fault/$fault.log; then
      fail "the LEF check passes a LEF with $fault_port $fault"
    fi
    grep -q "^fail: .*$fault_port" $folder/lef_fault/$fault.log || fail "the LEF check of the $fault copy does not name $fault_port"
  done
  echo "LEF check fails as it should on a pin moved and a pin renamed"
  exit 0
fi

echo "== LEF"
check_lef $VIEWS_DIR/bpu.lef $folder/lef.log
lef_status=$?

# Per mode: the flat netlist with the handed-off SDC and again with its
# translation for the wrapper, then the handed-off model in the wrapper
declare -A libs early
failed=""
for mode in $modes; do
  mkdir -p $folder/$mode/SS $folder/$mode/FF
  libs=([SS]=$VIEWS_DIR/bpu_SS.lib [FF]=$VIEWS_DIR/bpu_FF.lib)
  early=([SS]=$VIEWS_DIR/bpu_SS_early.lib [FF]=$VIEWS_DIR/bpu_FF_early.lib)
  run_corners flat flat
  run_corners flat translated
  run_corners model model
  name=model

  # With "fault", models with one input's checks 30 ps short, which must fail
  if [ "$check" = "fault" ]; then
    mkdir -p $folder/fault
    VIEWS_CHECK_STEP=fault VIEWS_CHECK_DIR=$folder/fault VIEWS_CHECK_FAULT_PORT=$fault_port \
      tclsh scripts/views_check.tcl > $folder/fault/fault.log 2>&1 || { cat $folder/fault/fault.log; fail "no faulty model"; }
    libs=([SS]=$folder/fault/bpu_SS.lib [FF]=$folder/fault/bpu_FF.lib)
    early=([SS]=$folder/fault/bpu_SS_early.lib [FF]=$folder/fault/bpu_FF_early.lib)
    run_corners model fault
    name=fault
    export VIEWS_CHECK_FAULT_PORT=$fault_port
  fi

  VIEWS_CHECK_STEP=compare VIEWS_CHECK_NAME=$name VIEWS_CHECK_MODE=$mode VIEWS_CHECK_DIR=$folder/$mode \
    tclsh scripts/views_check.tcl > $folder/compare_${name}_$mode.log 2>&1
  status=$?
  echo "== $mode"
  cat $folder/compare_${name}_$mode.log
  verdict=$(tail -1 $folder/compare_${name}_$mode.log)
  case "$status $verdict" in
    "0 VIEWS PASS $mode") ;;
    "1 VIEWS FAIL: "*) failed="$failed $mode" ;;
    *) fail "the $mode comparison did not finish" ;;
  esac
done

echo "views of $(date -r $VIEWS_DIR/bpu_SS.lib '+%F %R') in $VIEWS_DIR, checked in $(( $(date +%s) - start )) s"
if [ $lef_status != 0 ]; then
  failed="$failed LEF"
fi
if [ -n "$failed" ]; then
  echo "VIEWS FAIL:$failed"
  exit 1
fi
echo "VIEWS PASS"
