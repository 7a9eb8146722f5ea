Clock report
============

The clock report of release 1.1 ran on the final netlists and SPEF of run
rel4 (both levels at b77b508) at every corner and mode, as the last step of
``make signoff``, one session at a time on two threads (2,421 s in all):

.. code-block:: sh

    make clock-report

Every session passes. Insertion stays within 595 ps on ``clk`` (544.7 ps at
SS) and 714 ps on ``axi_clk`` (513.5 ps), and skew within 100 ps (85.6 ps
at SS, 74.0 ps at TT, 68.6 ps at FF in function and 73.2 ps in shift):

.. code-block:: text

    flat:   SS      func   top            clk      19539  459.1   544.7   85.6     -       -
    flat:   SS      func   top            axi_clk  60     489.8   513.5   23.7     -       -
    flat:   SS      func   u_shard0       clk      6555   471.9   514.5   42.6     247.8   85.6
    flat:   SS      func   u_shard0/flop  clk      6551   471.9   506.6   34.7     -       -
    flat:   SS      func   u_shard0/sram  clk      4      491.5   514.5   23.0     -       -
    flat:   SS      func   all            clk      71979  459.1   544.7   85.6     -       -
    flat:   SS      shift  all            clk      72039  459.1   544.7   85.6     -       -
    flat:   TT      func   all            clk      71979  346.9   420.9   74.0     -       -
    flat:   TT      shift  all            clk      72039  346.9   420.9   74.0     -       -
    flat:   FF      func   all            clk      71979  284.1   352.7   68.6     -       -
    flat:   FF      shift  all            clk      72039  279.5   352.7   73.2     -       -
    flat: PASS

The spread comes from the top's own registers (459.1 to 544.7 ps at SS),
as rel2's clock tree stage left them. The shard registers
of ``u_shard0`` lie at 471.9 to 514.5 ps, and its flops and SRAM clock pins
span 42.6 ps. Release 1.0 read 70.6 ps of skew at SS (460.0 to 530.6 ps),
and run t6 96.4 ps (445.5 to 542.0 ps).
