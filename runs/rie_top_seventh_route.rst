Top: seventh route, hold mending at global route
================================================

This run built the top on the lane of :doc:`lane_fifth_route` (rebuilt by
``make lane-gds NUM_CORES=8`` on a clean checkout of ``23b2737``, whose
flow figures, -0.16/+0.03 ns, and whole sign-off, SIGNOFF OPEN with setup
-0.525 ns alone, came out as before). The top's synthesis, floorplan, grid,
placement and clock tree come from ``make top-gds`` (4 threads) on that
checkout; from the tree on, the stages ran again with ``f555f2d``'s
global-route stage, also at 4 threads, through detailed routing, the final
stage and GDS.

What changed since the sixth route
----------------------------------

- Hold repair at global route placed no buffer on the sixth route
  (RSZ-0064 with 134 endpoints found and -0.16 ns left, on the same tree).
  ``flow/rie_top/hold.tcl`` now puts a delay cell by odb at each endpoint
  still under 0.08 ns, or under 0.25 ns where a top port feeds it, in up to
  two rounds with the changed nets routed again between them: 300 cells,
  then 20. A first build put the cells in ahead of the stage's fanout repair;
  that repair then stopped with EST-0104 (inconsistent parasitics state),
  so the cells now go in after the last resizer step.
- Slew and capacitance repair margins at global route: 20% and 25% in place
  of 10% and 15%.

Flow figures
------------

.. list-table:: Worst setup and hold by stage, ns (flow)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (TNS)
   * - Clock trunk and tree
     - +0.14
     - +0.05
   * - Global route (no overflow)
     - +0.11
     - +0.08 (0)
   * - Detailed route (0 violations, 0 antenna faults)
     - +0.17
     - +0.08 (0)
   * - Final (extracted)
     - +0.99
     - -0.07 (-0.25)

The final stage's hold misses are lane outputs into the top (``u_lane3``
to ``u_writer3/u_skid/out_tag``, -0.066 ns; ``u_lane0`` to
``u_regs/lane_rdata[7]``, -0.038 ns), which global route read at 0.08 ns or
more. The final stage lists fanout over 8 on four buffers that drive
antenna diodes (``place24413`` with 27 loads) and on the two trunk buffers
with 9. The tree log reads, at the slow corner with the lanes at 1.70 ns
inside, 8,870 sinks: insertion 3.982 ns, skew 0.436 ns, pin to tap
3.581 ns (plan 3.3 ns) at the final stage.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/utilization.py``
     - 38.20% at the floorplan, 39.14% final (macros counted)
     - PASS
   * - ``scripts/hold_buffers.py``
     - 1,462 hold cells (1,149 ``dlygate4sd3``, 45 ``sd2``, 267 ``sd1``,
       one ``buf_8``), 23,315 um2, 2.30% of cell area
     - PASS
   * - ``scripts/rebank_check.py``
     - no 512x64 in 4,471,408 instances
     - PASS
   * - ``scripts/scan_shift.py``
     - 30 chains, longest 963
     - PASS
   * - ``scripts/flat_timing.tcl`` (both levels' sign-off netlists and
       SPEF)
     - setup -0.721 ns (slow, functional; the four lanes' symbol loops,
       TNS -41.53 ns); hold -0.179 ns (slow) and -0.173 ns (fast) on the
       stream input registers (``s_axis_tdata[12]`` to
       ``u_router/input_data[12]``, no mending cell on it), TNS -2.27 and
       -8.38 ns; the same in shift mode
     - FAIL
   * - ``scripts/clock_tree.tcl`` across both levels (slow corner, 40,094
       clock pins)
     - insertion 3.955 ns (limit 5.1 ns); skew 0.793 ns against 0.7 ns,
       from the lanes' earliest registers (3.162 ns,
       ``u_lane3/u_backend/u_coef_buffer/capture_high[22]``) to the top's
       lane registers in ``u_regs`` (3.955 ns)
     - FAIL

Timing sign-off run
-------------------

``signoff run signoff/rie_top.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions,routing,antenna,placement
-j 6 --out build/signoff/top_timing`` on this build, with the lane's build
folder and report given by ``-D``, 63 minutes. The tool's lines, cut:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 3157 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_regs/_1567_/B 2.612 ns (at most 2.507), u_regs/_1566_/Y 2.61 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/lane_rdata[105]$_DFF_P_/Q 307.4 fF (at most 300)
   OPEN  slack        35 of 39 items passed, 3170 s
           fail hold/func/typ_1p20V_25C: -0.032188 ns (at least 0), u_lane3/pix_tag[15] to u_writer3/u_skid/out_tag[15]$_DFF_P_/D; 3 of 14980 endpoints miss, by 0.08876 ns in all
           fail hold/func/fast_1p32V_m40C: -0.073723 ns (at least 0), u_lane3/pix_tag[15] to u_writer3/u_skid/out_tag[15]$_DFF_P_/D; 13 of 14980 endpoints miss, by 0.3119 ns in all
   OPEN  clocks       14 of 16 items passed, 3763 s
           fail slew/func/typ_1p20V_25C: 158.86 ps (at most 150), u_axi/spare_data[73]$_DFF_P_/CLK; 2 of 8956 pins over
   PASS  placement, antenna, parasitics, corners, routing, constrained, exceptions, sdc
   figures: ... setup_slack_ns=0.37743 hold_slack_ns=-0.073723 ...
   SIGNOFF PARTIAL rie_top (not signed off): 8 passed; open: slack, clocks, electrical; not run: ...

The shift mode gives the same misses. Against the sixth route, the slow
corner's hold now passes and the stream input registers pass at every
corner (-0.103 ns before); the misses left are lane outputs into the skid
registers, 13 endpoints at the fast corner against 64. Setup rose from
+0.277 to +0.377 ns. The two slew misses did not change with the larger
repair margin, one capacitance miss is left of two, and the clock slew miss
is smaller (158.86 ps against 169.83 ps). The clocks check is open, not
failed, since the pending list now holds a row for it.

The clock slew miss sits on the leaf net ``clknet_5_31_0_clock_gated_2``
behind ``u_axi``'s spare-data clock gate: its ``sg13g2_buf_16`` stands at
(2514.72, 1727.46) um and its four registers at x 3,038 to 3,085 um, y 1,784
to 2,158 um, so the routed net is 1,443 um long (read from the final
database) and carries 216 fF in sign-off's typical extraction.

Not run on this build: the whole sign-off run with DRC, LVS, IR drop and
supply currents, and so the top's current-density check.

.. image:: rie_top_route.png
   :alt: The routed top, four lanes along the north edge
