Clock report
============

The clock report ran on the final netlists and SPEF of runs r3 (shard) and
t2 (top, commit 53a7245) at every corner and mode, three sessions side by
side on two threads each (589 s in all):

.. code-block:: sh

    scripts/flat_timing.sh --reports clock --jobs 3 --threads 2 \
      --source "r3 and t2" --out build/flat/clock

Insertion stays within 595 ps on ``clk`` (545.9 ps at SS) and 714 ps on
``axi_clk`` (473.3 ps). Skew stays within 100 ps everywhere but FF in scan
shift, where the AXI registers, which take ``clk`` in shift, sit 107.9 ps
before the latest full-depth merge input registers:

.. code-block:: text

    flat:   SS      func   top            clk      19539  461.5   545.9   84.5     -       -
    flat:   SS      func   top            axi_clk  60     450.7   473.3   22.7     -       -
    flat:   SS      func   all            clk      71979  461.5   545.9   84.5     -       -
    flat:   SS      func   all            axi_clk  60     450.7   473.3   22.7     -       -
    flat:   SS      func   latch          any      146    463.1   534.7   71.6     -       -
    flat:   SS      shift  top            clk      19599  450.7   545.9   95.3     -       -
    flat:   SS      shift  all            clk      72039  450.7   545.9   95.3     -       -
    flat:   SS      shift  latch          any      146    463.1   534.7   71.6     -       -
    flat:   TT      func   top            clk      19539  350.3   420.9   70.6     -       -
    flat:   TT      func   top            axi_clk  60     322.5   344.1   21.6     -       -
    flat:   TT      func   all            clk      71979  350.3   420.9   70.6     -       -
    flat:   TT      func   all            axi_clk  60     322.5   344.1   21.6     -       -
    flat:   TT      func   latch          any      146    334.5   409.4   74.9     -       -
    flat:   TT      shift  top            clk      19599  322.5   420.9   98.4     -       -
    flat:   TT      shift  all            clk      72039  322.5   420.9   98.4     -       -
    flat:   TT      shift  latch          any      146    334.5   409.4   74.9     -       -
    flat:   FF      func   top            clk      19539  284.7   357.9   73.3     -       -
    flat:   FF      func   top            axi_clk  60     250.1   271.1   21.0     -       -
    flat:   FF      func   all            clk      71979  284.7   357.9   73.3     -       -
    flat:   FF      func   all            axi_clk  60     250.1   271.1   21.0     -       -
    flat:   FF      func   latch          any      146    262.2   340.1   78.0     -       -
    flat:   FF      shift  top            clk      19599  250.1   357.9   107.9    -       -
    flat:   FF      shift  all            clk      72039  250.1   357.9   107.9    -       -
    flat:   FF      shift  latch          any      146    262.2   340.1   78.0     -       -
    flat:   SS      func   u_shard0       clk      6555   470.3   511.1   40.8     247.3   84.5
    flat:   SS      func   u_shard0/flop  clk      6551   470.3   505.5   35.1     -       -
    flat:   SS      func   u_shard0/sram  clk      4      488.1   511.1   23.0     -       -
    flat: FAIL clk skew 107.9 ps between u_axi_regs.error_clear_reg/CLK and u_merge_fd.g_input[2].tag[2]_reg/CLK is over the limit of 100 ps

Each shard copy's flops and SRAM clock pins span 35 to 41 ps at SS. At
global route, the same registers' neighbour ``u_merge_fd.g_input[2].tag[0]``
took 85.9 ps of wire at FF behind the first buffer of clock gate 62, which
drives 16 more buffers. Shortening that branch is the next step for the skew.
