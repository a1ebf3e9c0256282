Lane: symbol loop study at placement
=====================================

The lane's only open sign-off item is setup on the symbol loop:
``u_aligner/window_head`` back to itself through the code-length compares,
the shortest-match tree, the symbol index decode and the symbol-array read
(-0.525 ns, 17 endpoints, :doc:`lane_fifth_route`). These runs looked for
the cause and tried two changes of the decoder's RTL. Neither change is in
the design: both read worse at placement than the RTL they started from.

The lane is built with ``HUFF_SYMBOLS`` at 96, so its symbol array holds
96 entries of 8 bits (768 registers, 864 cells with their clock gates).

Runs
----

Each placed figure comes from ``make lane-place NUM_CORES=4`` on a checkout
of ``b54577f`` with the change applied, read in ``logs/place.log``, and the
loop's own figures from the placed database timed again in OpenROAD with the
slow Liberty, ``flow/rie_lane/func.sdc`` and placement wire estimates over
the 16 ``window_head`` endpoints. The figures without wires come from
OpenSTA on ``1_synth.v`` with the slow Liberty and the same constraints,
before scan insertion. Each placed figure is one run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Loop arrival, no wires (slack)
     - Placed, whole lane WNS / TNS (ns)
     - Placed, loop WNS / TNS (ns)
     - Cells without buffers and ties
   * - ``b54577f`` as it is
     - 5.793 ns (+2.204)
     - -0.77 / -12.75
     - -0.773 / -10.56
     - 44,546
   * - Candidate indices decoded into row and column lines beside the
       compares, selected by the shortest matching length, array read
       column first
     - 5.819 ns (+2.179)
     - -1.31 / -21.12
     - -1.262 / -17.40
     - 45,670
   * - The next symbol's table registered from the symbol decoded in the
       same cycle, so that one set of sixteen compares, adders and decoders
       serves both tables
     - 5.396 ns (+2.602)
     - -1.03 / -17.26
     - -1.031 / -15.28
     - 44,188

Both changes kept the lane bench at 12 of 12 and ``block_cycles`` at 64.
The first was shown equal to the RTL before it by a Yosys equivalence
check; the second had no finished proof (the induction run was stopped at
25 minutes) and rests on the benches and a new assertion. With the
registered table the worst path starts at the new register, whose select
reaches about 940 code-table bits.

Where the loop's time goes
--------------------------

On the placed lane as it is (``b54577f``), the worst loop path
(``window_head[15]`` to ``window_head[14]``) arrives at 8.67 ns. With the
same cells and only pin loads it arrives at 6.22 ns: the wires cost
2.45 ns, of which 0.18 ns is wire RC and 2.27 ns the cells' extra delay in
driving them. The path's 17 buffers take 2.93 ns. The path runs 2,270 um
from cell to cell, within x 154 to 774 um and y 238 to 786 um:

- the 16 head registers stand at x 393 to 422 um, y 304 to 391 um, on the
  west edge of the window registers' fence (380 to 720 by 300 to 540 um);
- the 952 code-table registers are centred at (183, 565) um and spread
  over x 19 to 541 um, y 225 to 849 um, and the compares sit beside them,
  about 500 um from the head;
- the fence keeps every other cell out, so the array's read gates sit
  round its edges: one at (512, 544) um drives 350 um across the fence to
  its OR tree at (765, 446) um, for 0.78 ns.

Two fences over the whole loop (decoder, both tables and the head) were
tried on the registered-table RTL and were worse: -7.06 ns with an
exclusive fence at 62% density and -6.31 ns with an inclusive one at 55%,
since the repair buffers could not stand among the members. Neither is in
the flow.

What follows
------------

The loop needs its compares, code tables, read gates and head registers
placed together, which the present fence of the window registers alone
does not do. No routing or sign-off ran on either change; the mutant and
coverage checks were not run on them; ``HUFF_SYMBOLS`` at 176 was not
simulated with them.

Placement and repair runs on the RTL as it is
---------------------------------------------

