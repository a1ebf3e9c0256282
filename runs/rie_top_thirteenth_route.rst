Top: thirteenth route, on the ninth lane
========================================

This run builds the top on the RTL of ``24ae9df``, whose band writer now
counts and reports an abandon beat with no band open and a band that a
``BAND_FIRST`` tile abandons, on the ninth lane route
(:doc:`lane_ninth_route`), whose views it wrote first. ``make top-gds``
started from synthesis with the flow of ``f097805`` (the top's stage
scripts are those of the twelfth route). The detailed-route stage was
stopped during its antenna repair and resumed from the router's saved
first-pass database (``5_3_routed.odb``) with the stage's remaining steps;
the final stage then ran. The route was not signed off: its final stage
read setup and hold misses that the fourteenth route's global-route stage
answers (:doc:`rie_top_fourteenth_route`). Its GDS was not used.

Flow figures
------------

.. list-table:: Worst slack in ns at each stage (flow, placement and
   global-route estimates)
   :header-rows: 1

   * - Stage
     - Setup, slow corner
     - Hold, fast corner
   * - Placement
     - +0.68
     - not repaired at this stage
   * - Clock tree
     - +0.44
     - -0.27 (TNS -106.11), before hold mending
   * - Global route
     - +0.11
     - +0.08
   * - Final stage (extracted, sign-off's capacitance scale)
     - -0.22 (TNS -2.51)
     - -0.08 (TNS -3.65)

Global routing had no overflow, and hold mending placed 836 and 221 delay
cells in two rounds (983 and 333 on the twelfth route). The first pass of
detailed routing ended with no violation.

Final stage
-----------

Detailed routing ended with no violation and no antenna after three
rounds of antenna repair (47, 4 and 1 nets). The final stage's worst
setup path ran from ``u_writer3/drain_slot[1]`` into the beat registers
``u_writer3/u_beats/gen_place[*].value[14]``: a ``nand2_1`` drove 0.167 pF
with 1.56 ns of slew and 1.48 ns of delay, and the same path read
+0.113 ns at global route with an ``o21ai_1`` at 0.90 ns of slew on
0.058 pF. The worst hold paths ran from the stream router's input
registers into its entry registers of separation 0
(``u_router/input_data[9]`` to ``gen_separation[0].gen_entry[3].data[9]``,
-0.077 ns at the fast corner): the entries' gated clock branch came
0.27 ns after the input registers' branch on the routed wires, against
0.16 ns at global route, where hold mending had left them at +0.09 ns.
The top has no change stage on its routed database
(``runs/rie_top_fifth_route.rst``), so the fourteenth route answers both
at global route: weak drivers of long wires on setup paths get a buffer,
and hold is mended to 0.2 ns.

.. image:: rie_top_thirteenth_grt.png
   :alt: The top of the thirteenth route at global routing
