# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

![Routed shard](runs/shard_route.png) ![Routed top](runs/top_route.png)

The pictures show the routed shard of run route-5 (99 x 198 um), with the
four SRAMs in two columns at the far end and the queue, issue, conflation and
tier buffers in the near half, and the routed top of run top-10 (450 x 551
um), with two rows of four shards and the spine between them.

The design is not signed off. Both levels are routed to a GDS from committed
files and run whole through sign-off, and the RTL is frozen at commit
54d18c7. The table gives each target against what has been measured so far,
with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | -42.1 ps, 102 endpoints in the issue and tier stages (sign-off) | route-5, 8747ee2 |
| Hold, shard, extracted | 0 ps | +2.1 ps at FF (sign-off) | route-5, 8747ee2 |
| Setup at SS, top, extracted | 0 ps | -49.5 ps at the root gates' enables behind the feeds' ready (sign-off) | top-10, 366e983 |
| Hold, top, extracted | 0 ps | -0.4 ps at FF at one spare register (sign-off) | top-10, 366e983 |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | setup at SS -61.3 ps from a shard's outputs into the top and -42.1 ps inside each shard; hold between the top and every shard at least +11.4 ps at FF, -0.4 ps at one top register; TT and SS shift pass | top-10 and route-5 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 54d18c7 |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 54d18c7 |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 7 | bench, 54d18c7 |
| Insertion delay at SS | at most 595 ps (714 ps on `axi_clk`) | 454.1 to 543.0 ps over all 62,829 `clk` sinks, shard pins 240.0 to 255.0 ps; `axi_clk` 520.3 ps (`make clock-report`, flat, extracted) | top-10 and route-5 |
| Skew at SS | within 100 ps | 88.9 ps over top flops, shard flops and SRAM pins; 67.6 ps within a shard (`make clock-report`) | top-10 and route-5 |
| Hold buffers | under 10% of cell area | shard 2.48%, top 2.13% | route-5, top-10 |
| Shard cells (plan about 32,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 32,402 after synthesis, 37,428 placed | route-5, 8747ee2 |
| Top cells (plan about 45,000) | at most 90,000 | 44,692 after synthesis | top-10, 366e983 |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) | route-5, top-10 |
| SLVT share per level | at most 28% | 0% at both levels | route-5, top-10 |
| Idle standard-cell power against the workload at SS | at most 15% | shard 6.91%, top 17.55%, subsystem 8.42% (own script, routed, extracted tree) | route-5, top-10 |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | sign-off, whole top: 2.26% on VDD, 2.15% on VSS; own split script: shard 0.167%, top 1.752% on VDD and 1.671% on VSS | top-10, route-5 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass; top: LVS and routing pass, DRC finds 12 width markers on the double-width clock wires (M6.W.3, M7.W.3) | route-5, top-10 |

## Using the repository

