Top: routed and signed off on the routed lane
=============================================

This run built the top from a clean export of ``6c5c674`` with
``make top-place``, then ``make top-grt`` and ``make top-final`` with the
clock tree, routing and final stages of ``c295e63`` and ``36eb364``
(``trunk.tcl`` with stages of at most 600 um, before ``9b9b04e``), on 4 to 5
threads. The lane views changed along the way, and each stage names the view
it read:

.. list-table::
   :header-rows: 1

   * - Stages
     - Lane view
   * - Synthesis, floorplan, grid, placement
     - the lane of :doc:`lane_route` at placement (``LANE_VIEW_DB`` pointing at
       its ``4_place.odb``), ideal clock
   * - Clock tree, global route, detailed route
     - the same lane at global routing, with its clock tree and estimated
       wires, 1.37 to 1.81 ns behind its ``clk`` pin
   * - Final stage and sign-off
     - the routed lane, extracted; its registers sit 1.50 to 1.74 ns behind
       its ``clk`` pin by ``scripts/clock_tree.tcl``, run on that lane later

``make`` from a clean checkout takes every view from the routed lane. The
lane's placed view puts the load of the lane's whole clock net (13.9 pF) on
its ``clk`` pin, which made the first tree of this run 8.8 ns deep, so the
tree stage was run again on the global-routed lane's view (0.16 pF), and the
stages before it were kept.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Insertion (ns)
     - Skew (ns)
     - Pin to tap (ns)
   * - Placement (ideal clocks)
     - -0.49
     - -9.93
     - +0.04
     -
     -
     -
   * - Clock tree
     - +0.01
     - 0.00
     - +0.06
     - 4.17
     - 0.53
     - 3.76
   * - Global route (no overflow)
     - -0.07
     - -0.07
     - +0.05
     - 4.39
     - 0.61
     - 3.97

The clock figures are the flow's own, at the slow corner with the lane counted
at 1.65 ns behind its pin. The pin-to-tap figure is over the plan's 3.3 ns;
the 1,000 um trunk stages of ``9b9b04e`` bring it to 3.26 ns at the tree stage
but were not routed in this run. The routed lane's registers sit 1.50 to
1.74 ns behind its pin by ``scripts/clock_tree.tcl``, around the 1.65 ns that
the taps were balanced to.

Detailed routing took 14,991 violations after the first pass to none, then
three rounds of antenna repair (44, 12 and 3 nets), each rerouted to no
violation; one net still breaks the antenna rule by the flow's own check. The
rows then took 4,060,211 fill cells.

.. image:: rie_top_route.png
   :alt: The routed top, lanes along the north edge

Final stage
-----------

The final stage read the routed lane's views. By its own report, with the
nominal extraction read into both corners, setup is met (+0.22 ns) and hold
fails by 0.30 ns (TNS -9.07 ns) at the fast corner, first in the ``pclk``
domain from the APB reset synchronizer into ``u_apb/apb_prdata``. The flow's
clock figure, which still counts the lane at 1.65 ns behind its pin, is
3.59 ns of insertion, 0.71 ns of skew and 3.05 ns from the pin to the taps.
An earlier reading of 0.9 to 1.3 ns for the lane came from its view's
output arcs, not from its registers' clock arrivals, and is withdrawn.

The first sign-off run could not read the final netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:66240: ERROR: Cannot add cell `\clock_delay_area_10_3_1' because a signal with the same name was already created

The trunk's delay cells and taps were inserted with the names of their nets.
The final stages now also rename a net that carries a cell's name
(``fb11de0``), and that renaming was applied to this run's final database by
the same procedure, without touching the layout, before sign-off was run
again.

Sign-off
--------

``signoff run signoff/rie_top.toml`` ran from the export, with the bench,
cases and sign-off files of ``fb11de0`` and the RTL of ``6c5c674``, against
the routed lane's views, GDS and sign-off report. It had not finished when
the session ended; these are the lines it had printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  size         1 of 2 items passed
           fail cells: 43693 cells (at most 42000), buffers and ties aside; 28000 planned
   ERROR coverage     1 of 2 items passed
           error run: run test=workload,pclk_ns=5.3 of rie_top_tb does not pass: BENCH FAIL
   OPEN  bench        15 of 16 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload,pclk_ns=5.3 of rie_top_tb does not pass on the RTL as Yosys reads it
   FAIL  structure    4 of 6 items passed
           fail constant_output: 35 constant outputs not listed under [[allow]] what = "constant_output": m_axi_awaddr[0], ...
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, apb_pprot[0], ...
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=basic,pclk_ns=5.3: fails from seed1, seed2, ones: %Error: lane_aligner.sv:142: Assertion failed in rie_top_tb.dut.u_u_lane0.u_aligner
   PASS  placement    3 of 3 items passed

Coverage and mutants can't run while the workload run fails on DR-21. The
constant outputs are largely the address bits that 64-byte aligned bursts
hold at zero, and the unread inputs include ``apb_penable``, which the APB
slave should be checked for. Every gate-level run stopped on the aligner's
head assertion: the window register has no reset, so under random initial
values the registered head and the window differ until the first load. The
assertion needs to hold only once the window is loaded; the lane's own
gate-level runs pass, since its final netlist carries no assertion. Each of
these is listed in ``signoff/pending``. The checks not printed above (timing,
electrical, clocks, routing, antennas, grid, power, IR, DRC, LVS, levels) were
not reached, and the top is not judged on them yet.
