#!/usr/bin/env bash
# Every check of a landing. The function sign-off of both levels runs in the
# background beside the layout steps, and a failed step does not stop the rest.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
export THREADS
LOGS=build/check
mkdir -p "$LOGS"

passed=0
failed=0
failed_names=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed ($seconds s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "=== $name: FAILED ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# Function of both levels, mutants included, in the background. The
# mutant runs are the longest steps (about 20 minutes for the top), so they
# start first and the layout steps run beside them. The goals wait for the
# whole sign-off, since the outline's goal needs a routed die.
FUNCTION_CHECKS=lock,design,bench,coverage,mutants
start_function=$SECONDS
signoff run signoff/pfe_tile.toml -j 4 --only $FUNCTION_CHECKS --out build/signoff/check_pfe_tile \
  > "$LOGS/function_pfe_tile.log" 2>&1 &
tile_function=$!
signoff run signoff/eumelanin_pfe.toml -j 4 --only $FUNCTION_CHECKS --out build/signoff/check_eumelanin_pfe \
  > "$LOGS/function_eumelanin_pfe.log" 2>&1 &
top_function=$!

# Simulator runs of the bench
step "bench in the simulator" make bench

# Tile through placement
step "tile flow through placement" make tile-place
step "tile equivalence" make tile-equiv
step "tile spare cells, placed" make check-spares-placed
step "early sign-off, pfe_tile" make tile-early

# Top on its netlist
step "top synthesis" make top-synth
step "early sign-off, eumelanin_pfe" make top-early

# Floorplan and scan targets
step "floorplan and scan targets" make check-floorplan


# Function results
wait $tile_function
status=$?
tail -n 25 "$LOGS/function_pfe_tile.log"
record "function, pfe_tile" $status $((SECONDS - start_function))
wait $top_function
status=$?
tail -n 25 "$LOGS/function_eumelanin_pfe.log"
record "function, eumelanin_pfe" $status $((SECONDS - start_function))

echo "$passed passed, $failed failed"
for name in "${failed_names[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
