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

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "ci: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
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

# Sources, bench and lock of both levels
step signoff-shard make --no-print-directory check-signoff-shard
step signoff-dragontail make --no-print-directory check-signoff-dragontail
step mutants-dragontail make --no-print-directory check-mutants-dragontail

# Unit benches of the merge output stage, its arrival registers and the
# error capture, and the search for a feed ready behind a clock gate, each
# with its broken copies
step units make --no-print-directory check-merge-output check-merge-output-rejects \
  check-merge-arrival check-merge-arrival-rejects check-error-capture check-error-capture-rejects \
  check-ready-gates check-ready-gates-rejects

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

echo "ci: $(( ($(date +%s) - started) / 60 )) min in all"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
