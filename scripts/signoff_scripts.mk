# Sign-off of every level

SIGNOFF_LEVELS = shard dragontail
SIGNOFF_REPORTS = build/signoff
SIGNOFF_WORK = build/signoff-scripts
SIGNOFF_LOGS = $(SIGNOFF_WORK)/logs
# The table has a file of its own, since runs/signoff.csv is the sign-off
# command's record of figures, which its record check reads and rewrites.
SIGNOFF_TABLE_CSV ?= runs/signoff_results.csv
SCRIPT_THREADS ?= 2
SCRIPT_OPENROAD = openroad -no_init -no_splash -exit -threads $(SCRIPT_THREADS)

# Databases
# Targets about the final design read the final database. The floorplan's
# utilization is judged where it was set.
FINAL_DB = build/$(1)/final.odb
FLOORPLAN_DB = build/$(1)/2_floorplan.odb

# Power grid inputs
# The top's power grid step writes one bump file per supply net.
SRAM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
BUMP_LOCATIONS ?= VDD=build/dragontail/bumps_VDD.csv VSS=build/dragontail/bumps_VSS.csv
IR_MACRO_LIBS_shard = $(SRAM_LIBERTY)
IR_MACRO_LIBS_dragontail = build/shard/shard_SS.lib
IR_BUMPS_shard =
IR_BUMPS_dragontail = $(BUMP_LOCATIONS)
IR_BLOCKS_shard =
IR_BLOCKS_dragontail = shard=$(SIGNOFF_WORK)/ir/shard/ir_drop.txt

.PHONY: signoff signoff-table signoff-power signoff-flat-timing signoff-clock-report check-signoff-rejects
.PHONY: $(foreach step,flow run hold vt floorplan ir,$(addprefix signoff-$(step)-,$(SIGNOFF_LEVELS)))

# Run one step
# Its output goes to a log and its exit status to a file beside it, which the
# table reads. A failing step still fails its own target.
define signoff_step
@mkdir -p $(SIGNOFF_LOGS)
@echo "signoff: $(1) started, log in $(SIGNOFF_LOGS)/$(1).log"
@start=$$(date +%s); status=0; \
  $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || status=$$?; \
  echo $$status > $(SIGNOFF_LOGS)/$(1).status; \
  echo "signoff: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status
endef

# Whole run
# Every step runs even when an earlier one fails. The shard comes before the
# top, whose sign-off needs the shard's passing run and whose IR drop needs
# the shard's power. The shard's checks run beside the top's flow, and the
# top's sign-off beside the own scripts, flat timing and the clock report,
# since one step after another took longer than a working day. Each step's
# own make runs serially (-j1). A flat timing session holds about 7 GB, so
# flat timing runs SIGNOFF_FLAT_JOBS sessions at a time and the clock report
# one, beside the top's sign-off.
SIGNOFF_SHARD_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_FLAT_JOBS ?= 2
STEP = $(MAKE) --no-print-directory -j1
.PHONY: signoff-shard-checks signoff-top-scripts
signoff:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_WORK)/ir
	@mkdir -p $(SIGNOFF_WORK)/power
	@find $(SIGNOFF_WORK)/power -mindepth 1 -maxdepth 1 ! -name sim -exec rm -rf {} +
	-@$(STEP) signoff-flow-shard
	-@$(MAKE) --no-print-directory -j2 -k signoff-flow-dragontail signoff-shard-checks
	-@$(MAKE) --no-print-directory -j4 -k signoff-run-dragontail SIGNOFF_CORES=$(SIGNOFF_TOP_CORES) \
	  signoff-top-scripts signoff-flat-timing signoff-clock-report
	@$(STEP) signoff-table

# Shard checks beside the top's flow
signoff-shard-checks:
	-@$(STEP) signoff-run-shard SIGNOFF_CORES=$(SIGNOFF_SHARD_CORES)
	-@$(STEP) signoff-hold-shard
	-@$(STEP) signoff-vt-shard
	-@$(STEP) signoff-floorplan-shard
	-@$(STEP) signoff-scan-shard
	-@$(STEP) signoff-scan-four-state-shard

