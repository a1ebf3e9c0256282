Lane: fourth route, symbol array fenced beside the decoder
==========================================================

This run built the lane from the RTL of ``6b261cd`` with the flow of
``a48d3d9`` on 8 threads, from the grid database of :doc:`lane_third_route`
(synthesis, floorplan and grid scripts unchanged). It is the lane's first
run whose placement meets the trial netlist's mark of about -0.42 ns. The
top of :doc:`rie_top_fourth_route` was built at the same time on the lane of
:doc:`lane_third_route`, since this lane's pins moved with its placement
(below). The flow's own figures are at the slow corner for setup and the
fast corner for hold.

Placement tried
---------------

Each trial ran global placement and the placement stage from the same grid
database on 4 threads. The baseline is :doc:`lane_third_route`.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ns)
     - TNS (ns)
     - Wire (million um)
     - Kept
   * - Baseline, no region
     - -0.96
     - -17.01
     - 2.61
     - 
   * - Symbol array's 864 cells (``u_regs/g_symbol``) in an exclusive region
       of 340 x 240 um at x 380 to 720, y 300 to 540 um
     - -0.42
     - -3.29
     - 2.71
     - yes
   * - Symbol array and code tables (``u_regs/g_code``, 1,816 cells) in one
       region of 480 x 400 um at x 380 to 860, y 20 to 420 um
     - -0.79
     - -10.71
     - 2.81
     - no
   * - First region, and each SRAM read-data register seated below its pin
     - -0.42
     - -3.29
     - 2.73
     - yes
   * - As above, with the pins held where the routed lane of
       :doc:`lane_third_route` has them
     - -1.15
     - -16.54
     - 
     - no
   * - As above with the pins free, on an RTL with the window count
       registered after the magnitude shift and four copies of the head
       register, one for each table's first-code and limit compares
     - -1.10
     - -55.05
     - 
     - no

The symbol array is tied to the decoder by 32 index lines and 8 data bits,
so that global placement was free to put it anywhere, and it had gone to the
far corner from the aligner. In its region the symbol loop's worst path
starts at the token register that holds the last magnitude size and runs
through the aligner's fill into the head (-0.42 ns); the head to head paths
through the compares follow at -0.395 ns. The arrangement turned over: the
decoder now lies west of the middle (x 166 to 827 um), the aligner and link
receiver east of it, the back end in the east, and the configuration pins
moved from 610 to 1,475 um along the south edge to 17 to 880 um. The floorplan
check passes the pin sides (``tile_*`` at 799 to 865 um, ``pix_*`` at 1,491
to 1,730 um).

The SRAM read-data registers, placed before as far as 261 um along the macro
edge from their pins, now sit 26 um below them: the 64 registers are moved
under their pins before the first legalization, at no cost in setup.

Held at the routed lane's pins, the same region gave -1.15 ns, worse than
without it: the region suits the arrangement that the free pins gave. So
this lane's pins differ from those of the lane that the top was built on,
and the top has to be placed again on this lane.

The RTL trial kept the function (lane bench 12 of 12, sign-off bench,
coverage and mutants pass, the new count check failed 11 of 12 runs on a
planted off-by-one) and cut the fan-out of the head bits, but its placement
put the record parser's payload count 1.10 ns short into the registered
count. It was not kept; the lane RTL is still that of ``6b261cd``.

Stages
------

.. code-block:: text

   placement       -0.42 ns  TNS  -3.29 ns   hold -0.51 ns (before the tree)
   clock tree      -0.42 ns  TNS  -2.65 ns   hold +0.05 ns
   global route    -0.73 ns  TNS -12.87 ns   hold +0.05 ns, no overflow

The first tree was built with the region still in the database. The region
held the tree's buffers outside it, away from the symbol array's 96 clock
gates and their registers inside, so the latest registers came 2.31 ns
behind the pin and setup after the tree read -0.55 ns (TNS -5.09 ns). With
the region released before the tree (``a48d3d9``) the registers come 0.77 to
2.05 ns behind the pin (estimate at placement) and setup reads -0.42 ns.
Global routing of that first tree stopped in the reroute after antenna
repair:

.. code-block:: text

   [ERROR GRT-0183] Net u_regs/g_symbol\[85\].gated_clk: heap underflow during 3D maze routing.

With the tree's wide rules taken off the 526 clock nets (``fb163b8``), as the
top builds its tree, it passed. The run went on from the second tree.

Change stage and final stage
----------------------------

