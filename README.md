# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

![Routed shard](runs/shard_route.png) ![Placed top](runs/top_place.png)

The pictures show the routed shard of run route-2 (99 x 198 um), with the
four SRAMs in two columns at the far end and the queue, issue, conflation and
tier buffers in the near half, and the placed top of run top-3 (450 x 551
um), with two rows of four shards and the spine between them.

The design is not signed off. The shard is routed to a GDS and its whole
sign-off runs; the top is routed to a GDS, and the RTL is not frozen. The table gives each target against what has been measured so
far, with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | -115.8 ps from `rst` into the issue stage (sign-off) | route-2, 87ba178 |
| Hold at FF, shard, extracted | 0 ps | +7.5 ps after the routed repair | route-2, 87ba178 |
| Setup, top, placement on ideal clocks | within about 62 ps of 1.25 ns | +0.4 ps after the second repair round | top-8, 87ba178 |
| Setup, top, after routing and extraction | 0 ps | -119.3 ps at the root gates' enables | top-8, 87ba178 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 266b1c0 |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 266b1c0 |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 7 | bench, 266b1c0 |
| Insertion delay at SS | at most 595 ps | shard 305.1 ps inside; 575.5 ps over all sinks with the shard's share (placement parasitics) | route-2, top-8 |
| Skew at SS | within 100 ps | shard 49.8 ps; 77.6 ps over all sinks (placement parasitics), 99.4 ps on global-route parasitics | route-2, top-8 |
| Hold buffers | under 10% of cell area | shard 2.68% | route-2, 87ba178 |
| Shard cells (plan about 25,000) | at most 50,000 | 32,355 after synthesis, 36,138 routed | route-2, 87ba178 |
| Top cells (plan about 15,000 to 20,000) | ceiling 30,000 | 44,320 after synthesis; over the ceiling, open | merge-4, 2c88d2d |
| SLVT share per level | at most 28% | 0% in the shard | route-2, 87ba178 |
| Idle standard-cell power against full load | at most 15% | shard 11.2%, top 7.5% (placed, ideal clock, own script) | power-1 and top-3, 8fc7d01 |
| Static IR drop | shard 1.0%, top 2.0% | shard passes sign-off; top 1.67% VDD (own script, placed, workload activity) | route-2, top-4 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass | route-2, 87ba178 |

## Using the repository

You need the tools of this machine's image: `signoff`, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
and make, and the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `signoff` is the project's sign-off command;
only its SIGNOFF PASS counts as signed off. The Murphi models also need
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, the four-state reset test, the flow through the shard's clock tree and the top's global placement, early constraint checks and the floorplan checks |
| `make all` | both levels to GDS, with the shard's routed abstract and the pictures |
| `make synth-shard`, `make route-dragontail`, ... | one stage of one level (synth, floorplan, scan, pdn, place, cts, route, eco, final, abstract, picture) |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the own target scripts, with the table in `runs/signoff_results.csv` (hours, outside CI) |
| `make check-scan-shard`, `make check-scan-dragontail` | scan flush through every chain of the placed netlist (5 and 72 minutes) |
| `make check-xreset`, `make check-xreset-gates` | four-state reset simulation of the RTL and of the synthesized netlists |
| `make model` | the Murphi models (outside CI) |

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

Closed: the specification and plan, the review table, the protocol models,
the RTL of both levels, the testbench (twelve runs; coverage and mutants
pass), constraints by mode, the flow from RTL to GDS at both levels with a
routed repair stage, the shard's routed abstract, the scan flush and
four-state reset tests, flat timing and the clock report scripts, the IR
drop split script, `make signoff`, and CI.

The shard's whole sign-off (run route-2, commit 87ba178) passes 27 checks and
fails one, which `signoff/pending` lists: setup in `func` at SS misses by 115.8 ps, from `rst` through the
issue stage's slot logic into its select registers. Its row is recorded in
`runs/signoff.csv`.

Open, with the next step for each:

- Shard setup at SS: register `rst` once inside the shard before the issue
  stage (`rtl/issue.sv`, `slot_free`), or give it a larger budget.
- The top: run top-8 (runs/top_route.rst) routed it with no overflow and no
  router markers, and streamed its GDS with the shard merged in. Its tree
  reaches 575.5 ps at SS (limit 595) with 77.6 ps of skew on placement
  parasitics. Setup at SS misses by 119.3 ps after extraction at the root
  gates' enables, which the feeds' ready inputs reach through about ten
  gates while each gate is clocked about 220 ps ahead of its registers; this
  needs an RTL change. The stages after placement ran from copies of the
  generic scripts that differed only in the legalizer's reach, which the
  committed flow now sets (DETAIL_PLACEMENT_RANGE); make has not rebuilt the
  top since. Its sign-off without DRC passes 13 checks and fails 13, each
  listed in `signoff/pending`: the final netlist names a cell and a net alike,
  so six checks could not read it; 296 nets, the upper tree's among them,
  have no parasitics; the shard's constant outputs share one tie net, which
  LVS reads as shorts at the top; and setup, hold and removal miss as in
  runs/top_route.rst. DRC of the top is not run.
- The merge's registered pair order takes the shards' tier inputs into the
  tag comparisons. On ideal clocks those paths read about -360 ps at global
  placement (CI), and about -80 ps by estimate once the shard's insertion is
  counted. Repair after the tree, or keeping the arriving tag out of the
  comparison, is the next step.
- The top has 44,320 cells after synthesis against its ceiling of 30,000.
  Most are the merge's front and spare registers (752 bits per shard), which
  the throughput goal needs (runs/throughput.rst), and about 5,900 are the
  registered pair order and its ready cases. The planned size is corrected to
  about 44,000 cells; the locked figure stays as the specification's.
- Flat timing over both levels has no routed top to read yet; the scripts
  pass their 19 bad-input cases.
- The four-state reset run of the synthesized netlists (`make
  check-xreset-gates`) fails: the divider's phase is cleared only once the AXI
  reset has acted on `axi_clk`, which an unknown phase gates, so the gates
  never leave the unknown state. Silicon and the RTL run start, but this run
  stays a listed miss until `rtl/clock_reset.sv` changes.
- Scan: the flush passes all four chains of the shard (route-2) and all 40
  of the top on a netlist exported with the tie net renamed, as the stitch
  step now does; the top's flush on its current and routed netlists is not
  run.
- Two mutants survive that only hold a clock gate open (a test enable stuck
  at 1, and `dlt_valid` inverted in the shard's gate enable); no port shows
  them. A third (`issue.sv`, `start` stuck at 1 in one select copy) survived
  one draw; by reasoning it is equivalent, since the copies are read only in
  the cycle after a start edge, at which both versions load them.
- RTL freeze is not declared, and `make views` is not written.
- CI runs `make ci` in 32 minutes on 4 threads on a loaded machine (11 steps
  passed at 2439a8d), over the 20-minute aim, mostly in mutants (13 minutes)
  and the flow (15 minutes), which now builds the shard's clock tree for the
  top's abstract.
