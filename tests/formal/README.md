# Shard miter proofs

The shard miter runs two flattened copies of the shard side by side on the
same inputs and asserts their ports equal. One copy is built from `rtl/`, the
other from the same files with `issue.sv` replaced by a mutant that
`scripts/formal.mk` writes at run time with `sed`. You run the V8 proof with
`make check-v8-proof` and its reject test with `make check-v8-proof-rejects`.
Results go to `build/formal/` (set `FORMAL_TESTS` to move them).

| File | Contents |
| --- | --- |
| `shard_v8.sby` | SymbiYosys job, tasks `proof`, `rejects` and `strict` |
| `shard_prepare.ys` | flattening of one copy, clock gates to enables, memory ports and nets brought out |
| `shard_miter.sv` | the miter, its environment, the shared memories, invariants and port checks |
| `state_match.tcl` | register pair asserts between the copies, added to the flattened miter |
| `fakeram_port.sv` | memory model with the array taken out of the shard |

## Model

Every clock gate in the shard is an ASAP7 ICG (`tests/power/ICGx1_ASAP7_75t_R.sv`
models it), which latches `ENA | SE` while `clk` is low and gates the clock
with the latched value. A register behind it therefore loads on exactly the
rising edges at whose low phase the enable was high. `formalff -declockgate`
rewrites each such register as a register on `clk` with that enable, which
is exact for a design whose enables settle before the edge, as this one is
timed to. The miter holds its `clk` input low, where the rewritten enables
take the latch's input, and each solver step is one rising edge.

The memory arrays are left out of the shard. Each copy keeps its read
register and reads its word from the miter, which gives both copies the same
free word when they read one address on one edge and a free word of its own
otherwise. This covers every array content, and it stands for two memories
with equal contents because the writes of the copies are asserted equal on
every edge. Both copies start with every register at zero and in reset.

The environment follows the port table of the shard in `doc/interface.rst`:
`rst` is high in the first cycle and every reset lasts at least 4 cycles.
Every other input is free, the same for both copies.

## Checks

| Task | Mutant | Ports compared | Engine | Expected |
| --- | --- | --- | --- | --- |
| `proof` | V8 | every valid, `dlt_credit` and `scan_out` in every cycle, data, tags and floors whenever their valid is high or `rst` has been low for two edges | 1-induction, `smtbmc yices`, 90 minutes at most | PASS |
| `rejects` | line 142 without `!write_valid` | as `proof` | BMC to 20 steps, `abc bmc3` | FAIL with a trace |
| `strict` | V8 | every port bit in every cycle | BMC to 20 steps, `abc bmc3` | FAIL with a trace (`fd_data` in reset) |

The induction needs more than the port asserts. `state_match.tcl` asserts
every register of one copy equal to its twin, outside a short window after
the first reset edge and, inside it, for all registers but the stage that
the mutant's start has reached. The memories' read registers and the start
stamp are left out everywhere, and the miter instead asserts that neither is
used while the copies differ. Every one of these asserts is proven with the
ports.

## Status

`make check-v8-proof` passes. On the 15-core machine, on one core, the
base case passed at once and the induction step passed after 4,895 s, so
the ports of the two copies are equal in every state reachable from the
model's start (sby `DONE (PASS, rc=0)`). `make check-v8-proof-rejects`
fails the same miter as it must, on `dlt_credit` at step 10, in about 3
minutes, which also shows that the environment is not empty for ten edges.

The proof holds under the model above, and these parts of it are not
proven:

- Both copies start from the same all-zero state in reset, while the
  shard's registers power up random.
- The two memories are taken to hold equal words because the copies' writes
  are equal. The arrays themselves and the SRAM's timing are not modelled.
- `formalff -declockgate` stands for the clock gates, which is exact only
  for enables that settle before the clock's edge.

The `strict` task compares every port bit in every cycle. It fails, as
expected, on `fd_data` at step 11 (about 4 minutes on one core), because a
reread started on the first reset edge changes `fd_data` while `fd_valid`
is low in reset, a value that the interface does not define.