Detailed routing ended at no violation and no antenna fault. The change
stage, on the routed database's own extraction, started at -0.405 ns of
setup (24 endpoints), split no clock branch (none of this tree's registers
lies over 500 um from its driver), and routed 110 nets again to no
violation and no antenna fault. The final stage's report, on extracted
wires:

.. code-block:: text

   worst slack max -0.21
   tns max -0.71
   worst slack min 0.03
   tns min 0.00

with the registers 0.61 to 1.93 ns behind the ``clk`` pin at the slow
corner (third route: -0.64 ns and TNS -9.72 ns).

Sign-off
--------

``signoff run signoff/rie_lane.toml -D lane_build=build/rie_lane7`` on the
final layout and its GDS. Its DRC decks extra 0 and 4 had run 75 minutes
when the run was stopped to keep memory for the top's run beside it (the
machine had under 1 GB free), so DRC, IR drop, the gate-level runs, the RTL
check and the mutants did not report in this run (not judged):

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, placement, grid,
         antenna, parasitics, corners, routing, lvs, macros, bench,
         exceptions, constrained, clocks, sdc, coverage, power
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.63453 ns (at least 0), u_aligner/window_head[1]$_DFF_PN0_/Q to u_aligner/window_head[5]$_DFF_PN0_/D; 43 of 15945 endpoints miss, by 10.05 ns in all
   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_backend/u_coef_buffer/u_sram/u_low/A_DIN[23] 0.6899 ns (at most 0.5952), u_backend/u_coef_buffer/u_sram/u_low/A_DIN[22] 0.6272 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout27405/X 363.8 fF (at most 300)

The symbol loop misses by 0.635 ns over 43 endpoints (third route: 0.992 ns
over 60), and the SRAM read-data loads are met. Two new misses came in: a
hold delay cell (``sg13g2_dlygate4sd3_1``) drives the west SRAM's
``A_DIN[23]`` from 250 um away, and a ``buf_1`` that placement put on a
high-fanout net drives eight buffers spread over 1,000 um (363.8 fF at the
slow corner, 300.5 fF at the fast one). Sign-off's table of instances sums
to 60.5 mW for the workload at the typical corner (an estimate).

A second run, ``--only ir,gatesim,rtl,mutants``, judged what the first had
not reached: the gate-level runs pass 24 of 24, the RTL check and the
mutants pass (30 of 30, 19 of 20 in control logic, the survivor a reader
register that is never reset), and the static drop is 0.10% (1.24 mV) fed
over the 23 TopMetal1 pin shapes of each supply. DRC is not judged.

The project's own scripts on this layout: utilization 51.99% at the
floorplan and 60.92% routed, 164 hold buffers (0.26% of the cell area),
worst supply current 14.7% of a Metal1 rail's limit, no 512x64 in any
netlist or DEF, and all six chains shift a pattern through (1,300 or 1,301
flops each, over the 1,000 allowed). The clock-tree script puts the
registers 1.475 to 1.933 ns behind the ``clk`` pin (skew 0.458 ns) and fails
the lane on the plan's 1.5 ns; the latest are still the symbol array's
gated registers. The lane's synthesized netlist is the same as in
:doc:`lane_third_route`, whose four-state reset run passed.

The symbol loop still misses by 0.635 ns. Its worst paths now run through
the aligner's fill and the head's fan-out to the compares; the next step is
in the RTL (the trial above shows the fan-out cut but moved the miss), with
the pins frozen once the top is placed on this lane.

Whole sign-off run
------------------

The same routed lane was then judged in one whole run with ``--record``
(``signoff run signoff/rie_lane.toml -D lane_build=build/rie_lane7 -j 6
--record``, configuration of ``ac47f5d``, which runs the kit's main design
rules only, as a release run takes them for a block of over 10,000 cells).
It took 29 minutes and wrote the lane's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1756 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 1197 s
   OPEN  slack        41 of 42 items passed, 393 s
   OPEN  electrical   11 of 19 items passed, 387 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rie_lane:record: remove the row
   SIGNOFF FAIL rie_lane (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

DRC passes on the kit's main rules, so every check of the lane is now
judged. The record item failed only on its own pending row, which is
removed. The open items are those of the runs above: setup -0.635 ns on the
symbol loop and the three electrical misses. The metal density rules were
not run, since the flow adds no metal fill.

Change stage of 48a0410
-----------------------

The two slew misses came from hold delay cells 142 um from the west SRAM's
``A_DIN[23]`` and ``A_DIN[22]``, whose only drive strength can't be sized
up. The capacitance miss came from the change stage itself: its fanout
repair put seven reset-tree loads behind a new ``sg13g2_buf_1`` before the
net had a wire, and the routed net came to 0.33 pF. The change stage now
puts a ``sg13g2_buf_4`` at every SRAM input whose routed slew is over
0.45 ns, three quarters of the limit, since sign-off's extraction reads
about 11% more slew than the flow's (seven pins buffered, about 12 um below
the pins), and keeps ``sg13g2_buf_1`` out of its repairs. The stage was run
again on the same detailed route; the abstract it gives is the same, byte
for byte, as that of the run above, so the top's pins still hold.

