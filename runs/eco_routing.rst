Routed repair routing
=====================

The routed repair (``flow/eco.tcl``) routes the nets that its changes touch.
Until now a DRT-1231 stop, or markers left after those nets, made it take up
every signal wire and route the whole layout again. This record follows the
shard's first repair round from release 1.1's routed shard
(``7_route.odb`` of run rel2, flow of commit b77b508), which inserts 690 hold
buffers (``BUFx2_ASAP7_75t_R``) and takes up 1,363 nets, and then the top's
shift round from rel2's ``7_eco.odb``. Every run below used the flow of
b77b508 with its shard and top constraints, on a shared machine with a load
of 12 to 15 on 15 cores.

The stop
--------

Run eco-1 repeated the stage at b77b508 with 8 threads and stopped where rel2
had, in the router's 2nd iteration, and was ended there by hand. Its last
lines before the fallback::

    [INFO DRT-0199]   Number of violations = 141.
    Viol/Layer          M2     V2     M3     M4
    EOL                  5      0      2      1
    Metal Spacing        5      0      5      0
    Short               75      1     11      0
    eolKeepOut          27      0      6      3
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 132 violations.
        elapsed time = 00:00:53, memory = 8532.63 (MB).
    [ERROR DRT-1231] Pin u_tier_out.u_top_fifo.entry\[128\]_reg/SI does not have access point
        Completing 90% with 132 violations.
    flow: took up the wires of _15580_ for u_tier_out.u_top_fifo.entry\[128\]_reg/SI
    flow: took up every signal wire

Runs eco-2 to eco-5 started from eco-1's database as written after
``global_route -end_incremental``, which keeps the guides, and ran 4 threads
each, two at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Result
     - Time
   * - eco-2
     - ``detailed_route`` as in the flow
     - the same stop at the same pin and iteration
     - 1,757 s
   * - eco-3
     - ``pin_access`` first (309 s), then ``detailed_route``
     - the same stop, since ``detailed_route`` computes access again
     - 2,099 s
   * - eco-4
     - as eco-2, then the five nets of ``entry[128]_reg`` taken up and
       routed again in the same session
     - no second stop, 132 markers from its 4th iteration to its last (63rd)
     - 3,157 s
   * - eco-5
     - as eco-2 with the 1,126 unchanged nets that cross a new cell taken up
     - no stop, 0 markers after 8 iterations
     - 2,115 s

The stopped cell is an unchanged scan flop (``SDFHx1_ASAP7_75t_R``, flipped
to MX) at (56.430, 27.810) um. No cell moved or changed size in this round,
no new buffer stands in its row, and the nearest lies 1.7 um away. Since every
changed cell is a new ``BUFx2``, the flop shares no master, and so no access
pattern, with a changed cell. Its SI pin is an M2 shape from x = 56.897 to
57.020 um, which crosses the gcell edge at x = 57.000 um (gcell 100 of
0.57 um). The router repairs in windows of seven gcells, which it shifts
between iterations, and the stop came only in the 2nd iteration, while it
repaired a short 1.46 um below the pin (``_21488_`` against ``net11337``).
The pin's access point lies at x = 56.925 um, before that edge, and the route
stage's wire reaches the pin from beyond it. At the top,
``u_counters.g_counter[1].value[22]_reg/SI`` spans x = 227.321 to
227.444 um across the edge at 227.430 um (gcell 399, exactly 57 windows of
seven), and there the stop came in the 0th iteration, whose windows are not
shifted. Both cases fit a router that finds no access point for a pin that a
window's edge cuts when its access points lie in the next window. The
router's source was not read, so this is an inference from two pins. Why the
top's 0th iteration works on an unchanged net far from any change was not
found.

The markers
-----------

Every one of the 141 markers after eco-2's first two iterations lies between a
changed net and an unchanged one, and 137 of them lie on a wire of the
unchanged net exactly where the route stage left it. The router had moved
none of those wires after two iterations, and the stop above came while it
repaired such markers.

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - V2
   * - short
     - 75
     - 11
     -
     - 1
   * - end-of-line keep-out
     - 27
     - 6
     - 3
     -
   * - end-of-line spacing
     - 5
     - 2
     - 1
     -
   * - metal spacing
     - 5
     - 5
     -
     -

The 132 markers that rel2 reported after routing every wire are not in its
layout. They are identical in rule, layer, box and nets to eco-4's final 132,
and in neither layout does any of them have a wire of both its nets at its
box. A second ``detailed_route`` in the session keeps the stopped attempt's
markers, and its iterations never clear them. None of the 21 markers of
rel2's top shift round has wires of both its nets at its box in the final
layout either. Both counts came from the retry, not from the layouts, and
the full reroute gained nothing against them.

