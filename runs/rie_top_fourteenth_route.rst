Top: fourteenth route, on the tenth lane
========================================

This run builds the top on the RTL of ``24ae9df`` and the tenth lane
route (:doc:`lane_tenth_route`, signed off), whose views it wrote first.
``make top-gds`` started from synthesis at eight threads, with the flow of
``9eec6a8``: the global-route stage buffers weak drivers of long wires on
setup paths and mends hold to 0.2 ns (was 0.08 ns), the two answers to
the thirteenth route's final-stage misses
(:doc:`rie_top_thirteenth_route`). The build ran in a folder of its own
beside the thirteenth route's and was then moved to ``build/rie_top``.

Flow figures
------------

.. list-table:: Worst slack in ns at each stage (flow; placement,
   tree and global-route rows are estimates, the final row is extracted at
   sign-off's capacitance scale)
   :header-rows: 1

   * - Stage
     - Thirteenth route, setup / hold
     - Fourteenth route, setup / hold
   * - Placement
     - +0.68 / not repaired
     - +0.68 / not repaired
   * - Clock tree
     - +0.44 / +0.05 after mending
     - +0.36 / +0.05
   * - Global route
     - +0.11 / +0.08
     - +0.46 / +0.18
   * - Final stage
     - -0.22 / -0.08
     - +0.60 / -0.02 (TNS -0.04)

Global routing had no overflow. The new step buffered 119 weak drivers
(read with Metal5 at 0.25 fF/um), and hold mending placed 3,232 and 252
delay cells in two rounds (836 and 221 on the thirteenth route at the old
target). Detailed routing ended with no violation and no antenna after
three rounds of antenna repair (50, 4 and 1 nets). The final stage's
three hold misses are top inputs into the stream router's input
registers (``s_axis_tdata[53]``, ``[16]`` and ``[32]`` to
``u_router/input_data``, -0.018 to -0.003 ns at the fast corner), timed
against the port budgets of the top's constraints.

Whole sign-off run
------------------

``signoff run signoff/rie_top.toml -j 8 --record`` on this route, started
at 03:43. The results below are those it had printed, and the timing
reports it had written, when this record was written (about 1 h 35 min
in, with only the DRC decks still running); the verdict is in the
README's status table once the run ends.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, equiv, structure, rtl,
         crossings, placement, mutants, power, antenna, parasitics
   FAIL  gatesim      0 of 24 items passed, 360 s
           fail synth/test=basic,pclk_from_clk: fails from ones: %Error: rie_lane.sv:326:
           Assertion failed in rie_top_tb.dut.u_u_lane0: back-end item count out of range
   FAIL  electrical   13 of 19 items passed, 3471 s
           fail slew/func/slow_1p08V_125C: 73 pins over; worst ANTENNA_272/A 2.804 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout27590/X 348.5 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout27590/X 313.9 fF (at most 300)
           (and the same three in shift)

Gate-level runs: the lane's back-end count assertion fired at the first
clock edge from all-ones starts, before any reset had reached the lane.
The assertion now waits for the lane's first reset (``1286376``; the
synthesized netlists of both levels are byte for byte the same), and
``signoff run --only gatesim`` on this route then passed 24 of 24.

Electrical: two nets. The data net of bit 39 of ``u_writer1/u_beats``'s
eight beat registers, driven by an ``o21ai_1`` 355 um away, carries 64
antenna diodes that the detailed-route stage's antenna repair added (50, 4
and 1 nets in three rounds), and its loads read 2.80 ns of slew against
2.51 ns. The ``sg13g2_buf_1`` ``fanout27590``, which the global-route
stage's fanout repair added, drives 1.2 mm of wire to six loads of
``u_regs``: 348.5 fF against 300 fF. The global-route stage repairs
capacitance and slew on its estimate and before the diodes exist. (This
record first gave both misses to the one net ``fanout27590``; the
fifteenth route's record corrects it.)

Timing, from the run's reports (worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` slow
     - +0.601
     - +0.236
   * - ``func`` typical
     - +2.121
     - +0.038
   * - ``func`` fast
     - +2.802
     - -0.056
   * - ``shift`` fast
     - +17.673
     - -0.056

The five hold misses are top inputs into the stream router's input
registers at the fast corner, ``s_axis_tdata[53]``, ``[16]``, ``[32]``,
``[114]`` and ``[126]`` to ``u_router/input_data``, -0.056 to -0.010 ns
against the port budgets. The global-route stage mends such endpoints to
0.25 ns, and the routed top lost more than 0.3 ns of it. The cause and
the mend are in :doc:`rie_top_fifteenth_route`.

Mutants caught 26 of 30 and 14 of 20 with 10 survivors. Three of them
are in the top's band writer (``top_band_writer.sv`` lines 567, 584 and
419). Scratch copies of each, applied by hand in the RTL, passed all 12
bench runs with logs equal to the design's, and the RTL shows why each
is equivalent at the ports under legal stimulus: the write at line 567
runs only for a band sent out of column order, which the specification
forbids; the other two change only which half drains first when two
lines tie, and the specification leaves the order of bursts free. The
other seven survivors lie in the lanes' RTL as drawn in the top and were
not looked into.

Project checks
--------------

On this route with the tenth lane, from the run's netlists and
parasitics:

- Flat timing (``make flat-timing``, now on sign-off's Liberty): setup
  +0.045 ns at the slow corner in ``func``, equal to the lane's own
  sign-off, so the earlier 0.29 ns gap is gone; hold -0.045 ns at the
  fast corner in both modes (TNS -0.130 ns) on the same stream inputs as
  above (open, pending row ``flat_timing``).
- Clock tree (``make clock-tree``): across both levels 3.889 ns and
  0.659 ns at the slow corner, 1.755 ns and 0.319 ns at the fast corner,
  latest lane ``clk`` pin 2.133 ns (pass); the lane alone misses at the
  slow corner as in :doc:`lane_tenth_route`.
- Utilization 38.13% at the floorplan and 39.32% routed with the macros;
  hold buffers 6.33% of the cell area (4,549 cells, against 3.58% on the
  twelfth route); scan shift passes over all 30 chains (longest 964
  flops); reset X-check passes (213 samples of 9 control outputs); no
  512x64 in 4,435,286 instances.
- Current density was not run: it reads the run's supply currents, which
  the run had not written when this record was made.

.. image:: rie_top_fourteenth_route.png
   :alt: The routed top of the fourteenth route, four lanes along the north edge
