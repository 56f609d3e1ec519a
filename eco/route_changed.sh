#!/bin/bash
# eco/route_changed.sh PLACED_DEF NETS ROUTED_DEF SPLICED_DEF LOG: routes an
# ECO's changed nets with every other net held, in up to six attempts, each
# freeing the held nets at the pins that the one before could not reach or
# around the violations it could not clear, and splices the result into the
# placed layout. PNR is the router's command.
set -u
placed=$1 nets=$2 routed=$3 spliced=$4 log=$5
rm -f "$routed" "$routed.blocked.txt" "$routed.nets.txt"
for attempt in 1 2 3 4 5 6; do
  ECO_IN=$placed ECO_NETS=$nets ECO_OUT=$routed $PNR flow/lro_slice/eco_route.tcl > "$log.$attempt" 2>&1
  status=$?
  cp "$log.$attempt" "$log"
  if [ $status -eq 0 ] && [ -s "$routed" ]; then
    violations=$(grep -c '^violation type' "$routed.drc.rpt" 2>/dev/null)
    if [ "${violations:-0}" -eq 0 ]; then
      exec python3 scripts/eco_splice.py --placed "$placed" --routed "$routed" --nets "$routed.nets.txt" --out "$spliced"
    fi
    echo "route_changed: attempt $attempt left $violations violations"
    sed -n 's/.*bbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' "$routed.drc.rpt" |
      awk '{printf "box %.3f %.3f %.3f %.3f\n", $1 - 0.2, $2 - 0.2, $3 + 0.2, $4 + 0.2}' >> "$routed.blocked.txt"
    continue
  fi
  pins=$(sed -n 's/.*No access point for \([^ ]*\) .*/\1/p' "$log.$attempt")
  if [ -z "$pins" ]; then
    echo "route_changed: attempt $attempt failed, and not on a shut-in pin; see $log.$attempt"
    tail -n 20 "$log.$attempt"
    exit 1
  fi
  echo "route_changed: attempt $attempt found shut-in pins: $pins"
  echo "$pins" >> "$routed.blocked.txt"
done
echo "route_changed: no route after six attempts"
exit 1
