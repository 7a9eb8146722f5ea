Clock report
============

The clock report of release 1.0 ran on the final netlists and SPEF of run
rel (both levels at 1c35f05) at every corner and mode, as the last step of
``make signoff``, one session at a time on two threads (1,876 s in all):

.. code-block:: sh

    make clock-report

Every session passes. Insertion stays within 595 ps on ``clk`` (530.6 ps at
SS) and 714 ps on ``axi_clk`` (512.8 ps), and skew within 100 ps (70.6 ps
at SS, 68.6 ps at TT, 67.5 ps at FF in function and 70.8 ps in shift):

.. code-block:: text

    flat:   SS      func   top            clk      19539  460.0   530.6   70.6     -       -
    flat:   SS      func   top            axi_clk  60     480.7   512.8   32.1     -       -
    flat:   SS      func   u_shard0       clk      6555   469.8   512.6   42.8     247.8   70.6
    flat:   SS      func   u_shard0/flop  clk      6551   469.8   506.0   36.2     -       -
    flat:   SS      func   u_shard0/sram  clk      4      488.6   512.6   24.0     -       -
    flat:   SS      func   all            clk      71979  460.0   530.6   70.6     -       -
    flat:   SS      shift  all            clk      72039  460.0   530.6   70.6     -       -
    flat:   TT      func   all            clk      71979  342.9   411.5   68.6     -       -
    flat:   TT      shift  all            clk      72039  342.9   411.5   68.6     -       -
    flat:   FF      func   all            clk      71979  278.0   345.5   67.5     -       -
    flat:   FF      shift  all            clk      72039  274.7   345.5   70.8     -       -
    flat: PASS

Run t6 had 96.4 ps of skew at SS (445.5 to 542.0 ps). The release's top was
built from its RTL, and its tree's balance rounds brought the top's
registers to 460.0 to 530.6 ps at SS, against the shard registers' 469.8
to 512.6 ps in ``u_shard0``, whose flops and SRAM clock pins
span 42.8 ps at SS.
