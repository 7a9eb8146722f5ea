# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

The signed-off release is 1.1, run rel4, `make signoff` in a clean clone of
commit b77b508 (runs/release.rst). Its verdicts are SIGNOFF PASS for
`shard` (29 checks) and SIGNOFF PASS for `dragontail` (30 checks), each from
`signoff run --release`, and flat timing over both levels and every own
script pass. Its flow stages came from three runs on one build folder. The
commits after b77b508 change the budgets, the AXI reset and the flow, and
have not been released. Run rel9 is the last layout of both levels, on
the current RTL: its shard passes sign-off, and its clock report and the top's slew
check pass at every corner and mode; the top's sign-off leaves its
routing check open, and flat timing fails on the shard's output hold parts
(see Status). Since bbfbf6d the shard's flow repairs those outputs with a
margin; run rel10 laid the shard out with it and passes the shard's
sign-off, and its top has not been laid out yet.

<img src="runs/rel9_top_route.png" alt="Routed top of run rel9" width="360">

The picture shows the finished top of run rel9 (450 x 551 um), with two
rows of four shards and the merges in the spine between them, each unit in
its own colour. The table gives each target against the signed-off release's
figure. Every figure comes from run rel4 at b77b508 unless another run is
named (see runs/); Status gives rel9's.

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
SymbiYosys (`sby`) with Yices, and make, and the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `signoff` is the project's sign-off command;
only its SIGNOFF PASS counts as signed off. The Murphi models also need
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, the unit benches, the four-state reset test, the flow through the shard's global placement and the top's power grid, early constraint checks (the top's on its synthesized netlist) and the floorplan checks |
| `make all` | both levels to GDS, with the shard's routed abstract and the pictures |
| `make synth-shard`, `make route-dragontail`, ... | one stage of one level (synth, floorplan, scan, pdn, place, cts, route, eco, ties, final, abstract, picture) |
| `make LEVEL=dragontail shift-repair` | the top's repair round on the shift constraints, between the routed repair and the final stage, which `make final-dragontail` runs as well |
| `make LEVEL=dragontail ties` | the top's tie stage after the shift round (`flow/tie_repair.tcl`): each load farther than `TIE_DISTANCE` (20 um) from its tie cell gets a tie cell beside it, and the changed nets are routed again; `make final-dragontail` runs it as well |
| `make views` | both levels to GDS, then each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner and constraints under `build/views/LEVEL` |
| `make signoff` | both levels to GDS, the whole `signoff run --release` of each (every check, nothing open, figures within 2% of `runs/signoff.csv`; `SIGNOFF_RUN_FLAGS=--record` renews that file instead), and the own target scripts, with the table in `runs/signoff_results.csv`; the shard's checks run beside the top's flow, and the top's sign-off beside the own scripts, flat timing (`SIGNOFF_FLAT_JOBS` sessions, 2) and the clock report, on `SIGNOFF_SHARD_CORES` (4) and `SIGNOFF_TOP_CORES` (8) cores (hours, outside CI) |
| `make check-scan-shard`, `make check-scan-dragontail` | scan flush through every chain of the final netlist (in Verilator, 99 s for the shard and 408 s for the top on t4's final netlists, against 10,839 s for the top in Icarus) |
| `make check-xreset`, `make check-xreset-gates` | four-state reset simulation of the RTL, with the release model `tests/xreset/power_up.py`, and of the synthesized and final netlists (`XRESET_NETLISTS`) |
| `make check-merge-output`, `make check-merge-arrival`, `make check-error-capture`, `make check-shard-gate`, `make check-ready-gates`, `make check-scan-ports` | unit benches of the merge, the error capture and a shard's root clock gate, the search for a feed ready behind a clock gate, and the scan port bench, which holds the RTL top's 40 scan outputs low at every edge in function and in test mode, each with a `-rejects` target (in CI) |
| `make model` | the Murphi models (outside CI, about 4 minutes) |
| `make check-v8-proof`, `make check-v8-proof-rejects` | proof that mutant V8 of `rtl/issue.sv` line 142 leaves the shard's ports equal, and the same proof failing on a mutant of that line that reads on a write-back edge (outside CI, 82 minutes and 3 minutes on one core, tests/formal/README.md) |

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

Release 1.1 (run rel4 at b77b508) remains the signed-off release, and the
table above gives its figures. The commits since change the budgets, the
AXI reset and the flow:

- The shard port budgets were derived again from release 1.1's measured
  parts at every copy, corner and mode, with minimum budgets on the shard's
  tier and floor outputs and a fastest-path view held to them, and `make
  flat-timing` fails when either side's part is outside its budget
  (doc/budgets.rst).
- The AXI slave's handshake outputs fall with `s_axi_aresetn` without an
  `axi_clk` edge, and the core reads the slave's controls through a mask
  until the slave has been reset. The change was reviewed first (rows P1
  to P12 of doc/design_review.rst), and `power_up.py` finds no unsafe
  power-up state in any release order (runs/reset_record.rst).
- Review findings M4 and M5 are closed. Seven of the eight mutant
  survivors of release 1.1 fail a bench of their level, and the eighth
  (V8) is proven to leave the shard's ports equal (rows V1 to V8 of
  doc/design_review.rst).
- `make signoff` flushes the shard's final netlist in Icarus as well, and
  runs flat timing and the clock report beside the top's sign-off.
- Scan shift is timed with each clock gate read from a run-time copy of the
  kit's SEQ Liberty that passes the clock through a gate held open, as
  sign-off reads it (`flow/clock_gate_view.tcl`, runs/shift_timing.rst).
- The routed repair routes the changed nets and the unchanged wires over the
  changed cells, and retries a DRT-1231 stop in a fresh router session with
  the named cells' nets, so that no round routes every wire again
  (runs/eco_routing.rst).
- A `CONTROL` write that an AXI reset meets after both of its beats takes
  effect with its clear acting at exactly the two `clk` edges after the
  write's edge, and a written `INGRESS_ENABLE` of 0 reaches ingress until
  the reset sets `CONTROL`. The settle mask now loads at the second `clk`
  edge of the reset's `clk` copy (5e0bb4c), and the bench's registers run
  also runs `axi_reset_write` (runs/reset_record.rst).

- The top's clock tree upsizes the tree buffers that drive slow edges and
  keeps the balancing target within 30 ps of the latest branch (8e6ff0e).
  `make LEVEL=dragontail clock-branches DB=database [SPEF=file]
  [CORNER=SS]` reports the nominal clock arrival at every register of a
  stage database, by clock gate and by driver (a report, not a check).
- A tie stage after the routed repair gives each load farther than 20 um
  from its tie cell a tie cell beside it, and routes the changed nets
  again (35807ee). The routed repair sizes and buffers drivers, but a tie
  cell has no arc, so it had left a tie that legalization put 213 um from
  its shard pin.
- Flat timing also writes the shard's hold part at every output pin of a
  port group, beside the worst paths that its verdicts judge (faf7234,
  doc/budgets.rst).
- The shard's tree, global route and routed repair stages repair the tier
  outputs and floors to 25 ps beyond their hold budgets
  (`OUTPUT_HOLD_MARGIN`, bbfbf6d), since flat timing reads their hold
  part lower than the shard's sign-off does. `make LEVEL=shard
  output-hold-parts` writes that part at every output of the shard alone,
  as flat timing counts it (a report, not a check).

Run rel10 (runs/release.rst) laid the shard out with that margin. It
passes the shard's sign-off (`--record`, 28 checks, setup +3.2 ps at SS,
hold +12.3 ps at FF) and its own scripts (hold buffers 3.68%, SLVT 0%,
floorplan, scan flush 4 of 4 in Verilator and Icarus). In the shard alone
at FF its output hold parts lie 11.3 ps over their budgets at least
(lowest 51.3 ps on `top_*`, 64.7 ps on `ord_*`). The top's flow on it was
stopped in detailed routing, so rel10 has no top sign-off, flat timing or
clock report; the figures below are rel9's, on the shard before the
margin.

The current layout is run rel9 (runs/release.rst): the shard of rel8,
whose inputs equal rel7's, and the top of rel8 from its clock tree at
8e6ff0e, with the tie stage of 35807ee run on its routed database and the
final stage after it. The steps after the flow ran at 35807ee and, for the
sign-off of both levels, at 8199313, which only takes the mended slew rows
out of signoff/pending:

| Step | Result in rel9 |
|---|---|
| tie stage and final stage | one tie cell, `_49043_`, moved 213.2 um to `u_shard6/dlt_data[105]`; 4 nets routed again with 0 markers in 1,129 s. The final stage's own timing: setup +0.4 ps at SS, hold +9.9 ps at SS, +12.1 ps at TT, +7.8 ps at FF |
| top sign-off (`--record`) | SIGNOFF OPEN, 28 passed, at 8199313: `routing` is open under its pending row (28 M6 spacing violations, the same as rel8's), and every other check passes. No pin is over the 320 ps limit (worst 255.5 ps at SS); setup +0.4 ps at SS, hold +9.2 ps at FF, +12.5 ps in shift at TT, port skew 27.1 ps, clock-pin slew 52.1 ps at TT, IR drop 1.65%, mutants 93.3%, drc and lvs pass, 3,135 s on 12 cores. `make signoff-table` then counts 179 passed, 0 failed and 3 pending (runs/signoff_results.csv) |
| clock report | PASS in every session: skew 77.0 ps at SS, 66.5 ps at TT, 71.0 ps at FF (80.6 ps in shift), insertion 565.1 ps on `clk` and 541.8 ps on `axi_clk` at SS, 1,244 s |
| flat timing | FAIL on budgets only: every session passes (setup +0.4 ps at SS, hold +9.2 ps at FF), and 44 parts are outside their budgets, all of them the shard's output hold part at FF on the worst paths, 26.5 to 44.2 ps against 40 and 45 ps on 22 copy and port-group pairs in each mode. Pin by pin, 325 of the 408 `ord_*` outputs of the eight copies are under their budget at FF (lowest 25.1 ps), 124 of 1,488 `top_*`, 193 of 3,016 `t5_*` and 21 of 1,056 `fd_*`; 1,994 s |
| four-state reset runs (`make check-xreset-gates`) | pass: all four runs on the synthesized netlists and on the final netlists |
| own scripts of the top | pass: hold buffers 7.71%, SLVT 0%, floorplan 68 of 68, scan flush 40 of 40 (Verilator), idle power 8.34% for the subsystem, IR drop of the top 1.26% on VDD and 1.22% on VSS |
| shard sign-off and own scripts (`--record`) | SIGNOFF PASS, 28 checks (setup +4.9 ps at SS, hold +12.7 ps at FF, rel8's figures), 1,002 s; own scripts pass: hold buffers 2.96%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4 in Verilator and in Icarus, IR drop 0.17% on VDD and 0.16% on VSS |

The shard's and the top's `signoff run --release` were not run on rel9.

Closed: the specification and plan, the review table (with the reviews of
the merge's output stage, of its arrival registers and of the AXI port
clear), the protocol models, the RTL of both levels, the testbench (twelve
runs) with the shard-level floor and root gate benches, the unit benches of
the merge and the error capture, the scan port bench of the RTL top, constraints by mode, the flow from RTL to
GDS at both levels with a routed repair stage in rounds, the shard's routed
abstract, `make views`, the scan flush on the final netlists, the
four-state reset tests, flat timing with the budget check and the clock
report scripts, the IR drop split script, the top's repair round in shift,
`make signoff`, and CI. runs/release.rst records every release run and CI
run.

CI (`make ci` from `.ci/run` on a clean clone with an empty HOME) passed 12
steps with none failing at b15a7ea in 30 minutes with `SIGNOFF_CORES=14
THREADS=12`, with the scan port bench in its units step and in the top's
mutation check (28 of 30 and 18 of 20 caught). It passed at ffa0487 in 17
minutes with the same settings, after rel9's runs, and at 8199313 in 23
minutes on 5 cores, beside rel9's top sign-off. `make check-flat-rejects`, outside CI, gave
every flat timing case its expected verdict at faf7234.

Open, and listed as weaknesses (signoff/pending holds the first and third):

- The top has not been laid out on the shard of rel10, so flat timing has
  not judged the shard's output hold margin. The shard-alone report leaves
  11.3 ps over the budgets at FF at least, and a copy is expected to read
  about 9 ps less (5% of the top's 176 ps of clock path); the `top_*`
  outputs keep the least.

- Top routing: the routed repair's router puts wires on M6 tracks beside
  the clock trunk and root wires, which are three times the width, where the
  full router left them free. The top's sign-off finds 28 spacing
  violations there at the LEF's spacing in rel9, the same as rel8's (32 in rel7,
  34 in rel6), and the router's own check finds none. Some of the nets
  beside the trunk are nets of the clock tree itself.
- Clock skew: met in rel9 (77.0 ps at SS), but the top's latest branch,
  behind `core_gated_clk[39]`, still comes about 30 ps after the rest at
  the tree, since its 377 registers lie up to 190 um apart; the balancing
  raises the other branches to within 30 ps of it, which costs insertion
  (565.1 ps against 595 ps at SS).
- Budgets: the shard's part of the output hold is under its budget at FF
  at every copy. On the worst path of each group flat timing reads 26.5 to
  44.2 ps against 40 and 45 ps on 22 copy and port-group pairs a mode, and
  pin by pin 663 of the 5,968 tier and floor outputs of the eight copies
  are under (325 of the 408 `ord_*` outputs, lowest 25.1 ps), though the
  shard's own sign-off holds the same outputs to the same budgets and
  passes. Flat timing counts the launching register at its early clock
  arrival and the copy's mean at the midpoint of the early and late ones,
  so 5% of the whole clock latency, about 16 ps at FF, of which about 9 ps
  come from the top's clock path to the copy, falls on the shard's part
  (doc/budgets.rst). The top's layout moves which pin carries a group's
  worst path, and through its clock path and its load on each pin a few
  ps of each part; it cannot bring the parts to their budgets. rel6's 30.4 ps
  at least on 20 pairs a mode was the figure of its worst paths; its
  per-pin parts were not read. Every top part keeps its budget, and setup
  and hold are met flat.
- The tie stage (`flow/tie_repair.tcl`) repeats the routed repair's
  locking of the unchanged cells and its search for wires over the
  changed cells (`flow/eco.tcl`), since moving them into a shared file
  changes the shard's stage inputs and reruns its layout. rel10 laid the
  shard out again for its output hold margin alone, and they are still
  apart.
- Time: a full `make signoff` from empty took 4 hours and 58 minutes
  (17,902 s) in rel6, within the aim of 5.5 hours. On rel7's machine,
  about 1.8 times slower, the top's flow stages alone took 25,322 s, which
  is longer than a working stretch; on rel8's, about three times faster
  than rel7's, the shard flow took 2,898 s and the top's stages from the
  tree 9,705 s. When the figures move, a release also needs the top's
  `--release` run after the `--record` one.
- Top sign-off memory: rel7's first top sign-off was killed by the kernel
  for want of memory (its process at 19 GB on a 47 GB machine) while flat
  timing's two sessions, the clock report and the top's IR drop script ran
  beside it, as `make signoff` runs them. It passed its first 22 checks
  before that. The second ran with flat timing beside it for its first ten
  minutes, and then the four-state reset runs and the picture, and passed
  its 28 checks but the open routing one.
- Routed repair: in rel7 the retry after a DRT-1231 stop met the real
  router three times, in rounds 1 and 2, and in rel8 twice, in round 1;
  each stop was settled by the next attempt, at 20 to 40 minutes an
  attempt on rel7's machine and 15 to 20 on rel8's. The retry after leftover
  markers and the fallback that routes every wire have run only against
  a stand-in router.
- Timing in shift: the shift round, which loads SS and FF together, takes
  its reference pin from both corners, while sign-off takes one per corner
  (within 0.2 ps on release 1.1's layout). The flow's check for unclocked
  registers (`check_setup -no_clock`) cannot see a register behind a
  stopped gate.
- Hold buffers at the top are 7.71% of the cell area in rel9, as in rel8
  (8.13% in rel7, 7.26% in rel6), against 4.44% in release 1.1, since the top's flow repairs hold against the
  shard's minimum output budgets.
- AXI reset: scan cannot test the clear's path, and the sign-off's crossing
  check judges its structure only.
- Mutants: at the top, `tier_out.sv` line 366, `issue.sv` line 155,
  `clock_gate.sv` line 10 and `enable_join.sv` line 20 still survive the
  top's bench, which is all that counts at a release, although the shard
  floor and root gate benches fail on the same changes in a shard. In the
  shard, `tier_fifo.sv` line 184 and `tier_out.sv` lines 359 and 371 are
  caught by the shard floor bench, which counts only outside a release,
  and `issue.sv` line 142 (V8) survives. `make check-v8-proof` proves the
  shard's ports equal with V8 by induction, from an equal all-zero start
  and with the memories and clock gates modelled (tests/formal/README.md),
  but `fd_data` can differ while `fd_valid` is low in reset. The top's four
  have no such proof.
- Scan outputs: the top bench does not judge `scan_out`, since its gate
  runs at both levels see the stitched chains there. The scan port bench
  (tests/scan_ports_tb.sv) holds the RTL's `scan_out` low in `make
  check-scan-ports` and, as an extra bench of signoff/dragontail.toml, in
  the top's coverage and mutation checks, which a release does not count.
  No run compares a netlist's `scan_out` with the RTL's, since the stitch
  step replaces the RTL's driver of each scan output.
- The backlog depths of `+test=resync +five_again=backlog` (nine and eight
  records) come from a probe of the merge, not from the plan's table.
- The top's scan flush runs in Verilator only, which is two-state, since
  its Icarus run takes about three hours.
- The top's timing views carry no arcs on the `s_axi_*` ports
  (doc/integration.rst).
- The testbench allows at most twelve runs, so the reread cases run at the
  end of `+test=republish` (also alone as `+test=rereads`, outside the
  list), and `axi_reset_write` after `+test=registers`.
- `axi_reset_write` drops the pin at eight fixed phases with one seed, and
  its deltas never change a book. Its `INGRESS_ENABLE` case with the fall
  after H+1 also passes with a mask that starts with the reset's `clk` copy
  (`rtl/clock_reset.sv` of 3d133ad), since the interface gives only the edge
  at which `in_ready` falls. The test updates the bench's
  counter model itself, since that model has no rule for a write that takes
  effect without a response.

signoff/pending lists the top's routing check and flat timing with their
figures from rel9.