# Top scripts beside the top's sign-off
signoff-top-scripts:
	-@$(STEP) signoff-hold-dragontail
	-@$(STEP) signoff-vt-dragontail
	-@$(STEP) signoff-floorplan-dragontail
	-@$(STEP) signoff-scan-dragontail
	-@$(STEP) signoff-power
	-@$(STEP) signoff-ir-shard
	-@$(STEP) signoff-ir-dragontail

# Flow to GDS, ECOs included
$(addprefix signoff-flow-,$(SIGNOFF_LEVELS)): signoff-flow-%:
	$(call signoff_step,flow-$*,$(MAKE) --no-print-directory -j1 final-$*)

# Sign-off command, every check
# By default the whole run is the release run: every check, with nothing open
# and the main figures within 2% of runs/signoff.csv. After a change that
# moves those figures, SIGNOFF_RUN_FLAGS=--record renews the file instead.
SIGNOFF_RUN_FLAGS ?= --release
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	$(call signoff_step,signoff-$*,signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_REPORTS)/$*)

# Hold buffer and SLVT shares of the final design
$(addprefix signoff-hold-,$(SIGNOFF_LEVELS)): signoff-hold-%:
	$(call signoff_step,hold_share-$*,env DB=$(call FINAL_DB,$*) $(SCRIPT_OPENROAD) scripts/hold_share.tcl)

$(addprefix signoff-vt-,$(SIGNOFF_LEVELS)): signoff-vt-%:
	$(call signoff_step,vt_share-$*,env DB=$(call FINAL_DB,$*) $(SCRIPT_OPENROAD) scripts/vt_share.tcl)

# Floorplan targets
# Utilization comes from the floorplan, and pins, keep-outs, layers and chains
# from the final design, whose placement is legal at both levels.
$(addprefix signoff-floorplan-,$(SIGNOFF_LEVELS)): signoff-floorplan-%:
	$(call signoff_step,floorplan-$*,env CHECK_LEVEL=$* CHECK_FLOORPLAN=$(call FLOORPLAN_DB,$*) \
	  CHECK_PLACED=$(call FINAL_DB,$*) CHECK_SETTINGS=flow/$*.mk CHECK_LEGAL=1 \
	  $(SCRIPT_OPENROAD) scripts/floorplan_check.tcl)

# Idle against full-load power
# Its workload runs also give the activity for the IR drop.
signoff-power:
	$(call signoff_step,idle_power,scripts/power_ratio.sh --db shard=$(call FINAL_DB,shard) \
	  --db dragontail=$(call FINAL_DB,dragontail) --out $(SIGNOFF_WORK)/power)

# Static IR drop, shard first
# The shard is fed at its M6 pins and the top at its bumps, where each shard
# draws the power that its own run found.
$(addprefix signoff-ir-,$(SIGNOFF_LEVELS)): signoff-ir-%:
	$(call signoff_step,ir_drop-$*,env DB=$(call FINAL_DB,$*) \
	  ACTIVITY=$(SIGNOFF_WORK)/power/$*-workload/activity.vcd \
	  MACRO_LIBS="$(IR_MACRO_LIBS_$*)" BUMPS="$(IR_BUMPS_$*)" BLOCK_RESULTS="$(IR_BLOCKS_$*)" \
	  OUT=$(SIGNOFF_WORK)/ir/$* $(SCRIPT_OPENROAD) scripts/ir_drop.tcl)

# Steps for the flat timing and clock report targets
signoff-flat-timing:
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing FLAT_JOBS=$(SIGNOFF_FLAT_JOBS))

signoff-clock-report:
	$(call signoff_step,clock_report,$(MAKE) --no-print-directory clock-report)

# Table of results
signoff-table:
	@python3 -c "$$SIGNOFF_TABLE" --logs $(SIGNOFF_LOGS) --reports $(SIGNOFF_REPORTS) \
	  --levels "$(SIGNOFF_LEVELS)" --csv $(SIGNOFF_TABLE_CSV)

