Clock report
============

The clock report ran on the final netlists and SPEF of runs r3 (shard) and
t4 (top, commit 5d6add5) at every corner and mode, three sessions side by
side on two threads each (815 s in all):

.. code-block:: sh

    scripts/flat_timing.sh --reports clock --jobs 3 --threads 2 \
      --source "r3 and t4" --out build/flat/clock

Insertion stays within 595 ps on ``clk`` (541.5 ps at SS) and 714 ps on
``axi_clk`` (459.9 ps). Skew stays within 100 ps in function (78.1 ps at SS,
74.2 ps at TT, 71.2 ps at FF) and misses in scan shift at every corner,
where the AXI registers, which take ``clk`` in shift, arrive first:

.. code-block:: text

    flat:   SS      func   top            clk      19539  463.3   541.5   78.1     -       -
    flat:   SS      func   top            axi_clk  60     424.1   459.9   35.8     -       -
    flat:   SS      func   u_shard0       clk      6555   465.6   506.4   40.8     242.6   78.1
    flat:   SS      func   u_shard0/flop  clk      6551   465.6   500.8   35.1     -       -
    flat:   SS      func   u_shard0/sram  clk      4      483.4   506.4   23.0     -       -
    flat:   SS      func   all            clk      71979  463.3   541.5   78.1     -       -
    flat:   SS      func   all            axi_clk  60     424.1   459.9   35.8     -       -
    flat:   SS      func   latch          any      146    444.4   531.1   86.8     -       -
    flat:   SS      shift  top            clk      19599  424.1   541.5   117.3    -       -
    flat:   SS      shift  u_shard0       clk      6555   465.6   506.4   40.8     242.6   117.3
    flat:   SS      shift  u_shard0/flop  clk      6551   465.6   500.8   35.1     -       -
    flat:   SS      shift  u_shard0/sram  clk      4      483.4   506.4   23.0     -       -
    flat:   SS      shift  all            clk      72039  424.1   541.5   117.3    -       -
    flat:   SS      shift  latch          any      146    444.4   531.1   86.8     -       -
    flat:   FF      func   top            clk      19539  284.3   355.5   71.2     -       -
    flat:   FF      func   top            axi_clk  60     234.9   263.6   28.6     -       -
    flat:   FF      func   u_shard0       clk      6555   299.1   336.7   37.6     161.3   71.2
    flat:   FF      func   u_shard0/flop  clk      6551   299.1   330.8   31.7     -       -
    flat:   FF      func   u_shard0/sram  clk      4      312.0   336.7   24.7     -       -
    flat:   FF      func   all            clk      71979  284.3   355.5   71.2     -       -
    flat:   FF      func   all            axi_clk  60     234.9   263.6   28.6     -       -
    flat:   FF      func   latch          any      146    254.9   344.6   89.7     -       -
    flat:   FF      shift  top            clk      19599  234.9   355.5   120.5    -       -
    flat:   FF      shift  u_shard0       clk      6555   299.1   336.7   37.6     161.3   120.5
    flat:   FF      shift  u_shard0/flop  clk      6551   299.1   330.8   31.7     -       -
    flat:   FF      shift  u_shard0/sram  clk      4      312.0   336.7   24.7     -       -
    flat:   FF      shift  all            clk      72039  234.9   355.5   120.5    -       -
    flat:   FF      shift  latch          any      146    254.9   344.6   89.7     -       -
    flat: FAIL clk skew 117.3 ps between u_axi_regs.error_clear_reg/CLK and u_merge_fd.output_data[63]_reg/CLK is over the limit of 100 ps
    flat: FAIL clk skew 119.0 ps between u_axi_regs.error_clear_reg/CLK and u_merge_fd.output_data[63]_reg/CLK is over the limit of 100 ps
    flat: FAIL clk skew 120.5 ps between u_axi_regs.error_clear_reg/CLK and u_merge_fd.output_data[63]_reg/CLK is over the limit of 100 ps
    flat: FAIL in 3 of the sessions and tables

In t2 the AXI registers arrived at 450.7 ps at SS against 461.5 ps for the
earliest other top register, and the skew in shift was 95.3, 98.4 and
107.9 ps. In t4 they arrive at 424.1 ps, and the spread of the AXI branch
itself grew from 22.7 to 35.8 ps. The tree balances that branch to the
others as ``axi_clk`` in a session with both SS and FF loaded, where
OpenSTA mixes the two corners' latency up to the divider's gate: on t4's
tree the branch's registers read 345.8 ps at SS, with the gate's clock pin
at 189.6 ps at SS and 106.3 ps at FF. Why the routed branch ends early has
not been found.

Each shard copy's flops and SRAM clock pins span 35 to 41 ps at SS.