Note that ``drt::check_drc`` on a database read back cannot replace the
router's report. It found 175 markers on the shard's ``7_route.odb``, whose
router report was empty, and 182 on eco-5's result, 156 of them the same.
None is more than 42 nm across, and 146 of the 175 name a single net.

The change
----------

The repair now takes up, besides the changed nets, every unchanged net with
a wire or via on M1 or M2 over a changed cell. Each routing attempt runs
``flow/eco_route.tcl`` in an OpenROAD session of its own on a database that
the repair session writes, so that no attempt inherits another's markers.
After a DRT-1231 stop the next attempt also takes up every net of the named
cells, and after markers every net that a marker names. The third failed
attempt is followed by a fourth that takes up every signal wire, which the
log marks with ``flow: FALLBACK``. A stop in that attempt, a stop without a
named pin, a failed session or a missing router report ends the stage with
an error (FLW 52, 56, 55 and 54). Note that the stage's stamps in the
``Makefile`` list ``flow/eco.tcl`` but not ``flow/eco_route.tcl``, so a
change to the latter alone does not rerun the stage.

Run eco-6 ran the shard's first round with this change from rel2's
``7_route.odb`` with 8 threads. Slack after the round comes from each
layout's own extraction read as the next round reads it (SS and FF, scan
enable free for hold).

.. list-table::
   :header-rows: 1

   * - Shard, round 1
     - rel2 (b77b508)
     - eco-6
   * - threads
     - 10
     - 8
   * - stage time (``7_eco``)
     - 2,528 s
     - 985 s
   * - routing attempts
     - 2, the second over every wire
     - 1
   * - nets routed
     - 1,363, then every signal net
     - 2,489
   * - markers in the stage's report
     - 132
     - 0
   * - setup at SS after the round
     - +30.7 ps
     - +30.3 ps
   * - hold at FF after the round
     - +10.3 ps
     - +11.9 ps

Its router log::

    flow: 690 cells are new, resized or moved
    flow: 1363 nets to route again
    flow: 1126 unchanged nets cross the changed cells and are routed again
    flow: routing attempt 1
    [INFO DRT-0199]   Number of violations = 6399.
    [INFO DRT-0199]   Number of violations = 262.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:27:38, elapsed time = 00:12:17, memory = 6372.11 (MB), peak = 7668.65 (MB)
    flow: 0 routing markers after attempt 1

The shard takes one repair round (``ECO_ROUNDS = 1``), so no second round
followed. Its layout was then finished by ``flow/final.tcl`` (1 thread) and
streamed to GDS, and a partial sign-off
(``signoff run signoff/shard.toml --only routing,antenna,drc,lvs -j 1``)
passed routing (6 of 6, 548 s), drc (3 of 3, 1,672 s) and lvs (7 of 7),
with antenna not applicable to the kit.

The top's shift round
---------------------

Run eco-7 ran the top's shift round with this change on rel2's
``7_eco.odb`` and its extraction, with 7 threads. The repair matched rel2's
(14 cells, 24 nets), and 16 unchanged nets crossed the new cells. The first
attempt stopped at the same pin as rel2, and the second, with that cell's
five nets taken up as well, routed clean::

    flow: routing attempt 1
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 80% with 44 violations.
    [ERROR DRT-1231] Pin u_counters.g_counter\[1\].value\[22\]_reg/SI does not have access point
    flow: detailed routing stopped with DRT-1231 at u_counters.g_counter\[1\].value\[22\]_reg/SI
    flow: routing attempt 2
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    flow: 0 routing markers after attempt 2

.. list-table::
   :header-rows: 1

   * - Top, shift round
     - rel2 (b77b508)
     - eco-7
   * - threads
     - 10
     - 7
   * - repair session (``7_ecoshift``)
     - 4,009 s
     - 1,931 s
   * - routing attempts
     - 2, the second over every wire
     - 2, the second with five more nets
   * - markers in the stage's report
     - 21
     - 0
   * - setup at SS after the round, shift and function
     - +1,230.3 and +7.2 ps
     - +1,230.6 and +6.1 ps
   * - hold after the round, shift (worst corner) and function (FF)
     - +8.6 and +11.5 ps
     - +10.2 and +11.0 ps

The round's input had +6.1 ps of setup at SS in function, so routing only
the changed nets left it there, while rel2's full reroute moved it by 1.1 ps
and took shift hold below the round's 10 ps margin.

What was not checked
--------------------

Only the retry after a stop has met the router itself (eco-7). The marker,
fallback and error paths were run only with a stand-in for
``flow/eco_route.tcl`` that stops, leaves a marker, writes no report or
fails, on eco-2's database, and no test in the repository covers them. The
top's layout of eco-7 was not finished or signed off. The shard's new
constraints of commit b97fd45 were not used, so a flow run at the present
commit repairs a different set of cells.