# Table builder
# Rows are one per level and check of the sign-off command, and one per level
# and item of each own script. A row that fails under a key of signoff/pending
# is PENDING, and a key of an own script under which nothing fails is a FAIL.
# The floorplan check reads its own keys (floorplan-LEVEL-ITEM) and prints OPEN.
define SIGNOFF_TABLE
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--levels", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()
logs = Path(args.logs)
levels = args.levels.split()
rows = []


def add(name, level, result, figure="", limit="", key=None):
    rows.append({"name": name, "level": level, "result": result, "figure": figure, "limit": limit, "key": key})


def step(stem):
    log, status = logs / (stem + ".log"), logs / (stem + ".status")
    if not log.is_file() or not status.is_file():
        return None, ""
    return int(status.read_text().strip() or 1), log.read_text(errors="replace")


def last_error(text):
    found = re.findall(r"^.*(?:ERROR|Error|error).*", text, re.M)
    return found[-1].strip()[:160] if found else "see the log"


# Flow
for level in levels:
    status, text = step("flow-" + level)
    if status is None:
        add("flow", level, "FAIL", "not run")
    else:
        add("flow", level, "PASS" if status == 0 else "FAIL", "final stage reached" if status == 0 else last_error(text))

# Sign-off command
for level in levels:
    report = Path(args.reports) / level / "report.json"
    if not report.is_file():
        add("signoff", level, "FAIL", "no report.json, see " + str(logs / ("signoff-" + level + ".log")))
        continue
    data = json.loads(report.read_text())
    add("signoff", level, {"PASS": "PASS", "OPEN": "PENDING"}.get(data["verdict"], "FAIL"), data["verdict"])
    limits = {}
    config = Path("signoff") / (level + ".toml")
    try:
        import tomllib
        files = [config]
        while files:
            loaded = tomllib.loads(files.pop().read_text())
            limits.update(loaded.get("limits", {}))
            files += [Path(loaded["include"])] if "include" in loaded else []
    except (ImportError, OSError, ValueError) as error:
        print("signoff: limits of " + level + " not read: " + str(error))
    for name, check in data["checks"].items():
        result = {"pass": "PASS", "n/a": "PASS", "open": "PENDING"}.get(check["status"], "FAIL")
        recorded = [(figure, value["value"]) for figure, value in check.get("figures", {}).items() if value.get("recorded")]
        if check["status"] == "n/a":
            figure = "n/a"
        elif recorded:
            figure = recorded[0][0] + " " + format(recorded[0][1], ".4g")
        else:
            missed = [item["name"] for item in check.get("items", []) if item["status"] != "pass"]
            figure = (str(len(missed)) + " items missed") if missed else ""
        limit = str(limits[recorded[0][0]]) if recorded and recorded[0][0] in limits else ""
        add("signoff/" + name, level, result, figure, limit)
    for name in data.get("not_run", []):
        add("signoff/" + name, level, "FAIL", "not run")

# Hold buffer and SLVT shares
for script, pattern, limit in (("hold_share", r"hold buffers are ([0-9.]+%)", "under 10%"),
                               ("vt_share", r"SLVT share ([0-9.]+%)", "28%")):
    for level in levels:
        status, text = step(script + "-" + level)
        if status is None:
            add(script, level, "FAIL", "not run", limit, script + "-" + level)
            continue
        found = re.findall(pattern, text)
        figure = found[-1] if found else last_error(text)
        if status == 3:
            figure = "no clock tree in the final database"
        add(script, level, "PASS" if status == 0 and found else "FAIL", figure, limit, script + "-" + level)

