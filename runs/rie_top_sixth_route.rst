Top: sixth route, data stores off the scan chains
=================================================

This run built the top with ``make top-gds`` (4 threads) on a clean
checkout of ``23b2737`` into an empty ``build/``, on the lane of
:doc:`lane_fifth_route` and its views. From the lane views to GDS it took
about 75 minutes. The flow's figures are at the slow corner for setup and
the fast corner for hold.

What changed since the fifth route
----------------------------------

- Scan (``7f8f211``): the stream router's entry data and the band writers'
  placed values (4,096 flops, ``flow/rie_top/plain_flops.txt``) keep plain
  flops; the top's core scan flops sit in five chains of 952 or 953 and the
  ``pclk`` chain holds 98. The die is 6,999.36 x 3,496.50 um.
- Global-route stage (``2563813``): repair of slew, capacitance and fanout
  with Metal5 read at 0.25 fF/um and margins, ``sg13g2_buf_4`` at SRAM
  inputs slower than 0.45 ns, hold with 0.15 ns of SRAM clock-pin
  uncertainty, fanout repair after the antenna diodes.
- Synthesis reads the views folder that make is given (``d8b11d2``).

Flow figures
------------

.. list-table:: Worst setup and hold by stage, ns (flow)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (TNS)
   * - Placement
     - +0.29
     - -0.21 (before hold repair)
   * - Clock trunk and tree
     - +0.14
     - +0.05
   * - Global route (no overflow)
     - +0.11
     - -0.16 (-0.16)
   * - Detailed route (0 violations, 0 antenna faults)
     - +0.17
     - -0.16 (-0.16)
   * - Final (extracted)
     - +0.84
     - -0.07 (-0.57)

The tree stage's log reads, at the slow corner with the lanes at 1.70 ns
inside, 8,870 sinks: insertion 3.931 ns, skew 0.446 ns, pin to tap
3.445 ns (plan 3.3 ns).

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/utilization.py``
     - 38.20% at the floorplan, 39.11% final (macros counted)
     - PASS
   * - ``scripts/hold_buffers.py``
     - 1,144 hold cells, 18,688 um2, 1.86% of cell area
     - PASS
   * - ``scripts/rebank_check.py`` (both levels' ``1_synth.v`` and
       ``6_final.v``, the top's ``6_final.def``)
     - no 512x64 in 4,205,649 instances
     - PASS
   * - ``scripts/scan_shift.py`` on both levels' ``6_final.v``
     - 30 chains (24 in the four lanes, five core chains of 952 or 953,
       the ``pclk`` chain of 98), each showing the pattern after exactly
       its length, longest 963
     - PASS

Timing sign-off run
-------------------

``signoff run signoff/rie_top.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions,routing,antenna,placement
-j 6 --out build/signoff/top_timing`` on this build, 31 minutes. The tool's
lines, cut:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 1467 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_regs/_1567_/B 2.612 ns (at most 2.507), u_regs/_1566_/Y 2.61 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_regs/lane_rdata[105]$_DFF_P_/Q 306.3 fF (at most 300), u_writer2/u_beats/capture_data[61]$_DFF_P_/Q 301.4 fF (at most 300)
   OPEN  slack        33 of 39 items passed, 1470 s
           fail hold/func/slow_1p08V_125C: -0.10341 ns (at least 0), s_axis_tdata[89] to u_router/input_data[89]$_DFF_P_/D; 2 of 14980 endpoints miss, by 0.1831 ns in all
           fail hold/func/typ_1p20V_25C: -0.097405 ns (at least 0), s_axis_tdata[89] to u_router/input_data[89]$_DFF_P_/D; 9 of 14980 endpoints miss, by 0.2785 ns in all
           fail hold/func/fast_1p32V_m40C: -0.10238 ns (at least 0), s_axis_tdata[89] to u_router/input_data[89]$_DFF_P_/D; 64 of 14980 endpoints miss, by 1.683 ns in all
   FAIL  clocks       14 of 16 items passed, 1835 s
           fail slew/func/typ_1p20V_25C: 169.83 ps (at most 150), u_axi/spare_data[73]$_DFF_P_/CLK; 2 of 8956 pins over
   PASS  placement, antenna, parasitics, corners, constrained, exceptions, sdc, routing
   figures: ... setup_slack_ns=0.27736 hold_slack_ns=-0.10341 ...
   SIGNOFF FAIL rie_top (not signed off): 8 passed; failed: clocks; open: slack, electrical; not run: ...

The shift mode gives the same misses. Setup passes (+0.277 ns). Hold
misses on the stream input registers (``s_axis_tdata`` to
``u_router/input_data``), which the flow read at -0.07 ns. The clock slew
miss at the typical corner on two ``u_axi/spare_data`` register clocks is
new on this route and has no pending row that excuses it, so the check
fails.

Not run on this build: flat timing, the clock script across both levels,
current density of the top, and the whole sign-off run with
DRC and LVS (the kit's well rules alone took 3.3 hours on the top of a
previous build, whose run was stopped before its report).

.. image:: rie_top_route.png
   :alt: The routed top, four lanes along the north edge
