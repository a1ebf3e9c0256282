Lane: ninth route, port-level mends
===================================

This run rebuilt the lane from synthesis on the RTL of ``24ae9df``, which
mends four port-level faults found at the lane's ports. A configuration
request and ``cfg_enable`` in the first cycle after ``rst_n`` rises are
now registered on the port's reset, so the request is answered and a
table write in that cycle is refused while the lane is enabled.
``status_idle`` counts the cycle in which a tile passes from the
dequantizer to the back end, and the back-end item count is four bits
wide (it was two, and wrapped with four items held). The directed tests
``first_request``, ``idle_handover`` and ``idle_backlog`` fail on the RTL
before the mends and pass after them.

``make lane-gds NUM_CORES=8`` ran every stage from synthesis, with the
flow of ``f097805``: the change stage's setup repair keeps buffers in
(``-skip_buffer_removal``), the passes name their cells by stage number,
and the final stage takes its input from the Makefile
(``LANE_ECO_LAST``). The whole sign-off ran with ``--record`` beside the
top's build.

A first build on the RTL of ``eabaf7a`` (before the ``cfg_enable`` mend)
read -1.06 ns at placement, -0.89 ns after the tree and -0.93 ns at
global route. Its first change pass stopped in the setup repair's
unbuffer move with GRT-0703, the fault that ``remove_buffers`` had shown
before, hence ``-skip_buffer_removal``. Run again, its second pass
started at -0.787 ns on the routed wires, and the build was stopped when
the ``cfg_enable`` fault was found.

Figures
-------

.. list-table:: Setup WNS in ns at the slow corner (flow; routed rows at
   sign-off's capacitance)
   :header-rows: 1

   * - Stage
     - Eighth route (``2d5b102``)
     - Ninth route (``24ae9df``)
   * - Placement
     - -0.30
     - -0.53
   * - Clock tree
     - -0.13
     - -0.23
   * - Global route
     - -0.79
     - -0.77
   * - Routed, before the first change pass
     - not recorded
     - -0.308
   * - Before the second pass
     - not recorded
     - -0.219
   * - Before the third pass
     - not recorded
     - -0.144
   * - Final stage
     - +0.09
     - -0.08 (TNS -0.49)
   * - Sign-off
     - +0.0932
     - -0.0827, 9 endpoints, TNS -0.490

Each pass gains about 0.1 ns on its own estimate and gives back most of
it when the changed nets are routed again. The three passes took out 44,
33 and 19 single-load buffers, buffered 296, 22 and 6 weak drivers, and
routed 2,244, 1,467 and 624 nets again.

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml -j 4 --record`` (27 minutes, beside
the top's build and a CI run); the figures are in ``runs/signoff.csv``.
The tool's lines, cut to those that are not a plain pass:

.. code-block:: text

   PASS  size         2 of 2 items passed, 19 s
   FAIL  slack        41 of 42 items passed, 450 s
           fail setup/func/slow_1p08V_125C: -0.082684 ns (at least 0), u_record/remaining[7]$_DFFE_PN0P_/Q to u_aligner/window_head[0]$_DFF_PN0_/D; 9 of 13925 endpoints miss, by 0.4903 ns in all
   PASS  drc          3 of 3 items passed, 1447 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1594 s
   figures: bench_block_cycles=64 synth_cells=47077 die_area_um2=1.9437e+06 core_area_um2=1.8963e+06 cell_area_um2=9.8022e+05 wire_length_um=2.8586e+06 power_mw=63.167 period_ns=8.474 setup_slack_ns=-0.082684 hold_slack_ns=0.036169 timed_endpoints=33840 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL rie_lane (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The run had no pending row for slack, so it ended FAIL; the row
``rie_lane:slack`` now lists the miss. Size reads 43,604 cells with
buffers and ties aside (36,000 in sign-off's setting, 54,000 allowed).
Mutants caught 29 of 30 and 19 of 20. Hold is met by 0.036 ns at the fast
corner, and power is 63.17 mW for the workload (an estimate at the
typical corner).

The project's checks on this lane: utilization is 52.04% at the
floorplan and 60.10% routed, and hold buffers are 0.39% of the cell area
(231 cells). ``scripts/clock_tree.tcl`` on the run's netlist and
parasitics passes at the fast corner (0.852 ns, skew 0.230 ns) and fails
at the slow corner: insertion 2.058 ns against 2.0 ns and skew 0.632 ns
against 0.4 ns, with the latest registers the eight of the symbol entry
``g_symbol[17]`` (2.042 to 2.058 ns) and the earliest the quantizer
entries at 1.425 ns. The eighth route read 1.773 ns and 0.362 ns. The
cause was not looked into.

What is left
------------

Setup misses by 0.083 ns on the symbol loop, and the lane's clock misses
the plan's insertion and skew at the slow corner. A fourth change pass
(``make LANE=... LANE_ECO_LAST=5_7_eco`` on a copy of this route's
``5_6_eco.odb``, eight threads) ended at -0.13 ns in the final stage (TNS
-0.35 ns), worse than the third, so the build keeps three. The loop's
logic is about 40 cells deep, and the eighth route closed it by 0.093 ns
where this one misses by 0.083 ns: the margin is within what one
synthesis differs from the next.

.. image:: rie_lane_ninth_route.png
   :alt: The routed lane of the ninth route
