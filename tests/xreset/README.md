# Four-state reset simulation

This Icarus bench starts the RTL of `dragontail` from unknown state, takes
both resets through power-up, and then resets the AXI slave alone in each
state of a transfer. It checks that the slave's handshake outputs are low
from the fall of `s_axi_aresetn` until the slave may accept again, that every
request taken at the port is answered, and that every control output is known
once the resets have done their work. It compiles the RTL files listed in
`designs/dragontail.json` with the behavioural model of `fakeram7_64x256` and
the shipped ASAP7 model of the clock gate cell. Icarus parses the RTL as it
is. It keeps the immediate assertions and drops the concurrent ones
(`-gsupported-assertions`).

| Target | What it runs | Run time |
|---|---|---|
| `make check-xreset` | the RTL in the nine runs below, then `power_up.py` in three release orders | 55 s, of which 10 s for the runs and 44 s for `power_up.py` |
| `make check-xreset-rejects` | the RTL bad cases below, each of which must fail with its own line, and `power_up.py` without the clear and without the settle mask | 87 s |
| `make check-xreset-gates` | the default run and the three frozen runs on the netlists of both levels in `$(BUILD)`, for each of `XRESET_NETLISTS` (default `synth final`) | 143 s for the synthesized netlists (24 s to compile, 27 s to 35 s a run) |
| `make check-xreset-gates-rejects` | the top synthesized from a copy without the port clear and from one without the settle mask, beside the shard of `$(BUILD)` | 160 s, of which 26 s to 28 s for each synthesis |

The times are from one pass of each target on the present RTL, with its
synthesized netlists in a build folder of their own, on a machine shared with
other jobs. The final netlists of the present RTL have not been built, so
`XRESET_NETLISTS=final` has not been run on them.

A netlist that `XRESET_NETLISTS` names and `$(BUILD)` lacks fails the target.
Set `XRESET_NETLISTS=synth` to run before the final netlist exists. Every
target writes its runs under `build/scantest` (`SCAN_TESTS`) whatever `BUILD`
is, so set `SCAN_TESTS` as well to keep a second build apart.

You can call `tests/xreset/run.sh` directly with `--gates`, `--netlist
synth|final`, `--plusargs FILE` (repeated, one run each, `default` for none),
`--edit SED_FILE --file RTL_FILE` and `--out DIR`. An edit is applied to a
copy of the RTL file in the output folder, never to `rtl/`. With `--gates`,
the edited top is synthesized by `make LEVEL=dragontail synth` in
`DIR/build`. The last line is `XRESET PASS` or `XRESET FAIL`, and a run
passes only with the bench's own PASS line and no error message from the
simulator.

## Sequence

Every register, every input and both resets start unknown, and the clock runs
at 800 MHz from the start. Only `scan_mode` and `scan_en` are held low from
the start, as in function. After two cycles both resets go low together,
`rst_n` for 8 cycles and `s_axi_aresetn` for 16 by default, which are the
minimum lengths of the interface specification. The handshake inputs of each
side stay unknown until its reset rises and then idle. Core data inputs stay
unknown for the whole run. The AXI master raises a write of `CONTROL` and a
read after the first `axi_clk` edge that follows the rise, the earliest that
the specification allows, and the bench clocks on until 32 cycles after the
later of the two settling points below.

The slave is then reset alone ten times, once for each state below with the
fall in the `clk` cycle before an `axi_clk` edge and once with it in the cycle
before a plain `clk` edge. After each release the master raises a write and a
read as above. A core reset alone follows, with a write and a read offered as
it falls, then both resets together at the power-up lengths, and three last
reads.

| State at the fall | How it is reached |
|---|---|
| ready high | the slave is idle |
| address taken, data pending | an address is taken and no data is offered |
| write taken, response pending | `s_axi_bready` is low until `s_axi_bvalid` is seen |
| read taken, rvalid pending | `s_axi_rready` is low until `s_axi_rvalid` is seen |
| valids held | a write and a read are raised as the pin falls and held through the reset |

Pins change a quarter period after a `clk` edge. Every check samples at the
falling edge of `clk`, which shows what the next rising edge takes, except
the handshakes, which are sampled at the rising edge of `axi_clk` inside the
top.

## Checks

These outputs count as control:

| Port | Side | Must be known from |
|---|---|---|
| `in_ready` | core | 8 cycles after `rst_n` rises |
| `top_valid`, `t5_valid`, `fd_valid` | core | 8 cycles after `rst_n` rises |
| `axi_phase` | core | 8 cycles after `rst_n` rises |
| `s_axi_awready`, `s_axi_wready`, `s_axi_arready` | AXI | 16 cycles after `s_axi_aresetn` rises |
| `s_axi_bvalid`, `s_axi_rvalid` | AXI | 16 cycles after `s_axi_aresetn` rises |

The settling points are the specification's. In the last cycle of the
power-up resets, the outputs of each side other than `axi_phase` must also be
low. The run prints how many data output bits are still unknown, without
judging them. On top of these, every reset of the slave is judged as follows.

