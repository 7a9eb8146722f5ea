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

The pictures show the finished shard of run r3 (99 x 198 um), with the four
SRAMs in two columns at the far end and the queue, issue, conflation and tier
buffers in the near half, and the finished top of run t6 (450 x 551 um),
with two rows of four shards and the merges in the spine between them.

The subsystem is not signed off, because no `make signoff` from a clean
checkout has run yet and release 1.0 has not been made. The shard's whole
`signoff run` gives SIGNOFF PASS (27 checks, run r3, commit 4924afc), and so
does `signoff run --release` (28 checks with the record, commit fd99f72).
The whole `signoff run` of the top of run t6, on r3's shard, gives SIGNOFF
PASS with 28 checks: setup +6.7 ps at SS and hold +5.0 ps at FF in function
and shift, with no slew or clock miss. Flat timing over both levels and all eight shard copies passes
with the same figures, and the clock report passes with 96.4 ps of skew at
SS. Run t6 is not one that `make` repeats at a single commit, since its
first routed repair round ran at be5f3f7 and the later ones at 08ab26f
(runs/closure.rst). The table gives each target against what has been
measured, with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +37.1 ps (sign-off) | r3, 4924afc |
| Hold, shard, extracted | 0 ps | +10.4 ps at FF (sign-off) | r3, 4924afc |
| Setup at SS, top, extracted | 0 ps | +6.7 ps (sign-off, function and shift) | t6, be5f3f7 and 08ab26f |
| Hold, top, extracted | 0 ps | +5.0 ps at FF (sign-off) | t6, be5f3f7 and 08ab26f |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | setup +6.7 ps at SS, hold +5.0 ps at FF, every copy, corner and mode | r3 and t6 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 4924afc |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 4924afc |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8 (the merge's arrival register adds one) | bench, 4924afc |
| Insertion delay at SS (`make clock-report`) | at most 595 ps (714 ps on `axi_clk`) | 542.0 ps on `clk`, 504.5 ps on `axi_clk`, over both levels | r3 and t6 |
| Skew (`make clock-report`) | within 100 ps | 96.4 ps at SS, 77.2 ps at TT, 71.3 ps at FF, in function and scan shift | r3 and t6 |
| Hold buffers | under 10% of cell area | shard 2.78%, top 4.63% (own script) | r3, t6 |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,546 placed | r3, 4924afc |
| Top cells (plan about 57,000) | at most 90,000 | 57,354 after synthesis, 78,450 after the routed repair | t6 |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) | r3, t6 |
| SLVT share per level | at most 28% | shard 0%, top 0% (own script) | r3, t6 |
| Idle standard-cell power against the workload at SS | at most 15%, for the subsystem | subsystem 8.14%; shard alone 5.89% and top alone 16.59%, as information | r3 and t6 |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.27% (sign-off); top 1.65% on VDD and 1.60% on VSS (sign-off) | r3, t6 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass (sign-off); top: DRC (516 of 2,576 windows, as the sign-off draws them), LVS and routing pass (sign-off) | r3, t6 |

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
repair stage in rounds, the shard's routed abstract, `make views`, the scan flush on
the final netlists and the four-state reset tests, flat timing and the clock
report scripts, the IR drop split script, `make signoff`, and CI. CI
(`make ci` from `.ci/run` on a clean clone with an empty HOME) runs
coverage and mutants beside its other steps, and at 01afe3e it passed 12
steps with none failing in 11 minutes on a quiet machine (15 cores,
`THREADS` 8), within its 20-minute aim.

The shard is signed off. Run r3 took it from RTL to a GDS and its routed
abstract with make from committed files, and its whole `signoff run`
(`build/signoff/shard`, commit 4924afc) gives SIGNOFF PASS with 27 checks:
setup +37.1 ps at SS and hold +10.4 ps at FF on extracted parasitics, IR
drop 0.27%, mutants 93.3%, no DRC or router marker. The RTL changes since
the freeze at 54d18c7 each name the report that asked for them
(runs/closure.rst): the update and tier stages of the shard moved work out
of the update cycle, the tier buffers load through enables so that the
shard's tree stays at about 300 ps, the delta bus and resync budgets take
the root gate's measured lead, and the merge registers every tier record and
floor at the shard's pins. Its own scripts on r3: hold buffers 2.78%, SLVT
0%, floorplan checks 26 of 26, scan flush 4 of 4 chains on the final netlist
(9 minutes).

