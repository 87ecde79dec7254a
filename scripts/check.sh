#!/usr/bin/env bash
# Every check of a landing, in order; a failed step does not stop the rest
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS

passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

# Function of both levels
step "function, pfe_tile" signoff run signoff/pfe_tile.toml -j 4 --only lock,design,bench,mutants --out build/signoff/check_pfe_tile
step "function, eumelanin_pfe" signoff run signoff/eumelanin_pfe.toml -j 4 --only lock,design,bench,mutants --out build/signoff/check_eumelanin_pfe

# Tile through placement
step "tile flow through placement" make tile-place THREADS="$THREADS"
step "tile equivalence" make tile-equiv THREADS="$THREADS"
step "early sign-off, pfe_tile" make tile-early THREADS="$THREADS"

# Top on its netlist
step "top synthesis" make top-synth THREADS="$THREADS"
step "early sign-off, eumelanin_pfe" make top-early THREADS="$THREADS"

# Floorplan and scan targets
step "floorplan and scan targets" make check-floorplan THREADS="$THREADS"

echo "$passed passed, $failed failed"
for name in "${failed_names[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
