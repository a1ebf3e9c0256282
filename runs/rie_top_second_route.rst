Top: second route, balanced to the measured lane
================================================

This run built the top from a clean export of ``d1fa068`` (the top's RTL of
``6c5c674``, before the drain and clock-gate changes of ``4f38cba``) with the
lane of :doc:`lane_second_route`. Synthesis, floorplan, grid and placement
read that lane's view at placement; the tree and global route first read its
global-routed view, and were run again on its routed and extracted view
once the lane had finished. Stages ran with ``make top-place``,
``make top-grt`` and ``make top-gds`` on 4 threads, and detailed routing on 8.
The stage scripts are those of ``5009af9``.

Floorplan
---------

The lane's pixel pins follow its placement and now lie 1,451 to 1,728 um
along the lane. Centring each SRAM pair under them put the east pair past
the core edge:

.. code-block:: text

   [ERROR MPL-0034] Cannot place u_writer3/u_buffer/u_high at (6958.56, 1895.22) (7375.2, 2086.56), outside of the core (9.6, 7.56) (7089.6, 3541.86).
   Error: floorplan.tcl, 197 MPL-0034

Each pair is now held inside the core (``36d5031``), which moves the east
pair 290 um west of its lane's pins. The lane's pins move with every lane
placement, so the top's floorplan changes with it; fixed lane pins would
stop that.

Clock tree
----------

The first tree counted the lane's registers 1.10 ns behind its ``clk`` pin, a
figure read earlier from the lane view's output arcs. The clock-tree script
on the routed lane gives 1.495 to 1.911 ns, so the tree was built again with
1.70 ns (``5009af9``) before global routing.

The tree builder hung each SRAM pair right below its tap, about 0.4 ns ahead
of the pair's 64 read registers, which took the core skew to 0.78 ns. The tree
stage now puts one delay cell ahead of each SRAM clock pin, the largest that
keeps the pin within 50 ps past its group's mean (``8549a89``):

.. code-block:: text

   cts: u_writer0/u_buffer/u_high clock 2.692 ns, sg13g2_dlygate4sd2_1, now 2.973 ns against its group's mean 3.112
   clock: slow corner, lanes at 1.70 ns inside, 7564 sinks: insertion 4.069 ns, skew 0.486 ns, pin to tap 3.361 ns

The rest of the skew is one register at the west edge (``area_0_4``), which
the trunk joins to a tap 1,739 um away, so it sits 0.34 ns behind the others.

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
     - -0.25
     - -1.93
     - +0.06
     -
     -
     -
   * - Clock tree
     - +0.16
     - 0.00
     - +0.05
     - 4.07
     - 0.49
     - 3.36
   * - Global route (no overflow)
     - -0.01
     - -0.01
     - +0.05
     - 4.19
     - 0.49
     - 3.52

The clock figures are the flow's own, at the slow corner with the lane
counted at 1.70 ns behind its pin. Placement's worst paths run from the core
reset's release register to the lane request and skid registers, which the
tree stage's repair meets. Global routing placed 1,256 antenna diodes at the
lanes' pins and found no antenna fault.

Detailed routing
----------------

Detailed routing of this database reached no violations in about 28
iterations. The count swung between about 50 and 96 for many iterations,
on TopMetal1 and Metal4 spacing and shorts, before it fell to none. The
router's antenna check then named 55 nets, and the machine stopped during
the antenna repair rounds. No final stage, GDS or sign-off run of this
database exists. The run is not resumed: the top's RTL has changed since
(``4f38cba``), and the next top run starts from that RTL.
