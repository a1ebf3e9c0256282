Top: eleventh route, on the seventh lane
========================================

This run built the top from synthesis to GDS with ``make top-gds
TOP_THREADS=8`` at ``15eb2ca`` (62 minutes), on the seventh route's lane
(:doc:`lane_seventh_route`) and its views written by ``flow/common/views.tcl``.
It is the first top built with lane views whose Liberty carries the
lane's routed wires (:doc:`lane_views_wires`), and the first with the
shared cell steps of ``flow/common/cells.tcl`` in its global-route stage
and with the link report in the chain. The lane's smaller outline gives
a die of 6,970.56 x 3,485.16 um, and the supply feed points were written
again for it (``5f1d062``). ``make views`` then wrote both levels' views
in 10 minutes.

The timing checks ran alone first. The whole sign-off run with
``--record`` followed in a later session on the same build (``d7c6c24``,
whose flow files are those of ``15eb2ca``), below.

Flow figures
------------

Global routing had no overflow, hold mending placed 443 and 52 delay cells
in two rounds, and detailed routing left no violation. The final stage
read setup +0.68 ns and hold -0.01 ns on the flow's nominal extraction.

Sign-off timing
---------------

``signoff run signoff/rie_top.toml --only
parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions -j
4``, 22 minutes. A first attempt stopped at once because the lane's
typical view, which the top's sign-off loads, is written by ``make views``
and not by ``make top-gds``; ``top-gds`` now writes it too.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1092 s
   PASS  electrical   19 of 19 items passed, 1095 s
   FAIL  slack        37 of 39 items passed, 1099 s
           fail hold/func/fast_1p32V_m40C: -0.031845 ns (at least 0), u_writer3/memory_address[7]$_DFF_P_/Q to u_writer3/u_buffer/u_low/A_ADDR[7]; 2 of 14980 endpoints miss, by 0.03199 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.03179 ns (at least 0), u_writer3/memory_address[7]$_DFF_P_/Q to u_writer3/u_buffer/u_low/A_ADDR[7]; 2 of 14976 endpoints miss, by 0.03193 ns in all
   PASS  corners      12 of 12 items passed, 1106 s
   figures: period_ns=8.474 setup_slack_ns=0.25254 hold_slack_ns=-0.031845 ...
   SIGNOFF FAIL rie_top (not signed off): 7 passed; failed: slack

The two hold misses are address inputs of one SRAM. The path has three
buffers that repair put on the 130 fF address net, and the SRAM's clock
arrives 0.30 ns after the launching register's, behind its own delay
cells, against a library hold time of 0.318 ns. Hold mending at global
routing gives SRAM inputs a target of 0.25 ns on the flow's extraction;
the flow's final stage read -0.01 ns here, so the margin was lost between
global and detailed routing. The top has no change stage on its routed
database to mend it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Tenth route (fifth lane, views without wires)
     - Eleventh route
   * - Sign-off setup, slow
     - +0.594
     - +0.253
   * - Sign-off hold, fast
     - +0.017
     - -0.032 (two SRAM address pins)
   * - Flat setup, slow, functional
     - -0.721 (lane loops)
     - -0.463 (lane loops)
   * - Flat hold, fast
     - -0.027 (TNS -0.104)
     - -0.058 (TNS -0.469)
   * - Insertion and skew across both levels, slow
     - 3.839, 0.656
     - 3.814, 0.615
   * - Insertion and skew across both levels, fast
     - not measured
     - 1.744, 0.270
   * - Latest lane ``clk`` pin, slow and fast
     - not measured
     - 2.123 and 1.030 (limit 3.1)
   * - Hold buffers
     - 3.16%
     - 2.03%

Project checks
--------------

``make flat-timing`` and ``make clock-tree`` ran on this run's sign-off
netlist and parasitics with the seventh lane's. Utilization is 39.08% of
the core with macros, hold buffers 2.03% of the cell area, the rebank
check, the reset X-check and scan shift (30 chains, longest 963 flops)
pass. Current density was not run, since it reads the drop analysis of a
whole run.

Flat timing reads the lanes' symbol loops 0.26 ns slower than the lane's
own sign-off does on the same netlist and parasitics (-0.463 against
-0.200 ns; the data path takes 8.30 ns against 8.05 ns, each cell a few
percent slower). The cause was not found in this run. Flat hold at the
fast corner misses on the same SRAM address pin (-0.058 ns), on stream
input registers (``u_router/input_data[82]``, -0.05 ns) and on one scan
input of the top's register file (``u_regs``), where the top's own sign-off passes the last
two. The difference on the stream inputs follows from the port budgets:
the SDC counts them from the register nearest the mean clock arrival, and
flat timing counts the lanes' registers into that mean, while the top's
sign-off sees the lanes as blocks. That was read from the constraint
script, not measured in this run.

Whole sign-off run
------------------

``signoff run signoff/rie_top.toml -j 4 --record``, 139 minutes, beside
lane and top builds; the figures are in ``runs/signoff.csv``. A 24 GB
swap file stood beside the machine's 47 GB; swap use read 14 GB at most
where it was looked at during the run. The tool's lines, cut to those that are not a plain
pass:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3448 s
   PASS  ir           2 of 2 items passed, 5764 s
   OPEN  slack        37 of 39 items passed, 4892 s
           fail hold/func/fast_1p32V_m40C: -0.031845 ns (at least 0), u_writer3/memory_address[7]$_DFF_P_/Q to u_writer3/u_buffer/u_low/A_ADDR[7]; 2 of 14980 endpoints miss, by 0.03199 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.03179 ns (at least 0), u_writer3/memory_address[7]$_DFF_P_/Q to u_writer3/u_buffer/u_low/A_ADDR[7]; 2 of 14976 endpoints miss, by 0.03193 ns in all
   PASS  drc          3 of 3 items passed, 8285 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  levels       0 of 1 items passed, 0 s
           fail rie_lane: build/signoff/rie_lane/report.json says OPEN
   figures: ... power_mw=298.06 period_ns=8.474 setup_slack_ns=0.25254 hold_slack_ns=-0.031845 ...
   SIGNOFF OPEN rie_top (not signed off): 28 passed; open: slack, levels; not applicable: frozen, rebuilt, faults, record

Every check but slack and levels passed: LVS (the lanes and SRAMs as
black boxes), DRC on the kit's main rules, routing, antennas, the grid,
IR drop (1.18%, 14.1 mV, against 1.8%), power (298.1 mW for the
workload, an estimate at the typical corner), electrical, clocks and the
constraint checks. The open items are the two SRAM address pins above and
the lane's own run, which is open on setup.

``scripts/current_density.py`` on this run's drop analysis passes: the
worst segment carries 35.8% of its limit (VSS, TopMetal1, next to a feed
point at the die's west edge), the worst via 10.6% (TopVia2).

.. image:: rie_top_eleventh_route.png
   :alt: The routed top of the eleventh route, four lanes along the north edge
