# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

The subsystem is signed off. Release 1.1 is run rel4, `make signoff` in a
clean clone of commit b77b508 (runs/release.rst). Its verdicts are SIGNOFF
PASS for `shard` (29 checks) and SIGNOFF PASS for `dragontail` (30 checks),
each from `signoff run --release`, and flat timing over both levels and
every own script pass. rel4's build folder held the stages of the runs
before it at the same flow files: both levels' flows up to the top's
function repair rounds from run rel2 at 5f14739, and the top's repair round
in shift, run by hand at 92a5363 just before. rel4 ran the top's final stage,
both sign-offs, the own scripts, flat timing and the clock report.

<img src="runs/top_route.png" alt="Routed top of release 1.1" width="360">

The picture shows the finished top of release 1.1 (450 x 551 um), with two
rows of four shards and the merges in the spine between them. The table
gives each target against the release run's figure. Every figure comes from
run rel4 at b77b508 unless another run is named (see runs/).

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, shard, extracted | 0 ps | +34.5 ps (sign-off) |
| Hold, shard, extracted | 0 ps | +10.2 ps at FF (sign-off) |
| Setup at SS, top, extracted | 0 ps | +7.2 ps (sign-off) |
| Hold, top, extracted | 0 ps | +11.6 ps at FF in function, +9.3 ps in shift (sign-off) |
| Flat timing, both levels, 5% OCV (`make flat-timing`) | 0 ps | setup +7.2 ps at SS; hold +10.3 ps at FF, +21.6 ps at TT, +31.1 ps at SS, in function and shift |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 (sign-off bench) |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 (sign-off bench) |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 8, of which the merge's arrival register adds one (sign-off bench) |
| Insertion delay at SS (`make clock-report`) | at most 595 ps (714 ps on `axi_clk`) | 544.7 ps on `clk`, 513.5 ps on `axi_clk`, over both levels |
| Skew (`make clock-report`) | within 100 ps | 85.6 ps at SS, 74.0 ps at TT, 68.6 ps at FF (73.2 ps in scan shift), over both levels |
| Port skew at SS | at most 62.5 ps on `clk` and 125 ps on `axi_clk` | 48.8 ps on `clk`, 12.2 ps on `axi_clk` (top sign-off) |
| Hold buffers | under 10% of cell area | shard 2.78%, top 4.44% (own script) |
| Shard cells (plan about 37,000 at `QUEUE_DEPTH` 5) | at most 50,000 | 36,795 after synthesis, 41,546 after the routed repair |
| Top cells (plan about 57,000) | at most 90,000 | 57,346 after synthesis, 78,078 after the routed repair |
| Outline | shard at most 19,630 um², top at most 248,400 um² | shard 99.036 x 198.18 um (19,627 um²), top 450.396 x 551.34 um (248,321 um²) |
| SLVT share per level | at most 28% | shard 0%, top 0% (own script) |
| Idle standard-cell power against the workload at SS | at most 15%, for the subsystem | subsystem 8.23%; shard alone 5.89% and top alone 16.97%, as information (own script) |
| Static IR drop, bumps at 50 um | shard 1.0%, top 2.0% | shard 0.18% on VDD and 0.27% on VSS, top 1.65% on VDD and 1.60% on VSS (sign-off) |
| Scan flush through every chain of the final netlist | every chain | shard 4 of 4, top 40 of 40 (own script, Verilator) |
| DRC, LVS, routing | clean | pass at both levels (sign-off; top DRC on 516 of 2,576 windows, shard on 40 of 200, as the sign-off draws them) |
| Mutants caught, top bench at a release | at least 85% (70% of control) | shard 90% (95%), top 93.3% (90%) (sign-off) |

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
| `make LEVEL=dragontail shift-repair` | the top's repair round on the shift constraints, between the routed repair and the final stage, which `make final-dragontail` runs as well |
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
clock report scripts, the IR drop split script, the top's repair round in
shift, `make signoff`, and CI.

Release 1.0 brought both levels to SIGNOFF PASS from one run.
`make signoff` at 1c35f05 ran from a clean clone with `THREADS=10`: the
shard's flow (91 minutes), then the top's flow (166 minutes) beside the
shard's sign-off, then the top's sign-off (67 minutes on 11 cores) beside
the own scripts and flat timing (78 minutes), and last the clock report
(31 minutes), 6 hours and 6 minutes in all. Flat timing missed hold by
5.0 ps at FF from `u_shard5`'s `top_*` outputs, because the shard's timing
view gave each output its slowest path's arc. Commit 6ad9c10 writes a
fastest-path view of each corner beside it, which the top's flow reads with
`read_liberty -min`. Runs r3, t6 and r4 before release 1.0 are kept in
runs/closure.rst.

