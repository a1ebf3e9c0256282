Top: thirteenth route, on the ninth lane
========================================

This run builds the top on the RTL of ``24ae9df``, whose band writer now
counts and reports an abandon beat with no band open and a band that a
``BAND_FIRST`` tile abandons, on the ninth lane route
(:doc:`lane_ninth_route`), whose views it wrote first. ``make top-gds``
started from synthesis with the flow of ``f097805`` (the top's stage
scripts are those of the twelfth route). It had not finished when this
record was written: detailed routing had ended with no violation and the
router was repairing 47 nets over the antenna rules, so there is no final
stage, GDS or sign-off figure for this route yet.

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

Global routing had no overflow, and hold mending placed 836 and 221 delay
cells in two rounds (983 and 333 on the twelfth route). The first pass of
detailed routing ended with no violation.

What is left
------------

The final stage, the GDS, the top's sign-off run (whole or timing checks
with levels) and the project's flat timing and clock checks on this
route. Until they run, the top's sign-off figures in the README are the
twelfth route's, on the RTL before the mends.

.. image:: rie_top_thirteenth_grt.png
   :alt: The top of the thirteenth route at global routing
