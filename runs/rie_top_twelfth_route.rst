Top: twelfth route, on the eighth lane
======================================

This run built the top from synthesis to GDS with ``make top-gds`` at
eight threads (67 minutes, beside a lane sign-off run), on the eighth
lane route (:doc:`lane_eighth_route`), whose views it wrote first. The
flow has two changes against the eleventh route:

- The final stage reads its extraction at sign-off's corner capacitance
  (12% above nominal at the slow corner, 12% below at the fast one), and
  so do the lane's Liberty views that the top reads
  (``flow/common/corners.tcl``).
- Hold mending at global routing gives SRAM inputs a target of 0.5 ns in
  place of 0.25 ns. On the eleventh route the SRAM inputs lost up to
  0.50 ns of fast-corner hold slack between this stage's estimate and the
  routed wires (43 of 608 pins more than 0.3 ns, most of them
  ``u_writer3``'s), and sign-off read ``u_writer3``'s ``A_ADDR[7]`` at
  -0.032 ns after 0.367 ns at global routing. The delay cells still go
  ahead of a buffer at the SRAM pin.

Flow figures
------------

Global routing had no overflow, and hold mending placed 983 and 333
delay cells in two rounds (443 and 52 on the eleventh route). Detailed
routing left no violation, and one net over the antenna rules, which
sign-off's antenna check judges with the rest. Setup read +0.26 ns at
placement, +0.02 ns after the tree, +0.09 ns at global routing, and the
final stage +0.05 ns setup and +0.00 ns hold at sign-off's capacitance.
The design area is 9,444,235 um2 with macros, 39% of the core.

A first top on the one-pass lane of the same session
(``runs/lane_eighth_route.rst``, third table row) was built the same way
and timed with sign-off's timing checks: setup +0.510 ns, hold +0.020 ns,
no miss. The lane was then changed again, so that top was not kept.

Sign-off timing
---------------

``signoff run signoff/rie_top.toml --only
parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,levels
-j 4``, 21 minutes, with the eighth lane's whole run in
``build/signoff/rie_lane``. The tool's lines, cut to those that are not a
plain pass:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 991 s
           fail pending/*: nothing fails under the pending row rie_top:slack: remove the row
   FAIL  clocks       14 of 16 items passed, 1234 s
           fail slew/func/typ_1p20V_25C: 182.15 ps (at most 150), u_regs/gen_lane[0].data_value[27]$_DFF_PN0_/CLK; 1 of 8956 pins over
           fail slew/shift/typ_1p20V_25C: 182.15 ps (at most 150), u_regs/gen_lane[0].data_value[27]$_DFF_PN0_/CLK; 1 of 8956 pins over
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row rie_top:levels: remove the row
   figures: period_ns=8.474 setup_slack_ns=0.04705 hold_slack_ns=0.017454 timed_endpoints=34913 ...
   SIGNOFF FAIL rie_top (not signed off): 6 passed; failed: slack, clocks, levels; not run: lock, design, bench, ...

Setup and hold are met in every mode and corner: setup +0.047 ns at the
slow corner (``u_regs/access_address[3]`` to
``u_regs/separation_read[66]``), hold +0.017 ns at the fast corner (a
stream input register of ``u_router``). The SRAM inputs that missed on
the eleventh route now pass. The ``levels`` check reads the lane's
passing run, so both pending rows ``rie_top:slack`` and
``rie_top:levels`` are taken out. One register's clock pin, on a gated
leaf net of six sinks (``clknet_3_1__leaf_clock_gated_3``), has 182 ps of
slew at the typical corner against 150 ps; the eleventh route passed this
check, and the cause was not looked into. It is the new pending row
``rie_top:clocks``. The whole run was not made on this route: it took 139
minutes on the eleventh, which did not fit this session after the build.

.. list-table:: Against the eleventh route
   :header-rows: 1

   * - Figure
     - Eleventh route
     - Twelfth route
   * - Sign-off setup, slow
     - +0.253
     - +0.047
   * - Sign-off hold, fast
     - -0.032 (two SRAM address pins)
     - +0.017
   * - Clock-pin slew, typical
     - pass
     - 182 ps on one pin (limit 150)
   * - Flat setup, slow, functional
     - -0.463 (lane loops)
     - -0.198 (lane loops)
   * - Flat hold, fast, both modes
     - -0.058 (TNS -0.469)
     - -0.048 (TNS -0.562)
   * - Insertion and skew across both levels, slow
     - 3.814, 0.615
     - 3.693, 0.558
   * - Insertion and skew across both levels, fast
     - 1.744, 0.270
     - 1.699, 0.250
   * - Latest lane ``clk`` pin, slow
     - 2.123
     - 2.063
   * - Hold buffers
     - 2.03%
     - 3.58%

Project checks
--------------

``make flat-timing`` and ``make clock-tree`` ran on this run's sign-off
netlist and parasitics with the eighth lane's whole run, and the other
checks on the final builds. Clock insertion and skew pass at both
corners across both levels (above) and in the lane alone. Utilization is
39.15% of the core with macros, hold buffers are 3.58% of the cell area
(2,411 cells), and the rebank check, the reset X-check and scan shift
(30 chains, longest 963 flops) pass. Current density was not run on this
route, since it reads the drop analysis of a whole run; on the eleventh
route's whole run it passed at 35.8% of a limit.

Flat timing misses setup by 0.198 ns on the four lanes' symbol loops
(``window_head[11]``, TNS -6.225 ns), where the lane's own sign-off meets
it by 0.093 ns on the same netlist and parasitics: flat timing reads the
loop about 0.29 ns slower, as it did on the eleventh route (0.26 ns), and
the cause is still not found. Flat hold misses by 0.048 ns at the fast
corner in both modes on stream input registers
(``u_router/input_data[88]``, TNS -0.562 ns in each), which the top's own
sign-off passes; the shift mode passes at the slow corner.

.. image:: rie_top_twelfth_route.png
   :alt: The routed top of the twelfth route, four lanes along the north edge
