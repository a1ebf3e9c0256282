Top: clock tree and routing
===========================

These runs took the placed top (``build/rie_top/4_place.odb`` of
:doc:`rie_top_place`) through the stages after placement:
``flow/rie_top/cts.tcl`` with ``trunk.tcl`` and ``clock.tcl``,
``global_route.tcl`` and ``detail_route.tcl``, each run as ``make``'s
``top_stage`` runs it, with 3 threads, in a tree exported from the
repository with copies of the build. The tree and global-route stages are
those of commits ``4c239e9`` and ``f32486d``. The lanes are timed by the views of the
placed lane, so every figure here is an estimate. Detailed routing had not
ended when this record was written, and ``final.tcl`` and the GDS rule have
not run on a routed top.

The placed lane's view gives its ``clk`` pin the load of the lane's whole
unbuffered clock net, 14.05 pF at the slow corner and 16.15 pF at the fast
one. With that load the buffer at a lane's tap took 3.99 ns, and the lane's
registers would have set the whole tree 4 ns late. For these runs the
``clk`` capacitance in a copy of both views was set to 0.0159 pF, the input
of the ``sg13g2_buf_16`` that the routed lane's tree will start with. The
committed flow reads the views unchanged. The lane's own latency behind its
pin (``lane_latency`` in ``clock.tcl``) is added to each lane pin's arrival
in every clock figure below. These runs used a placeholder of 1.0 ns, set
before the lane had a tree. ``clock.tcl`` now holds 1.65 ns, read from the
lane's global-routed tree, and the tree stage was run again with it at the
end.

Clock trunk
-----------

The trunk is built by script from ``sg13g2_buf_16`` stages, at most 600 um
apart in the routed runs and 1,000 um since the last run, each net with
double width and spacing. The root runs north from the
``clk`` pin along the core's west edge and east under the lanes to a hub
between lanes 1 and 2. From the hub, an H of equal runs reaches each lane's
``clk`` pin, and separate runs reach a tap over each register group. The
tree builder works only below the group taps (``clock_tree_synthesis
-clk_nets``, clusters of 8, 100 um buffer distance). Delay cells then go
ahead of every tap until its registers' mean arrival matches the latest
group's.

.. code-block:: text

   trunk: clock_trunk_root 5991 um in 10 stages
   trunk: clock_trunk_west 1811 um in 4 stages
   trunk: clock_trunk_lane0 905 um in 2 stages
   trunk: 109 buffers, 4 lane taps, 25 group taps

The first trial gave one tap to each unit (the four writers, their SRAM
pairs with read registers, the router with the serializers, the AXI master
and the registers). The placement spreads those units over the die (the
registers from 1,317 to 6,505 um in x), so the tree below a tap took about
2 ns and spread its registers by up to 0.73 ns on its own:

.. code-block:: text

   clock: group       sinks   tap_ns   min_ns  mean_ns   max_ns
   clock: registers     752    2.101    4.182    4.412    4.813
   clock: writer3       891    2.211    4.160    4.348    4.893

The groups are now the four SRAM pairs with their read registers, and the
other registers by 400 um squares of the core. A square with fewer than 32
registers joins the nearest larger one, because in a trial with one tap for
each square the delay cells ahead of the smallest taps set them 3.30 to
3.48 ns from the pin.

.. list-table:: Clock at the slow corner, lanes counted with 1.0 ns inside
   :header-rows: 1

   * - Figure
     - Limit
     - Unit taps, before delay cells
     - Tree stage
     - Global route
   * - Insertion
     - 5.1 ns
     - 4.89 ns
     - 3.59 ns
     - 3.74 ns
   * - Skew
     - 0.7 ns
     - not balanced
     - 0.54 ns
     - 0.55 ns
   * - Pin to tap
     - 3.3 ns
     - 2.62 ns
     - 3.02 ns
     - 3.19 ns