Whole sign-off run of this lane (``signoff run signoff/rie_lane.toml -D
lane_build=build/rie_lane8 -j 4 --record`` on a clean checkout of
``d19646f``), 33 minutes:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, crossings, antenna,
         grid, bench, macros, routing, coverage, drc, parasitics, electrical,
         corners, clocks, constrained, exceptions, sdc, lvs, ir, gatesim,
         power, rtl, mutants, goals
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.6346 ns (at least 0), u_aligner/window_head[1]$_DFF_PN0_/Q to u_aligner/window_head[5]$_DFF_PN0_/D; 43 of 15945 endpoints miss, by 10.16 ns in all
   SIGNOFF OPEN rie_lane (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Before and after the new change stage (slow corner unless named)
   :header-rows: 1

   * - Item
     - Change stage of a48d3d9
     - Change stage of 48a0410
   * - Slew
     - ``A_DIN[23]`` 0.690 ns, ``A_DIN[22]`` 0.627 ns (limit 0.595)
     - none over; worst ``A_ADDR[8]`` 0.488 ns
   * - Capacitance
     - ``fanout27405/X`` 363.8 fF (limit 300)
     - none over; worst 252.4 fF
   * - Setup
     - -0.6345 ns, 43 endpoints, -10.05 ns
     - -0.6346 ns, 43 endpoints, -10.16 ns
   * - Hold, fast corner
     - +0.0176 ns
     - +0.0138 ns

The lane now misses only the symbol loop's setup. Its figures are in
``runs/signoff.csv``.

Change stage of 23f57de
-----------------------

On the lane above, the change stage saw the symbol loop at -0.215 ns on the
flow's nominal extraction, where sign-off reads -0.635 ns: the kit's
maximum RC at the slow corner is the nominal capacitance times 1.12, which
costs these 8 ns paths about 0.42 ns. Its setup repair therefore stopped
near zero in its own view, worked on 12 of 24 endpoints, and every buffer
move failed (RSZ-0075), since the routed database holds no full global
routes to build trees from. The stage now adds a step for the loop: a
placement estimate under the routed parasitics, then ``repair_timing
-setup -setup_margin 0.5 -repair_tns 100 -max_passes 50 -skip_buffering
-skip_buffer_removal`` (347 upsizes and 236 pin swaps), and the nets on
swapped pins are routed again (954 nets). Detailed routing ended at no
violation. The abstract is the same, byte for byte.

Whole sign-off run (``signoff run signoff/rie_lane.toml -D
lane_build=build/rie_lane9 -j 4 --record`` at ``23f57de``), 30 minutes:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 1544 s
           fail setup/func/slow_1p08V_125C: -0.40183 ns (at least 0), u_aligner/window_head[7]$_DFF_PN0_/Q to u_aligner/window_head[5]$_DFF_PN0_/D; 20 of 15945 endpoints miss, by 3.986 ns in all
   PASS  electrical   19 of 19 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  lvs          10 of 10 items passed, 903 s
   SIGNOFF OPEN rie_lane (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Symbol loop at sign-off, slow corner
   :header-rows: 1

   * - Change stage
     - Setup
     - Endpoints
     - TNS
     - Hold, fast corner
   * - ``48a0410``
     - -0.635 ns
     - 43
     - -10.16 ns
     - +0.014 ns
   * - ``23f57de``
     - -0.402 ns
     - 20
     - -3.99 ns
     - +0.013 ns

The remaining misses are 16 head registers, one tail register and three
token registers of the decoder. Their paths still carry placement buffers,
and the last gate before ``window_head[5]`` drives 59 fF of wire to its D
pin. Removing light buffers outright made a probe worse (the driver's other
loads grew), so the next steps are a guarded buffer removal and the D-pin
net, or the RTL. The run's figures are in ``runs/signoff.csv``.

This lane's change stage ran with the shared routing procedures of
``08ebd58``; ``228d938`` later added an optional list of kept nets to them,
which the lane leaves empty. The top of :doc:`rie_top_fifth_route` holds
the lane of ``48a0410``, whose abstract is the same.
