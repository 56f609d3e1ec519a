#!/bin/bash
# The test command's steps in order; the first failure stops the run
set -euo pipefail
cd "$(dirname "$0")/.."

passed=0

step() {
  echo "=== $1 ($(date +%T))"
  shift
  "$@"
  passed=$((passed + 1))
}

step "sign-off: lock, design, bench, coverage and mutants of the tile" \
  signoff run signoff/lro_tile.toml --only lock,design,bench,coverage,mutants
step "sign-off: lock and design of the slice" \
  signoff run signoff/lro_slice.toml --only lock,design
step "slice flow through global placement, with equivalence" \
  make ci-flow
step "early constraint checks of the slice" \
  signoff run signoff/lro_slice.toml --early build/lro_slice/place/lro_slice.def
step "slice views and tile synthesis" \
  make views-slice synth-tile
step "early constraint checks of the tile" \
  signoff run signoff/lro_tile.toml --early build/lro_tile/synth/lro_tile.v
step "floorplan and scan targets" \
  make check-floorplan

echo "ci: $passed passed, 0 failed"
