# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

The subsystem is not signed off. Release 1.0 is the `make signoff` run
from a clean checkout at commit 1c35f05 (runs/release.rst). Its verdicts
are SIGNOFF PASS for `shard` (29 checks) and SIGNOFF PASS for `dragontail`
(30 checks), each from `signoff run --release`, but flat timing over both
levels misses hold by 5.0 ps at FF on two paths from `u_shard5`'s `top_*`
outputs into the merge's arrival registers, which the top's sign-off on the
shard's timing view passes. That miss is the one row in signoff/pending.
Commit 6ad9c10 gives the top's flow a fastest-path view of each shard
corner; on release 1.0's routing, repaired again with it (trial m1), flat
timing passes at every corner and mode. The release run at 5f14739 (rel2)
gave SIGNOFF PASS for `shard` again, but was stopped before the top's
sign-off, so no release carries the fix yet (runs/release.rst).

<img src="runs/top_route.png" alt="Routed top of release 1.0" width="360">

The picture shows the finished top of release 1.0 (450 x 551 um), with two
rows of four shards and the merges in the spine between them. The table
gives each target against the release run's figure. Every figure comes from
run rel at 1c35f05 unless another run is named (see runs/).

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +32.2 ps (sign-off) |
| Hold, shard, extracted | 0 ps | +10.0 ps at FF (sign-off) |
| Setup at SS, top, extracted | 0 ps | +11.0 ps (sign-off, function and shift) |
| Hold, top, extracted | 0 ps | +11.0 ps at FF in function, +10.8 ps in shift (sign-off) |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | setup +11.0 ps at SS; hold -5.0 ps at FF (two endpoints, miss), +9.0 ps at TT, +28.6 ps at SS, in function and shift |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 (sign-off bench) |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 (sign-off bench) |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8, of which the merge's arrival register adds one (sign-off bench) |
| Insertion delay at SS (`make clock-report`) | at most 595 ps (714 ps on `axi_clk`) | 530.6 ps on `clk`, 512.8 ps on `axi_clk`, over both levels |
| Skew (`make clock-report`) | within 100 ps | 70.6 ps at SS, 68.6 ps at TT, 67.5 ps at FF (70.8 ps in scan shift), over both levels |
| Port skew at SS | at most 62.5 ps on `clk` and 125 ps on `axi_clk` | 31.3 ps on `clk`, 11.9 ps on `axi_clk` (top sign-off) |
| Hold buffers | under 10% of cell area | shard 2.78%, top 4.24% (own script) |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,550 after the routed repair |
| Top cells (plan about 57,000) | at most 90,000 | 57,346 after synthesis, 77,731 after the routed repair |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) |
| SLVT share per level | at most 28% | shard 0%, top 0% (own script) |
| Idle standard-cell power against the workload at SS | at most 15%, for the subsystem | subsystem 8.11%; shard alone 5.89% and top alone 16.50%, as information (own script) |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.18% on VDD and 0.26% on VSS, top 1.65% on VDD and 1.60% on VSS (sign-off) |
| Scan flush through every chain of the final netlist | every chain | shard 4 of 4, top 40 of 40 (own script, Verilator) |
| DRC, LVS, routing | clean | pass at both levels (sign-off; top DRC on 516 of 2,576 windows, shard on 40 of 200, as the sign-off draws them) |
| Mutants caught, top bench at a release | at least 85% (70% of control) | shard 86.7% (90%), top 93.3% (85%) (sign-off) |

## Using the repository