Release 1.1 took three runs in one build folder. rel2, a clean clone of
5f14739, built both levels from RTL, and the shard passed its sign-off. The
top's routed repair met DRT-1231 in two rounds and routed every signal wire
again each time, so its flow took about 4 hours and 20 minutes, and the
run was stopped before the top's sign-off. rel3, at c624ec0 (only records
changed), took rel2's stages and ran everything after the flows. Flat
timing passed at every corner and mode, but the top's sign-off missed hold
in shift by 2.2 ps at `u_axi_regs.s_axi_arready_reg`, a path that the
function-only repair rounds never timed. Commit 92a5363 adds a repair
round on the shift constraints (`SHIFT_REPAIR`), and rel4 passed with it.
rel4 took 9,460 s (2 hours and 38 minutes), and its table
(runs/signoff_results.csv) counts 179 results passed and none failed.

CI (`make ci` from `.ci/run` on a clean clone with an empty HOME) runs
coverage and mutants beside its other steps. It passed 12 steps with none
failing in 11 minutes at 01afe3e on a quiet machine (15 cores, `THREADS` 8),
within its 20-minute aim, and in 24 to 26 minutes on four cores beside other
runs at 1c35f05, 22940f3, 6ad9c10 and 2da460e. At ef4e835, the record of
release 1.1, it passed in 1,017 s on the quiet machine.

Open, and listed as weaknesses:

- Routed repair: the router stops with DRT-1231 on an unchanged flop's pin in
  the first round of every run so far (release 1.0:
  `u_merge_t5.g_input[0].spare_data[75]_reg/D` at the top and
  `u_level_update.result_other[69]_reg/SE` in the shard), so that round
  routes every signal wire again. On run rel2 it stopped in the top's
  second round too, at `u_counters.g_counter[1].value[22]_reg/SI` with two
  cells changed, and release 1.1's shift round stopped on the same pin
  after changing 14 cells in the AXI registers, far from it. Each full
  reroute of the top takes about an hour, and on rel2 the first one moved
  setup from +9.5 ps to -16.7 ps. With three such reroutes a
  `make signoff` from an empty folder takes about 9 hours, so release 1.1
  was made in three runs on one build folder. A net that the last round
  makes is judged only by sign-off, because the repair session reads the
  extraction alone.
- Timing in shift: the flow's timer passes no rising edge through a clock
  gate whose test enable is held at 1, so with the shift constraints as
  written the AXI registers have no clock in the flow, while the sign-off
  times them. The shift round therefore judges hold with the test ports
  free, which also repairs paths from `scan_en` that the sign-off holds
  constant. Flat timing frees `scan_mode` for the same reason and counts
  the shift budgets from a reference pin chosen over both levels, so on
  rel3 it read the AXI hold miss as +5.3 ps at FF where the top's sign-off
  read -1.0 ps.
- Budgets: the top's part of the reset input (440.0 to 772.9 ps against
  600 ps, over it on `u_shard0` to `u_shard3`) and of `u_shard0`'s `ord_*`
  inputs (717.4 ps against 660 ps) exceeds its budget, while the shard's
  part leaves the slack (flat timing of rel4, doc/budgets.rst).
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
- Routed repair of the shard: on rel2 the repair changed 690 cells and left
  132 router markers in the flow's own check (115 on r3, on M2), which
  routing every net again did not clear, although the sign-off's routing
  check and the DRC deck find nothing.
- Mutants. Release 1.1's draw, by the top's bench alone, left four
  survivors at the top and four in the shard. Those at `tier_fifo.sv` line
  184 and `tier_out.sv` lines 359 and 371 in the shard, and the top's at
  `tier_out.sv` line 366 (a floor shown as the newest tag, never lower than
  a competing record), change only the timing of the top's ports or
  nothing, by a comparison of per-cycle port checksums over all twelve
  runs. The shard's at `issue.sv` line 142 misses a reset term that only
  allows a start whose loads are reset on the same edge. The top's at
  `issue.sv` line 155 shifts shard 6's republish order by one book after a
  top-five resync, which no check reads, because the clean design also
  skips books there. Catching it needs a model of each tier's room at
  every read slot. Two survivors at the top (`clock_gate.sv` line 10 and
  `enable_join.sv` line 20) hold a shard's clock gate open, which changes
  only power.
- The testbench allows at most twelve runs, so the new reread cases run at
  the end of `+test=republish` (also alone as `+test=rereads`, outside the
  list).
- Scan flush in Verilator: two-state, so an unknown value at `scan_out` is
  not seen (`--simulator iverilog` keeps the four-state run, about three
  hours at the top), and the cells are the Liberty functions rather than
  the kit's Verilog models.

signoff/pending is empty, since nothing that the sign-off checks is open.