| Check | Rule |
|---|---|
| closed ports | the five AXI control outputs are 0 at every `clk` edge from the first after the fall up to the fifth `axi_clk` edge after the rise |
| no relapse | once 0 after a fall, none of them is unknown again |
| first handshake | a request raised after the first `axi_clk` edge of the release, or held through the reset, is taken at exactly the sixth edge, and no request is taken before it |
| responses | every address, data beat and read taken at the port gets its response within 16 `axi_clk` edges unless the pin falls first, and no response comes that nothing owes |
| response contents | `OKAY`, and the data of `ID`, `CONTROL` (1, the only value written) and `ACCEPTED` (0, since no delta is sent) |

Each scenario prints its first 20 failures and counts the rest, and a run
that reaches cycle 4,000 fails.

The scoreboard replaces a rule that a ready may not fall without a
handshake, which the specification does not make. It fails a slave that
takes a request and then loses it to a late reset edge, as the design without
the port clear does in power-up state 2072464.

## Runs

| Input | Case | What it shows |
|---|---|---|
| none | `rst_n` rises first, 8 cycles before `s_axi_aresetn` | the release order of the specification, and every later reset |
| `tests/cases/xreset_axi_first.args` | `s_axi_aresetn` rises 8 cycles before `rst_n` | the slave released while the core is in reset |
| `tests/cases/xreset_together.args` | both rise together | both released at the same edge |
| `tests/cases/xreset_valids_held.args` | the master holds its valids through every AXI reset | no request is lost or taken early when the master ignores the reset rule |
| `tests/cases/xreset_frozen_core_first.args` | `axi_clk` stopped from power-up, `rst_n` first, valids held | the core leaves reset before the slave's first reset edge and still reads `ACCEPTED` as 0, because the settle mask hides the slave's power-up controls |
| `tests/cases/xreset_frozen_axi_first.args` | the same with `s_axi_aresetn` first | the clear holds the ports while the slave's first reset edges come late |
| `tests/cases/xreset_frozen_together.args` | the same with both together | the slave's first reset edge comes six `clk` edges after the `clk` copy releases, and the mask still covers it |
| `tests/cases/xreset_state_reopen.args` | power-up state 2072464 of `power_up.py`, `s_axi_aresetn` first | the state that, without the clear, opens the readies and then resets the slave |
| `tests/cases/xreset_state_stopped.args` | power-up state 8388528 of `power_up.py`, `rst_n` first | a divider stopped from power-up, as in the frozen core-first run |

Every run passes on the present RTL. The default run and the three frozen
runs also pass on its synthesized netlists.

`+freeze_axi_clock` forces the enable of `u_clock_reset.u_axi_gate.u_icg`
low from power-up until four `clk` edges after the first pin rises, which is
when the divider's hold ends. It stands for the power-up states in which the
divider stops before its first edge, so the slave takes no reset edge while
the pin is low. The first `axi_clk` edge after the release is printed.
`+hold_valids` breaks the master rule of the specification (the master holds
its valids low while the pin is low) on purpose, to show that the slave does
not rely on it. `+power_up_state=N` deposits a state of `power_up.py` in the
flops without asynchronous reset of `clock_reset`, with both pins low from
time 0, in the RTL only. The settle register is left unknown, and is loaded
with ones while the `clk` copy of the AXI reset is asserted.

## Bad cases

| Case | Input | Expected failure |
|---|---|---|
| `tests/cases/xreset_short_reset.args` | both resets low for one cycle | `in_ready` and the other control outputs unknown at the end of the reset |
| `tests/cases/xreset_no_core_reset.args` | `rst_n` goes from unknown straight to high | `in_ready` unknown after release |
| `tests/cases/xreset_unreset_flag.sed` on `rtl/axi_regs.sv` | `write_data_held` left out of the AXI reset | `s_axi_wready` unknown after release |
| `tests/cases/xreset_no_clear.sed` on `rtl/axi_regs.sv` | ports straight from the registers | `s_axi_awready` high at the first edge after a fall before an `axi_clk` edge, slave idle |
| `tests/cases/xreset_clear_late.sed` on `rtl/reset_sync.sv` | `clear = !active_n` | `s_axi_awready` high at the first edge after a fall before a plain edge, slave idle |
| `tests/cases/xreset_clear_early.sed` on `rtl/reset_sync.sv`, with `xreset_frozen_axi_first.args` | `clear = !second_n` | `s_axi_awready` unknown before the third `axi_clk` edge after the release |
| `tests/cases/xreset_no_settle.sed` on `rtl/dragontail.sv`, with `xreset_frozen_core_first.args` | the slave's controls to the core without the settle mask | `ACCEPTED` read as 2 where 0 is due |
| `tests/cases/xreset_settle_short.sed` on `rtl/clock_reset.sv`, with `xreset_frozen_together.args` | the mask held for five `clk` edges instead of eight | `ACCEPTED` read as 1 where 0 is due |
| `power_up.py --no-clear` | the design without the port clear | 4 states open a port and 42 reset the slave after a port opened, with `s_axi_aresetn` first and with both together |
| `power_up.py --no-settle` | the design without the settle mask | 4 states let the core see the unreset slave, with `rst_n` first and with both together, and none with `s_axi_aresetn` first |
| `tests/cases/xreset_no_clear.sed`, synthesized (`check-xreset-gates-rejects`) | as above, on the gates | as above |
| `tests/cases/xreset_no_settle.sed`, synthesized, with `xreset_frozen_core_first.args` (`check-xreset-gates-rejects`) | as above, on the gates | `ACCEPTED` read as unknown |

