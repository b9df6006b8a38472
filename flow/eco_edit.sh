#!/bin/sh
# Edit, route and finish sessions of the timing ECO (flow/eco_edit.tcl,
# flow/eco_route.tcl, flow/eco_finish.tcl). The edit session lists the nets
# to route only when it changed a wire. A bounded route that leaves markers
# runs up to twice more, each time with the held nets that its markers name. The finish session runs again while
# its whole-die route, after a bounded route that left markers, stops on pins
# without access point (exit 3): each attempt clears the nets of the pins
# that the ones before it named.
OPENROAD="openroad -no_init -no_splash -exit"
$OPENROAD flow/eco_edit.tcl || exit
if [ ! -f "$FLOW_BUILD/reports/eco_routed_nets.txt" ]; then
  exit 0
fi
$OPENROAD flow/eco_route.tcl || exit

# A bounded route that left markers runs again with the held nets that the
# markers name routed too, since a held wire can block a new one's pin
reports="$FLOW_BUILD/reports"
bounded=2
while [ $bounded -le "${ECO_BOUNDED_ATTEMPTS:-3}" ] && ! grep -q '^markers 0$' "$reports/eco_route.txt" \
    && [ -s "$reports/eco_release_next.txt" ]; do
  echo "eco edit: bounded route attempt $bounded, with the held nets that the markers name: $(cat "$reports/eco_release_next.txt" | xargs)"
  cat "$reports/eco_release_next.txt" >> "$reports/eco_release_nets.txt"
  cat "$reports/eco_release_next.txt" >> "$reports/eco_routed_nets.txt"
  $OPENROAD flow/eco_route.tcl || exit
  bounded=$((bounded + 1))
done

attempts=${ECO_ATTEMPTS:-4}
attempt=1
while :; do
  ECO_ATTEMPT=$attempt ECO_ATTEMPTS=$attempts $OPENROAD flow/eco_finish.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  attempt=$((attempt + 1))
done
