Lane: first early sign-off
==========================

This run held the lane's constraints to the specification's limits on the
placed database of the first placement run, with ideal clocks and no
parasitics:

.. code-block:: text

   signoff run signoff/rie_lane.toml --early build/runs/lane-b3411e2/build/rie_lane/4_place.odb --out build/signoff_lane_early

An earlier try on a throwaway netlist had failed the ``sdc`` check, because
the configuration gave no driver for ``clk`` and no port budgets for scan
shift. Both were added to ``signoff/rie_lane.toml`` before this run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 77 s
   PASS  constrained  19 of 19 items passed, 78 s
   PASS  sdc          20 of 20 items passed, 78 s
   figures: timed_endpoints=41404 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL rie_lane (not signed off): 4 passed; not applicable: placement; not run: ...

The four exceptions are the case analysis on ``scan_en`` and ``test_mode`` in
each mode, and each matches paths. Every input and output has a delay, no
endpoint is unconstrained, and the lane has no path between clocks. Slack,
clock latencies and reference pins are judged only by a whole run, which
needs the routed lane.
