Lane views: routed wires missing from the timing views
======================================================

``make views-lane`` was run on a lane built by ``make lane-gds`` at
``8d2730f`` (its ``6_final.odb`` and GDS, copied), with the views script
of ``cb297b5``, which wrote the Liberty as the earlier lane views had.
Each corner's session extracted the routed lane and wrote the timing
model. The clock latency that the slow session reported looked short
against the final stage's 1.85 ns, so the same lane was timed at the slow
corner alone in three ways: extracted in the session, extracted and read
back from the written SPEF, and with the driving cell left in the SDC.

Cause
-----

``extract_parasitics`` fills the database's parasitics but gives the
timer nothing. After it, every driver was unannotated and every net had
zero wire capacitance::

  Net clknet_1_1__leaf_u_regs/g_symbol[25].gated_clk
   Wire capacitance: 0.0000
  Found 62202 unannotated drivers.

With the SPEF written and read back, the same net carries 15.9 fF of wire
and only the 270 ``clkload*`` cells, whose outputs drive nothing, stay
unannotated. A lane view written from a routed database by the earlier
script therefore held the lane's gates but none of its wires. A view from
a placed or clock-tree database took ``estimate_parasitics`` and was not
affected. The flow's own stages and sign-off read SPEF files and were not
affected either.

Fix
---

Each Liberty session now writes its extraction to a SPEF, reads it back
and reports the annotation (``4f35b35``). The driving cell on ``clk``,
which the views leave out on purpose, accounts for 0.09 ns of the rest
(1.31 ns with it, extracted in the session).

.. list-table:: Lane views before and after the fix (the same lane)
   :header-rows: 1

   * - Figure
     - Wires left out
     - Wires read back
   * - Registers behind ``clk``, slow corner
     - 0.79 to 1.22 ns
     - 1.02 to 1.60 ns
   * - Registers behind ``clk``, typical corner
     - 0.50 to 0.78 ns
     - 0.68 to 1.06 ns
   * - Registers behind ``clk``, fast corner
     - 0.35 to 0.53 ns
     - 0.49 to 0.74 ns
   * - ``cfg_ack`` clock to output at 1 fF, slow
     - 1.328 ns
     - 1.811 ns
   * - ``cfg_ack`` clock to output at 1 fF, fast
     - 0.577 ns
     - 0.851 ns
   * - ``tile_ready`` clock to output at 1 fF, slow
     - 1.379 ns
     - 2.034 ns
   * - ``pix_valid`` clock to output at 1 fF, slow
     - 1.418 ns
     - 2.100 ns
   * - Unannotated drivers
     - 62,202
     - 270

The views' extraction uses the flow's nominal rules and no derates, so its
latencies stay below sign-off's on the same kind of lane (1.837 ns on the
sixth route, maximum RC and 5% derate).

What was not checked
--------------------

The top has not been built or signed off with the corrected views. Top
runs whose lane views came from a routed lane timed the lane's ports
without the lane's wires. On this lane that made the outputs 0.48 to
0.68 ns early at the slow corner. How much that moved the top's own
sign-off slack on paths through the lane links is not known. The flat
timing check reads both levels' netlists and SPEF, not the views, and is
not affected.