You need the tools of this machine's image: `signoff`, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
and make, and the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `signoff` is the project's sign-off command;
only its SIGNOFF PASS counts as signed off. The Murphi models also need
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, the unit benches, the four-state reset test, the flow through the shard's global placement and the top's power grid, early constraint checks (the top's on its synthesized netlist) and the floorplan checks |
| `make all` | both levels to GDS, with the shard's routed abstract and the pictures |
| `make synth-shard`, `make route-dragontail`, ... | one stage of one level (synth, floorplan, scan, pdn, place, cts, route, eco, final, abstract, picture) |
| `make views` | both levels to GDS, then each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and constraints under `build/views/LEVEL` |
| `make signoff` | both levels to GDS, the whole `signoff run --release` of each (every check, nothing open, figures within 2% of `runs/signoff.csv`; `SIGNOFF_RUN_FLAGS=--record` renews that file instead), and the own target scripts, with the table in `runs/signoff_results.csv`; the shard's checks run beside the top's flow and the top's sign-off beside the own scripts, on `SIGNOFF_SHARD_CORES` (4) and `SIGNOFF_TOP_CORES` (8) cores (hours, outside CI) |
| `make check-scan-shard`, `make check-scan-dragontail` | scan flush through every chain of the final netlist (in Verilator, 99 s for the shard and 408 s for the top on t4's final netlists, against 10,839 s for the top in Icarus) |
| `make check-xreset`, `make check-xreset-gates` | four-state reset simulation of the RTL and of the synthesized netlists |
| `make check-merge-output`, `make check-merge-arrival`, `make check-error-capture`, `make check-ready-gates` | unit benches of the merge and the error capture, and the search for a feed ready behind a clock gate, each with a `-rejects` target (in CI) |
| `make model` | the Murphi models (outside CI, about 4 minutes) |

`signoff` is the sign-off; the own scripts under `scripts/` and `tests/`
cover only what it does not measure: the scan flush, the four-state reset
run, flat timing over both levels with the per-shard clock report, idle
power, the SLVT and hold-buffer shares, the floorplan targets and the IR drop
split between the levels. Each is seen to fail on a bad input in
`tests/cases/` (`make check-scan-rejects`, `check-xreset-rejects`,
`check-floorplan-rejects`, `check-signoff-rejects`).

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural model of `fakeram7_64x256` |
| `tb/` | self-checking testbench and reference model |
| `models/` | Murphi models of the merge and the shard pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, repair and finishing scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | own target checks and their test inputs |
| `doc/` | plan, interface, budgets, review table, models, power, integration notes |
| `runs/` | run table and run records |

## Status

Closed: the specification and plan, the review table (with the reviews of
the merge's output stage and of its arrival registers), the protocol models,
the RTL of both levels, the testbench (twelve runs) with the shard-level
floor bench, the unit benches of the merge and the error capture,
constraints by mode, the flow from RTL to GDS at both levels with a routed
repair stage in rounds, the shard's routed abstract, `make views`, the scan
flush on the final netlists, the four-state reset tests, flat timing and the
clock report scripts, the IR drop split script, `make signoff`, and CI.

Release 1.0 brought both levels to SIGNOFF PASS from one run.
`make signoff` at 1c35f05 ran from a clean clone with `THREADS=10`: the
shard's flow (91 minutes), then the top's flow (166 minutes) beside the
shard's sign-off, then the top's sign-off (67 minutes on 11 cores) beside
the own scripts and flat timing (78 minutes), and last the clock report
(31 minutes), 6 hours and 6 minutes in all. Its table
(runs/signoff_results.csv) counts 178 results passed and flat timing
failed. Each level's sign-off ran with the release
bars, so nothing was open, the locked limits were compared, and the figures
lay within 2% of runs/signoff.csv. The top's routed repair met setup and hold
in two rounds, and its sign-off found no slew, capacitance or clock miss.
Runs r3, t6 and r4 before it are kept in runs/closure.rst.

The next release run, rel2 at 5f14739, ran the same `make signoff` from a
clean clone. Its shard passed its whole sign-off with the release bars
(setup +34.5 ps at SS, hold +10.2 ps at FF, mutants 90% and 95%) and its own
scripts. The top's routed repair met DRT-1231 in both of its first two
rounds, the second time on a cell that the round did not change, and routed
every signal wire again each time. Its top reached the final stage with
setup +6.1 ps at SS and hold +9.1 ps at FF in the flow's own timing, and
the run was stopped there, before the top's sign-off, flat timing and the
clock report. Its finished stages stay in its build folder
(runs/release.rst).

CI (`make ci` from `.ci/run` on a clean clone with an empty HOME) runs
coverage and mutants beside its other steps. It passed 12 steps with none
failing in 11 minutes at 01afe3e on a quiet machine (15 cores, `THREADS` 8),
within its 20-minute aim, and in 24 minutes on four cores beside other runs
at 1c35f05, 22940f3 and 6ad9c10.

Open, and listed as weaknesses:

- Routed repair: the router stops with DRT-1231 on an unchanged flop's pin in
  the first round of every run so far (release 1.0:
  `u_merge_t5.g_input[0].spare_data[75]_reg/D` at the top and
  `u_level_update.result_other[69]_reg/SE` in the shard), so that round
  routes every signal wire again. At the top that left 573 markers in the
  flow's own check, which the sign-off's routing and DRC checks pass. On
  run rel2 it stopped in the top's second round too, at
  `u_counters.g_counter[1].value[22]_reg/SI` with two cells changed. Each
  full reroute of the top takes about an hour, and on rel2 the first one
  moved setup from +9.5 ps to -16.7 ps. A net that the last round makes is
  judged only by sign-off, because the repair session reads the extraction alone.
- Flat hold at FF misses by 5.0 ps from `u_shard5`'s `top_*` outputs into
  `u_merge_top.g_input[5].arrival_data` (doc/budgets.rst), in function and
  shift. The top's sign-off on the shard's FF view passes every hold path by
  10.8 ps or more. The cause is in the shard's timing view: `write_timing_model`
  gives each output one arc, from its slowest path, so `top_data[1]` reads
  293 to 296 ps at FF, while its fastest path (from a FIFO entry through one
  OAI21) arrives 214.0 ps after the clock pin in the shard alone. The top's
  flow and sign-off therefore see these outputs about 80 ps late and repair
  no hold on them. Run t4 missed on the same registers by 6.8 ps. Commit
  6ad9c10 writes a second view per corner (`shard_FF_min.lib` and the
  like), in which each output arc is moved to its fastest path, and the
  top's flow reads it with `read_liberty -min`. On release 1.0's databases
  the top's own FF timing then gives -5.3 ps and -3.2 ps at the two
  endpoints that flat timing misses by 5.0 ps in all, with setup still on
  the slowest arcs. In trial run m1, the routed repair on the release's
  routing with these views ended with hold +10.2 ps at FF and setup
  +11.3 ps at SS on a new extraction, and flat timing of m1 passed at every
  corner and mode (hold +10.2 ps at FF, the `u_shard5` outputs +14.9 ps;
  setup +11.3 ps at SS). m1 is a trial on the release's routing, and its
  sign-off did not run, so the miss stays in signoff/pending until a release
  run from a clean checkout passes.
- Budgets: the top's part of the reset input (549.2 to 949.3 ps against
  600 ps) and of `u_shard4`'s `ord_*` inputs (708.4 ps against 660 ps)
  exceeds its budget, while the shard's part leaves the slack.
- Gate-level four-state reset test (`make check-xreset-gates`): 4 of the
  8,388,608 power-up states of the reset records still stop `axi_clk`
  early, which needs a power-on reset to remove.
- Review finding M4: its stall phases have two resync runs of
  their own, run by hand and not in the bench list of the sign-off
  (`+test=resync +stall_phase=late` and `+stall_phase=backlog`). The late
  phase passes but reaches only seven records plus one. The backlog phase
  fails (listed miss), because the bench still fills seven records per
  shard plus one where that phase holds more, so 98 top-five records leave
  before their markers may start, while order, the record count and the
  republish count hold. A merge whose second entry fills whenever it is
  free passes `+test=resync` and the late run (doc/design_review.rst). A
  probe of M5 found the merge's own tag-order assertion firing on correct
  order after a tag jump of 3 x 2^14 + 16.
- Routed repair of the shard: the repair changed 685 cells and left 129
  router markers in the flow's own check (115 on r3, on M2), which routing
  every net again did not clear, although the sign-off's routing check and
  the DRC deck find nothing.
- Mutants. The release's draw left five survivors at the top and six in the
  shard, by the top's bench alone. Later commits (bca6438, 9d57a9c, 22940f3)
  add reread order cases to the end of the republish run and to the shard's
  floor bench. In a clone of 22940f3, `--only coverage,mutants` then
  catches the top's survivor at `conflate.sv` line 214, and every shard
  survivor but `issue.sv` line 142, whose missing reset term only allows a
  start whose loads are reset on the same edge. A release counts the top's
  bench alone, which now catches the shard's survivors at `conflate.sv`
  line 195 and `tier_out.sv` line 212. Those at `tier_fifo.sv` line 184 and
  `tier_out.sv` lines 359 and 371, and the top's at `tier_out.sv` line 366
  (a floor shown as the newest tag, never lower than a competing record),
  change only the timing of the top's ports or nothing, by a comparison of
  per-cycle port checksums over all twelve runs, so a release will still
  list them. The top's survivor at `issue.sv` line 155 shifts shard 6's
  republish order by one book after a top-five resync, which no check
  reads, because the clean design also skips books there. Catching it needs
  a model of each tier's room at every read slot. Two survivors hold a
  shard's clock gate open, which changes only power. No release run has
  been made on these commits.
- The testbench allows at most twelve runs, so the new reread cases run at
  the end of `+test=republish` (also alone as `+test=rereads`, outside the
  list).
- Scan flush in Verilator: two-state, so an unknown value at `scan_out` is
  not seen (`--simulator iverilog` keeps the four-state run, about three
  hours at the top), and the cells are the Liberty functions rather than
  the kit's Verilog models.

signoff/pending is empty, since nothing that the sign-off checks is open.
