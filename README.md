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
buffers in the near half, and the finished top of run t2 (450 x 551 um),
with two rows of four shards and the merges in the spine between them.

The subsystem is not signed off. The shard is: its whole `signoff run`
gives SIGNOFF PASS (27 checks, run r3, commit 4924afc), and so does
`signoff run --release` (28 checks with the record, commit fd99f72). The top
of run t2 (commit 53a7245, on r3's shard) meets setup and hold at every
corner and mode in its sign-off, and its gate-level simulation, DRC,
routing, LVS and IR drop pass. Its sign-off is open on five slew misses and
on ten clock pins over the clock slew limit, and flat timing misses setup by
14.1 ps on one shard's reset input. The table gives each target against what has been measured,
with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +37.1 ps (sign-off) | r3, 4924afc |
| Hold, shard, extracted | 0 ps | +10.4 ps at FF (sign-off) | r3, 4924afc |
| Setup at SS, top, extracted | 0 ps | +4.6 ps (sign-off, function and shift) | t2, 53a7245 |
| Hold, top, extracted | 0 ps | +10.4 ps at FF (sign-off) | t2, 53a7245 |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | five of six corner and mode sessions pass; SS in function misses by 14.1 ps from the top's shard reset register into `u_shard0`'s reset input | r3 and t2 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 4924afc |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 4924afc |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8 (the merge's arrival register adds one) | bench, 4924afc |
| Insertion delay at SS (`make clock-report`) | at most 595 ps (714 ps on `axi_clk`) | 545.9 ps on `clk`, 473.3 ps on `axi_clk`, over both levels | r3 and t2 |
| Skew (`make clock-report`) | within 100 ps | 84.5 ps at SS in function; 107.9 ps at FF in scan shift, between an AXI register and a full-depth merge input register | r3 and t2 |
| Hold buffers | under 10% of cell area | shard 2.78%, top 5.47% (own script) | r3, t2 |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,546 placed | r3, 4924afc |
| Top cells (plan about 57,000) | at most 90,000 | 57,354 after synthesis, 79,620 after the routed repair | t2 (53a7245) |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) | r3, t2 |
| SLVT share per level | at most 28% | shard 0%, top 0% (own script) | r3, t2 |
| Idle standard-cell power against the workload at SS | at most 15%, for the subsystem | subsystem 8.19%; shard alone 5.89% and top alone 16.85%, as information | r3 and t2 |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.27% (sign-off); top 1.65% on VDD and 1.60% on VSS (sign-off) | r3, t2 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass (sign-off); top: DRC (516 of 2,576 windows, as the sign-off draws them), LVS and routing pass (sign-off) | r3, t2 |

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
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the own target scripts, with the table in `runs/signoff_results.csv` (hours, outside CI) |
| `make check-scan-shard`, `make check-scan-dragontail` | scan flush through every chain of the final netlist (about 10 minutes for the shard; the top took 72 minutes on its placed netlist) |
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
repair stage, the shard's routed abstract, `make views`, the scan flush on
the final netlists and the four-state reset tests, flat timing and the clock
report scripts, the IR drop split script, `make signoff`, and CI.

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

The top is not signed off. Run t2 (commit 53a7245, runs/closure.rst) took
it from run t1's placement to a GDS with r3's shard views. Its sign-off
meets setup (+4.6 ps at SS) and hold (+10.4 ps at FF) in function and
shift, and passes the gate-level simulation, DRC, LVS, IR drop (1.65%),
power, the exceptions and the constraints. The flow now repairs the paths between `clk` and `axi_clk`
one corner at a time, since two corners in one session mixed the divided
clock's latency and showed hold misses there that do not exist. The own
scripts on t2: hold buffers 5.47%, SLVT 0%, floorplan 68 of 68, idle power
8.19% for the subsystem, clock insertion 545.9 ps, and the scan flush of the
final netlist passes 40 of 40 chains (72,001 flops, 139 minutes).

Open, with the next step for each:

- Top routed repair: its 3,707 hold buffers went into the spine, where every
  signal net was routed again and the router left 2,084 markers, which the
  sign-off's routing check does not confirm. The placement packs the merges
  into the eastern two thirds of the spine (runs/top_route.png), which is to
  be spread before the next run. Run t3 (df02e29) repeated the repair with an
  8 ps margin and stopped on the same two pins without an access point
  (DRT-1231) in `u_merge_top` as t2. It was stopped to free the machine.
- Top slew: five pins over 320 ps at SS behind logic gates that drive long
  spine wires, which the routed repair's upsizing of buffers does not reach.
- Top clock slew: ten register clock pins over 60 ps at TT (69.4 ps at
  worst, `u_merge_fd.output_data[148]`), which the tree's split step at 65 ps
  at SS on placement wires does not catch.
- Flat timing: the top's shard reset register drives four shards' reset pins
  from one BUFx5, and `u_shard0`'s reset input misses setup by 14.1 ps at SS.
  The shard's view gives that pin 1.0 fF and scalar arcs, so the top's
  sign-off passes it. The reset needs a buffer per shard pin.
- Clock report: skew 107.9 ps at FF in scan shift, behind clock gate 62's
  first buffer, which drives 16 more across the spine.
- Gate-level four-state reset test (`make check-xreset-gates`): 4 of the
  8,388,608 power-up states of the reset records still stop `axi_clk`
  early, which needs a power-on reset to remove (listed weakness).
- Review finding M13 stays open until the top is signed off, and M4's
  resync stall at the adverse phase is not in the resync bench
  (doc/design_review.rst). A probe of M5 found the merge's own tag-order
  assertion firing on correct order after a tag jump of 3 x 2^14 + 16.
- Routed repair of the shard: on r3 the new hold buffers left 115 router
  markers on M2 that routing every net again did not clear, although the
  sign-off's router check and the DRC deck find nothing.
- Mutants: at the top two survivors hold a shard's clock gate open, which
  only power shows; the bench assertion that would catch them reads inside
  the design, which the sign-off's design check does not allow.
- CI (`make ci` from `.ci/run` on a clean clone with an empty HOME) passed
  12 steps with none failing at a6aacc9 in 26 minutes on 4 threads, and at
  74a14db in 38 minutes on 2 threads, both on a machine that was running the
  top's flow or sign-off beside it. That is over the 20-minute aim.
