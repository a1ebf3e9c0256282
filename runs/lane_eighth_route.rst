Lane: eighth route, sign-off capacitance in the flow and three change passes
============================================================================

This run rebuilt the lane from its clock tree with four changes against
the seventh route, all in the flow; the RTL and the stages up to placement
are those of the seventh route. ``make lane-gds NUM_CORES=8`` ran the
clock tree, global and detailed routing on the seventh route's placed
database (``4_place.odb`` of ``15eb2ca``, same inputs), then the three
change passes, the final stage and the GDS, all at eight threads. The
passes ran in three build folders, each on the previous folder's copy of
its input. The whole sign-off ran with ``--record`` beside a top build.

What changed and why
--------------------

Sign-off times the slow corner with the extracted capacitance 12% above
nominal and the fast corner 12% below it (the ``C_UNIT`` of its corner
SPEFs; its ``corners`` check says so), and the flow had read its own
extraction at nominal. On the seventh route's routed database the change
stage therefore saw the loop about 0.2 ns better than sign-off. The stages
now read their extraction at sign-off's scale
(``flow/common/corners.tcl``): the lane's change stage and final stage,
the top's final stage, and the views. Rerun on the seventh route's
routed database with that one change, the final stage read -0.136 ns and
sign-off -0.1356 ns: the flow's slack now equals sign-off's.

The seventh route's latest registers were the dequantizer's entries, 16
to a clock gate, behind a buffer and four leaf buffers. Each gate of nine
to sixteen registers now drives two buffers beside it, one for each half
of its registers (64 gates). Placed at the middle of their halves the two
buffers were slower, since the gate's weak output then drove their long
wires (latest register 2.20 ns against 1.93 ns on the placement
estimate), so they sit at the gate.

On sign-off's worst paths the placer's timing-driven rounds and the
repairs had left buffers that drive one load a few um away at the far end
of a long wire, each 0.14 to 0.24 ns. The change stage now takes out such
buffers (one load within 40 um) on setup paths under 0.1 ns, by odb, and
joins their nets under a new name. ``remove_buffers`` stopped the stage's
incremental global route (GRT-0703). The stage's own fanout repair had put
13 loop loads behind a ``sg13g2_buf_2``, 0.46 ns on sign-off's worst path,
so the stage keeps ``sg13g2_buf_2`` out of its repairs as well as
``sg13g2_buf_1``.

The nets that a change pass routes again come out slower than its
estimate, so the stage now runs three times, each pass on the extraction
of its input (``5_3_drt`` to ``5_4_eco``, ``5_4_eco`` to ``5_5_eco`` and
``5_5_eco`` to ``5_6_eco``).

Figures
-------

.. list-table:: Setup at the slow corner in ns, sign-off's capacitance
   :header-rows: 1

   * - Run
     - Final stage
     - Sign-off (WNS, endpoints, TNS)
   * - Seventh route (``15eb2ca``)
     - +0.02 at nominal capacitance
     - -0.200, 16, -1.94
   * - Seventh route's routed database, change stage at sign-off's
       capacitance
     - -0.136
     - -0.1356, 10, -0.77
   * - New tree, buffers taken out, one change pass
     - -0.142
     - -0.1424, 12, -0.80
   * - Two change passes
     - -0.09 (TNS -0.17)
     - not run
   * - Three change passes
     - -0.09 (TNS -0.33)
     - not run
   * - Two passes without ``sg13g2_buf_2``
     - -0.02 (TNS -0.03)
     - -0.0192, 2, -0.034
   * - Three passes without ``sg13g2_buf_2`` (eighth route)
     - +0.09
     - +0.0932, 0, 0

The stages up to routing read: placement -0.30 ns (the seventh route's),
clock tree -0.13 ns, global route -0.79 ns. The second row's sign-off
figure comes from ``signoff run --only parasitics,corners,slack,clocks``,
the third's and the sixth's from whole runs in their own build folders,
which ended OPEN on slack alone; the rows marked not run were judged on
the final stage, whose figure equalled sign-off's on every run where both
were read. Before ``sg13g2_buf_2`` was kept out, a third pass
took the worst slack no further and doubled TNS; with it kept out, the
third pass took the lane from -0.02 to +0.09 ns.

Two ideas were tried and not taken. Global placement with
``-keep_resize_below_overflow 0`` keeps none of the timing-driven rounds'
buffers (8,085 of the seventh route's 57,067 cells), so the placement
stage buffers the finished placement itself; its repair then ended at
-3.25 ns on 222 endpoints against -0.30 ns, since the fanout trees of
``repair_design`` after placement are slower than the placer's own.
Taking out the 76 buffers of three loads or fewer on the paths under
0.5 ns took the seventh route's routed lane from -0.12 to -1.15 ns on the
stage's nominal extraction: most of them split large loads.

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml -j 4 --record`` (18 minutes, beside a
top build); the figures are in ``runs/signoff.csv``. The tool's lines,
cut to those that are not a plain pass:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1083 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1096 s
           note: survivor 103 (control): rtl/lane/lane_reader.sv:198: u_backend.u_reader.token_row is never reset
   figures: bench_block_cycles=64 synth_cells=47116 die_area_um2=1.9437e+06 core_area_um2=1.8963e+06 cell_area_um2=9.8208e+05 wire_length_um=2.769e+06 power_mw=62.832 period_ns=8.474 setup_slack_ns=0.093168 hold_slack_ns=0.063777 timed_endpoints=33828 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rie_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first whole run on this build stopped its slack check on the pending
row ``rie_lane:slack``, under which nothing failed any more; the row was
taken out and the run made again, above. Setup is met by 0.093 ns at the
slow corner and hold by 0.064 ns at the fast corner; power is 62.83 mW
for the workload (an estimate at the typical corner).

The project's checks on this lane: ``scripts/clock_tree.tcl`` on the
run's netlist and parasitics passes at both corners (slow: insertion
1.773 ns, skew 0.362 ns; fast: 0.757 ns and 0.156 ns; limits 2.0 ns and
0.4 ns), utilization is 52.05% at the floorplan and 60.20% routed, hold
buffers are 0.30% of the cell area, and current density passes on the
run's drop analysis (at most 18.8% of a limit, VDD on Metal1). The change
passes took out 24, 18 and 5 single-load buffers, buffered 199, 34 and 7
weak drivers, and routed 2,210, 912 and 473 nets again.

What is left
------------

Nothing at this level is open in sign-off. The DRC leaves out the kit's
extra rules and density, as sign-off does above 10,000 cells. The
comment in ``flow/rie_lane/eco.tcl`` that gives the passes' figures
(-0.14 and -0.09 ns) describes the passes before ``sg13g2_buf_2`` was
kept out; with it kept out the second pass ended at -0.02 ns and the
third at +0.09 ns, as in the table above.

.. image:: rie_lane_eighth_route.png
   :alt: The routed lane of the eighth route
