#!/bin/bash
# Release run of both levels before and after the ECO (--summary: the table of the last run)
cd "$(dirname "$0")/.."

RELEASE=build/release
CONFIGS=(lro_slice lro_tile lro_slice_eco lro_tile_eco)

# frozen checks in the project's root, the ECO's from its own root
CHECK_TARGETS=(checks eco-checks)
declare -A CHECK_LEVEL=([checks]=frozen [eco-checks]=eco)
declare -A CHECK_FILE=([checks]=scripts/checks.mk [eco-checks]=eco/checks.mk)
declare -A CHECK_GOAL=([checks]=checks [eco-checks]=eco-layout-checks)

make_args=()
if [ -n "${THREADS:-}" ]; then
  make_args=("THREADS=$THREADS")
fi

step() {
  local name=$1
  shift
  echo "=== $name ($(date +%T))"
  if "$@"; then
    echo "$name|pass" >> $RELEASE/steps.txt
  else
    echo "$name|fail" >> $RELEASE/steps.txt
  fi
}

# The verdict is the line that a sign-off run ends with, before its
# figures. A run that printed none, or no log, is a failure.
verdict() {
  local log=$RELEASE/signoff_$1.log
  local line
  if [ ! -s "$log" ]; then
    echo "no output (fail)"
    return
  fi
  line=$(sed 's/\x1b\[[0-9;]*m//g' "$log" 2>/dev/null | grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b' | tail -n 1)
  if [ -z "$line" ]; then
    echo "unreadable (fail)"
    return
  fi
  local word detail
  word=$(echo "$line" | cut -d' ' -f1-2)
  detail=$(echo "$line" | sed -n 's/^[^:]*: *//; s/; not applicable.*//p')
  echo "$word${detail:+ ($detail)}"
}

# The checks behind one aggregate target, as make's database lists them
check_names() {
  make -s -p -q -f "${CHECK_FILE[$1]}" "${CHECK_GOAL[$1]}" 2>/dev/null | sed -n "s/^${CHECK_GOAL[$1]}: *//p" | head -n 1
}

# A check failed where make reports its error, passed where make traced it
# and reports none, and did not run otherwise. The ECO's aggregate target
# also runs a check of its own after the others.
check_result() {
  local log=$1 name=$2
  if grep -Eq "\*\*\* \[[^]]*: $name\] Error" "$log"; then
    echo fail
  elif grep -q "update target '$name'" "$log"; then
    echo pass
  else
    echo "not run (fail)"
  fi
}

summary() {
  local failed=0 open=0 row result
  local rows=()

  while IFS='|' read -r name result; do
    rows+=("step|$name|$result")
    [ "$result" = pass ] || failed=1
  done < <(cat $RELEASE/steps.txt 2>/dev/null)

  for config in "${CONFIGS[@]}"; do
    result=$(verdict "$config")
    rows+=("sign-off|$config|$result")
    case "$result" in
      "SIGNOFF PASS"*) ;;
      "SIGNOFF OPEN"*) open=1 ;;
      *) failed=1 ;;
    esac
  done

  for target in "${CHECK_TARGETS[@]}"; do
    local log=$RELEASE/$target.log names label
    names=$(check_names "$target")
    if [ "$target" = eco-checks ]; then
      names="$names ${CHECK_GOAL[$target]}"
    fi
    # A make that never ended leaves no status, and its last check no error.
    if [ -z "$names" ] || [ ! -s "$log" ] || [ ! -s "$RELEASE/$target.status" ]; then
      rows+=("${CHECK_LEVEL[$target]} check|make $target|not run or not ended (fail)")
      failed=1
      continue
    fi
    local missed=0
    for name in $names; do
      result=$(check_result "$log" "$name")
      label=$name
      if [ "$name" = eco-layout-checks ]; then
        label="check-memory-pin-vias"
      fi
      rows+=("${CHECK_LEVEL[$target]} check|$label|$result")
      [ "$result" = pass ] || missed=1
    done

    # make can also fail outside the checks, on a layout they need
    local status
    status=$(cat "$RELEASE/$target.status")
    if [ "$status" != 0 ] && [ $missed = 0 ]; then
      rows+=("${CHECK_LEVEL[$target]} check|make $target|exit $status (fail)")
      missed=1
    fi
    [ $missed = 0 ] || failed=1
  done

  echo
  echo "Release summary"
  printf '%-13s %-24s %s\n' kind item result
  for row in "${rows[@]}"; do
    IFS='|' read -r kind name result <<< "$row"
    printf '%-13s %-24s %s\n' "$kind" "$name" "$result"
  done
  if [ $failed -ne 0 ]; then
    echo "release: FAIL"
    return 1
  elif [ $open -ne 0 ]; then
    echo "release: OPEN, not signed off"
  else
    echo "release: PASS, every level signed off"
  fi
}

if [ "${1:-}" = --summary ]; then
  summary
  exit
fi

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
cores=${SIGNOFF_CORES:-8}
rm -rf $RELEASE
mkdir -p $RELEASE

step "frozen levels to GDS" make "${make_args[@]}" gds-slice views-slice gds-tile runs/lro_tile_route.png
step "ECO levels to GDS" make "${make_args[@]}" eco-layout

# The tile's levels check reads the slice's run, so each slice goes first.
for config in "${CONFIGS[@]}"; do
  echo "=== sign-off of $config ($(date +%T))"
  signoff run signoff/$config.toml -j "$cores" "${record[@]}" 2>&1 | tee $RELEASE/signoff_$config.log
done

# The memory pin via checks read the tiles' sign-off runs, so they follow them.
for target in "${CHECK_TARGETS[@]}"; do
  echo "=== $target ($(date +%T))"
  make -k --trace "${make_args[@]}" "$target" 2>&1 | tee $RELEASE/$target.log
  echo "${PIPESTATUS[0]}" > $RELEASE/$target.status
done

step "hand-off" make "${make_args[@]}" handoff

summary
