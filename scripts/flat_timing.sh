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
  --threads N          OpenSTA threads in each session (default 2)
  --jobs N             sessions at a time (default 1)
  --time-limit S       seconds for each session (default 3600)
  --no-spef            read no parasitics; for development only, never sign-off
  --port-groups LIST   shard port groups of the boundary report (default dlt_* fd_* top_* t5_* ord_* rst)
  --budget-table       judge each side's part against the port budgets in every session, and write the table
  --budgets FILE       port budgets as [[timing.port]] entries (default signoff/shard.toml)
  --source TEXT        the runs that made the inputs, named in the tables
  --doc FILE           rewrite the generated flat timing table in FILE
  --summarize          run no session, only judge and tabulate the sessions in --out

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
jobs=1
time_limit=3600
no_spef=0
port_groups="dlt_* fd_* top_* t5_* ord_* rst"
budget_table=0
budgets=$root/signoff/shard.toml
source_text=""
doc=""
summarize=0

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
    --jobs) jobs=$2; shift ;;
    --time-limit) time_limit=$2; shift ;;
    --no-spef) no_spef=1 ;;
    --port-groups) port_groups=$2; shift ;;
    --budget-table) budget_table=1 ;;
    --budgets) budgets=$2; shift ;;
    --source) source_text=$2; shift ;;
    --doc) doc=$2; shift ;;
    --summarize) summarize=1 ;;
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
if [ $budget_table -eq 1 ] && [ ! -f "$budgets" ]; then
  echo "flat: ERROR port budgets $budgets do not exist"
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
source_text=${source_text:-netlists $shard_netlist and $top_netlist}

# Liberty of a corner, as the flow lists it
libraries_for() {
  make -s -C "$root" -f flow/asap7.mk --no-print-directory \
    --eval="flat-libraries: ; @echo \$($1_LIBS) \$(SRAM_LIB)" flat-libraries
}

# One session
# Its verdict goes to a file in its own folder, so that sessions can run side by side.
run_session() {
  local corner=$1 mode=$2 libraries=$3
  local run="$out/${corner}_$mode"
  local session_sdc session_shard_spef session_top_spef missing file start status took verdict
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
    echo "$corner $mode FAIL missing input:$missing" > "$run/session_verdict.txt"
    return
  fi

  echo "flat: $corner $mode started, netlists $shard_netlist and $top_netlist"
  start=$(date +%s)
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_RUN_DIR=$run FLAT_REPORTS="$reports" \
    FLAT_LIBS="$libraries" FLAT_SHARD_NETLIST=$shard_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_SHARD_SPEF=$session_shard_spef FLAT_TOP_SPEF=$session_top_spef FLAT_SDC=$session_sdc \
    FLAT_TOP_MODULE=$top_module FLAT_SHARD_COUNT=$shard_count FLAT_CLOCK_LIMITS=$clock_limits \
    FLAT_UNANNOTATED_LIMIT=$unannotated FLAT_PORT_GROUPS="$port_groups" FLAT_SCRIPTS="$root/scripts" TMPDIR=/tmp \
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
  echo "flat: $corner $mode $verdict, $took s"
  echo "$corner $mode $verdict, $took s" > "$run/session_verdict.txt"
}

if [ $no_spef -eq 1 ]; then
  echo "flat: NOT SIGN-OFF: --no-spef reads no parasitics, so these figures are for development only"
fi
mkdir -p "$out"
total_start=$(date +%s)

# Sessions, one for each corner and mode
if [ $summarize -eq 0 ]; then
  if ! command -v sta > /dev/null; then
    echo "flat: ERROR OpenSTA (sta) is not on the PATH"
    exit 2
  fi
  if [ -z "${FLOW_HOME:-}" ]; then
    echo "flat: ERROR FLOW_HOME is not set, so the ASAP7 Liberty can't be found"
    exit 2
  fi
  rm -f "$out/timing.csv" "$out/clock.csv" "$out/boundary.csv" "$out/verdicts.txt"
  for corner in $corners; do
    libraries=$(libraries_for $corner) || { echo "flat: ERROR can't read the $corner Liberty list from flow/asap7.mk"; exit 2; }
    for mode in $modes; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      run_session $corner $mode "$libraries" &
    done
  done
  wait
