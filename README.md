# Dragontail-MDP

Dragontail-MDP is the top-of-book change detector and tiered publish path of
an exchange market-data ASIC. It takes price-level deltas from the matching
engine on a 128-bit valid/ready port, keeps eight levels per side for 512
instruments in 32 SRAMs, and publishes each change in sequence order on three
feeds: top of book (192 bits), top five levels (384 bits) and full depth (128
bits). It is built in ASAP7 at 800 MHz as eight identical hardened book shards
(`shard`, four `fakeram7_64x256` each) and the top logic (`dragontail`), with
the team's own Yosys and OpenROAD Tcl driven by make.

![Placed top](runs/top_place.png) ![Placed shard](runs/shard_place.png)

The pictures show the placed top of run top-3 (450 x 551 um), with two rows
of four shards and the spine between them, ingress at its west end and the
merges from the centre to the east, and the placed shard of run place-4 (99 x
198 um): the four
SRAMs in two columns at the far end with the update datapath between them,
and the queue (west, beside the delta pins), issue, conflation and tier
buffers in the near half.

The design is not signed off. The RTL is not frozen, and the flow ends at
placement. The table gives each target against what has been measured so far,
with the run (see runs/) and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty, ideal clocks, shard | within about 62 ps of 1.25 ns at placement | -37.3 ps | place-4, 8fc7d01 |
| Setup, top | as above | -251.5 ps after detailed placement and repair (-643.4 ps at global placement), in the merge's select; open | top-3, 8fc7d01 |
| Throughput over instruments (`bench_ingress_per_kcycle`) | at least 995 | 1000 | bench-1, c2f5cd6 |
| Throughput, runs of eight per shard | at least 995 | 1000 | bench-1, c2f5cd6 |
| Throughput on one instrument (`bench_instrument_per_kcycle`) | at least 495 | 500 | bench-1, c2f5cd6 |
| Ingress to any feed without contention (`bench_latency_cycles`) | at most 10 cycles | 7 | bench-1, c2f5cd6 |
| Shard cells (plan about 25,000) | at most 50,000 | 31,992 after synthesis | place-4, 8fc7d01 |
| Top cells (plan about 15,000 to 20,000) | ceiling 30,000 | 38,578 after synthesis, 33,833 without buffers and ties; over the ceiling, open | top-2, 8fc7d01 |
| SLVT share per level | at most 28% | 0% in the shard | place-4, 8fc7d01 |
| Idle standard-cell power against full load, shard | at most 15% | 11.2% (estimate, no clock tree) | power-1, 8fc7d01 |
| Skew, insertion delay, hold, hold buffers, IR drop, routing, DRC, LVS | specification | not measured, no clock tree or routing yet | |

## Using the repository

You need the tools of this machine's image: `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 and make, and the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `signoff` is the project's sign-off command;
only its SIGNOFF PASS counts as signed off. The Murphi models also need
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, the flow through the top's global placement, early constraint checks and the floorplan checks |
| `make all` | both levels through placement, with the shard's abstract and the pictures |
| `make synth-shard`, `make place-dragontail`, ... | one stage of one level |
| `make model` | the Murphi models (outside CI) |
| `scripts/power_ratio.sh` | idle against full-load power at SS |

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural model of `fakeram7_64x256` |
| `tb/` | self-checking testbench and reference model |
| `models/` | Murphi models of the merge and the shard pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | own target checks and their test inputs |
| `doc/` | plan, interface, budgets, review table, models, power, integration notes |
| `runs/` | run table and run records |

## Status

Closed: the specification and plan, the review table, the protocol models,
the RTL of both levels, the testbench (twelve runs, all passing under
`signoff run --only design,bench`; coverage and mutants pass), the flow
through placement at both levels, constraints by mode, and CI.

Open, with the next step for each:

- The top misses setup by 251.5 ps after placement in the merge's select,
  which needs a pipeline stage (runs/top_place.rst).
- The top has 38,578 cells after synthesis (33,833 without buffers and
  ties) against its ceiling of 30,000. The sign-off size check allows 1.5
  times the ceiling, 45,000, so it would pass, but the ceiling is missed. Most are the merge's front
  and spare input registers, 752 bits per shard, which the throughput goal
  needs (runs/throughput.rst). The planned size of the top is corrected to
  about 39,000 cells. The locked `cells` figure of the top is the
  specification's and stays as it is; the size check of a whole run will
  show whether synthesis stays within 1.5 times it.
- Scan: the chains are stitched by location but have no lockup latches,
  shift-mode hold is not repaired, and the flush test is not written.
- The clock trees, hold, routing, GDS, the shard's routed abstract, flat
  timing over both levels, whole sign-off runs of each level, the scan flush
  test, the four-state reset simulation, and RTL freeze.
- CI runs `make ci` in about 32 minutes on 8 threads, over the 20-minute aim,
  mostly in mutants (11 minutes) and the flow (17 minutes).
