Idle power, SLVT share and hold buffers
=======================================

The ASIC's thermal budget assumes that three of its four segments sit near
idle, so an idle Dragontail-MDP must draw little more than its leakage and its
ungated clock. Three targets follow from this and from the clock plan, and the
sign-off command measures none of them. The project checks them with its own
scripts on the placed databases of both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
   * - idle standard-cell power against full load, both at SS (0.63 V, 100 C)
     - at most 15%
     - ``scripts/power_ratio.sh``
   * - SLVT cells, per level
     - at most 28%, and no SLVT flop or clock cell
     - ``scripts/vt_share.tcl``
   * - hold buffer area against standard-cell area, per level
     - under 10%
     - ``scripts/hold_share.tcl``

The idle target belongs to the assembled subsystem, since the thermal budget
is per segment. When both levels run, ``power_ratio.sh`` judges only the
subsystem row and prints each level's share beside it as information. A level
run alone is judged on its own.

The plan aims at 10% SLVT or less. ``vt_share.tcl`` notes a share between 10%
and 28% but fails only above 28%.

Running the checks
------------------

You run the power check from the repository's root after both levels are
placed and the shard's abstract exists::

    scripts/power_ratio.sh
    scripts/power_ratio.sh --levels shard --db shard=build/shard/5_place.odb

The other two checks read one database each, given in ``DB``::

    DB=build/shard/5_place.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl
    DB=build/dragontail/5_place.odb openroad -no_init -no_splash -exit scripts/hold_share.tcl

``--limit``, ``VT_LIMIT_PCT`` and ``HOLD_LIMIT_PCT`` override the limits, which
is only meant for showing that a check fails. Every script prints its progress
and ends with PASS or FAIL for each level.

.. list-table::
   :header-rows: 1

   * - Exit status
     - Meaning
   * - 0
     - every level passed
   * - 1
     - a target is missed, or the check could not run (a missing tool,
       database, Liberty file or dump, a failing bench, an unparsed report
       line)
   * - 3
     - ``hold_share.tcl`` only: the database has no clock tree and no hold
       buffer, so the check is not applicable before CTS

Make accepts status 3 only from a database before CTS. From CTS on, the same
status is a failure.

How the power figures are made
------------------------------

The activity comes from the top-level testbench. Its ``+test=workload`` run
offers one random delta per cycle over all 512 instruments and measures 3,000
cycles, and its ``+test=idle`` run sends no delta for 3,000 cycles while every
feed is ready. The bench prints the start and end of each window as
``FIGURE load_from_ns``, ``load_to_ns``, ``idle_from_ns`` and ``idle_to_ns``.

``power_ratio.sh`` then takes these steps.

1. It builds the bench with Verilator from the files in
   ``designs/dragontail.json``, ``sim/fakeram7_64x256.sv``, the clock gate
   model ``tests/power/ICGx1_ASAP7_75t_R.sv`` and the wrapper
   ``tests/power/activity_tb.sv``.
2. It runs each test once to read the window and check for BENCH PASS, and
   once more with the dump starting at the window.
3. For each level and test it starts OpenROAD on ``scripts/power_ratio.tcl``,
   which reads the SS Liberty of every threshold flavour, the macro Liberty,
   the database and the level's function-mode SDC, and estimates wire loads
   from placement with the platform's layer RC.
4. ``scripts/power_activity.py`` renames the RTL signals of the window to the
   netlist's driver pins and writes them as a new VCD, which ``read_vcd``
   annotates.
5. OpenSTA propagates activity from the annotated pins to every other pin, and
   ``report_power`` gives the groups. Standard-cell power is the sum of the
   sequential, combinational and clock groups and of the unbuffered clock
   pins described below. Macros are left out.

The shard's activity is that of ``dragontail_tb.dut.u_shard0``, and the top's
that of ``dragontail_tb.dut`` with the eight shards as macros. The subsystem
row adds the top and eight times the shard, since the workload spreads evenly
over the shards.

The renaming is needed because synthesis flattens each level. A register's
flop keeps its name with a ``_reg`` suffix (``u_conflate.ask_dirty[5]_reg``),
while the dump holds ``u_conflate`` and ``ask_dirty[5]``, which ``read_vcd``
cannot match. A ``QN`` output carries the register inverted. Ports, SRAM
outputs, shard outputs and the clock gates that the RTL instantiates keep
their names. Every other pin (the logic from ABC, buffers from repair and the
few unnamed flops) takes propagated activity. Each run prints the share of
register outputs annotated, and it fails below 90%, since the figure would
then rest mostly on propagation.

