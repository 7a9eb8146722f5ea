#!/bin/bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/models
limit=300
threads=4
failures=0

# check tools
for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: FAIL, $tool is not installed (apt-get install rumur)"
    exit 1
  fi
done
mkdir -p "$out"

# Make a variant of a model with sed, and fail when the expression no longer matches.
variant() {
  local source=$1 target=$2
  shift 2
  sed "$@" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "model: FAIL, variant $(basename "$target") does not apply to $(basename "$source")"
    failures=$((failures + 1))
    return 1
  fi
}

# Generate, compile and run one verifier. Prints its verdict and returns
# 0 for no error, 1 for an error found, 2 when the run itself failed.
check() {
  local name=$1 model=$2
  local log=$out/$name.log
  local seconds rc

  if ! rumur --threads $threads --deadlock-detection stuck --colour off --quiet \
       --output "$out/$name.c" "$model" > "$log" 2>&1; then
    echo "$name: rumur could not read the model, see $log"
    return 2
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: the verifier did not compile, see $log"
    return 2
  fi

  seconds=$SECONDS
  timeout $limit "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$((SECONDS - seconds))
  if [ $rc -eq 124 ]; then
    echo "$name: did not finish within $limit s"
    return 2
  fi

  local states
  states=$(awk '/ states, / { count = $1 } END { print count }' "$log")
  if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: no error, $states states in $seconds s"
    return 0
  fi
  if [ $rc -eq 1 ] && grep -q 'error(s) found' "$log"; then
    echo "$name: error found after $states states: $(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    return 1
  fi
  echo "$name: verifier ended with code $rc and no verdict, see $log"
  return 2
}

# Run a model that must hold.
expect_pass() {
  local result
  echo "model: checking $1"
  check "$1" "$2"
  result=$?
  if [ $result -ne 0 ]; then
    failures=$((failures + 1))
  fi
}

# Run a broken variant that must fail with the given message.
expect_error() {
  local name=$1 model=$2 message=$3 result
  echo "model: checking that $name is caught"
  check "$name" "$model"
  result=$?
  if [ $result -ne 1 ]; then
    echo "$name: FAIL, the broken variant was not caught"
    failures=$((failures + 1))
  elif ! grep -qF "$message" "$out/$name.log"; then
    echo "$name: FAIL, expected \"$message\""
    failures=$((failures + 1))
  fi
}

merge=$root/models/merge_conflate.m
pipeline=$root/models/shard_pipeline.m

# models as written
expect_pass merge_conflate "$merge"
# With one shard the model stays small enough for a fifth delta, which the
# wait for a lower floor and the resync while a marker is owed need.
if variant "$merge" "$out/merge_conflate_same_shard.m" -e 's/^  SAME_SHARD : false;/  SAME_SHARD : true;/' \
     -e 's/^  DELTAS : 4;/  DELTAS : 5;/'; then
  expect_pass merge_conflate_same_shard "$out/merge_conflate_same_shard.m"
fi
expect_pass shard_pipeline "$pipeline"

# broken variants that the checks must catch
if variant "$merge" "$out/merge_floor_without_queue.m" -e 's/oldest := queue_age(s);/oldest := -1;/'; then
  expect_error merge_floor_without_queue "$out/merge_floor_without_queue.m" "full-depth feed lost, repeated or reordered a delta"
fi
if variant "$merge" "$out/merge_stamp_newest.m" -e 's/r.tag := last_tag\[s\];/r.tag := newest;/' -e 's/r.stamp := last_stamp\[s\];/r.stamp := issued - 1;/'; then
  expect_error merge_stamp_newest "$out/merge_stamp_newest.m" "top record misses a delta older than its stamp"
fi
if variant "$merge" "$out/merge_resync_refires.m" -e 's/^  DELTAS : 4;/  DELTAS : 5;/' \
     -e 's/return top_too_old() & !marker_pending();/return top_too_old();/' -e '/^  for i : Instrument do$/{N;/dirty\[i\] := false;/{N;d}}'; then
  expect_error merge_resync_refires "$out/merge_resync_refires.m" "resync pulse while the shard still waits for a marker"
fi
if variant "$pipeline" "$out/pipeline_same_side_forward.m" -e 's/& back.instrument = front.instrument;/\& back.instrument = front.instrument \& (front.kind = REREAD | back.side = front.side);/'; then
  expect_error pipeline_same_side_forward "$out/pipeline_same_side_forward.m" "a start read a stale word"
fi
if variant "$pipeline" "$out/pipeline_write_on_read_edge.m" -e 's/^    back := front;$/    back := front;\n    write_back(writes);/' -e 's/^  write_back(writes);$//'; then
  expect_error pipeline_write_on_read_edge "$out/pipeline_write_on_read_edge.m" "an SRAM saw a read and a write on one edge"
fi
if variant "$pipeline" "$out/pipeline_reread_ignores_marks.m" -e '/case REREAD:/,/case MARKER:/s/if top_dirty\[f.instrument\] then/if true then/'; then
  expect_error pipeline_reread_ignores_marks "$out/pipeline_reread_ignores_marks.m" "top record repeats a stamp of its instrument"
fi

if [ $failures -ne 0 ]; then
  echo "model: FAIL, $failures run(s) failed, logs in $out"
  exit 1
fi
echo "model: PASS"