The skew's low end is the SRAMs' clock pins, which the tree builder serves
from a tree of their own about 0.42 ns ahead of their read registers. Among
registers alone the spread was 0.3 ns at the tree stage.
``report_clock_skew`` reads 1.45 ns, because it takes a lane's ``clk`` pin
as a register with no latency behind it.

The tree stage added 1,847 tree buffers, 799 dummy loads and 60 delay cells
ahead of the taps. Hold repair added 335 buffers after the tree and 17 at
global route, 0.53% of the top's 1,022,723 um2 of cells after the tree
(``scripts/hold_buffers.py``).

Global routing
--------------

The router takes one layer range for all clock nets that drive buffers, so
the trunk can't be given Metal5 and TopMetal1 alone. The first run gave that
range to the tree builder's upper levels too, and was stopped by hand after
47 minutes in the router's maze passes. A stack trace showed it in
``FastRouteCore::CalculatePartialSlack``, updating slack for its timing
weights. The second run added Metal4 to the clock range and turned the
timing weights off (``-critical_nets_percentage 0``). It routed in 35 s with
no overflow. Which of the two changes cured it was not separated. That run
then stopped in antenna repair (ODB-0373), because the trunk nets were still
held from repair, and the third run frees them first.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1531995        185947           12.14%             0 /  0 /  0
   Metal3         2687697        395725           14.72%             0 /  0 /  0
   Metal4         3790093        104023            2.74%             0 /  0 /  0
   Metal5         4633400        208080            4.49%             0 /  0 /  0
   TopMetal1         654212           687            0.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7646472 um
   [INFO GRT-0012] Found 580 antenna violations.
   [INFO GRT-0302] Inserted 726 jumpers for 571 nets.
   [INFO GRT-0012] Found 0 antenna violations.

Before routing, 1,083 ``sg13g2_antennanp`` diodes were placed beside the
lanes' inputs and beside the gates that the lanes drive, since the lane's
abstract has no antenna figures.

Detailed routing
----------------