Two kinds of array are named differently by synthesis. A packed array of
records, such as a tier buffer's entries, becomes one vector, and the script
reads the declared direction of each array from the RTL files to find which
element a bit belongs to. The level memory in ``u_level_update`` is widened
to words of several levels (``read_level[word][bit]``), and the word width is
taken from the highest word and bit in the netlist. A flop whose element
cannot be settled stays unmatched, and its reason is written to
``unmatched.txt``. Two flops that map to one RTL bit stop the run. On run
r3's final shard, 6,551 of 6,557 register outputs match (99.9%). The six left
are the scan lockup latches, which have no RTL register.

What the figures rest on
------------------------

- The SS Liberty of the ASAP7 kit (0.63 V, 100 C), whose power tables are the
  kit's own.
- Zero-delay RTL simulation, which has no glitches, so combinational switching
  is propagated rather than simulated.
- Shard 0 stands for every shard.
- Wire loads estimated from placement with the platform's layer RC, not from
  extraction, until the check is pointed at a routed database.
- The SRAM macros have a typical-only view at 0.7 V and 25 C, and the shard's
  Liberty abstract carries no power, so both are left out of the ratio.

Clock network before CTS
------------------------

Before CTS the clock is ideal. No clock buffer or clock wire exists, so their
power is not counted, and each run says so. The clock gates, the nets they
drive and the internal power at every register clock pin are counted, each at
its annotated activity, so a closed gate removes the power of its branch.

The clock pins that the clock port drives directly (registers and clock gates
outside any gated branch) belong to no cell's power, because no cell drives
their net. The script adds their switching, half the pin capacitance times the
square of 0.63 V times each pin's transition rate, to the standard cells and
prints it as the unbuffered clock pins. The tree's last buffers will carry this
load once it exists. Macro clock pins are left out, and wire capacitance on
these nets is not counted. Once the database has a clock tree, the clock is
propagated, its buffers count like any other cell, and no unbuffered pin
remains.

SLVT share
----------

``vt_share.tcl`` counts the cells of one level by the suffix of their name:
``_R`` (RVT), ``_L`` (LVT), ``_SL`` (SLVT) and ``_SRAM``. Taps, fillers and
decaps are left out, and macros are counted apart. A cell name without one of
these suffixes stops the check. Flops and latches are found by name, and clock
cells by walking back from every clock pin through buffers, inverters and clock
gates to the port, so a clock tree from CTS is included.

Hold buffers
------------

``repair_timing -hold`` names each buffer it inserts ``hold`` and a number.
``hold_share.tcl`` adds up the area of these cells and divides it by the area
of all standard cells, taps, fillers and decaps left out. Before CTS there are
none to count, and the check ends with status 3.

Static IR drop
--------------

Two tools measure the static drop, and they do not model the top alike, so
their figures differ. The sign-off's ``ir`` check is binding. It solves each
level's grid at the workload's power and, at the top, gives every shard the
power of the shard's own run. ``scripts/ir_drop.tcl`` splits the drop between
the levels as doc/plan.rst shares it out (1% for the shard, 2% for the top).
It solves one level at a time with OpenROAD's PDNSim, and at the top it hands
each shard's power to PDNSim as the power of one instance.

On the same database of run top-10 the sign-off found 2.26% on VDD and 2.15%
on VSS, and the split script 1.752% and 1.671%. The sign-off's worst nodes
lay at the centres of the shards' outlines (``ir/VDD.voltage.csv`` of that
run), which points to each shard's current being drawn at one node there,
whereas PDNSim spreads an instance's power over its supply pins. The split
script therefore measures the top's mesh and straps as the plan budgets
them, and the sign-off adds a drop from that node to the shard's pins, which
the split script leaves to the shard's own share. How the sign-off places a block's current is not
stated in its help and was not confirmed otherwise. When the two disagree,
the sign-off's figure is the one reported against the limit. The shard alone
gives 0.27% in sign-off (run r3) against its 1% share.

Tests of the checks
-------------------

``tests/own_checks.sh`` builds three small databases from
``tests/cases/own_checks.v``: one placed, one with a clock tree of SLVT
buffers, and one with hold repair at the fast corner on top of that tree. It
checks that each script gives the verdict it must: an SLVT share over the
limit, an SLVT flop, SLVT clock gate and SLVT clock buffers, status 3 before
CTS, a pass with no hold buffer after CTS, hold buffers over 10%, a missing
database and a dump that ends inside its window. The power ratio itself is
shown to fail with ``--limit`` set below a measured ratio.
