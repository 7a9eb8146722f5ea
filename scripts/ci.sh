#!/usr/bin/env bash
# CI steps

set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()
started=$(date +%s)
echo "ci: $(nproc) cores, THREADS=${THREADS:-8}, SIGNOFF_CORES=${SIGNOFF_CORES:-$(nproc)}"

# Count a finished step and show its result
report() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    grep -E '^SIGNOFF |^check: |^floorplan check: [0-9]|^XRESET |^FLUSH ' "$logs/$name.log" | tail -n 2 | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, from $logs/$name.log:"
    grep -E '^(FAIL|ERROR) |^ +(fail|error) |^SIGNOFF ' "$logs/$name.log" | head -n 30 | sed 's/^/    /'
    tail -n 5 "$logs/$name.log" | sed 's/^/    | /'
  fi
}

# Run one step and log it
step() {
  local name=$1
  shift
  local start status=0
  start=$(date +%s)
  echo "ci: $name started"
  "$@" > "$logs/$name.log" 2>&1 || status=$?
  report "$name" "$status" "$start"
}

# Start coverage and mutants in the background
# They took 841 s of the 29 minutes that CI ran one step at a time, so they
# take half the cores beside the other steps and are counted at the end.
cores=${SIGNOFF_CORES:-$(nproc)}
mutant_cores=$(( cores / 2 > 0 ? cores / 2 : 1 ))
export SIGNOFF_CORES=$(( cores - mutant_cores > 0 ? cores - mutant_cores : 1 ))
mutant_start=$(date +%s)
echo "ci: mutants-dragontail started on $mutant_cores cores"
make --no-print-directory check-mutants-dragontail SIGNOFF_CORES="$mutant_cores" > "$logs/mutants-dragontail.log" 2>&1 &
mutant_job=$!

# Sources, bench and lock of both levels
step signoff-shard make --no-print-directory check-signoff-shard
step signoff-dragontail make --no-print-directory check-signoff-dragontail

# Unit benches of the merge output stage, its arrival registers, the error
# capture and a shard's root clock gate, the search for a feed ready behind a
# clock gate, and the RTL top's scan outputs, each with its broken copies
step units make --no-print-directory check-merge-output check-merge-output-rejects \
  check-merge-arrival check-merge-arrival-rejects check-error-capture check-error-capture-rejects \
  check-ready-gates check-ready-gates-rejects check-shard-gate check-shard-gate-rejects \
  check-scan-ports check-scan-ports-rejects

# Four-state reset of the RTL
step xreset make --no-print-directory check-xreset
step xreset-rejects make --no-print-directory check-xreset-rejects

# Flow through the shard's global placement and the top's power grid
step flow make --no-print-directory ci-flow THREADS="${THREADS:-8}"

# Constraints of both levels, and the shard's taps
step early-shard make --no-print-directory check-early-shard
step early-dragontail make --no-print-directory check-early-dragontail

# Floorplan and scan targets
step floorplan-shard make --no-print-directory check-floorplan-shard
step floorplan-dragontail make --no-print-directory check-floorplan-dragontail
step floorplan-rejects make --no-print-directory check-floorplan-rejects

# Count coverage and mutants
mutant_status=0
wait "$mutant_job" || mutant_status=$?
report mutants-dragontail "$mutant_status" "$mutant_start"

echo "ci: $(( ($(date +%s) - started) / 60 )) min in all"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
