#!/usr/bin/env bash
# Flat timing over both levels

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<'EOF'
Usage: scripts/flat_timing.sh [options]

Times the top with every shard copy flat in OpenSTA, one session for each
corner and mode, and checks the clock tree over both levels.

  --out DIR            results (default build/flat)
  --corners LIST       any of SS TT FF (default all three)
  --modes LIST         any of func shift (default both)
  --reports LIST       timing, clock or both (default both)
  --shard-dir DIR      shard build folder (default build/shard, or FLAT_SHARD_DIR)
  --top-dir DIR        top build folder (default build/dragontail, or FLAT_TOP_DIR)
  --shard-netlist FILE default SHARD_DIR/final.v
  --top-netlist FILE   default TOP_DIR/final.v
  --shard-spef FILE    default SHARD_DIR/final_{corner}.spef
  --top-spef FILE      default TOP_DIR/final_{corner}.spef
  --sdc FILE           default constraints/dragontail_{mode}.sdc
  --top-module NAME    default dragontail
  --shards N           shard copies u_shard0 to u_shardN-1 (default 8)
  --clock-limits FILE  key and value lines that replace the specification's limits
  --unannotated N      drivers left unannotated by the SPEF (default 10); none may be partly annotated
  --threads N          OpenSTA threads (default 2)
  --time-limit S       seconds for each session (default 3600)
  --no-spef            read no parasitics; for development only, never sign-off

{corner} and {mode} in a path stand for the session's corner and mode.
EOF
}

# Defaults
out=build/flat
corners="SS TT FF"
modes="func shift"
reports="timing clock"
shard_dir=${FLAT_SHARD_DIR:-$root/build/shard}
top_dir=${FLAT_TOP_DIR:-$root/build/dragontail}
shard_netlist=""
top_netlist=""
shard_spef=""
top_spef=""
sdc="$root/constraints/dragontail_{mode}.sdc"
top_module=dragontail
shard_count=8
clock_limits=""
unannotated=10
threads=2
time_limit=3600
no_spef=0

# Read options
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift ;;
    --corners) corners=$2; shift ;;
    --modes) modes=$2; shift ;;
    --reports) reports=${2//,/ }; shift ;;
    --shard-dir) shard_dir=$2; shift ;;
    --top-dir) top_dir=$2; shift ;;
    --shard-netlist) shard_netlist=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --shard-spef) shard_spef=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --top-module) top_module=$2; shift ;;
    --shards) shard_count=$2; shift ;;
    --clock-limits) clock_limits=$2; shift ;;
    --unannotated) unannotated=$2; shift ;;
    --threads) threads=$2; shift ;;
    --time-limit) time_limit=$2; shift ;;
    --no-spef) no_spef=1 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat: ERROR unknown option $1"; usage; exit 2 ;;
  esac
  shift
done

# Check the options
for corner in $corners; do
  case $corner in SS|TT|FF) ;; *) echo "flat: ERROR unknown corner $corner"; exit 2 ;; esac
done
for mode in $modes; do
  case $mode in func|shift) ;; *) echo "flat: ERROR unknown mode $mode"; exit 2 ;; esac
done
for report in $reports; do
  case $report in timing|clock) ;; *) echo "flat: ERROR unknown report $report"; exit 2 ;; esac
done
if [ -z "$corners" ] || [ -z "$modes" ] || [ -z "$reports" ]; then
  echo "flat: ERROR no corner, mode or report to run"
  exit 2
fi
if ! command -v sta > /dev/null; then
  echo "flat: ERROR OpenSTA (sta) is not on the PATH"
  exit 2
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "flat: ERROR FLOW_HOME is not set, so the ASAP7 Liberty can't be found"
  exit 2
fi
if [ -n "$clock_limits" ] && [ ! -f "$clock_limits" ]; then
  echo "flat: ERROR clock limits $clock_limits do not exist"
  exit 2
fi
shard_netlist=${shard_netlist:-$shard_dir/final.v}
top_netlist=${top_netlist:-$top_dir/final.v}
shard_spef=${shard_spef:-$shard_dir/final_\{corner\}.spef}
top_spef=${top_spef:-$top_dir/final_\{corner\}.spef}

# Liberty of a corner, as the flow lists it
libraries_for() {
  make -s -C "$root" -f flow/asap7.mk --no-print-directory \
    --eval="flat-libraries: ; @echo \$($1_LIBS) \$(SRAM_LIB)" flat-libraries
}