The rows are filled with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` before
routing, 4,241,726 cells, because the top's own cells take only about 6% of
the core that the macros leave free. The router then needed 10.7 GB. The
first run stopped at once, since this OpenROAD refuses
``-bottom_routing_layer`` (DRT-0509), and the stage now sets the layers with
``set_routing_layers`` as global routing does. The second run's violations
fell as follows:

.. list-table:: Router violations per iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 14,008
     - 22 min
   * - 1
     - 2,114
     - 21 min
   * - 2
     - 1,384
     - 14 min

The run was stopped by hand early in the fourth iteration (1,198
violations at 10%), 74 minutes in, because the time for this work had run
out. It was still converging, but slowly. Which rules the violations break
was not read, since the router writes its report only at the end. The stage
now fills the rows after antenna repair, so that the diodes find free sites,
and keeps the routed database before that repair (``5_3_routed.odb``). That
version has not run.

GDS
---

The GDS rule's two commands were run by hand on the tree stage's DEF, with a
stand-in lane GDS that holds only a ``rie_lane`` cell with its outline on
``prBoundary``, since the lane is not routed yet. They wrote a 26 MB GDS in
13 s. Without ``GDS_ALLOW_EMPTY`` the merge stops on the SRAM's empty
bit-cell parts, as the stock flow's platform settings also allow for.

Timing
------

.. list-table:: Functional mode, both corners loaded
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router violations
     - Run time
   * - Placement (:doc:`rie_top_place`)
     - -0.32
     - -7.65
     - 0.01 (ideal clocks)
     - not routed
     - not routed
     -
   * - Tree
     - -0.23
     - -0.54
     - 0.05
     - not routed
     - not routed
     - 5 min
   * - Global route
     - -0.39
     - -1.05
     - 0.05
     - 0
     - not routed
     - 20 min
   * - Detailed route
     - not reached
     - not reached
     - not reached
     - 0
     - 1,384 after iteration 2, stopped
     - 74 min, stopped

The five endpoints that still fail are ``scan_in`` ports that feed a lane's
scan input directly, with the functional mode's 4.2 ns budget:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
                               3.470    3.470   clock network delay (propagated)
                               4.200    7.670 ^ input external delay
                      0.780    0.407    8.907 ^ u_lane0/scan_in[2] (rie_lane)
                               2.196   10.670   clock network delay (propagated)
                                       -0.232   slack (VIOLATED)

The budget counts from the mean register arrival, 3.47 ns, which the tree
sets 1.0 ns after the lane pins so as to meet the lanes' registers, while
the placed lane's view checks setup at its pin with no latency behind it.
The routed lane's view will carry its own latency, about 1.0 ns of slack to
these paths. Placement's worst path, in writer 3's skid, was repaired at the
tree stage.

Lane latency of 1.65 ns
-----------------------

The tree stage was run again with ``lane_latency`` at 1.65 ns (commit
``1038135``) and the same stand-in views. The taps come out later by about
the latency's change, which puts them past the plan's 3.3 ns from the pin:

.. code-block:: text

   clock: slow corner, lanes at 1.65 ns inside, 7564 sinks: insertion 4.209 ns, skew 0.529 ns, pin to tap 3.713 ns
   worst slack max -0.91
   tns max -5.57
   worst slack min 0.05

.. list-table:: Tree stage, both lane latencies
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0 ns
     - 1.65 ns
   * - Insertion
     - 5.1 ns
     - 3.59 ns
     - 4.21 ns
   * - Skew
     - 0.7 ns
     - 0.54 ns
     - 0.53 ns
   * - Pin to tap
     - 3.3 ns
     - 3.02 ns
     - 3.71 ns
   * - Delay cells ahead of taps
     -
     - 60
     - 93
   * - Hold buffers
     - 10% of cell area
     - 335, 0.53%
     - 974, 1.54%
   * - WNS, failing endpoints
     -
     - -0.23 ns, 3
     - -0.91 ns, 11

The plan gives a lane 1.5 ns inside, and the lane's tree takes 1.65 ns. The
top's trees below their taps take about 0.6 ns, so each tap must sit about
1 ns after the lane pins, which the trunk reaches at 2.43 ns. Either a faster
trunk (the lane pins are 8.7 mm of trunk from the ``clk`` pin, at about
0.13 ns for every 600 um stage) or deeper trees below the top's taps would
bring the taps back under 3.3 ns. All 11 failing endpoints are ``scan_in``
ports into the lanes, as above. The extra hold buffers and the worse setup
come from the placed lane's view, which times the lane's registers at its
pin while the top's registers are set 1.65 ns later. A view from the routed
lane carries that latency in its arcs, and these figures should be read
again on it.

A last tree-stage run spaced the trunk's stages up to 1,000 um instead of
600 um, which cut the trunk from 109 to 70 buffers and brought the lane pins
and the taps earlier. It was not routed.

.. code-block:: text

   trunk: clock_trunk_root 5991 um in 6 stages
   clock: slow corner, lanes at 1.65 ns inside, 7564 sinks: insertion 3.772 ns, skew 0.521 ns, pin to tap 3.264 ns
   worst slack max -0.87
   tns max -5.20
   worst slack min 0.05

Its taps are 0.04 ns inside the plan's 3.3 ns, and global routing added
0.17 ns to the taps of the 600 um trunk, so this margin may not hold once
routed. The electrical report was clean, and 942 hold buffers were added.

Not checked
-----------

The detailed route had not ended, so ``5_3_drt.odb``, ``final.tcl``
(extraction, the final netlist and ``6_final.png``) and the routed top's GDS
were not run, and neither was sign-off. The clock figures are the slow
corner's late arrivals on estimated parasitics. Fast-corner clock figures and
the shift mode were not reported. Each lane counts with the 1.0 ns
placeholder, and the lanes' clock pins with the stand-in load. Hold, the
SRAM inputs included, was met at both corners with 0.05 ns of margin after
the tree and at global route on estimated parasitics, and was not read on
extracted ones. The congestion report shows TopMetal1 nearly unused, so the
trunk's north-south runs went on Metal4, but the layers of each trunk net
were not read.
