Top: eighth route, clock balance across both levels
===================================================

This run built the top again from the seventh route's placement
(``make top-gds`` on ``23b2737``) with the clock-tree and global-route
stages of ``3758502``, on 8 threads, through detailed routing, the final
stage and GDS. The lane is the fifth route's, with its views, as before.

What changed since the seventh route
------------------------------------

- The seventh route's flat clock analysis put the lanes' registers at
  3.162 to 3.69 ns and the top's at up to 3.955 ns (``u_regs``), skew
  0.793 ns. The tree stage had counted each lane at one latency of 1.70 ns
  behind its clk pin and balanced the tap groups' mean arrivals. It read the
  lanes' clk pins at 1.954 ns, where the flat analysis reads 1.80 ns, and
  the top's register groups at 3.654 ns, where the flat analysis reads
  3.73 to 3.80 ns. ``flow/rie_top/clock.tcl`` now counts a lane at its
  earliest and latest register (1.365 and 1.866 ns behind the pin, fifth
  lane route), ``flow/rie_top/cts.tcl`` balances the middle of each group's
  arrivals in place of its mean, and counts the lanes 0.25 ns earlier than
  measured for the tree stage's short reading of the top's subtrees.
- Leaf nets with a register more than 300 um from their driver get a
  ``buf_8`` at the center of each group of their registers, 150 um across at
  most: 29 buffers on 10 nets. The seventh route's typical-corner clock slew
  miss was such a net (1,443 um, 216 fF).
- Endpoints fed by a lane output are mended to 0.25 ns of hold at global
  route, as those fed by a top port.
- Slew and load repair margins at global route of 40% and 35% in place of
  20% and 25%. The repair now found 359 slew and 248 capacitance
  violations and inserted 424 buffers.

Flow figures
------------

.. list-table:: Worst setup and hold by stage, ns (flow)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (TNS)
     - Clock, slow corner (insertion, skew, pin to tap)
   * - Clock trunk and tree (844 hold buffers)
     - +0.02
     - +0.05
     - 3.820, 0.632, 3.060 ns
   * - Global route (no overflow; 729 and 80 mending cells)
     - +0.08
     - +0.08 (0)
     - 3.868, 0.544, 3.184 ns
   * - Detailed route (0 violations, 0 antenna faults)
     - +0.08
     - +0.08 (0)
     -
   * - Final (extracted)
     - +1.00
     - -0.01 (-0.01)
     - 3.895, 0.622, 3.174 ns

The stage's clock figures count the lanes at their measured latencies, so
they include the 0.25 ns by which the lanes are balanced early. The final
stage's one hold miss is ``u_writer0``'s SRAM byte mask (``A_BM``), which
global route read at 0.08 ns or more. Mending left 18 skid-register
endpoints of ``u_writer3`` at 0.107 ns of hold or more, since their setup
slack is under 1 ns.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/clock_tree.tcl`` across both levels (slow corner, 40,094
       clock pins)
     - insertion 3.788 ns (limit 5.1 ns), skew 0.608 ns (limit 0.7 ns),
       from ``u_lane3/u_backend/u_coef_buffer/capture_high[22]`` (3.181 ns)
       to ``u_regs/access_wdata[6]`` (3.788 ns); was 3.955 and 0.793 ns
     - PASS
   * - ``scripts/clock_tree.tcl``, lane alone
     - 1.866 ns against 1.5 ns, unchanged
     - FAIL
   * - ``scripts/flat_timing.tcl``
     - functional: setup -0.721 ns (slow, the lanes' symbol loops, TNS
       -41.53 ns); hold +0.096 ns slow, -0.067 ns fast (TNS -0.338 ns) on
       ``u_writer0``'s byte mask, two stream input registers
       (``u_router/input_data[12]``, -0.06 ns) and two more SRAM inputs;
       shift mode at the slow corner passes
     - FAIL
   * - ``scripts/utilization.py``
     - 38.20% at the floorplan, 39.18% final (macros counted)
     - PASS
   * - ``scripts/hold_buffers.py``
     - 1,812 hold cells (1,143 ``dlygate4sd3``, 253 ``sd2``, 415 ``sd1``,
       one ``buf_8``), 28,384 um2, 2.77% of cell area
     - PASS
   * - ``scripts/rebank_check.py``
     - no 512x64 in 4,470,033 instances
     - PASS
   * - ``scripts/scan_shift.py``
     - 30 chains, longest 963
     - PASS

