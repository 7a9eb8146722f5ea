Top clock tree, power mesh and routing
======================================

Run top-8 took the top from synthesis on commit 8261eb1 through its clock
tree, global routing and detailed routing in ``build/top-pnr``, with the
routed shard's abstract and timing views (shard run route-1). Global routing
finished without overflow, and detailed routing without markers. Setup at
SS still misses at the root gates' enables, and the whole sign-off run was
not reached.

What changed since top-4
------------------------

The changes are in the top's own files.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``flow/clock_tree_dragontail.tcl``
     - The top's registers are balanced to the middle of the shard's sink
       spread (``min_clock_tree_path`` to ``max_clock_tree_path`` of its
       view), not to its latest sink with the 5% derate. The second round of
       delay buffers rounds to the nearest buffer.
   * - ``flow/floorplan_dragontail.tcl``
     - Hard placement blockages over the two side channels of the south row,
       between the end caps of the channel rows, from the bottom to the top
       of the shards.
   * - ``flow/dragontail.mk``
     - ``CLOCK_NDR_NETS`` gives the double rule to the pin, repeater, root,
       trunk, tap and top branch nets only. ``CELL_GDS`` adds the shard's
       ``final.gds``, without which the stream of the top leaves the shard
       empty and stops.

Shard views
-----------

The views are the routed shard's, copied from ``build/shard-route/shard``
into ``build/top-pnr/shard``. At SS its clock pin gives a
``min_clock_tree_path`` of 206.5 ps and a ``max_clock_tree_path`` of
272.0 ps, so the shard alone spreads its sinks over 65.5 ps (156.5 to
215.0 ps at TT, 129.1 to 184.0 ps at FF). The stand-in views of top-4 are no
longer used.

Channel blockages
-----------------

In top-4 the M2 overflow came from scan nets between the shards' scan pins
and the test pins at the south edge. ``repair_design`` put their buffers on
straight lines over shards 4 to 7, and legalization moved them into the side
channels. A net from a side channel to the middle channel must then cross a
shard, where only M7 is free. Three such nets of top-4, by their buffers'
places in um::

    wire30427 (118.2, 159.6) -> wire30426 (223.9, 98.6)
    wire30431 (118.1, 150.4) -> wire30430 (223.7, 98.3)
    wire30435 (337.0, 148.0) -> wire30434 (228.6, 75.6)

With the side channels blocked, no cell is placed there, and global routing
has no overflow. The blockage has to leave out the end caps at both sides of
each channel row, or ``check_legal`` reports them outside the rows (2,952
cells on the first try).

The legalizer searches 27 um around a cell by default (500 sites and 100
rows). A repair buffer that ``repair_design`` places in a blocked channel
lies farther than that from a free site, and ``detailed_placement`` stops
with DPL-0036 (``place25488`` in this run, ``place25777`` in top-5). The
generic ``flow/place.tcl``, ``flow/cts.tcl`` and ``flow/route.tcl`` were
therefore run from copies in ``build/top-pnr/scratch`` in which every
``detailed_placement`` reads::

    detailed_placement -max_displacement {40 120}

The largest move was then 127.6 um, and the second repair round in
placement mended the nets that it stretched. The same change is needed in
the three generic scripts before the top can run from make alone.

Clock tree
----------

The tree keeps the trunk of top-4: two ``BUFx12f`` repeaters up the middle
south channel, the ``BUFx16f`` root at (225.2, 275.7), a west and an east
trunk buffer, and one tap per column between the shard pins. With the new
target the branches need 292 delay buffers (235 and 57 in the two rounds),
against 538 in top-4::

    flow: shard sinks 206.5 to 272.0 ps behind the pin, balanced to 239.3 ps
    flow: round 1, branches 296.5 to 563.7 ps, shard registers 575.4 ps, target 575.4 ps, 235 delay buffers
    flow: round 2, branches 544.7 to 575.8 ps, shard registers 573.7 ps, target 573.7 ps, 57 delay buffers
    flow: branches now 567.2 to 588.0 ps at the slow corner

The arrivals below come from a timing run with one corner loaded, since with
two a divided clock takes the slow corner's latency. They are nominal, the
mean of the early and late arrival, after the tree and its repair with
placement parasitics. A shard's sinks lie from its pin plus the view's
minimum to its pin plus the maximum.

