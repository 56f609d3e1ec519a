#!/bin/bash
# Whole sign-off of both levels from the committed files: build every level
# to GDS, run the sign-off command on the slice and then on the tile, and
# run the project's own checks. Every step runs; the exit status says
# whether all passed.
cd "$(dirname "$0")/.."

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
cores=${SIGNOFF_CORES:-8}
failed=()

step() {
  local name=$1
  shift
  echo "=== $name ($(date +%T))"
  if ! "$@"; then
    failed+=("$name")
  fi
}

step "build both levels to GDS" make gds-slice views-slice gds-tile runs/lro_tile_route.png
step "sign-off of the slice" signoff run signoff/lro_slice.toml -j "$cores" "${record[@]}"
step "sign-off of the tile" signoff run signoff/lro_tile.toml -j "$cores" "${record[@]}"
step "the project's own checks" make -k checks

if [ ${#failed[@]} -gt 0 ]; then
  printf 'signoff: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff: every step passed"
