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
buffers in the near half, and the routed top of run top-10 (450 x 551 um),
with two rows of four shards and the spine between them.

The subsystem is not signed off. The shard is: its whole `signoff run`
gives SIGNOFF PASS (27 checks, run r3, commit 4924afc), and so does
`signoff run --release` (28 checks with the record, commit fd99f72). The top has not been
run through sign-off on the present RTL, and its last whole run (top-10, on
older RTL) is open on the classes that `signoff/pending` lists. The table
gives each target against what has been measured so far, with the run (see
runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +37.1 ps (sign-off) | r3, 4924afc |
| Hold, shard, extracted | 0 ps | +10.4 ps at FF (sign-off) | r3, 4924afc |
| Setup at SS, top, extracted | 0 ps | not run on the present RTL; run t1 reached -1.5 ps at the tree and -63.4 ps at global route before repair. The last whole run, on older RTL, gave -49.5 ps (sign-off) | t1 (2b29dee), top-10 (366e983) |
| Hold, top, extracted | 0 ps | not run on the present RTL; run t1 had -102.8 ps at FF after the tree's repair, at the AXI read data registers. Top-10 gave -0.4 ps (sign-off) | t1 (2b29dee), top-10 (366e983) |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | not run on the present RTL. On route-5 and top-10: setup at SS -61.3 ps from a shard's outputs into the top, which the merge's arrival registers now end at a register beside the pins | route-5 and top-10 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 4924afc |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 4924afc |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8 (the merge's arrival register adds one) | bench, 4924afc |
| Insertion delay at SS | at most 595 ps (714 ps on `axi_clk`) | shard 301.0 ps from its pin (flow, extracted); top branches 567.5 to 594.6 ps on placement wires, not judged on a routed top | r3, t1 |
| Skew at SS | within 100 ps | shard 43.6 ps over its flops and SRAM pins (flow), 66.6 ps (sign-off); not judged over both levels on the present RTL | r3 |
| Hold buffers | under 10% of cell area | shard 2.78% (own script); top not measured on the present RTL (2.13% in top-10) | r3, top-10 |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,546 placed | r3, 4924afc |
| Top cells (plan about 57,000) | at most 90,000 | 57,354 after synthesis, 72,976 after the tree | t1 (2b29dee) |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) | r3, t1 |
| SLVT share per level | at most 28% | shard 0% (own script); top 0% in top-10 | r3, top-10 |
| Idle standard-cell power against the workload at SS | at most 15% | not measured on the present RTL: the own script finds an RTL register for only 72.9% of r3's register outputs and stops below its 90% floor. Route-5 and top-10 gave shard 6.91%, subsystem 8.42% and top alone 17.55% | r3; route-5 and top-10 |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.27% (sign-off); top not run on the present RTL (2.26% on VDD in top-10, before the M8 and M9 straps were doubled) | r3, top-10 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass (sign-off); top not run on the present RTL (top-10: 12 width markers on the double-width clock wires, since given three times the width) | r3, top-10 |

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

The top is not signed off. Run t1 on the present RTL reached global routing
when this was written (runs/closure.rst). Its placement misses setup by
4.0 ps on ideal clocks in the merges' pair order registers, and its tree
leaves hold misses of up to 102.8 ps at FF into the AXI read data registers,
whose clock arrives through the read gate at up to about 710 ps. Global
routing's hold repair had not finished its first pass after 70 minutes. The
top's whole sign-off, flat timing and the clock report have not been run on
the present RTL, so `signoff/pending` still gives the top's open classes as
the last whole run (top-10, older RTL) found them.

Open, with the next step for each:

- Top hold into `u_axi_regs.s_axi_rdata`: the read gate's branch puts these
  registers about 130 ps behind the counters that feed them. The branch is
  to be balanced with the rest of the `axi_clk` tree, or the read data taken
  from a register on the same branch, before hold repair sees it.
- Top setup at placement (-4.0 ps in `g_pair.first` of the merges) and at
  global route (-63.4 ps before repair): to be read once t1 finishes.
- Routed repair: on r3's shard the new hold buffers left 115 router markers
  on M2 that routing every net again did not clear, although the sign-off's
  router check and the DRC deck find nothing. The stage took about an hour.
- The whole top sign-off, flat timing over both levels, the clock report,
  the top's IR drop with the doubled M8 and M9 straps, the AXI read gate's
  clock slew and the top's DRC with the three-times clock rule: all to be run
  on the present RTL.
- Idle power on the present RTL: `scripts/power_ratio.sh` stops on r3's
  shard, because only 72.9% of its register outputs match an RTL register
  name (the new select copies and buffer entries), below the script's 90%
  floor. The name matching is to be extended to them.
- Gate-level four-state reset test (`make check-xreset-gates`): 4 of the
  8,388,608 power-up states of the reset records still stop `axi_clk`
  early, which needs a power-on reset to remove (listed weakness).
- Review findings M3, M4, M5 and M13 (doc/design_review.rst) stay open.
- Mutants: at the top two survivors hold a shard's clock gate open, which
  only power shows; the bench assertion that would catch them reads inside
  the design, which the sign-off's design check does not allow.
- CI (`make ci` from `.ci/run` on a clean clone with an empty HOME) passed
  12 steps with none failing at 2dae1b6, in 31 minutes on 4 threads of a
  machine that was running the top's flow and a sign-off beside it. That is
  over the 20-minute aim; mutants took 15 minutes of it and the flow 7.
