#!/bin/sh
# Release 1.2 metal patch on release 1.1's final database
set -e
OPENROAD="openroad -no_init -no_splash -exit -threads 8"
reports="$FLOW_BUILD/reports"
$OPENROAD eco/metal_plan.tcl
$OPENROAD eco/metal.tcl
$OPENROAD eco/metal_route.tcl
grep -q '^status finished$' "$reports/metal_route.txt" || { echo "metal: the route session stopped"; exit 1; }
grep -q '^markers 0$' "$reports/metal_route.txt" || { echo "metal: the route session left markers"; exit 1; }
$OPENROAD eco/metal_finish.tcl
klayout -b -r flow/gds.py -rd def_file="$FLOW_BUILD/6_1_metal.def" -rd gds_file="$FLOW_BUILD/6_1_metal.gds"
expected=$(echo 'source eco/metal_changes.tcl; puts "[lindex $metal(revision) 1] [lindex $metal(version) 1]"' | tclsh)
$PYTHON_EXE scripts/metal_netlist_check.py "$FLOW_BUILD/6_1_metal.v" $expected
# The patched nets' slews and the paths through the gates' input B, at
# both corners in every mode: the four modes of a corner side by side, on
# two threads each
for corner in SS FF; do
  pids=""
  for mode in func capture mbist shift; do
    METAL_CORNER=$corner METAL_MODE=$mode openroad -no_init -no_splash -exit -threads 2 eco/metal_timing.tcl \
      > "$FLOW_BUILD/logs/6_1_metal_timing_${corner}_$mode.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait $pid || { echo "metal: the timing session of a mode at $corner failed"; exit 1; }
  done
  for mode in func capture mbist shift; do
    tail -n 3 "$FLOW_BUILD/logs/6_1_metal_timing_${corner}_$mode.log"
  done
done
