# Scan flush test

The flush test shifts patterns through every scan chain of a level's final
netlist and checks what comes out at each `scan_out` bit. It simulates the
netlist that the flow writes last (`build/LEVEL/final.v`), with the clock
tree, the hold buffers and the lockup latches in it, and the behavioural
model of `fakeram7_64x256` in `sim/`. Verilator runs it by default, with cell
models made from the ASAP7 Liberty files. Icarus runs it with the platform's
Verilog cell models when you set `SCAN_SIMULATOR=iverilog` on the make
command line or give `--simulator iverilog` to the script. `make signoff`
runs the flush of both levels in Verilator and logs it in
`build/signoff-scripts/logs/scan_flush-LEVEL.log`. It flushes the shard a
second time in Icarus (`scan_flush_four_state-shard.log`), because
Verilator's models are two-state and would pass an X or Z that reaches a
chain. The top is flushed in Verilator only, since its Icarus flush takes
about three hours. An unknown value on a chain of the top outside the shards
is therefore not caught by `make signoff`.

The run times below were measured on t4's final netlists (the top of run t4
with the shard of run r3), with four build jobs. The Icarus run of the shard
shared the machine with the reject builds. Both simulators print the same
trace and chain lines for the shard, and the Verilator lines of the top
match those of the Icarus run of t4.

| Target | Netlist | Chains | Verilator | Icarus |
|---|---|---|---|---|
| `make check-scan-shard` | `build/shard/final.v` | 4 | 99 s | 471 s |
| `make check-scan-dragontail` | `build/dragontail/final.v`, with `build/shard/final.v` linked under each `u_shardN` | 40 | 408 s | 10,839 s |
| `make check-scan-rejects` | `build/shard/final.v` broken by `tests/cases/scan_broken_chain.py` | 4 each | 111 s and 126 s (three build jobs) | not run on t4 |

Nearly all of the Verilator time is the build. The simulation itself takes
under a second for the shard and 4 s for the top.

You can also call `tests/scan/flush.sh LEVEL` with `--simulator`,
`--netlist`, `--shard-netlist` and `--out` to flush another netlist.
`FLUSH_THREADS` sets the number of Verilator build jobs (4 by default) and
`FLUSH_TIMEOUT` the limit on the simulation in seconds. The last line is
`FLUSH PASS` or `FLUSH FAIL`, and the exit status follows it. A missing
tool, cell library or input fails the flush.

## How a flush runs

The script first copies the netlists into its output folder, since a flow
run may rewrite them while the simulation runs. It then traces every chain
back from its `scan_out` bit through scan flops (SI to QN), lockup latches (D
to Q), buffers and inverters until it reaches the `scan_in` bit of the same
chain. At the top, the trace passes through the shard netlist of each
instance. The trace gives each chain's length in flops and its polarity, and
it fails a chain that ends anywhere else, meets a net with two drivers, or
loops. It also fails when a scan flop lies on no chain.

The bench holds `scan_mode` and `scan_en` high for the whole run, which
opens every clock gate and selects SI at every scan flop. It applies the
resets at their minimum lengths first (`rst` for 4 cycles in the shard,
`rst_n` for 8 and `s_axi_aresetn` for 16 cycles at the top) and then holds
them inactive. No scan flop has an asynchronous reset, so the resets do not
touch the shifted data. Every other input is held low. The clock period is
10 ns, as in the shift constraints.

Each chain receives its own stream of twice the longest chain length plus 96
bits: a lone one, a lone zero, then pseudo-random bits from a seed that
differs per chain. From the traced length on, every bit at `scan_out` must
equal the bit shifted in that many cycles earlier, inverted when the chain
has an odd number of inverting stages. Every SDFH stage inverts, since the
cell has only QN. A lockup latch adds no cycle. The bench also finds the
lone one at the output and prints the length and polarity it measures, so a
failing chain shows how it differs.

A chain passes when the trace reaches its own `scan_in` and no sampled bit
differs. The flush passes when every chain passes and every scan flop lies
on a chain.

## Verilator build

The Verilator build compiles copies of the netlists without the instances
that have no connections, which are the fill, decap and tap cells (four in
five instances of the top). At the top, the shard is verilated once as a
hierarchical block that serves all eight copies. Verilated flat, the top
had not left Verilator's conversion step after 14 minutes. Verilator's
makefile starts a block's Verilation twice under `make -j`, so the script
verilates the shard alone before the parallel build. A race at the block's
boundary would move a bit by a cycle and fail the chain, so it cannot hide
a fault.

Verilator is two-state. Every variable and undriven net starts at a random
value from a fixed seed (`+verilator+seed+1`), so a cut or floating chain
gives wrong bits and cannot pass on a zero that the simulator supplies.

## Cell models

The trace and Icarus read the platform's Verilog models.
`tests/scan/cell_models.sh` copies the RVT models from
`$FLOW_HOME/platforms/asap7/verilog/stdcell` into the output folder with two
changes:

- Every flop and latch output gets a delay of 10 ps. The shipped models have
  zero delays, and a flop on a later branch of the clock tree would then see
  its neighbour's new value in the same time step and lose a bit.
- The L and SL cells are renamed copies of the RVT models, since only the
  RVT models are shipped and the function is the same. This includes the
  empty models of the tap, filler and decap cells.

The clock gate's shipped model passes the clock while SE is high, as the
flush needs.

Verilator reads the models that `tests/scan/liberty_models.sh` makes with
Yosys `read_liberty` from the TT Liberty files of the RVT, LVT and SLVT
cells. Verilator turns the user-defined primitives of the shipped models
into so much code that the shard alone took 6 minutes to build with them,
against under 2 minutes with these. `read_liberty` leaves out the clock
gates, whose state is given by a statetable, and the script writes them
instead. It first checks that every one is of the `latch_posedge_precontrol`
kind, so that each is a latch open while CLK is low that takes ENA or SE,
with GCLK the AND of CLK and the latch. These clock gates are the only cell
models written in this folder, and the script stops when a cell of the
libraries is left without a model. The fill, decap and tap cells come from
`empty.v`, as for Icarus.

The Liberty models have no delays. Every flop loads through a nonblocking
assignment after Verilator has settled the whole clock tree, so a flop on a
later clock branch sees its neighbour's old value without the 10 ps delay
that Icarus needs.

## What the flush does not cover

The flush checks the connection and the function of every chain in zero-delay
simulation. A Verilator run cannot see an unknown value at `scan_out`, since
it resolves every value to 0 or 1. Run it with `--simulator iverilog` to see
that the chains carry no X after the flush, which takes about three hours at
the top. A Verilator run also checks the chains against the cell functions
of the Liberty files and not against the shipped Verilog models. Shift timing, including hold across clock branches and the lockup
latches' timing, is for static timing with the shift constraints. Capture
mode and fault coverage are not tested. The flush is not part of CI, because
CI does not take either level to its final netlist.