if [ $no_spef -eq 1 ]; then
  echo "flat: NOT SIGN-OFF: --no-spef reads no parasitics, so these figures are for development only"
fi

mkdir -p "$out"
rm -f "$out/timing.csv" "$out/clock.csv" "$out/verdicts.txt"
failed=0
total_start=$(date +%s)

# Sessions, one for each corner and mode
for corner in $corners; do
  libraries=$(libraries_for $corner) || { echo "flat: ERROR can't read the $corner Liberty list from flow/asap7.mk"; exit 2; }
  for mode in $modes; do
    run="$out/${corner}_$mode"
    rm -rf "$run"
    mkdir -p "$run"
    session_sdc=${sdc//\{mode\}/$mode}
    session_sdc=${session_sdc//\{corner\}/$corner}
    if [ $no_spef -eq 1 ]; then
      session_shard_spef=""
      session_top_spef=""
    else
      session_shard_spef=${shard_spef//\{corner\}/$corner}
      session_top_spef=${top_spef//\{corner\}/$corner}
    fi

    # Check the inputs before the session starts
    missing=""
    for file in $libraries "$shard_netlist" "$top_netlist" "$session_sdc" $session_shard_spef $session_top_spef; do
      [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
      echo "flat: $corner $mode FAIL missing input:$missing"
      echo "$corner $mode FAIL missing input:$missing" >> "$out/verdicts.txt"
      failed=$((failed + 1))
      continue
    fi

    echo "flat: $corner $mode started, netlists $shard_netlist and $top_netlist"
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_RUN_DIR=$run FLAT_REPORTS="$reports" \
      FLAT_LIBS="$libraries" FLAT_SHARD_NETLIST=$shard_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_SHARD_SPEF=$session_shard_spef FLAT_TOP_SPEF=$session_top_spef FLAT_SDC=$session_sdc \
      FLAT_TOP_MODULE=$top_module FLAT_SHARD_COUNT=$shard_count FLAT_CLOCK_LIMITS=$clock_limits \
      FLAT_UNANNOTATED_LIMIT=$unannotated FLAT_SCRIPTS="$root/scripts" TMPDIR=/tmp \
      timeout $time_limit sta -no_init -no_splash -threads $threads -exit "$root/scripts/flat_timing.tcl" 2>&1 \
      | tee "$run/sta.log" | grep --line-buffered '^flat:'
    status=${PIPESTATUS[0]}
    took=$(( $(date +%s) - start ))

    # Judge the session
    # A session passes only when it ends normally and its own verdict is a pass.
    if [ $status -eq 124 ]; then
      verdict="FAIL timed out after $time_limit s"
    elif ! grep -q '^flat: session done' "$run/sta.log"; then
      verdict="FAIL the session stopped early with status $status: $(grep -m 1 '^Error' "$run/sta.log")"
    elif [ $status -ne 0 ]; then
      verdict="FAIL $(grep -c '^flat: FAIL' "$run/sta.log") checks failed, see $run/sta.log"
    else
      verdict="PASS"
    fi
    if [ $no_spef -eq 1 ] && [ "$verdict" = PASS ]; then
      verdict="PASS without parasitics, NOT SIGN-OFF"
    fi
    [ "${verdict%% *}" = FAIL ] && failed=$((failed + 1))
    echo "flat: $corner $mode $verdict, $took s"
    echo "$corner $mode $verdict, $took s" >> "$out/verdicts.txt"

    # Collect the tables
    for table in timing clock; do
      [ -f "$run/$table.csv" ] || continue
      [ -f "$out/$table.csv" ] || head -n 1 "$run/$table.csv" > "$out/$table.csv"
      tail -n +2 "$run/$table.csv" >> "$out/$table.csv"
    done
  done
done

# Summary
for table in timing clock; do
  if [ -f "$out/$table.csv" ]; then
    echo "flat: $table figures in $out/$table.csv"
    awk -F, -v OFS=, '{ for (i = 1; i <= NF; i++) if ($i == "") $i = "-"; print }' "$out/$table.csv" \
      | column -t -s, | sed 's/^/flat:   /'
  fi
done
echo "flat: verdicts"
sed 's/^/flat:   /' "$out/verdicts.txt"
echo "flat: took $(( $(date +%s) - total_start )) s"
if [ $no_spef -eq 1 ]; then
  echo "flat: NOT SIGN-OFF: no parasitics were read"
fi
if [ $failed -gt 0 ]; then
  echo "flat: FAIL in $failed of the sessions"
  exit 1
fi
echo "flat: PASS"
