#!/bin/bash
# Release run of both levels before and after the ECO (--summary: the table of the last run)
cd "$(dirname "$0")/.."

RELEASE=build/release
LOG=$RELEASE/release.log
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

note() {
  echo "$*" | tee -a $LOG
}

# Each step's start and end go to the release log and to times.txt, so a
# step that never ended shows as such in the summary.
timed() {
  local name=$1 start end status
  shift
  start=$(date +%s)
  echo "start|$name|$start" >> $RELEASE/times.txt
  note "step $name started $(date +%T)"
  "$@"
  status=$?
  end=$(date +%s)
  echo "end|$name|$end" >> $RELEASE/times.txt
  note "step $name ended $(date +%T), took $((end - start)) s, exit $status"
  return $status
}

step() {
  local name=$1
  if timed "$@"; then
    echo "$name|pass" >> $RELEASE/steps.txt
  else
    echo "$name|fail" >> $RELEASE/steps.txt
  fi
}

run_signoff() {
  signoff run signoff/$1.toml -j "$cores" "${record[@]}" 2>&1 | tee $RELEASE/signoff_$1.log
  return "${PIPESTATUS[0]}"
}

run_checks() {
  make -k --trace "${make_args[@]}" "$1" 2>&1 | tee $RELEASE/$1.log
  local status=${PIPESTATUS[0]}
  echo "$status" > $RELEASE/$1.status
  return "$status"
}

duration() {
  printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 % 3600 / 60)) $(($1 % 60))
}

# the time of every step, from times.txt, and of the whole run
step_times() {
  local kind name stamp label
  local -A started ended
  local order=()
  while IFS='|' read -r kind name stamp; do
    if [ "$kind" = start ]; then
      started[$name]=$stamp
      [ "$name" = release ] || order+=("$name")
    else
      ended[$name]=$stamp
    fi
  done < <(cat $RELEASE/times.txt 2>/dev/null)
  [ -z "${started[release]:-}" ] || order+=(release)

  echo
  echo "Release times"
  printf '%-28s %-9s %-9s %s\n' step started ended took
  for name in "${order[@]}"; do
    label=$name
    [ "$name" != release ] || label="whole run"
    if [ -n "${ended[$name]:-}" ]; then
      printf '%-28s %-9s %-9s %s (%d s)\n' "$label" "$(date -d @"${started[$name]}" +%T)" "$(date -d @"${ended[$name]}" +%T)" \
        "$(duration $((ended[$name] - started[$name])))" $((ended[$name] - started[$name]))
    else
      printf '%-28s %-9s %-9s %s\n' "$label" "$(date -d @"${started[$name]}" +%T)" - "not ended"
    fi
  done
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
  step_times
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

# Sign-off leaves one core of the machine free unless told otherwise.
machine_cores=$(nproc)
cores=${SIGNOFF_CORES:-$((machine_cores > 1 ? machine_cores - 1 : 1))}
rm -rf $RELEASE
mkdir -p $RELEASE

echo "start|release|$(date +%s)" >> $RELEASE/times.txt
note "release started $(date '+%F %T') at commit $(git describe --always --dirty 2>/dev/null || echo unknown)"
note "machine: $machine_cores cores, $(awk '/^MemTotal/ {printf "%.0f", $2 / 1048576}' /proc/meminfo) GB; sign-off runs with -j $cores"

step "frozen levels to GDS" make "${make_args[@]}" gds-slice views-slice gds-tile build/pictures/lro_tile_route.png
step "ECO levels to GDS" make "${make_args[@]}" eco-layout eco-picture

# The tile's levels check reads the slice's run, so each slice goes first.
for config in "${CONFIGS[@]}"; do
  timed "sign-off $config" run_signoff "$config"
done

# The memory pin via checks read the tiles' sign-off runs, so they follow them.
for target in "${CHECK_TARGETS[@]}"; do
  timed "$target" run_checks "$target"
done

step "hand-off" make "${make_args[@]}" handoff

echo "end|release|$(date +%s)" >> $RELEASE/times.txt
note "release ended $(date '+%F %T')"
summary | tee -a $LOG
exit "${PIPESTATUS[0]}"
