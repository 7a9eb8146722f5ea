Clock report
============

The clock report ran on the final netlists and SPEF of runs r3 (shard) and
t6 (top) at every corner and mode, three sessions side by side on two
threads each (693 s in all):

.. code-block:: sh

    scripts/flat_timing.sh --reports clock --jobs 3 --threads 2 \
      --source "r3 and t6" --out build/flat/clock

Every session passes. Insertion stays within 595 ps on ``clk`` (542.0 ps at
SS) and 714 ps on ``axi_clk`` (504.5 ps), and skew within 100 ps (96.4 ps
at SS, 77.2 ps at TT and 71.3 ps at FF, in function and shift alike):

.. code-block:: text

    flat:   SS      func   top            clk      19539  445.5   542.0   96.4     -       -
    flat:   SS      func   top            axi_clk  60     476.8   504.5   27.7     -       -
    flat:   SS      func   u_shard0       clk      6555   472.3   513.1   40.8     249.2   96.4
    flat:   SS      func   u_shard0/flop  clk      6551   472.3   507.4   35.1     -       -
    flat:   SS      func   u_shard0/sram  clk      4      490.1   513.1   23.0     -       -
    flat:   SS      func   all            clk      71979  445.5   542.0   96.4     -       -
    flat:   SS      shift  all            clk      72039  445.5   542.0   96.4     -       -
    flat:   SS      func   latch          any      146    465.6   517.0   51.4     -       -
    flat:   TT      func   all            clk      71979  336.8   414.0   77.2     -       -
    flat:   FF      func   all            clk      71979  276.7   343.6   66.8     -       -
    flat:   FF      shift  all            clk      72039  272.3   343.6   71.3     -       -
    flat: PASS

In t4 the skew in scan shift was 117.3 to 120.5 ps, because the AXI
registers, which take ``clk`` through the divider's gate in shift, arrived
about 39 ps before the others. The cause was the divider's ICGx1 driving a
72 um wire to the read gate's buffer: the tree balanced that branch on the
placement estimate of the wire (105.8 ps of gate delay at SS on t5's tree),
and the extracted route gave 73.6 ps, so the branch ended 34.5 ps early.
Since be5f3f7 every clock gate with a load over 20 um away drives a buffer
beside it, and in t6 the AXI registers arrive at 476.8 ps at SS, inside
the other registers' 445.5 to 542.0 ps. The 96.4 ps of skew at SS leaves
3.6 ps to the limit.

Each shard copy's flops and SRAM clock pins span 40.8 ps at SS, from 472.3
to 515.1 ps over the eight copies.