The early release passes every run in which the slave was reset before the
stop, since its registers are then low at the second edge. Only a stopped
`axi_clk` with `s_axi_aresetn` first leaves them unknown there. The short
mask passes the frozen core-first run, where the `clk` copy is still asserted
when the core leaves reset, and fails the frozen together run. A mask of six
edges passes both, as the cycle model predicts.

## Gate-level run

`--gates` runs the same bench on the netlists of both levels with the cell
models that the scan flush prepares (see `tests/scan/README.md`), and defines
`GATES` for the escaped name of the clock gate instance. The phase register
has no reset, so `axi_phase` and `axi_clk` stay unknown until the divider
stops once both reset records on `clk` are full. The slave therefore takes no
known edge before the stop, and every gate-level run starts like a frozen
run. Without the settle mask, the synthesized netlist reads `ACCEPTED` as
unknown even in the default run.

## Power-up states

`tests/xreset/power_up.py` enumerates every power-up state of the 23 flops of
`clock_reset` without asynchronous reset (both clk synchronizers' and the
`axi_clk` synchronizer's last two stages, the phase and both 8-bit records)
in a cycle model written by hand from `rtl/clock_reset.sv` and
`rtl/reset_sync.sv`. It does not read the RTL, and needs numpy. Both pins are
low for 20 `clk` edges from power-up, and then rise in each of three orders,
8 edges apart. The master is taken to hold its valids, so the slave takes a
beat at the second edge out of reset and completes a write at the third. The
model counts, and fails on, the states that

- open a port (the clear off and the slave out of its reset values at an
  `axi_clk` edge after the rise) before the slave's first reset edge,
- reset the slave after a port opened, which loses a request,
- let the core see the slave, out of its own reset and with the settle mask
  off, while the slave has taken no reset edge or while a write that the
  clear hid from the master is completing, so that the slave's power-up
  `COUNTER_CLEAR`, `ERROR_CLEAR` and `INGRESS_ENABLE` act on the core.

The settle mask is `axi_settling` of `clock_reset`, which is the `clk` copy
of the AXI reset or the last bit of the 8-bit settle register. The register
has no reset and is not enumerated. The model starts it at 0, which masks
least of all its power-up values, because it only loads ones (while the `clk`
copy is asserted) and shifts in zeros. `--no-settle` leaves the mask out.

It also prints the record's figure, the states in which the divider stops
before the slave's first reset edge. `--state N` prints the edges of one
state and the plusargs that replay it in the bench. `--scheme single` counts
only that figure for the earlier scheme, one 5-bit record of the AXI reset
with the slave reset from the `axi_clk` copy alone, which leaves 306 of 4,096
states outside reset.

| Design | Order | Port opened | Reset after opening | Core sees the slave |
|---|---|---|---|---|
| present (clear and mask) | `s_axi_aresetn` first | 0 | 0 | 0 |
| | `rst_n` first | 0 | 0 | 0 |
| | together | 0 | 0 | 0 |
| without the clear (`--no-clear`) | `s_axi_aresetn` first | 4 | 42 | 0 |
| | `rst_n` first | 0 | 0 | 0 |
| | together | 4 | 42 | 0 |
| without the mask (`--no-settle`) | `s_axi_aresetn` first | 0 | 0 | 0 |
| | `rst_n` first | 0 | 0 | 4 |
| | together | 0 | 0 | 4 |

Each order takes 13 s to 16 s and 0.7 GB. The divider stops before the
slave's first reset edge in 4 of 8,388,608 states in every order. These are
the states of a divider that has already stopped, with both records full and
both `clk` synchronizers in reset. Without the mask, the core leaves reset in
them two `clk` edges before the slave's first reset edge with `rst_n` first.
With both together, the slave's first reset edge comes six `clk` edges after
the `clk` copy releases, so a mask of six edges is the shortest that the model
passes (a copy of the model tried with four to seven edges), and the eight of
the RTL leave two edges to spare. With the mask, the model also passes at gaps
of 1 to 7, 12 and 16 edges between the rises in both single-pin orders.

## Limits

In RTL an unknown `if` condition takes the `else` branch, so the RTL run can
miss an unknown value that the gates would keep. The simulation has no
metastability, so the case in which the rise meets the first `axi_clk` edge,
where the first request is taken at the seventh edge, is not run. A write
whose address and data were both taken before the fall takes effect without
a response (interface specification, Requests that meet). The bench sends no
delta and writes only `CONTROL` = 1, so that outcome is not checked here.