fi

# Collect the verdicts and tables
# A session without a verdict of its own never ran to its end.
rm -f "$out/verdicts.txt"
failed=0
for corner in $corners; do
  for mode in $modes; do
    run="$out/${corner}_$mode"
    if [ -f "$run/session_verdict.txt" ]; then
      cat "$run/session_verdict.txt" >> "$out/verdicts.txt"
    else
      echo "$corner $mode FAIL no verdict in $run" >> "$out/verdicts.txt"
    fi
  done
done
failed=$(grep -c ' FAIL' "$out/verdicts.txt")
for table in timing clock boundary pin_parts; do
  rm -f "$out/$table.csv"
  for corner in $corners; do
    for mode in $modes; do
      run="$out/${corner}_$mode"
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

# Clock report table
if [[ " $reports " == *" clock "* ]]; then
  if ! python3 - "$out" "$corners" "$modes" "$shard_count" "$source_text" <<'EOF'
import csv
import sys
from pathlib import Path

out, corners, modes, shard_count, source = Path(sys.argv[1]), sys.argv[2].split(), sys.argv[3].split(), int(sys.argv[4]), sys.argv[5]
copies = ["u_shard%d" % index for index in range(shard_count)]
rows = {}
if (out / "clock.csv").is_file():
    with open(out / "clock.csv") as stream:
        for row in csv.DictReader(stream):
            rows[(row["corner"], row["mode"], row["group"], row["clock"])] = row

# Check that every session gave every group
missing = []
for corner in corners:
    for mode in modes:
        needed = [("top", "clk"), ("all", "clk")]
        needed += [(copy + part, "clk") for copy in copies for part in ("", "/flop", "/sram")]
        if mode == "func":
            needed += [("top", "axi_clk"), ("all", "axi_clk")]
        for group, clock in needed:
            row = rows.get((corner, mode, group, clock))
            if row is None or not row["sinks"] or int(row["sinks"]) == 0:
                missing.append("%s %s %s %s" % (corner, mode, group, clock))
for item in missing[:10]:
    print("flat: FAIL the clock report has no sinks for " + item)
if missing:
    print("flat: FAIL the clock report misses %d rows" % len(missing))

# Table of insertion and skew, one row per copy and clock
lines = []
header = ("Corner", "Mode", "Group", "Clock", "Sinks", "Pin (ps)", "Earliest (ps)", "Latest (ps)", "Skew (ps)", "With top (ps)")
body = []
for corner in corners:
    for mode in modes:
        for group in ["top"] + copies + ["all", "latch"]:
            for clock in ("clk", "axi_clk", "any"):
                row = rows.get((corner, mode, group, clock))
                if row is None or not row["sinks"] or int(row["sinks"]) == 0:
                    continue
                body.append((corner, mode, group, clock, row["sinks"], row["pin_ps"] or "", row["min_ps"], row["max_ps"], row["skew_ps"],
                             row.get("skew_with_top_ps", "")))