.. list-table:: Arrival at the shard clock pins after the tree (ps)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``u_shard0/clk``
     - 302.9
     - 239.4
     - 204.9
   * - ``u_shard1/clk``
     - 303.3
     - 239.9
     - 205.5
   * - ``u_shard2/clk``
     - 291.5
     - 228.7
     - 194.6
   * - ``u_shard3/clk``
     - 291.8
     - 229.1
     - 194.9
   * - ``u_shard4/clk``
     - 303.0
     - 239.6
     - 205.1
   * - ``u_shard5/clk``
     - 303.5
     - 240.1
     - 205.6
   * - ``u_shard6/clk``
     - 291.9
     - 229.2
     - 195.0
   * - ``u_shard7/clk``
     - 291.9
     - 229.2
     - 195.1

.. list-table:: Insertion and skew after the tree (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - top registers on ``clk`` (12,912)
     - 516.8 to 565.4
     - 386.5 to 429.5
     - 313.4 to 356.2
   * - ``axi_clk`` registers (63)
     - 524.4 to 569.7
     - 376.8 to 421.4
     - 294.0 to 338.4
   * - shard sinks
     - 497.9 to 575.5
     - 385.3 to 455.1
     - 323.7 to 389.6
   * - insertion on ``clk``, limit 595
     - 575.5
     - 455.1
     - 389.6
   * - skew over all ``clk`` sinks, limit 100
     - 77.6
     - 69.8
     - 76.2
   * - skew with ``axi_clk``
     - 77.6
     - 78.3
     - 95.7
   * - skew of the top's registers alone
     - 52.9
     - 52.7
     - 62.3

The insertion is now set by the shard's latest sink, and the top's part to
the pins is 291.5 to 303.5 ps at SS, inside the 320 ps that the shard's
272 ps leaves. Half of the skew is the shard's own spread. At FF the AXI
branch sits about 20 ps ahead of the rest, which brings the skew with
``axi_clk`` to 95.7 ps.

With global-route parasitics the pins arrive about 40 ps earlier (247.3 to
262.3 ps at SS) while the registers hardly move, so the SS skew over all
sinks reads 99.4 ps there and the insertion 553.2 ps. The extracted figures
decide.

Timing
------

.. list-table:: Slack from the flow, with SS and FF loaded together (ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS setup TNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - FF hold TNS
   * - placement, ideal clocks
     - 0.4
     - 0
     - not checked
     - not checked
     - not checked
     - not checked
   * - clock tree and repair
     - -133.5
     - -2,238.2
     - 19.5
     - 108.1
     - 5.8
     - 0
   * - global route and hold repair
     - -128.0
     - -3,630.5
     - 25.4
     - 117.6
     - -11.8
     - -37.3
   * - routed and extracted, SS, TT and FF loaded together
     - -119.3
     - -3,141.1
     - 2.8
     - 120.2
     - -34.4
     - -3,077.0

Every setup miss is the enable of a root clock gate, fed from a feed's ready
input (``t5_ready``, ``top_ready``, ``fd_ready``). The worst is
``u_clock_reset.g_core_gate[30].u_gate.u_icg/ENA``. The input arrives 680 ps
after the registers' mean clock arrival, about 375 ps of buffers, wire and
logic follow, and the gate is clocked 220 ps ahead of its 376 registers by
the depth of its own tree::

    t5_ready (in)                          1268.1
    rebuffer31646/Y (BUFx12f)              1388.5
    _58111_/Y (AO21x1)                     1535.3
    _42183_/Y (OR2x6)                      1605.9
    g_core_gate[30] ... /ENA               1643.0   required 1509.5   -133.5

The gates of the merge's register groups miss most (``g_core_gate[23]`` to
``[40]``, 88 to 128 ps at global route), then gates ``[5]`` to ``[13]`` by up
to 107 ps. The tree
cannot take this back: a later gate makes its registers later, and only
about 20 ps remain under the insertion limit. The enables need a change in
the RTL of ``clock_reset`` or of the merge's gate enables
(``rtl/merge.sv``), so that a ready input does not reach a gate's enable
through ten levels in the same cycle.

With SS loaded alone, setup is -145.8 ps after the tree and -128.0 ps at
global route, on the same paths. ``u_axi_regs.s_axi_rdata`` has +165 ps there
(+142 ps at global route), while the flow's two-corner timing reads -0.4 ps
(-15.3 ps at global route). The hold misses at ``s_axi_rdata`` of top-4 were
checked with FF alone on the top-4 database. Its worst hold slack there is
+3.3 ps, and no ``s_axi_rdata`` register is among the worst. In top-8 the
hold slack at FF alone is -0.3 ps after the tree
(``u_axi_regs.write_mapped_reg/D``) and -11.8 ps at global route, at the scan
inputs of ``u_merge_top`` and ``u_merge_fd`` registers.

Routing
-------

Global routing with the double rule on the upper tree only took 94 s and
ended without overflow::

    Layer   Resource   Demand   Usage   Overflow
    M2       2511188   645890  25.72%        0
    M6       1528814   261333  17.09%        0
    M7       1533928    12671   0.83%        0
    Total   13667738  2519022  18.43%        0

Detailed routing was started although setup was not nearly met. The misses
are confined to the gate enables above, which routing does not change, and
a routed database was needed for the rest of sign-off. Detailed routing took
44 minutes (40 of them in the router). Its first pass left 28,025
violations, its second 3,450, and it ended clean::

    flow: 0 nets break the antenna rules
    flow: 0 routing markers, see build/top-pnr/dragontail/reports/7_route_drc.rpt

Sign-off
--------

The layout and timing groups need ``final.odb`` and ``final.gds``, whose
finishing step was started too late to be judged in this run. Two partial
runs were made instead::

    signoff run signoff/dragontail.toml -D build=build/top-pnr --only function -j 3 \
      --out build/top-signoff/function
    signoff run signoff/dragontail.toml -D build=build/top-pnr \
      --early build/top-pnr/dragontail/7_global_route.odb -j 2 --out build/top-signoff/early

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause
   * - design, bench, coverage
     - pass
     -
   * - mutants
     - pass
     - 1,124 s
   * - gatesim
     - fail
     - On the synthesized netlist, every test fails from the second random
       start: the ``no_overflow`` assertion of
       ``u_shard1.u_tier_out.u_fd_fifo`` (``rtl/tier_fifo.sv``, line 107)
       fires. The other starts pass. The final netlist does not exist yet.
   * - lock, placement, sdc, constrained, exceptions (early, on the global
       route database)
     - pass
     - ideal clocks, no parasitics

Whole sign-off without DRC
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once ``final.odb`` and ``final.gds`` existed, every check but drc, coverage
and mutants ran on them (drc is most of a top's run and waits until the rest
passes; coverage and mutants passed above)::

    signoff run signoff/dragontail.toml -D build=build/top-pnr -j 6 \
      --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults \
      --out build/top-signoff/nodrc

    SIGNOFF FAIL dragontail (not signed off): 13 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, lvs, parasitics, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not
    run: coverage, mutants, drc, record

Lock, size, design, bench, placement, grid, macros, routing, corners,
exceptions, constrained, sdc and goals pass. Each failure has a row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
   * - rtl, structure, crossings, equiv, power, ir
     - Yosys rejects ``final.v``: a delay buffer of the tree and a net share
       the name ``clock_delay_1_31593_0``, so none of these could read the
       netlist.
   * - parasitics, electrical, clocks
     - 296 nets have no or partial parasitics, among them ``clock_top``,
       ``clock_root`` and ``clock_tap_1`` to ``clock_tap_3``, which carry the
       non-default rule. On those nets 141 pins read a slew up to 2.47 ns at
       SS, and 55 clock pins of the AXI registers read 166 ps at TT.
   * - slack
     - Setup at SS -97.8 ps (``t5_ready`` to the enable of
       ``u_clock_reset.g_core_gate[30]``, 58 endpoints). Hold at FF -34.4 ps
       (``u_shard2/t5_data[89]`` to the merge's spare register, 254
       endpoints) and at TT -19.0 ps. Removal of ``s_axi_aresetn`` in shift
       -86.0 ps at SS. No routed repair ran on the top.
   * - lvs
     - Eight shorts between constant-zero record bits such as
       ``fd_shard_data[118]`` to ``[121]``: the shard drives them from one tie
       net, so the top's nets join inside the shard.
   * - gatesim
     - As above, the ``no_overflow`` assertion on a random start.
   * - levels
     - The top read route-1's shard views and GDS, which no shard sign-off
       run judged (route-2 is the judged one).

Commands and run times
----------------------

Synthesis to global placement ran through make, the later stages from the
scratch copies above with the environment that make gives them, 7 threads
each::

    make LEVEL=dragontail BUILD=build/top-pnr BLOCK_VIEWS= THREADS=7 global-place
    openroad -threads 7 build/top-pnr/scratch/place.tcl     (PLACE_STEP=detail)
    openroad -threads 7 build/top-pnr/scratch/cts.tcl
    openroad -threads 7 build/top-pnr/scratch/route.tcl     (ROUTE_STEP=global, then detail)

.. list-table::
   :header-rows: 1

   * - Stage
     - top-4 (s), 4 threads
     - top-8 (s), 7 threads
   * - synthesis
     - 38
     - 37
   * - floorplan, scan, power grid
     - 38
     - 32
   * - global placement
     - 432
     - 299
   * - detailed placement and repair
     - 876
     - 715
   * - clock tree and repair
     - 997
     - 709
   * - global routing and hold repair
     - stopped after about 30 minutes
     - 575
   * - detailed routing
     - not reached
     - 2,644

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-8
   * - SS insertion on ``clk`` (limit 595 ps)
     - 609.9 ps
     - 575.5 ps
   * - SS skew with ``axi_clk`` (limit 100 ps)
     - 104.1 ps
     - 77.6 ps
   * - delay buffers in the tree
     - 538
     - 292
   * - cells after the tree
     - 60,275
     - 57,695
   * - SS setup WNS and TNS after the tree
     - -151.2 ps, -4,322.6 ps
     - -133.5 ps, -2,238.2 ps
   * - FF hold WNS after the tree
     - -68.8 ps
     - +5.8 ps
   * - global-route overflow
     - 2,144 with the rule off, none finished with it on
     - 0
   * - detailed routing
     - not reached
     - 0 markers, 0 antenna violations

What failed or went unchecked
-----------------------------

* Finishing (206 s) wrote ``final.odb``, the SPEF of each corner and the
  netlist. Its report, with three corners in one timing run, reads TT hold
  -19.0 ps and FF hold -34.4 ps, which was not checked one corner at a time.
  The stream (22 s) merged the shard's layout, with only the memories empty,
  into ``final.gds``. No whole sign-off run was made on them, so drc, lvs,
  ir, power, slack and the other layout and timing checks are unjudged. Timing, insertion and skew come from placement and
  global-route parasitics. The picture ``top_route.png`` shows top-8 at
  global route, with the top's units in colour and the side channels of the
  south row empty.
* Sign-off ran only the function group and the early checks. Routing, drc,
  lvs, antenna, ir, power, slack, clocks, electrical, equiv, structure,
  crossings and levels were not run.
* Gate-level simulation of the synthesized netlist fails from one random
  start, at the shard's full-depth FIFO.
* Setup at SS misses by up to 134 ps at the root gates' enables, which needs
  an RTL change.
* The generic place, clock tree and routing scripts ran from scratch copies
  with a larger legalizing range.
* Hold in scan shift was repaired with scan enable left free in function
  timing only. The shift constraints were not run in the flow.

Run top-10
----------

Run top-10 took the top from synthesis to a GDS in ``build/dragontail``
with ``make THREADS=8 final-dragontail picture-dragontail``, on the shard
views of route-5, from committed files (commits 54d18c7 to 366e983). It is
the first top run that make rebuilt alone. Changes since top-8:

* The shard registers ``rst`` and takes ``dlt_valid`` into its root gate
  through one OR2 (``rtl/enable_join.sv``), and each constant output has a
  tie cell of its own, which was what LVS read as shorts in top-8.
* The merges' front gates take the feed's ready through one AND-OR kept in
  its own unit, the spare gates no longer see it, and the divider counts the
  AXI reset on ``clk`` (``rtl/clock_reset.sv``).
* The tree's root, trunk, tap and delay buffers drive nets named apart from
  the cells. In top-8 ten cells and nets shared names, so sign-off could not
  read the final netlist, and the upper tree had no parasitics.
* The routed repair stage runs at the top too, and the shift constraints cut
  hold from the asynchronous resets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement and repair
     - 521 s
     - +0.8 ps on ideal clocks, 53,953 cells
   * - clock tree and repair
     - 585 s
     - -92.6 ps at SS, FF hold +0.2 ps, 238 delay buffers
   * - global route and repair
     - 720 s
     - -55.1 ps at SS, no overflow
   * - detailed route
     - 1,558 s
     - 0 markers, 0 antenna violations
   * - routed repair (extracted)
     - 964 s
     - FF hold -7.8 to +8.0 ps, 281 cells changed, 562 nets rerouted, 0 markers
   * - finishing and stream
     - 187 s
     - SS setup -42.0 ps, FF hold -0.4 ps (flow's own extraction)

The tree put the shard sinks 191.4 to 275.2 ps behind their pins and
balanced the branches to 558.0 to 584.1 ps at SS. The worst setup paths
still end at the root gates' enables:

.. code-block:: text

    1   20.1   84.8   61.6  747.3 ^ input175/Y (BUFx4_ASAP7_75t_R)
    2   19.8   55.5   99.2  846.5 ^ place29666/Y (BUFx6f_ASAP7_75t_R)
   11   12.2   39.8   90.2  936.7 ^ place29665/Y (BUFx6f_ASAP7_75t_R)
   18   17.3  135.0   97.3 1034.0 ^ place29664/Y (BUFx2_ASAP7_75t_R)
    2    1.5   29.8   55.6 1089.6 ^ _73378_/Y (AO21x1_ASAP7_75t_R)
    1    0.4   16.2   32.2 1121.8 ^ u_clock_reset.g_core_gate[21]/ENA

This is the placed top on ideal clocks, where the path still met by 27.9 ps.
The AND-OR is now the only logic, and the time goes to the wire from the
feed's pin on the east edge to the root at the spine centre. The gate is
clocked about 200 ps ahead of the registers, so the enable cannot depend on
a late port at all. The next step is an output stage of two entries in the
merge, so that the ready moves only a read slot and a count. A trial of that
change passed every bench run but one: in ``test=resync`` the top-five book
of instrument 0 was republished twice, once with the marker's stamp and once
with the following delta's, which needs to be understood first.

Sign-off of top-10
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dragontail.toml -j 8 --record`` ran whole. RTL,
structure, equivalence, crossings, parasitics, power and LVS, which failed or
could not run in top-8, now pass, the last after the shard's tie fix.
Structure needed [[allow]] entries for the lockup latches, the reserved
delta fields, the AXI bits that the slave does not decode and the records'
zero fields. What stays open is listed in ``signoff/pending``:

.. code-block:: text

    fail setup/func/SS: -0.049519 ns (at least 0), t5_ready to u_clock_reset.g_core_gate[23].u_gate.u_icg/ENA; 62 of 27029 endpoints miss
    fail hold/func/FF: -0.000417 ns (at least 0), u_merge_t5.g_input[1].spare_data[336]_reg/QN to u_merge_t5.g_input[1].data[336]_reg/D
    fail recovery/shift/SS: -2.2946 ns (at least 0), s_axi_aresetn to u_clock_reset.u_axi_divider_sync.first_n_reg/RESETN
    fail slew/func/SS: 59 pins over; worst place24010/Y 0.3694 ns (at most 0.32)
    fail slew/func/TT: 228.8 ps (at most 60), u_axi_regs.read_index[0]_reg/CLK; 57 of 12979 pins over
    fail synth/test=workload: fails from seed1: BENCH FAIL edge 21: AXI ready high during the AXI reset
    fail drop/VDD: 2.2584 % (at most 2), 14.2 mV at u_shard4 (59.31, 108.993)

DRC (65 minutes of the run, on 516 of the die's 2,576 windows) finds 12
width markers on the upper clock tree near the root:

.. code-block:: text

    fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (225.65, 275.66)
    fail rule/M7.W.3: 8 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (300.43, 276.02)

The non-default rule gives those nets twice the minimum width, an even
multiple. Three times the width meets the rule and the requirement alike.

The recovery miss came from the shift constraints, which set an input delay
on every input, the resets included. They now leave the resets out, which
was checked by a run of the timing checks alone after the whole run (see the
README). The gate-level failure comes from the new divider record: after a
random power-up its last bit can already be set, so the phase is cleared and
``axi_clk`` stops before the slave's reset has acted. The AXI read gate sits
behind the divider's gate, and its net got no tree.

Flat timing (``make flat-timing``, both final netlists with each shard copy's
SPEF, one session per corner and mode, 5% OCV) fails in three of six
sessions. At SS in function, setup misses by 61.3 ps from ``u_shard0``'s
outputs into the top (-13.4 to -46.4 ps for the other copies) and by 42.1 ps
inside every copy, as the shard alone. At FF, hold between the top and every
shard is met by at least 11.4 ps (``u_shard3``'s outputs) and inside each
copy by 7.8 ps; the one miss, -0.4 ps, is the top's own spare register that
sign-off reports too. TT in both modes and SS in shift pass. Each session
took 7 to 10 minutes on 2 threads.

The per-shard clock report (``make clock-report``, same sessions) passes.
At SS in function the 62,829 ``clk`` sinks arrive at 454.1 to 543.0 ps (88.9
ps of skew), each shard's pin at 240.0 to 255.0 ps and its flops and SRAM
pins within 67.6 ps; ``axi_clk`` reaches its 62 sinks at 450.9 to 520.3 ps.
The worst clock-tree slew, 234.5 ps at SS, is at the AXI read registers
behind the read gate; the constraints set no clock transition limit, so the
script reports it only, and sign-off's clocks check fails on it.
