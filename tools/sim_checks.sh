#!/bin/bash
# Simulator commands of the project's own checks
set -uo pipefail

command=$1
target=$2
top=$3
shift 3

case $command in
  # two-state build of a bench, its program in DIR/obj/V$TOP
  build)
    mkdir -p "$target"
    poppy verilate --binary --timing --top-module "$top" -Irtl --Mdir "$target/obj" \
      -Wno-fatal -j "${FLOW_THREADS:-8}" "$@" > "$target/build.log" 2>&1
    status=$?
    [ $status -eq 0 ] && [ -x "$target/obj/V$top" ] || { tail -n 20 "$target/build.log"; exit 1; }
    ;;
  # two-state build and run of a bench in DIR, its log in DIR/run.log without the
  # simulator's closing report, so that the bench's own last line ends it, with the
  # seed of SIM_SEED when that is set
  bench)
    "$0" build "$target" "$top" "$@" || exit 1
    "$target/obj/V$top" ${SIM_SEED:+"+verilator+seed+$SIM_SEED"} > "$target/program.log" 2>&1
    status=$?
    grep -Ev '^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t: |Verilator: )' \
      "$target/program.log" > "$target/run.log"
    exit $status
    ;;
  # four-state build and run
  run)
    mkdir -p "$(dirname "$target")"
    poppy sim --top "$top" -Irtl --seed 1 "$@" > "$target" 2>&1
    ;;
  # four-state run of a netlist with the kit's cell models, without timing
  gates)
    mkdir -p "$(dirname "$target")"
    poppy sim --top "$top" -nospecify --seed 1 "$@" > "$target" 2>&1
    ;;
  *)
    echo "sim_checks: unknown command $command" >&2
    exit 2
    ;;
esac
