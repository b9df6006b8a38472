#!/bin/bash
# Hand-off timing views of bpu against flat timing
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-views}
case $mode in
  views|fault) ;;
  *)
    echo "usage: scripts/views_check.sh [fault]" >&2
    exit 1
    ;;
esac

export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEWS_CHECK_THREADS=2
openroad="openroad -no_init -no_splash -exit -threads $VIEWS_CHECK_THREADS"
folder=build/views_check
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
    VIEWS_CHECK_STEP=$step VIEWS_CHECK_NAME=$name VIEWS_CHECK_CORNER=$corner \
      VIEWS_CHECK_DIR=$folder/$corner VIEWS_CHECK_LIB=${libs[$corner]:-} \
      $openroad scripts/views_check.tcl > $folder/$corner/$name.log 2>&1 &
    pids[$corner]=$!
  done
  local failed=""
  for corner in SS FF; do
    if ! wait ${pids[$corner]}; then
      tail -5 $folder/$corner/$name.log
      failed="$failed $corner"
    fi
  done
  if [ -n "$failed" ]; then
    fail "the $name session did not finish at$failed (see $folder/<corner>/$name.log)"
  fi
}

for view in bpu.v bpu.lef bpu_func.sdc bpu_SS.lib bpu_FF.lib bpu_SS.spef bpu_FF.spef; do
  [ -s build/views/$view ] || fail "missing build/views/$view"
done
rm -rf $folder
mkdir -p $folder/SS $folder/FF

# Flat netlist with the handed-off SDC and again with the wrapper's, then
# the handed-off model in the wrapper
declare -A libs=([SS]=build/views/bpu_SS.lib [FF]=build/views/bpu_FF.lib)
run_corners flat flat
run_corners flat translated
run_corners model model
name=model

# With "fault", models with one input's checks 30 ps short, which must fail
if [ "$mode" = "fault" ]; then
  mkdir -p $folder/fault
  VIEWS_CHECK_STEP=fault VIEWS_CHECK_DIR=$folder/fault VIEWS_CHECK_FAULT_PORT=$fault_port \
    tclsh scripts/views_check.tcl > $folder/fault/fault.log 2>&1 || { cat $folder/fault/fault.log; fail "no faulty model"; }
  libs=([SS]=$folder/fault/bpu_SS.lib [FF]=$folder/fault/bpu_FF.lib)
  run_corners model fault
  name=fault
  export VIEWS_CHECK_FAULT_PORT=$fault_port
fi

VIEWS_CHECK_STEP=compare VIEWS_CHECK_NAME=$name VIEWS_CHECK_DIR=$folder \
  tclsh scripts/views_check.tcl > $folder/compare_$name.log 2>&1
status=$?
echo "views of $(date -r build/views/bpu_SS.lib '+%F %R') in build/views, checked in $(( $(date +%s) - start )) s"
cat $folder/compare_$name.log
verdict=$(tail -1 $folder/compare_$name.log)
if [ $status = 0 ] && [ "$verdict" = "VIEWS PASS" ]; then
  exit 0
fi
case $verdict in
  "VIEWS FAIL: "*) exit 1 ;;
  *) fail "the comparison did not finish" ;;
esac
