# Four-state reset simulation

This short Icarus run starts the RTL of `dragontail` from unknown state and
checks that every control output is known once the resets have done their
work. It compiles the RTL files listed in `designs/dragontail.json` with the
behavioural model of `fakeram7_64x256` and the shipped ASAP7 model of the
clock gate cell. Icarus parses the RTL as it is. It keeps the immediate
assertions and drops the concurrent ones (`-gsupported-assertions`).

| Target | What it runs | Run time |
|---|---|---|
| `make check-xreset` | the RTL with both resets at their minimum lengths | a few seconds |
| `make check-xreset-rejects` | the three bad cases below, each of which must fail | a few seconds |
| `make check-xreset-gates` | `build/dragontail/1_synth.v` and `build/shard/1_synth.v` with the cell models | under a minute |

You can call `tests/xreset/run.sh` directly with `--gates`, `--plusargs
FILE`, `--edit SED_FILE --file RTL_FILE` and `--out DIR`. An edit is applied
to a copy of the RTL file in the output folder, never to `rtl/`. The last
line is `XRESET PASS` or `XRESET FAIL`.

## Sequence

Every register, every input and both resets start unknown, and the clock runs
at 800 MHz from the start. Only `scan_mode` and `scan_en` are held low from
the start, as in function. After two cycles both resets go low together,
`rst_n` for 8 cycles and `s_axi_aresetn` for 16, which are the minimum
lengths of the interface specification. The handshake inputs of each side
stay unknown until its reset rises and then idle (valids low, readies high).
Data and address inputs stay unknown for the whole run. The bench then clocks
on until 32 cycles after the later of the two settling points below.

## Checks

These outputs count as control:

| Port | Side | Must be known from |
|---|---|---|
| `in_ready` | core | 8 cycles after `rst_n` rises |
| `top_valid`, `t5_valid`, `fd_valid` | core | 8 cycles after `rst_n` rises |
| `axi_phase` | core | 8 cycles after `rst_n` rises |
| `s_axi_awready`, `s_axi_wready`, `s_axi_arready` | AXI | 16 cycles after `s_axi_aresetn` rises |
| `s_axi_bvalid`, `s_axi_rvalid` | AXI | 16 cycles after `s_axi_aresetn` rises |

The settling points are the specification's: `in_ready` rises within 8 `clk`
cycles of `rst_n`, and the slave accepts a request within 8 `axi_clk` cycles
of `s_axi_aresetn`. In the last cycle of each reset, the outputs of that side
other than `axi_phase` must also be low, because the specification keeps them
low while the reset acts. The credits to the shards stay inside the top and
are not checked. The run prints how many data output bits are still unknown,
without judging them, since the valids qualify them. Any assertion message
also fails the run.

## Bad cases

| Case | Input | Expected failure |
|---|---|---|
| `tests/cases/xreset_short_reset.args` | both resets low for one cycle | `in_ready` and the other control outputs unknown at the end of the reset |
| `tests/cases/xreset_no_core_reset.args` | `rst_n` goes from unknown straight to high | `in_ready` unknown after release |
| `tests/cases/xreset_unreset_flag.sed` on `rtl/axi_regs.sv` | `write_data_held` left out of the AXI reset | `s_axi_wready` unknown after release |

With a one-cycle reset the control outputs still become known after release,
because the synchronizers stretch the pulse, so that case fails only at the
end of the reset.

## Gate-level run

`--gates` runs the same bench on the synthesized netlists (`$BUILD`, default
`build`), with the cell models that the scan flush prepares (see
`tests/scan/README.md`). It passes at the minimum reset lengths. The phase
register has no reset, so `axi_phase` and `axi_clk` stay unknown until the
divider stops, which it does once both reset records on `clk` are full, at
cycle 13. The core reset restarts the divider at cycle 15. The slave's reset
is the OR of its `clk` and `axi_clk` copies, so the first known `axi_clk`
edge, at cycle 16, resets it. Its ready and valid outputs are known from
cycle 16 and `in_ready` from cycle 17, before the AXI reset ends at cycle 18.

Note that from an unknown start the slave takes no known edge before the
stop, so the run passes only because the core reset releases first. With both
resets held too briefly for the records to fill, the phase is never known (the
one-cycle case fails the gate-level run with 16 errors).

## Power-up states

`tests/xreset/power_up.py` counts the power-up states in which the divider
stops before the slave has taken a reset edge, with both pins low from power-up
for 20 edges, as in the testbench. It enumerates every state of the flops
without asynchronous reset that decide the stop, in a cycle model of
`rtl/clock_reset.sv` written by hand (it does not read the RTL), and needs
numpy.

| Scheme | Flops | States that stop too early |
|---|---|---|
| `--scheme single`: one 5-bit record of the AXI reset whose last bit clears the phase, and the slave reset from the `axi_clk` copy alone | 12 | 306 of 4,096 |
| `--scheme both` (default): 8-bit records of both resets that must be full, and the slave reset from either copy | 23 | 4 of 8,388,608 |

The four remaining states have both records full, the phase low and both
`clk` synchronizers in reset. They are the states of a divider that has
already stopped, and no flop without an asynchronous reset can tell them
apart, so only the slave's own state could.

## Limits

In RTL an unknown `if` condition takes the `else` branch, so the RTL run can
miss an unknown value that the gates would keep. The slave's outputs are one
such case: the RTL run has them known from cycle 5, since an edge of the
unknown `axi_clk` still clocks the slave there, and the gates from cycle 16.
