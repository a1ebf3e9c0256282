Lane: sixth route, weak drivers buffered in the change stage
============================================================

This run took the fifth route's routed database (``5_3_drt.odb`` of
``23b2737``, copied with its synthesis, placement and tree) through the
change stage of ``fbe15ba``, the final stage and GDS (``make lane-gds
NUM_CORES=4``), then ran the whole sign-off with ``--record``. Every stage
up to detailed routing is the fifth route's. The change stage, final stage
and GDS took 55 minutes beside the top's sign-off run.

What changed since the fifth route
----------------------------------

On the fifth route, sign-off's worst loop path had one stage of 0.94 ns: a
``nand3_1`` read gate of the symbol array driving 83 fF of wire. The change
stage sizes the loop on the routed wires, but IHP has no larger ``nand3``,
and the resizer's buffer moves cannot build their trees on the routed
database. The change stage now puts a ``buf_8`` at the output of every cell
whose setup slack on the extracted wires is under 0.5 ns and whose output
slew is over 0.4 ns, ahead of the loop sizing. It buffered 81 drivers,
most of them in the aligner and the Huffman decoder.

Flow figures
------------

.. list-table:: Change stage and final, ns (flow, nominal extraction)
   :header-rows: 1

   * - Figure
     - Fifth route
     - Sixth route
   * - Loop sizing, start (after the buffers)
     - -0.542
     - -0.436
   * - Loop sizing, end
     - -0.039
     - -0.009
   * - Final setup WNS / TNS
     - -0.16 / -1.10
     - -0.10 / -0.31
   * - Final hold WNS
     - +0.03
     - +0.03

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml --record -j 2 --out
build/signoff/rie_lane``, 64 minutes beside the top's sign-off run; the
figures are in ``runs/signoff.csv``. The tool's lines, cut to the verdicts
that are not a plain pass:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 3210 s
           fail setup/func/slow_1p08V_125C: -0.39007 ns (at least 0), u_aligner/window_head[9]$_DFF_PN0_/Q to u_aligner/window_head[13]$_DFF_PN0_/D; 16 of 13921 endpoints miss, by 3.932 ns in all
   PASS  drc          3 of 3 items passed, 3048 s
   figures: ... power_mw=62.522 period_ns=8.474 setup_slack_ns=-0.39007 hold_slack_ns=0.034635 ...
   SIGNOFF OPEN rie_lane (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, crossings,
antenna, placement, equiv, lvs, routing, grid, macros, parasitics,
electrical, corners, bench, power, ir, coverage, constrained, exceptions,
clocks, sdc, gatesim, rtl, mutants, goals. Hold is met (+0.035 ns at the
fast corner). The static drop is 0.12% (1.44 mV) on VDD, as on the fifth
route.

Past the head register's clock-to-output (0.54 ns), no stage of the worst
path takes over 0.33 ns. Its time is spread over the compares, the
shortest-match tree and a chain of four buffers in the decoder (0.70 ns),
so that further buffering of single drivers would gain little. The loop stays the lane's open
item.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/scan_shift.py`` on ``6_final.v``
     - six chains, longest 963 flops
     - PASS
   * - ``scripts/utilization.py``
     - 51.93% at the floorplan, 61.40% final
     - PASS
   * - ``scripts/hold_buffers.py``
     - 212 delay cells, 3,462 um2, 0.34% of cell area
     - PASS
   * - ``scripts/rebank_check.py`` (``1_synth.v``, ``6_final.v``,
       ``6_final.def``)
     - no 512x64 in 377,455 instances
     - PASS
   * - ``scripts/current_density.py`` on sign-off's supply currents
     - worst 13.3% of a Metal1 rail's limit (VDD), vias under 4%
     - PASS
   * - ``scripts/clock_tree.tcl``, lane alone
     - insertion 1.837 ns against the plan's 1.5 ns, skew 0.477 ns
     - FAIL (open)

The top's tenth route (:doc:`rie_top_tenth_route`) was built with the
fifth route's lane, not this one.

.. image:: rie_lane_route.png
   :alt: The routed lane, SRAMs at the north edge, pins on the south edge