# Scan flush
for level in levels:
    for stem, simulator in (("scan_flush", "Verilator, two-state"), ("scan_flush_four_state", "Icarus, four-state")):
        if stem == "scan_flush_four_state" and level != "shard":
            continue
        status, text = step(stem + "-" + level)
        found = re.findall(r"^flush: (\d+) of (\d+) chains pass", text or "", re.M)
        if status is None:
            add(stem, level, "FAIL", "not run", "every chain", stem + "-" + level)
            continue
        passed = status == 0 and found and found[-1][0] == found[-1][1] and re.search(r"^FLUSH PASS", text, re.M)
        figure = (found[-1][0] + " of " + found[-1][1] + " chains (" + simulator + ")") if found else last_error(text)
        add(stem, level, "PASS" if passed else "FAIL", figure, "every chain", stem + "-" + level)

# Idle power
status, text = step("idle_power")
for level in levels + ["subsystem"]:
    found = re.search(r"^" + level + r" +([0-9.]+) +([0-9.]+) +([0-9.]+%) +([0-9.]+%) +(\(?)(PASS|FAIL)(, information\))?$$", text or "", re.M)
    key = "idle_power-" + level
    if status is None:
        add("idle_power", level, "FAIL", "not run", "15%", key)
    elif not found:
        add("idle_power", level, "FAIL", last_error(text), "15%", key)
    else:
        figure = found.group(3) + " (idle " + found.group(2) + " of " + found.group(1) + " mW)"
        if found.group(7):
            add("idle_power", level, "INFO", figure + ", beside the subsystem's target", found.group(4))
        else:
            add("idle_power", level, found.group(6), figure, found.group(4), key)

# Floorplan targets
for level in levels:
    status, text = step("floorplan-" + level)
    items = re.findall(r"^(pass|FAIL|OPEN|skip)  (\S+): (.*)", text or "", re.M)
    for state, item, words in items:
        result = {"pass": "PASS", "OPEN": "PENDING"}.get(state, "FAIL")
        add("floorplan/" + item, level, result, ("skipped: " if state == "skip" else "") + words)
    if status is None:
        add("floorplan", level, "FAIL", "not run")
    elif not re.search(r"^floorplan check: \d+ passed", text, re.M):
        add("floorplan", level, "FAIL", "the check ended early: " + last_error(text))
    elif status != 0 and not any(state == "FAIL" for state, _, _ in items):
        add("floorplan", level, "FAIL", "status " + str(status))

# IR drop
for level in levels:
    status, text = step("ir_drop-" + level)
    nets = re.findall(r"^ir_drop: " + level + r" (\S+): (PASS|FAIL) worst drop ([0-9.]+) mV, ([0-9.]+%) of [0-9.]+ V, limit ([0-9.]+%)", text or "", re.M)
    for net, verdict, millivolts, percent, limit in nets:
        add("ir_drop/" + net, level, verdict, percent + " (" + millivolts + " mV)", limit, "ir_drop-" + level + "-" + net)
    if status is None:
        add("ir_drop", level, "FAIL", "not run", "", "ir_drop-" + level)
    elif status != 0 and not any(verdict == "FAIL" for _, verdict, *rest in nets):
        add("ir_drop", level, "FAIL", last_error(text), "", "ir_drop-" + level)
    elif not nets:
        add("ir_drop", level, "FAIL", "no net judged", "", "ir_drop-" + level)

# Drop of both levels together
shares = {}
for row in rows:
    if row["name"].startswith("ir_drop/"):
        shares.setdefault(row["name"], {})[row["level"]] = float(row["figure"].split("%")[0])
for name, found in shares.items():
    if all(level in found for level in levels):
        total = sum(found.values())
        add(name, "subsystem", "PASS" if total <= 3.0 else "FAIL", format(total, ".3f") + "%", "3.0%", "ir_drop-subsystem-" + name.split("/")[1])

# Flat timing and clock report rows
for stem in ("flat_timing", "clock_report"):
    status, text = step(stem)
    if status is None:
        add(stem, "subsystem", "FAIL", "not run", "", stem)
    else:
        verdicts = re.findall(r"^flat: (?:NOT SIGN-OFF|PASS|FAIL).*", text, re.M)
        add(stem, "subsystem", "PASS" if status == 0 else "FAIL", verdicts[-1] if verdicts else last_error(text), "", stem)

