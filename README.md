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
buffers in the near half, and the finished top of run t4 (450 x 551 um),
with two rows of four shards and the merges in the spine between them.

The subsystem is not signed off. The shard is: its whole `signoff run`
gives SIGNOFF PASS (27 checks, run r3, commit 4924afc), and so does
`signoff run --release` (28 checks with the record, commit fd99f72). The top
of run t4 (commit 5d6add5, on r3's shard) meets setup at every corner and
mode in its sign-off, and its clock, gate-level simulation, DRC, routing, LVS, IR
drop and mutant checks pass. It misses hold by 1.2 ps at one endpoint at FF,
and ten pins on scan nets that climb the south row's side channels are over
the slew limit. Flat timing meets setup everywhere but misses hold by 6.8 ps
at FF from `u_shard5` into the merge, and skew in scan shift is 117.3 to
120.5 ps. Release 1.0 has not been made, since no `make signoff` from a
clean checkout has run yet. The table gives each target against what has
been measured, with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +37.1 ps (sign-off) | r3, 4924afc |
| Hold, shard, extracted | 0 ps | +10.4 ps at FF (sign-off) | r3, 4924afc |
| Setup at SS, top, extracted | 0 ps | +3.4 ps (sign-off, function and shift) | t4, 5d6add5 |
| Hold, top, extracted | 0 ps | -1.2 ps at FF at one endpoint, a scan input in `u_merge_t5` (sign-off) | t4, 5d6add5 |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | setup met at every corner and mode (+3.4 ps at SS); hold at FF -6.8 ps from `u_shard5`'s `top_*` outputs into `u_merge_top` | r3 and t4 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench, 4924afc |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench, 4924afc |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8 (the merge's arrival register adds one) | bench, 4924afc |
| Insertion delay at SS (`make clock-report`) | at most 595 ps (714 ps on `axi_clk`) | 541.5 ps on `clk`, 459.9 ps on `axi_clk`, over both levels | r3 and t4 |
| Skew (`make clock-report`) | within 100 ps | 78.1 ps at SS in function; 117.3 to 120.5 ps in scan shift, between an AXI register and a full-depth merge register | r3 and t4 |
| Hold buffers | under 10% of cell area | shard 2.78%, top 3.61% (own script) | r3, t4 |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,546 placed | r3, 4924afc |
| Top cells (plan about 57,000) | at most 90,000 | 57,354 after synthesis, 76,637 after the routed repair | t4 (5d6add5) |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) | r3, t4 |
| SLVT share per level | at most 28% | shard 0%, top 0% (own script) | r3, t4 |
| Idle standard-cell power against the workload at SS | at most 15%, for the subsystem | subsystem 8.15%; shard alone 5.89% and top alone 16.68%, as information | r3 and t4 |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.27% (sign-off); top 1.65% on VDD and 1.60% on VSS (sign-off) | r3, t4 |
| DRC, LVS | clean | shard: DRC, LVS and routing pass (sign-off); top: DRC (516 of 2,576 windows, as the sign-off draws them), LVS and routing pass (sign-off) | r3, t4 |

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

The top is not signed off. Run t4 (commit 5d6add5, runs/closure.rst) took
it from t2's synthesis to a GDS with r3's shard views, with the library's
320 ps transition limit now set on the shard pins, whose view carries none.
Its sign-off meets setup (+3.4 ps at SS) in function and shift, and passes
the clock slew check that t2 failed, the gate-level simulation, DRC, LVS,
routing, IR drop, power, mutants, the exceptions and the constraints. Flat
setup into `u_shard0`'s reset input went from -14.1 ps (t2) to +249.2 ps.
The own scripts on t4: hold buffers 3.61%, SLVT 0%, floorplan 68 of 68,
idle power 8.15% for the subsystem.
The scan flush of t4's final netlist passes 40 of 40 chains (72,001
flops). Run t2 (commit 53a7245) had passed hold in its sign-off. Run t5
(commit 511e8d7, runs/closure.rst) added the repeater window below and a
15 ps hold margin in the routed repair, and ran the sign-off checks that t4
failed.

Open, with the next step for each:

- Top slew: on t4, ten pins over 320 ps at SS (766.1 ps at worst) on scan
  nets between the south edge and `u_shard3`, `u_shard4` and `u_shard7`,
  which climb the blocked side channels of the south row with no repeater on
  their 200 um. The floorplan now leaves a 20 um window at half height in
  those channels (`CHANNEL_WINDOW`). Run t5 (511e8d7) put 59 repeaters
  there, and its sign-off finds one pin over the limit, a repeater input in
  a window at 333.1 ps.
- Top timing after the routed repair: t4, repaired to 8 ps of hold, ended at
  -1.2 ps at FF; t5, repaired to 15 ps, ended at -0.5 ps at FF and -5.8 ps
  of setup at SS, one endpoint each. Both stopped on DRT-1231 and routed
  every signal wire again, which moved hold by up to 15.5 ps and setup by
  10.9 ps from the repair's own figures. A second repair round on the
  rerouted layout is the next step.
- Top clocks on t5: one port register, `u_merge_fd.output_data[208]`, is
  68.0 ps after the mean at SS (limit 62.5 ps), behind a buffer of the tree's
  split step that is fed over 144 um from its driver's input net; it also
  sets t5's skew in function (116.6 ps at SS). t4 passed.
- Flat hold: -6.8 ps at FF from `u_shard5`'s `top_*` outputs into
  `u_merge_top.g_input[5].arrival_data`, which the top's sign-off on the
  shard's fast view passes (the same 15 ps margin is the next step).
- Clock report: skew in scan shift 117.3 ps at SS to 120.5 ps at FF, because
  the AXI registers, which take `clk` through the divider's gate in shift,
  lead the top's other registers by about 39 ps although the tree balanced
  their branch as `axi_clk`; in function the skew is 71.2 to 78.1 ps. The
  cause is not found. The balancing reads that branch with two corners
  loaded, where OpenSTA mixes the corners' latency up to the gate (345.8 ps
  at SS on t4's tree, with the gate's clock pin at 189.6 ps at SS and
  106.3 ps at FF), and the next step is to read the branch on `clk` and to
  compare the tree's estimate of it with its routed arrival.
- Routed repair: the router stops with DRT-1231 on an unchanged scan flop's
  pin about 15 minutes into each incremental attempt (t2, t3, t4 and a trial
  on t2's routing), so the repair now routes every signal
  wire again after the first stop; on t4 that left 291 markers (t2: 2,084),
  which the sign-off's routing check passes.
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
  12 steps with none failing at 5d6add5 in 28 minutes and at ac82c0b in 29
  minutes, both on 4 threads on a machine that was running the top's flow
  beside it. That is over the 20-minute aim.