Timing sign-off run
-------------------

``signoff run signoff/rie_top.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions,routing,antenna,placement
-j 6`` on this build, with the lane's build folder and report given by
``-D``, 67 minutes. The tool's lines, cut:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 2830 s
           fail pending/*: nothing fails under the pending row rie_top:electrical: remove the row
   OPEN  slack        37 of 39 items passed, 2845 s
           fail hold/func/fast_1p32V_m40C: -0.027076 ns (at least 0), u_writer0/memory_second$_DFF_P_/Q to u_writer0/u_buffer/u_high/A_BM[7]; 1 of 14980 endpoints miss, by 0.02708 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.027085 ns (at least 0), u_writer0/memory_second$_DFF_P_/Q to u_writer0/u_buffer/u_high/A_BM[7]; 1 of 14976 endpoints miss, by 0.02709 ns in all
   FAIL  clocks       16 of 17 items passed, 3537 s
           fail pending/*: nothing fails under the pending row rie_top:clocks: remove the row
   PASS  placement, antenna, parasitics, corners, constrained, exceptions, sdc, routing
   figures: ... setup_slack_ns=0.62832 hold_slack_ns=-0.027085 ...

The two failures are the pending rows of checks that now pass; both rows
are removed. Against the seventh route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh route
     - Eighth route
   * - Setup, slow corner
     - +0.377 ns
     - +0.628 ns
   * - Hold, typical corner
     - -0.032 ns (3 endpoints)
     - +0.040 ns
   * - Hold, fast corner
     - -0.074 ns (13 endpoints, lane outputs)
     - -0.027 ns (1 endpoint, SRAM byte mask)
   * - Slew and capacitance misses
     - 2 and 1
     - none
   * - Clock slew, typical corner
     - 158.86 ps (2 pins)
     - met, worst 104.98 ps on 8,956 pins
   * - Skew across both levels
     - 0.793 ns
     - 0.608 ns
   * - Hold cells
     - 1,462 (2.30%)
     - 1,812 (2.77%)

Grid, power, drop and LVS on this route
---------------------------------------

``signoff run signoff/rie_top.toml --only grid,power,ir,lvs -j 4`` on this
build, 87 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1098 s
   PASS  grid         7 of 7 items passed, 1538 s
   ERROR ir           0 of 2 items passed, 1538 s
           error drop/VSS: power.sources: ['TopMetal2', 7094.2, 27.56] lies on no wire of VSS
   FAIL  lvs          11 of 12 items passed, 5233 s
           fail pending/*: nothing fails under the pending row rie_top:lvs: remove the row
   figures: power_mw=295.4

LVS compared 3,999,480 instances, 56,218 nets and 516 ports with no fault,
the lanes and SRAMs as black boxes (the lane's inside passed in its own
run), so its pending row is removed. The drop analysis refused its feed
points: ``signoff/rie_top.sources.toml`` still named the strap ends of
the wider die of earlier routes (x 7,094.2 um, on a 6,999.36 um die). It is
written again from this route's grid, and ``make top-gds`` now compares the
committed file with the grid (``7131d88``, seen to fail on the old file).
``signoff run --only ir -j 4`` with the new feed points, 37 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2240 s

The worst drop is 1.17% on VDD (14.1 mV at (4374.16, 2916.36) um, in
``u_lane2``) and 1.06% on VSS, against 1.8%. ``scripts/current_density.py``
on that run's supply currents passes; the highest use of a limit is 40.3%,
6.045 mA/um on a TopMetal1 VSS strap at a feed point.

Whole sign-off run on the seventh route
---------------------------------------

``signoff run signoff/rie_top.toml -j 8 --record`` on the seventh route's
build, started beside this route's build, did not finish. About an hour
in, the kernel's out-of-memory killer ended the sign-off process:

.. code-block:: text

   Out of memory: Killed process 23088 (python3) total-vm:28376384kB, anon-rss:23773488kB

The checks that had finished all passed: lock, design, size, bench,
coverage, structure, equiv, rtl, gatesim, placement, mutants and antenna.
The DRC decks it had started ran on without it. The front-end tables and
the main tables (3,371 s) finished with no marker in their reports, the
well rules had reached their connectivity setup after 32 minutes and went
no further, and the last deck was stopped after 2 h 55 min. LVS,
the grid, IR drop and the record gave no verdict, so runs/signoff.csv has
no top row. A whole top run needs the machine to itself.

Whole sign-off run on this route
--------------------------------

``signoff run signoff/rie_top.toml --record -j 4`` on this build, with the
lane's build folder and report given by ``-D``, from a checkout of
``e32f75e``. A first attempt, with nothing beside it but two lane
placement runs of under 2 GB, was ended 47 minutes in by the out-of-memory
killer at the start of DRC: the sign-off process held 23.6 GB and its three
DRC decks 10.3, 10.3 and 4.0 GB, more than the machine's 47 GB. The run
was started again with a 24 GB swap file added, and took 4 h 11 min.
The tool's lines, cut to the verdicts that are not a plain pass:

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 7786 s
           fail hold/func/fast_1p32V_m40C: -0.027076 ns (at least 0), u_writer0/memory_second$_DFF_P_/Q to u_writer0/u_buffer/u_high/A_BM[7]; 1 of 14980 endpoints miss, by 0.02708 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.027085 ns (at least 0), u_writer0/memory_second$_DFF_P_/Q to u_writer0/u_buffer/u_high/A_BM[7]; 1 of 14976 endpoints miss, by 0.02709 ns in all
   PASS  drc          3 of 3 items passed, 15047 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  levels       0 of 1 items passed, 0 s
           fail rie_lane: build/signoff/rie_lane/report.json says OPEN
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rie_top:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=295.47 period_ns=8.474 setup_slack_ns=0.62832 hold_slack_ns=-0.027085 timed_endpoints=34910 ...
   SIGNOFF FAIL rie_top (not signed off): 28 passed; failed: record; open: slack, levels; not applicable: frozen, rebuilt, faults

Every other check passed: lock, design, size, equiv, structure, bench,
rtl, coverage, gatesim, antenna, crossings, grid, mutants, macros, power,
placement, parasitics, electrical, corners, routing, lvs, ir, constrained,
clocks, exceptions, sdc and goals. DRC passes on the kit's main rules: the
front-end tables took 3,345 s, the main tables 2,341 s and the well tables
(nwell, nbulay, deep mode on one thread) 12,172 s, with no marker. The one
failure is the pending row ``rie_top:record``, which stood for the
seventh route's unfinished run and was reworded while this one ran; the
record makes it stale, and it is removed, with the row ``rie_top:drc``
written while the well tables were unfinished. The run wrote the
top's row of ``runs/signoff.csv``. Power for the workload is 295.47 mW
(estimate at the typical corner). Open: hold on one SRAM input
(``rie_top:slack``) and the lane level (``rie_top:levels``).

Next
----

The next route gives SRAM inputs the 0.25 ns mending target as well, from
this route's tree. Not run on this build: the whole sign-off run with DRC,
LVS, IR drop and supply currents.

.. image:: rie_top_route.png
   :alt: The routed top, four lanes along the north edge