# Open items of the own scripts
pending = {}
if Path(args.pending).is_file():
    for line in Path(args.pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
used = set()
for row in rows:
    key = row["key"]
    if row["result"] != "FAIL" or not key:
        continue
    for listed in (key, key.rsplit("-", 1)[0]):
        if listed in pending:
            row["result"] = "PENDING"
            used.add(listed)
            break
own = ("hold_share-", "vt_share-", "idle_power-", "ir_drop-", "scan_flush", "flat_timing", "clock_report")
for listed in sorted(pending):
    if listed.startswith(own) and listed not in used:
        add("pending/" + listed, "", "FAIL", "listed in " + args.pending + " but nothing fails under it")

# Write the table
commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip() or "unknown"
Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
with open(args.csv, "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["name", "level", "result", "figure", "limit", "commit"])
    for row in rows:
        writer.writerow([row["name"], row["level"], row["result"], row["figure"], row["limit"], commit])
for row in rows:
    print("signoff: " + row["result"].ljust(8) + row["level"].ljust(11) + row["name"] + ": " + row["figure"][:80])
counts = {result: sum(row["result"] == result for row in rows) for result in ("PASS", "FAIL", "PENDING")}
print("signoff: " + str(counts["PASS"]) + " passed, " + str(counts["FAIL"]) + " failed, " + str(counts["PENDING"]) + " pending, at " + commit + ", table in " + args.csv)
sys.exit(1 if counts["FAIL"] else 0)
endef
export SIGNOFF_TABLE

# Bad inputs
# Each case must fail with its own message. The IR cases run on the placed
# shard with vectorless activity, which needs only the flow through placement.
IR_TEST_DB ?= build/shard/5_place.odb
REJECTS = build/signoff-rejects
IR_ONE_BUMP = VDD=tests/cases/ir_one_bump_vdd.csv VSS=tests/cases/ir_one_bump_vss.csv
IR_OFF_STRAP = VDD=tests/cases/ir_off_strap_vdd.csv VSS=tests/cases/ir_one_bump_vss.csv
IR_BAD_LINE = VDD=tests/cases/ir_bad_line_vdd.csv VSS=tests/cases/ir_one_bump_vss.csv
IR_SWAPPED = VDD=tests/cases/ir_one_bump_vdd.csv VSS=tests/cases/ir_one_bump_vdd.csv
ir_reject = env DB=$(IR_TEST_DB) ACTIVITY=$(2) MACRO_LIBS=$(SRAM_LIBERTY) BUMPS="$(3)" OUT=$(REJECTS)/$(1) \
  $(SCRIPT_OPENROAD) scripts/ir_drop.tcl > $(REJECTS)/$(1).log 2>&1
define expect_reject
@echo "check: $(1) against $(2)"
@if $(3); then echo "check: $(1) passed a bad input"; exit 1; fi
@grep -E '$(4)' $(REJECTS)/$(1).log || { echo "check: $(1) failed, but not with '$(4)'"; tail -n 5 $(REJECTS)/$(1).log; exit 1; }
endef

check-signoff-rejects:
	@rm -rf $(REJECTS)
	@mkdir -p $(REJECTS)
	$(call expect_reject,ir_one_bump,one bump per net,$(call ir_reject,ir_one_bump,vectorless,$(IR_ONE_BUMP)),FAIL worst drop)
	$(call expect_reject,ir_off_strap,a VDD bump off its straps,$(call ir_reject,ir_off_strap,vectorless,$(IR_OFF_STRAP)),touches no VDD strap)
	$(call expect_reject,ir_bad_line,a line without numbers,$(call ir_reject,ir_bad_line,vectorless,$(IR_BAD_LINE)),line not understood)
	$(call expect_reject,ir_swapped,the VDD bumps given for VSS,$(call ir_reject,ir_swapped,vectorless,$(IR_SWAPPED)),cannot feed VSS)
	$(call expect_reject,ir_foreign_activity,a dump of another netlist,$(call ir_reject,ir_foreign_activity,tests/cases/ir_foreign.vcd,),belongs to another netlist)
	$(call expect_reject,power_two_registers,two flops named for one RTL bit,python3 scripts/power_activity.py \
	  --vcd tests/cases/power_words.vcd --scope power_words --pins tests/cases/power_two_registers.txt --from-ns 0 --to-ns 5 \
	  --name power_words --out $(REJECTS)/power_words.vcd --summary $(REJECTS)/power_words_summary.txt \
	  --unmatched $(REJECTS)/power_words_unmatched.txt --rtl tests/cases/power_words.sv > $(REJECTS)/power_two_registers.log 2>&1,both map to RTL bit words\[1\]\[2\])
	$(call expect_reject,table_no_results,an empty log folder,python3 -c "$$SIGNOFF_TABLE" --logs $(REJECTS)/empty \
	  --reports $(REJECTS)/empty --levels "$(SIGNOFF_LEVELS)" --csv $(REJECTS)/table.csv > $(REJECTS)/table_no_results.log 2>&1,FAIL +shard +signoff)
	@echo "check: every bad input was rejected"

# Flat timing
# Each target runs one OpenSTA session per corner and mode on the final
# netlists and SPEF in build/shard and build/dragontail, FLAT_JOBS sessions at
# a time with FLAT_THREADS threads each. flat-timing also writes the port
# budget table from setup at SS and hold at FF. FLAT_OPTIONS takes other
# inputs, such as the placed netlists with --no-spef before routing, and
# FLAT_SOURCE names the runs that made them.
FLAT_OUT ?= build/flat
FLAT_JOBS ?= 1
FLAT_THREADS ?= 2
FLAT_SOURCE ?= the final netlists in build/shard and build/dragontail
FLAT_OPTIONS ?=

.PHONY: flat-timing clock-report check-flat-rejects

flat-timing:
	scripts/flat_timing.sh --reports timing --budget-table --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	  --source "$(FLAT_SOURCE)" --out $(FLAT_OUT)/timing $(FLAT_OPTIONS)

clock-report:
	scripts/flat_timing.sh --reports clock --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	  --source "$(FLAT_SOURCE)" --out $(FLAT_OUT)/clock $(FLAT_OPTIONS)

# Bad inputs
# Each case times the small two-shard design in tests/cases at SS and must
# fail for its own reason. The plain case, the one without parasitics, the
# one in shift and the table case must pass. The cases with --summarize run
# no session, but judge a copy of an earlier case's results with rows taken out.
FLAT_CASE = scripts/flat_timing.sh --corners SS --modes func --top-module flat_case --shards 2 \
  --shard-netlist tests/cases/flat_shard.v --top-netlist tests/cases/flat_top.v \
  --shard-spef tests/cases/flat_shard.spef --top-spef tests/cases/flat_top.spef \
  --sdc tests/cases/flat_case.sdc --unannotated 0 --threads 1 --port-groups "din dout"
FLAT_CASE_TABLE = --corners "SS FF" --budget-table --budgets tests/cases/flat_budgets.toml
FLAT_REJECTS = $(FLAT_OUT)/rejects
flat_comma := ,

# Run a case: name, expected status, expected line and options
flat_case = \
  log=$(FLAT_REJECTS)/$(1).log; \
  if $(FLAT_CASE) --out $(FLAT_REJECTS)/$(1) $(4) > $$log 2>&1; then status=0; else status=$$?; fi; \
  if [ $$status -eq $(2) ] && grep -q -e '$(3)' $$log; then \
    echo "check: flat case $(1) gave status $$status and '$(3)'"; \
  else \
    echo "check: MISS flat case $(1) gave status $$status, expected $(2) with '$(3)', see $$log"; \
    misses=$$((misses + 1)); \
  fi;

# Copy a case's session results without the rows that match a pattern: case, new case, table, pattern
flat_without = \
  for run in $(FLAT_REJECTS)/$(1)/*_func; do \
    mkdir -p $(FLAT_REJECTS)/$(2)/$$(basename $$run); \
    cp $$run/session_verdict.txt $(FLAT_REJECTS)/$(2)/$$(basename $$run)/; \
    grep -v -e '$(4)' $$run/$(3).csv > $(FLAT_REJECTS)/$(2)/$$(basename $$run)/$(3).csv; \
  done;

check-flat-rejects:
	@rm -rf $(FLAT_REJECTS)
	@mkdir -p $(FLAT_REJECTS)
	@printf '%s\n' 'Table' '' '.. flat table begin' '.. flat table end' > $(FLAT_REJECTS)/table_doc.rst
	@printf '%s\n' 'Table' > $(FLAT_REJECTS)/unmarked_doc.rst
	@misses=0; \
	$(call flat_case,plain,0,^flat: PASS$$,) \
	$(call flat_case,no_spef,0,NOT SIGN-OFF: no parasitics were read,--no-spef) \
	$(call flat_case,shift,0,^flat: PASS$$,--modes shift --sdc tests/cases/flat_case_shift.sdc) \
	$(call flat_case,shift_mean,0,port budgets count from r_phase/CLK,--modes shift --sdc tests/cases/flat_case_shift_mean.sdc) \
	$(call flat_case,stopped_gate,1,FAIL 1 register clock pins get no rising clock edge,--modes shift --sdc tests/cases/flat_case_stopped_gate.sdc) \
	$(call flat_case,shard_reference,1,FAIL the port budgets count from u_shard0/r_out/CLK inside a shard copy,--sdc tests/cases/flat_case_shard_reference.sdc) \
	printf 'source flow/clock_gate_view.tcl\nclock_gate_view tests/cases/clock_gate_no_arc.lib $(FLAT_REJECTS)/views\n' > $(FLAT_REJECTS)/gate_view.tcl; \
	if ! tclsh $(FLAT_REJECTS)/gate_view.tcl > $(FLAT_REJECTS)/gate_view.log 2>&1 && grep -q 'holds 1 clock gates but 0 arcs' $(FLAT_REJECTS)/gate_view.log; then \
	  echo "check: the clock gate view rejects tests/cases/clock_gate_no_arc.lib"; \
	else \
	  echo "check: MISS the clock gate view took tests/cases/clock_gate_no_arc.lib, see $(FLAT_REJECTS)/gate_view.log"; \
	  misses=$$((misses + 1)); \
	fi; \
	$(call flat_case,table,0,rewrote the table in,$(FLAT_CASE_TABLE) --jobs 2 --doc $(FLAT_REJECTS)/table_doc.rst) \
	$(call flat_case,missing_spef,1,FAIL missing input: .*flat_shard_absent.spef,--shard-spef tests/cases/flat_shard_absent.spef) \
	$(call flat_case,partial_spef,1,FAIL the SPEF leaves 4 drivers unannotated,--shard-spef tests/cases/flat_shard_partial.spef) \
	$(call flat_case,short_net,1,FAIL the SPEF annotates only some loads of 2 drivers,--shard-spef tests/cases/flat_shard_short_net.spef) \
	$(call flat_case,renamed_spef,1,FAIL reading the SPEF gave,--shard-spef tests/cases/flat_shard_renamed.spef) \
	$(call flat_case,unknown_cell,1,FAIL reading and linking the netlists gave,--shard-netlist tests/cases/flat_shard_unknown_cell.v) \
	$(call flat_case,shard_count,1,u_shard2 is not an instance of shard,--shards 3) \
	$(call flat_case,unmatched,1,FAIL reading .*flat_case_unmatched.sdc gave 1 warnings,--sdc tests/cases/flat_case_unmatched.sdc) \
	$(call flat_case,no_derate,1,FAIL no design-wide early derate,--sdc tests/cases/flat_case_no_derate.sdc) \
	$(call flat_case,setup,1,FAIL setup slack,--sdc tests/cases/flat_case_setup.sdc) \
	$(call flat_case,hold,1,FAIL hold slack,--sdc tests/cases/flat_case_hold.sdc) \
	$(call flat_case,time_limit,1,FAIL timed out,--time-limit 1) \
	$(call flat_case,table_no_fast,1,FAIL budget table: no FF func session,--reports timing --budget-table --budgets tests/cases/flat_budgets.toml) \
	$(call flat_case,table_no_budget,1,FAIL budget table: no budget for d\*,--reports timing --port-groups "d* dout" $(FLAT_CASE_TABLE)) \
	$(call flat_case,table_no_pins,1,FAIL budget table: no input pin of u_shard0 matches absent_in,--reports timing --port-groups "din dout absent_in" $(FLAT_CASE_TABLE)) \
	$(call flat_case,table_no_path,1,FAIL budget table: no setup path at SS through the input pins of u_shard0 din,--reports timing --sdc tests/cases/flat_case_cut_input.sdc $(FLAT_CASE_TABLE)) \
	$(call flat_case,table_unmarked,1,FAIL budget table: .*unmarked_doc.rst holds no single,--reports timing $(FLAT_CASE_TABLE) --doc $(FLAT_REJECTS)/unmarked_doc.rst) \
	$(call flat_case,table_over_setup,1,FAIL budget table: u_shard0 din input at SS func: the top.s setup part 118.6 ps is over its budget of 100 ps,--reports timing $(FLAT_CASE_TABLE) --budgets tests/cases/flat_budgets_setup.toml) \
	$(call flat_case,table_under_hold,1,FAIL budget table: u_shard1 dout output at FF func: the shard.s hold part 40.2 ps is under its budget of 50 ps,--reports timing $(FLAT_CASE_TABLE) --budgets tests/cases/flat_budgets_hold.toml) \
	$(call flat_without,table,table_no_copy,boundary,$(flat_comma)u_shard1$(flat_comma)) \
	$(call flat_case,table_no_copy,1,FAIL budget table: no setup row at SS for u_shard1 din input,--summarize --reports timing $(FLAT_CASE_TABLE)) \
	$(call flat_case,clock_insertion,1,FAIL clk insertion .* over the limit of 5 ps,--clock-limits tests/cases/clock_tight_insertion.txt) \
	$(call flat_case,clock_insertion_fast,1,FAIL clk insertion .* over the limit of 5 ps,--corners FF --clock-limits tests/cases/clock_tight_insertion.txt) \
	$(call flat_case,clock_skew,1,FAIL clk skew .* over the limit of 1 ps,--clock-limits tests/cases/clock_tight_skew.txt) \
	$(call flat_case,clock_unparsed,1,unparsed line in tests/cases/clock_unparsed_limits.txt,--clock-limits tests/cases/clock_unparsed_limits.txt) \
	$(call flat_case,clock_slew,1,over the clock path transition limit,--sdc tests/cases/flat_case_clock_slew.sdc) \
	$(call flat_case,gate_closed,1,get no rising edge of clk or axi_clk,--sdc tests/cases/flat_case_gate_closed.sdc) \
	$(call flat_case,clock_no_divided,1,FAIL the constraints of func define no axi_clk,--reports clock --sdc tests/cases/flat_case_shift.sdc) \
	$(call flat_without,table,clock_no_copy,clock,^SS$(flat_comma)func$(flat_comma)u_shard1) \
	$(call flat_case,clock_no_copy,1,FAIL the clock report has no sinks for SS func u_shard1 clk,--summarize --reports clock) \
	$(call flat_without,plain,clock_no_corner,clock,^$$) \
	$(call flat_case,clock_no_corner,1,FAIL the clock report has no sinks for FF func top clk,--summarize --reports clock --corners "SS FF") \
	if [ $$misses -gt 0 ]; then echo "check: $$misses flat cases missed"; exit 1; fi; \
	echo "check: every flat case gave its expected verdict"