widths = [max(len(header[index]), *(len(line[index]) for line in body)) if body else len(header[index]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines.append(".. Written by scripts/flat_timing.sh from " + source + ".")
lines.append("")
lines.append(rule)
lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
lines.append(rule)
for line in body:
    lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
lines.append(rule)
(out / "clock_report.rst").write_text("\n".join(lines) + "\n")
print("flat: clock table in %s" % (out / "clock_report.rst"))
sys.exit(1 if missing else 0)
EOF
  then
    failed=$((failed + 1))
  fi
fi

# Port budget table
if [ $budget_table -eq 1 ]; then
  if ! python3 - "$out" "$budgets" "$port_groups" "$shard_count" "$source_text" "$doc" <<'EOF'
import csv
import re
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

out, budget_file, groups, shard_count, source, doc = sys.argv[1:7]
out = Path(out)
groups = groups.split()
copies = ["u_shard%d" % index for index in range(int(shard_count))]
problems = []

# Budgets of the port groups in each mode
# A group takes the entry of its own name in a mode, or else the entry "*"
# of that mode, as the shard's sign-off resolves them.
entries = tomllib.loads(Path(budget_file).read_text()).get("timing", {}).get("port", [])
budgets = {}
own_budget = set()
for mode in ("func", "shift"):
    for group in groups:
        for direction in ("input", "output"):
            chosen = None
            for name in ("*", group):
                for entry in entries:
                    if entry.get("name") == name and mode in entry.get("modes", ["func", "shift"]) and direction + "_ns" in entry:
                        chosen = entry[direction + "_ns"]
                        named = name == group
            if chosen is not None:
                budgets[(mode, group, direction)] = (1000 * chosen[0], 1000 * chosen[1])
                if named:
                    own_budget.add((mode, group, direction))
for group in groups:
    if not any(key[0] == "func" and key[1] == group for key in budgets):
        problems.append("no budget for %s in %s" % (group, budget_file))

# Boundary rows of every session
rows = {}
if (out / "boundary.csv").is_file():
    with open(out / "boundary.csv") as stream:
        for row in csv.DictReader(stream):
            rows[(row["corner"], row["mode"], row["check"], row["copy"], row["group"], row["direction"])] = row
sessions = sorted({(key[0], key[1]) for key in rows})
for corner in ("SS", "FF"):
    if (corner, "func") not in sessions:
        problems.append("no %s func session in %s" % (corner, out / "boundary.csv"))


def number(row, key):
    return float(row[key])


def whole(value):
    return "%.0f" % value if round(value) != 0 else "0"


# Split the worst path at the boundary
# Times count from the mean clock arrival at the copy's flops. The shard's
# part carries the uncertainty, as its own constraints do.
def split(row, check, direction):
    edge, uncertainty, mean = number(row, "edge_ps"), number(row, "uncertainty_ps"), number(row, "mean_clock_ps")
    slack, arrival = number(row, "slack_ps"), number(row, "pin_arrival_ps") - mean
    if check == "setup":
        if direction == "output":
            shard = arrival + uncertainty
            return shard, edge - shard - slack
        return edge - arrival - slack, arrival
    if direction == "output":
        shard = arrival - uncertainty
        return shard, slack - shard
    return slack - arrival, arrival


# Judge both parts of every copy, port group, corner and mode
# For setup the top's part is held to the maximum budget and the shard's to
# the period less it. For hold the top's part is held to the minimum budget
# and the shard's to its negative, in both directions.
parts = {}
violations = []
for (corner, mode) in sessions:
    for copy in copies:
        for group in groups:
            for direction in ("input", "output"):
                if (mode, group, direction) not in budgets:
                    continue
                low, high = budgets[(mode, group, direction)]
                for check in ("setup", "hold"):
                    row = rows.get((corner, mode, check, copy, group, direction))
                    where = "%s %s %s at %s %s" % (copy, group, direction, corner, mode)
                    if row is None:
                        problems.append("no %s row at %s for %s %s %s" % (check, corner, copy, group, direction))
                        continue
                    if int(row["pins"]) == 0:
                        if (mode, group, direction) in own_budget:
                            problems.append("no %s pin of %s matches %s" % (direction, copy, group))
                        continue
                    if not row["slack_ps"]:
                        problems.append("no %s path at %s through the %s pins of %s %s" % (check, corner, direction, copy, group))
                        continue
                    shard, top = split(row, check, direction)
                    if check == "setup":
                        shard_limit, top_limit = number(row, "edge_ps") - high, high
                        over = [("shard", shard, shard_limit), ("top", top, top_limit)]
                        for side, part, limit in over:
                            if part > limit:
                                violations.append("%s: the %s's setup part %.1f ps is over its budget of %s ps" % (where, side, part, whole(limit)))
                    else:
                        shard_limit, top_limit = -low, low
                        for side, part, limit in (("shard", shard, shard_limit), ("top", top, top_limit)):
                            if part < limit:
                                violations.append("%s: the %s's hold part %.1f ps is under its budget of %s ps" % (where, side, part, whole(limit)))
                    parts[(corner, mode, check, copy, group, direction)] = {
                        "slack": number(row, "slack_ps"), "shard": shard, "top": top, "shard_limit": shard_limit, "top_limit": top_limit,
                        "start": row["startpoint"], "end": row["endpoint"]}

# Table rows, one per copy, group and direction
# Setup is shown at SS in function. Hold shows each side's smallest part
# over every corner and mode, since the sides bind at different corners.
table = []
for copy in copies:
    for group in groups:
        for direction in ("input", "output"):
            setup = parts.get(("SS", "func", "setup", copy, group, direction))
            holds = [(key, value) for key, value in parts.items() if key[2] == "hold" and key[3:] == (copy, group, direction)]
            if setup is None or not holds:
                continue
            low, high = budgets[("func", group, direction)]
            shard_key, shard_hold = min(holds, key=lambda item: item[1]["shard"])
            top_key, top_hold = min(holds, key=lambda item: item[1]["top"])
            table.append({"copy": copy, "group": group, "direction": direction, "low": low, "high": high, "setup": setup,
                          "hold_slack": min(value["slack"] for key, value in holds),
                          "hold_shard": shard_hold["shard"], "hold_shard_at": "%s %s" % shard_key[:2],
                          "hold_top": top_hold["top"], "hold_top_at": "%s %s" % top_key[:2]})

# Table as CSV
fields = ["copy", "group", "direction", "min_budget_ps", "max_budget_ps", "setup_slack_ps", "shard_ps", "shard_limit_ps", "top_ps",
          "top_limit_ps", "setup_startpoint", "setup_endpoint", "hold_slack_ps", "hold_shard_ps", "hold_shard_limit_ps",
          "hold_shard_at", "hold_top_ps", "hold_top_limit_ps", "hold_top_at"]
with open(out / "budget_table.csv", "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(fields)
    for entry in table:
        setup = entry["setup"]
        writer.writerow([entry["copy"], entry["group"], entry["direction"], whole(entry["low"]), "%.0f" % entry["high"],
                         "%.1f" % setup["slack"], "%.1f" % setup["shard"], "%.0f" % setup["shard_limit"], "%.1f" % setup["top"],
                         "%.0f" % setup["top_limit"], setup["start"], setup["end"], "%.1f" % entry["hold_slack"],
                         "%.1f" % entry["hold_shard"], whole(-entry["low"]), entry["hold_shard_at"],
                         "%.1f" % entry["hold_top"], whole(entry["low"]), entry["hold_top_at"]])
with open(out / "budget_parts.csv", "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["corner", "mode", "check", "copy", "group", "direction", "slack_ps", "shard_ps", "shard_limit_ps", "top_ps",
                     "top_limit_ps", "startpoint", "endpoint"])
    for key, value in sorted(parts.items()):
        writer.writerow(list(key) + ["%.1f" % value["slack"], "%.1f" % value["shard"], whole(value["shard_limit"]),
                                     "%.1f" % value["top"], whole(value["top_limit"]), value["start"], value["end"]])

# Table as reStructuredText
header = ("Copy", "Ports", "Dir", "Budget", "Setup", "Shard", "Limit", "Top", "Limit", "Hold", "Shard", "Limit", "Top", "Limit")
body = []
for entry in table:
    setup = entry["setup"]
    body.append((entry["copy"], "``%s``" % entry["group"], "in" if entry["direction"] == "input" else "out",
                 "%s/%s" % (whole(entry["low"]), whole(entry["high"])), "%.1f" % setup["slack"], "%.1f" % setup["shard"],
                 "%.0f" % setup["shard_limit"], "%.1f" % setup["top"], "%.0f" % setup["top_limit"], "%.1f" % entry["hold_slack"],
                 "%.1f" % entry["hold_shard"], whole(-entry["low"]), "%.1f" % entry["hold_top"], whole(entry["low"])))
widths = [max([len(header[index])] + [len(line[index]) for line in body]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [".. Written by scripts/flat_timing.sh --budget-table from " + source + ".", "", rule,
         "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
lines.append(rule)
text = "\n".join(lines) + "\n"
(out / "budget_table.rst").write_text(text)
print("flat: budget table in %s and %s, every part in %s" % (out / "budget_table.csv", out / "budget_table.rst",
                                                             out / "budget_parts.csv"))

# Worst entry of each group and direction
for group in groups:
    for direction in ("input", "output"):
        entries = [entry for entry in table if entry["group"] == group and entry["direction"] == direction]
        if not entries:
            continue
        setup_margin = min(min(entry["setup"]["shard_limit"] - entry["setup"]["shard"], entry["setup"]["top_limit"] - entry["setup"]["top"])
                           for entry in entries)
        hold_margin = min(min(entry["hold_shard"] + entry["low"], entry["hold_top"] - entry["low"]) for entry in entries)
        print("flat:   %-6s %-6s worst setup %7.1f ps, hold %6.1f ps; smallest margin to a budget %6.1f ps in setup, %6.1f ps in hold"
              % (group, direction, min(entry["setup"]["slack"] for entry in entries), min(entry["hold_slack"] for entry in entries),
                 setup_margin, hold_margin))

# Shard hold parts of every output pin
# A report beside the verdicts above, which judge each group's worst path:
# for each copy and output group, the pins whose own part is under the
# shard's hold budget in the session where most are, and the lowest part.
pin_rows = []
if (out / "pin_parts.csv").is_file():
    with open(out / "pin_parts.csv") as stream:
        pin_rows = list(csv.DictReader(stream))
if not pin_rows:
    problems.append("no per-pin hold parts in %s" % (out / "pin_parts.csv"))
pin_summary = []
for copy in copies:
    for group in groups:
        if ("func", group, "output") not in budgets:
            continue
        limit = -budgets[("func", group, "output")][0]
        selected = [row for row in pin_rows if row["copy"] == copy and row["group"] == group]
        if not selected:
            continue
        sessions_seen = sorted({(row["corner"], row["mode"]) for row in selected})
        under = {session: [row for row in selected if (row["corner"], row["mode"]) == session and float(row["part_ps"]) < limit]
                 for session in sessions_seen}
        worst_session = max(sessions_seen, key=lambda session: len(under[session]))
        pins = len([row for row in selected if (row["corner"], row["mode"]) == worst_session])
        lowest = min(selected, key=lambda row: float(row["part_ps"]))
        pin_summary.append([copy, group, "%s %s" % worst_session, str(pins), str(len(under[worst_session])), whole(limit),
                            "%.1f" % float(lowest["part_ps"]), lowest["pin"], "%s %s" % (lowest["corner"], lowest["mode"])])
        print("flat:   %s %-6s output pins: %d of %d under the shard's hold budget of %s ps at %s, lowest part %.1f ps at %s (%s %s)"
              % (copy, group, len(under[worst_session]), pins, whole(limit), "%s %s" % worst_session, float(lowest["part_ps"]),
                 lowest["pin"], lowest["corner"], lowest["mode"]))
with open(out / "pin_summary.csv", "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["copy", "group", "session", "pins", "pins_under", "shard_limit_ps", "lowest_part_ps", "lowest_pin", "lowest_at"])
    writer.writerows(pin_summary)
print("flat: shard hold parts of every output pin in %s, by copy and group in %s" % (out / "pin_parts.csv", out / "pin_summary.csv"))

# Generated block of the document
if doc and not problems:
    path = Path(doc)
    content = path.read_text()
    begin, end = ".. flat table begin", ".. flat table end"
    if content.count(begin) != 1 or content.count(end) != 1:
        problems.append("%s holds no single '%s' and '%s' pair" % (doc, begin, end))
    else:
        head, rest = content.split(begin, 1)
        tail = rest.split(end, 1)[1]
        path.write_text(head + begin + "\n\n" + text + "\n" + end + tail)
        print("flat: rewrote the table in " + doc)

for problem in problems + violations:
    print("flat: FAIL budget table: " + problem)
if violations:
    print("flat: FAIL %d parts over their budgets" % len(violations))
sys.exit(1 if problems or violations else 0)
EOF
  then
    failed=$((failed + 1))
  fi
fi

echo "flat: verdicts"
sed 's/^/flat:   /' "$out/verdicts.txt"
echo "flat: took $(( $(date +%s) - total_start )) s"
if [ $no_spef -eq 1 ]; then
  echo "flat: NOT SIGN-OFF: no parasitics were read"
fi
if [ $failed -gt 0 ]; then
  echo "flat: FAIL in $failed of the sessions and tables"
  exit 1
fi
echo "flat: PASS"
