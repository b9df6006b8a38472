#!/bin/sh
# Edit session of the timing ECO (flow/eco_edit.tcl), run again while its
# route stops on pins without access point (exit 3): each attempt clears
# the nets of the pins that the ones before it named.
attempts=${ECO_ATTEMPTS:-4}
attempt=1
while :; do
  ECO_ATTEMPT=$attempt ECO_ATTEMPTS=$attempts openroad -no_init -no_splash -exit flow/eco_edit.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  attempt=$((attempt + 1))
done
