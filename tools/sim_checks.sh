#!/bin/bash
# Simulator commands of the project's own checks (scripts/checks.mk)
#   tools/sim_checks.sh build DIR TOP FILES...       two-state build, program in DIR/obj/V$TOP
#   tools/sim_checks.sh run LOG TOP FILES... [+ARG]  four-state build and run
#   tools/sim_checks.sh gates LOG TOP FILES... [+ARG]  four-state, kit cell models without timing
set -uo pipefail

command=$1
target=$2
top=$3
shift 3

case $command in
  build)
    mkdir -p "$target"
    poppy verilate --binary --timing --top-module "$top" -Irtl --Mdir "$target/obj" \
      -Wno-fatal -j "${FLOW_THREADS:-8}" "$@" > "$target/build.log" 2>&1
    status=$?
    [ $status -eq 0 ] && [ -x "$target/obj/V$top" ] || { tail -n 20 "$target/build.log"; exit 1; }
    ;;
  run)
    mkdir -p "$(dirname "$target")"
    poppy sim --top "$top" -Irtl --seed 1 "$@" > "$target" 2>&1
    ;;
  gates)
    mkdir -p "$(dirname "$target")"
    poppy sim --top "$top" -nospecify --seed 1 "$@" > "$target" 2>&1
    ;;
  *)
    echo "sim_checks: unknown command $command" >&2
    exit 2
    ;;
esac