A second set of runs kept the RTL and changed the flow. Each started from
the fifth route's synthesis and grid (``23b2737``) and ran the stage
scripts of a checkout of ``e32f75e`` with the change, on 4 threads. The
loop figures at placement come from the placed database timed in OpenROAD
as above; the stage figures are the stages' own reports. Each is one run.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Loop WNS / whole-lane TNS (ns)
     - Against
   * - The fence made inclusive
     - placement
     - -0.773 / -12.75
     - -0.773 / -12.75: every cell placed as before
   * - The array's read gates in the fence (1,736 cells), the box grown to
       380 by 273 um
     - placement
     - -0.680 / -9.39
     - -0.773 / -12.75
   * - The same, with the region released before the placement repair
     - placement
     - -0.670 / -8.93
     - -0.680 / -9.39
   * - One exclusive fence over the whole loop (code tables, decoder, array,
       head and the aligner's head logic; 10,991 cells in 630 by 470 um),
       released before the placement repair
     - global placement
     - -6.66 / -532
     - the placement's own buffers stood on the fence's edges, 200 um
       from their loads
   * - Setup repaired to a 0.4 ns margin in up to 100 passes (10 before),
       on the fifth route's placement
     - clock tree
     - -0.32 (whole lane)
     - -0.47; the repair strung rebuffer cells in rows, one of six on the
       loop
   * - The read gates fenced and the region released, then the 0.4 ns
       repair with every rebuffer chain taken out after it
     - clock tree
     - -0.05 / -0.07 (whole lane)
     - -0.47 / -6.50
   * - The same
     - global route
     - -0.62 / -9.34 (whole lane)
     - -0.78 / -13.41

The 0.4 ns margin comes from the fifth route, where sign-off read the loop
0.36 ns worse than the flow's last stage. The repair of 100 passes on the
fenced placement strung 56 rebuffer cells in a row on the aligner's head
offset, each with one load: the tree stage then read -1.60 ns, and
``flow/common/chains.tcl`` takes out every rebuffer cell whose only load is
another. At global route ``remove_buffers`` stopped with a segmentation
fault in the router's net removal, inside an incremental route and
outside it, so that stage repairs setup by sizing and pin swaps alone. The
last three rows are the flow of ``160b430`` (branch ``lx``, not in the
flow that ``make`` runs) up to global route.

That flow went on with ``make lane-gds NUM_CORES=6`` from its global-route
database. Detailed routing finished, and the change stage stopped in its
slew and load repair with ``RSZ-0074`` (no tree could be built from the
global routes for the aligner net ``u_aligner/_2738_``), so no routed figure, GDS or
sign-off run exists for it.

Routed run of that flow
-----------------------

The global-route stage was run again with its repairs inside the
incremental route (``7acd705``). It read the same -0.62 ns (TNS -9.34 ns),
and the change stage stopped again at the same net. With the changed nets
routed globally again after the loop sizing, it stopped a third time. The
loop sizing was then moved after the stage's other repairs (``fe66018``),
and the lane went through to GDS on 6 threads. Each figure is one run.

.. list-table:: Worst setup by stage, ns
   :header-rows: 1

   * - Stage
     - Fifth route
     - This flow
   * - Clock tree
     - -0.47
     - -0.05
   * - Global route
     - -0.78
     - -0.62
   * - Detailed route
     - -0.78
     - -0.62
   * - Change stage and final
     - -0.16
     - -0.22 (hold +0.06)
   * - Sign-off, slow corner
     - -0.525 (17 endpoints, TNS -6.43)
     - -0.546 (18 endpoints, TNS -7.09)

``signoff run signoff/rie_lane.toml -j 4`` on this build was stopped once
the slack check had given its verdict (455 s). Every check that finished
before it passed (design, size, structure, antenna, placement, grid,
parasitics, electrical). The slack check's line:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 455 s
           fail setup/func/slow_1p08V_125C: -0.54573 ns (at least 0), u_huffman/token_symbol[2]$_DFFE_PN0P_/Q to u_aligner/window_head[9]$_DFF_PN0_/D; 18 of 13921 endpoints miss, by 7.088 ns in all

The gain at the tree stage did not survive routing. The worst path now
starts at the token register that holds the last symbol's size, and its
first stages show what the stage repairs left: a ``buf_2`` on the
register's fanout drives 200 fF for 0.59 ns. On the fifth route's worst
path a ``nand3_1`` read gate drives 83 fF for 0.94 ns. Both are weak
drivers on long wires that placement's wire estimate did not show, and
that routed-database sizing cannot mend, since IHP has no larger
``nand3``. None of these flow changes is in the flow that ``make`` runs.