You need the tools of this machine's image: `signoff`, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
and make, and the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `signoff` is the project's sign-off command;
only its SIGNOFF PASS counts as signed off. The Murphi models also need
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, the four-state reset test, the flow through the shard's global placement and the top's power grid, early constraint checks (the top's on its synthesized netlist) and the floorplan checks |
| `make all` | both levels to GDS, with the shard's routed abstract and the pictures |
| `make synth-shard`, `make route-dragontail`, ... | one stage of one level (synth, floorplan, scan, pdn, place, cts, route, eco, final, abstract, picture) |
| `make views` | both levels to GDS, then each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and constraints under `build/views/LEVEL` |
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
the RTL of both levels (frozen at 54d18c7), the testbench (twelve runs) with
the shard-level floor bench (`tests/shard_floor_tb.sv`), constraints by
mode, the flow from RTL to GDS at both levels with a routed repair stage,
the shard's routed abstract, `make views`, the scan flush and four-state
reset tests, flat timing and the clock report scripts, the IR drop split
script, `make signoff`, and CI.

The shard's whole sign-off (run route-5, `build/signoff/shard`) passes 26
checks and leaves one open, which `signoff/pending` lists: setup at SS
misses by up to 42.1 ps at 102 endpoints in `u_level_update` and
`u_tier_out`. Coverage, mutants, gatesim, equivalence, LVS, DRC and IR drop
pass. Its row is recorded in `runs/signoff.csv`.

The top's whole sign-off (run top-10, `build/signoff/dragontail`) passes
RTL, structure, equivalence, crossings, parasitics, power, LVS, routing,
bench, coverage and mutants, and leaves open slack, electrical, clocks,
gatesim, IR drop, DRC and levels, each in `signoff/pending` with its
cause. The run took 65 minutes on 8 cores, most of it in DRC.

`runs/signoff_results.csv` holds the own scripts' results and each
sign-off check's verdict, written by `make signoff-table` at d0ae7c2 from
steps that were run one at a time, not by one `make signoff`: the flow ran
from `make final-shard` and `make final-dragontail`, so the table reads the
flow steps as not run. The top's whole run used the pending list from before
its rows were updated, so the checks that now pass but still had a row
(equiv, rtl, crossings, power, lvs, parasitics) read as failed there. Its
summary: 160 passed, 12 failed, 9 pending.

Open, with the next step for each:

- Top setup at the root gates (-49.5 ps). The feeds' ready inputs cross half
  the die to gates clocked about 200 ps ahead of the registers. The merge's
  output is to take two entries, so that the ready moves only a read slot
  and a count. A trial of that change failed one bench run (a second
  republish of one book in `test=resync`), which is to be understood first
  (runs/top_route.rst, run top-10).
- Shard setup (-42.1 ps): the issue and tier stages need another pipeline
  cut; repair with a 50 ps margin at the tree and a 50% slew margin took the
  miss from 70.2 to 42.1 ps (runs/shard_route.rst).
- Gate-level simulation of the top: the divider's reset record
  (`rtl/clock_reset.sv`) can start with its last bit set after a random
  power-up, so `axi_clk` stops before the AXI slave's reset has acted, and
  12 of 24 runs fail. The record must start cleared; the four-state
  gate-level reset test (`make check-xreset-gates`) still fails by two
  cycles, a listed miss.
- Top idle power 17.55% of the workload against 15% (own script): the
  ungated upper tree, with its 238 delay buffers, draws 0.78 of the top's
  1.18 mW at idle. The subsystem stands at 8.42%.
- Top IR drop 2.26% against 2%: the M8 and M9 straps are to be widened.
- Top DRC: the upper clock tree's rule of twice the minimum width is an even
  multiple, which M6.W.3 and M7.W.3 forbid (12 markers near the root). The
  rule is to take three times the width, which still meets the double width
  that the requirements ask for.
- Clock slew at the AXI read registers (228.8 ps at TT): the read gate sits
  behind the divider's gate and its net got no tree.
- Slew at SS on 59 repair buffers at the top, which the routed repair stage
  did not mend.
- The shift constraints now leave the resets without an input delay. The
  whole run of top-10 predates that and reads a recovery miss of 2.29 ns in
  shift; a later run of the slack check alone no longer does.
- Levels: the top cannot take the shard's open run as passed.
- The top has 44,692 cells after synthesis against its ceiling of
  30,000. Most are the merge's front and spare registers (752 bits per
  shard), which the throughput goal needs (runs/throughput.rst). The planned
  size is corrected to about 44,000 cells; the locked figure stays as the
  specification's.
- Mutants: the last draws leave survivors that no port shows. At the top, a
  clock gate's test enable stuck at 1 only holds the gate open. In the
  shard, survivor 24 changes the tag of a floor while it is invalid, which
  nothing reads, and survivor 100 allows a start on the first edge of the
  shard's reset, whose state is cleared on the same edge. Survivors 18, 90
  and 95 of an earlier draw are killed by the shard-level floor bench.
- CI runs `make ci` in 23 minutes on 3 cores of a loaded machine
  (`THREADS=3 SIGNOFF_CORES=3`, a clean clone of 6291d6d with the present CI
  steps, 11 steps passed), over the 20-minute aim, mostly in mutants (12
  minutes) and the flow (6 minutes). The top is not placed in CI, so its
  taps and chains, and the keep-outs of both levels, are judged only by
  `make signoff`.