The top is not signed off, because the release run has not been made. Run
t6 (runs/closure.rst) took it from t5's placement through the clock tree,
routing and three rounds of routed repair to a GDS with r3's shard views.
Each clock gate with a load over 20 um away now drives a buffer beside it,
which brought the AXI registers back into the other registers' arrivals in
scan shift (skew 96.4 ps at SS, against 117.3 ps on t4), and the routed
repair judges each round's changes on a new extraction. Its whole sign-off
gives SIGNOFF PASS with 28 checks (about 78 minutes on eight threads), among
them slack, electrical, clocks, DRC, LVS, routing, IR drop (1.65% on VDD and
1.60% on VSS), power, gate-level simulation and mutants. The own scripts on
t6: hold buffers 4.63%, SLVT 0%, floorplan 68 of 68, idle power 8.14% for
the subsystem, scan flush 40 of 40 chains (72,001 flops, 413 s in
Verilator), and flat timing and the clock report pass. Run e6, the same repair rounds on
t5's routing, passed its sign-off of slack, electrical and clocks. Run r4
built the shard again at be5f3f7 and gave SIGNOFF PASS (28 checks).

Open, with the next step for each:

- Release 1.0: one `make signoff` from a clean checkout, then
  `signoff run --release` per level. t6's first repair round ran at
  be5f3f7, whose repair session also estimated every net, and the later
  rounds at 08ab26f from its database, so t6 is not a run that `make` at
  one commit repeats.
- Routed repair: the router still stops with DRT-1231 on an unchanged scan
  flop's pin in the first round (t2 to t6, e6 and the shard's r4), so that
  round routes every signal wire again; on t6 that left 612 markers, which
  the sign-off's routing check passes, and the later rounds routed
  incrementally with none. A net that the last round makes is judged only
  by sign-off, because the repair session reads the extraction alone
  (estimating every net first stopped `repair_timing` with EST-0104). The
  round's clock move puts `clkbuf_leaf_0_core_gated_clk[38]` back at its
  registers in every round, and legalization moves it off again.
- Skew at SS is 96.4 ps against 100 ps, and the top's part of the reset
  and of the `ord_*` inputs of `u_shard0` and `u_shard4` exceeds its budget
  while the shard's part leaves the slack (doc/budgets.rst).
- Gate-level four-state reset test (`make check-xreset-gates`): 4 of the
  8,388,608 power-up states of the reset records still stop `axi_clk`
  early, which needs a power-on reset to remove (listed weakness).
- Review finding M13 stays open until the top is signed off. M4's stall
  phases have two resync runs of their own, run by hand and not in the
  bench list of the sign-off (`+test=resync +stall_phase=late` and
  `+stall_phase=backlog`). The late phase passes but reaches only seven
  records plus one. The backlog phase fails (listed miss), because the
  bench still fills seven records per shard plus one where that phase holds
  more, so 98 top-five records leave before their markers may start, while
  order, the record count and the republish count hold. A merge whose
  second entry fills whenever it is free passes `+test=resync` and the late
  run (doc/design_review.rst). A probe of M5 found the merge's own
  tag-order assertion firing on correct order after a tag jump of
  3 x 2^14 + 16.
- Routed repair of the shard: on r3 the new hold buffers left 115 router
  markers on M2 that routing every net again did not clear, although the
  sign-off's router check and the DRC deck find nothing.
- Mutants: the top's draw leaves five survivors (t4, t6 and CI alike).
  Two hold a shard's clock gate open, which only power shows, and the bench
  assertion that would catch them reads inside the design, which the
  sign-off's design check does not allow. Three are in the shard's control
  logic (`tier_out.sv` line 366, `conflate.sv` line 214, `issue.sv` line
  155); the shard's own mutant run draws other mutants, and whether its
  bench catches these three was not run.
- Scan flush in Verilator: two-state, so an unknown value at `scan_out` is
  not seen (`--simulator iverilog` keeps the four-state run, about three
  hours at the top), and the cells are the Liberty functions rather than
  the kit's Verilog models.
