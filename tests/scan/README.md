# Scan flush test

The flush test shifts patterns through every scan chain of a level's final
netlist and checks what comes out at each `scan_out` bit. It simulates the
netlist that the flow writes last (`build/LEVEL/final.v`), with the clock
tree, the hold buffers and the fill cells in it, in Icarus with the ASAP7
cell models of the platform and the behavioural model of `fakeram7_64x256` in
`sim/`. `make signoff` runs the flush of both levels and logs it in
`build/signoff-scripts/logs/scan_flush-LEVEL.log`.

| Target | Netlist | Chains | Run time |
|---|---|---|---|
| `make check-scan-shard` | `build/shard/final.v` | 4 | about 10 minutes |
| `make check-scan-dragontail` | `build/dragontail/final.v`, with `build/shard/final.v` linked under each `u_shardN` | 40 | about 70 minutes on the placed netlist, longer on the final one |
| `make check-scan-rejects` | `build/shard/final.v` broken by `tests/cases/scan_broken_chain.py` | 4 each | about 10 minutes per case |

You can also call `tests/scan/flush.sh LEVEL` with `--netlist`,
`--shard-netlist` and `--out` to flush another netlist. The last line is
`FLUSH PASS` or `FLUSH FAIL`, and the exit status follows it.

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

## Cell models

`tests/scan/cell_models.sh` copies the RVT models from
`$FLOW_HOME/platforms/asap7/verilog/stdcell` into the output folder with two
changes:

- Every flop and latch output gets a delay of 10 ps. The shipped models have
  zero delays, and a flop on a later branch of the clock tree would then see
  its neighbour's new value in the same time step and lose a bit.
- The L and SL cells are renamed copies of the RVT models, since only the
  RVT models are shipped and the function is the same. This includes the
  empty models of the tap, filler and decap cells.

No cell model is written by hand. The clock gate's shipped model passes the
clock while SE is high, as the flush needs.

## What the flush does not cover

The flush checks the connection and the function of every chain in zero-delay
simulation. Shift timing, including hold across clock branches and the lockup
latches' timing, is for static timing with the shift constraints. Capture
mode and fault coverage are not tested. The flush is not part of CI, because
CI does not take either level to its final netlist.
