Top: fifth route, per-separation read registers, on the new lane
================================================================

This run built the top from the RTL of ``6d9f2e6`` with the flow of
``0f5789d`` (unchanged up to ``58ae918``, the checkout it ran from) on 8
threads. Its lanes are those of :doc:`lane_fourth_route`: placement, tree
and routing read the views of the lane routed by the flow of ``a48d3d9``,
and the final stage, GDS and sign-off read the views and GDS of the same
lane after the change stage of ``48a0410``, whose abstract is the same byte
for byte. The flow's own figures are at the slow corner for setup and the
fast corner for hold.

RTL change
----------

Sign-off of :doc:`rie_top_fourth_route` failed setup by 1.653 ns from the
APB access address through the decode cycle's read select to its registered
read data, a path that ran out to a separation's registers, up to 3.5 mm
away, and back in one cycle. Each separation now registers its own
register, selected by the index, in the decode cycle, and the cycle after
picks the separation for the answer, so no path crosses the die twice. The
same run's clock check failed on 14 access-register clock slews (worst
263.75 ps against 150 ps), and the flat skew (0.890 ns) was set by the last
of those registers: the access registers now load through an enable instead
of a clock gate, so they join the tree's area groups. The top bench passes
11 of 11 runs; its processor-time item took 44.9 s against 40 s with the
machine loaded by other runs.

Stages
------

.. code-block:: text

   placement       -0.17 ns  TNS  -1.52 ns   hold -0.29 ns
   clock tree      +0.10 ns                  hold +0.05 ns after 806 hold buffers
   global route    +0.03 ns                  hold -0.07 ns (TNS -0.34 ns), no overflow
   detailed route  -0.04 ns  TNS  -0.07 ns   hold -0.06 ns, no violation, no antenna fault
   final           +0.98 ns                  hold -0.10 ns (TNS -2.06 ns), on the flow's extraction

.. list-table:: Clock tree, slow corner, lanes counted at 1.70 ns inside (flow's own report)
   :header-rows: 1

   * - Stage
     - Insertion
     - Skew
     - Pin to tap
   * - Clock tree (fourth route)
     - 4.305 ns
     - 0.789 ns
     - 3.378 ns
   * - Clock tree
     - 3.872 ns
     - 0.353 ns
     - 3.504 ns
   * - Final
     - 4.062 ns
     - 0.379 ns
     - 3.638 ns

Without the access gate the tree stage's skew fell from 0.789 to 0.353 ns.
The repair after global routing again found 138 hold endpoints, at the SRAM
inputs of the band writers, and added no buffer (RSZ-0064), so the hold
misses of the routed top are those paths.

Sign-off
--------

A whole run with ``--record`` (``signoff run signoff/rie_top.toml -D
top_build=build/rie_top5 -j 8 --record``, on a clean checkout of
``d19646f`` with the lane's record beside it) was started at 00:17. By
03:15 it had passed lock, design, size, bench, equiv, structure, coverage,
rtl, gatesim (22 of 22), mutants, placement and crossings, and the kit's
well rules were still at their connectivity setup after two hours on the
25 mm2 die (the lane's took five minutes), so the run's other verdicts,
DRC, LVS, IR and its record were not out by the time this record was
written. A second run, ``--only parasitics,corners,slack,electrical,clocks,
sdc,constrained,exceptions`` on the same build, gave the timing:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1644 s
   OPEN  electrical   15 of 19 items passed, 1647 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_writer2/_5226_/B 2.747 ns (at most 2.507), u_writer2/_4972_/A 2.747 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place24029/X 644.6 fF (at most 600), place26182/X 328.4 fF (at most 300)
   OPEN  slack        33 of 39 items passed, 1658 s
           fail hold/func/slow_1p08V_125C: -0.085337 ns (at least 0), u_writer2/memory_address[6]$_DFF_P_/Q to u_writer2/u_buffer/u_low/A_ADDR[6]; 8 of 19076 endpoints miss, by 0.2275 ns in all
           fail hold/func/typ_1p20V_25C: -0.096275 ns (at least 0), u_writer2/memory_address[6]$_DFF_P_/Q to u_writer2/u_buffer/u_low/A_ADDR[6]; 27 of 19076 endpoints miss, by 0.7516 ns in all
           fail hold/func/fast_1p32V_m40C: -0.087233 ns (at least 0), u_writer2/memory_address[6]$_DFF_P_/Q to u_writer2/u_buffer/u_low/A_ADDR[6]; 105 of 19076 endpoints miss, by 2.791 ns in all
   PASS  corners      12 of 12 items passed, 1671 s
   FAIL  clocks       16 of 17 items passed, 2062 s
           fail pending/*: nothing fails under the pending row rie_top:clocks: remove the row
   PASS  constrained, exceptions, sdc

The clock check fails only on its own pending row: every register clock
slew is now within the limit, since the access registers left their gate's
branch. The row is removed.

.. list-table:: Sign-off against the fourth route
   :header-rows: 1

   * - Item
     - Fourth route
     - Fifth route
   * - Setup, slow corner
     - -1.653 ns, 9 endpoints
     - +0.942 ns (met)
   * - Hold, worst corner
     - -0.097 ns (fast), 138 endpoints
     - -0.096 ns (typical), 105 endpoints at the fast corner
   * - Slew misses
     - 24, worst 3.697 ns
     - 9, worst 2.747 ns
   * - Capacitance misses
     - 6, worst 357.3 fF
     - 5, worst 644.6 fF

The decode cycle's read path now passes with room: the worst setup path of
the top is a reset recovery path at +0.942 ns. Every hold miss ends on an
SRAM input of a band writer. Its clock is delayed by the cell that balances
the SRAM pair's tap, so the SRAM's 0.28 ns hold time needs two delay cells,
and the routed wires took up to 0.14 ns of the tree stage's 0.05 ns margin.
Setup slack on those paths is 4 to 7 ns. Two of the slew misses are SRAM
data inputs behind hold delay cells, as in the lane before ``48a0410``.

Tree stage of ca7bf04
---------------------

The tree stage now sets 0.15 ns of hold uncertainty on the eight SRAM
clock pins for its hold repair alone, 0.1 ns more than elsewhere. A 0.15 ns
margin on every endpoint (``e8532d1``) put 4,322 delay cells where 806 had
been; the pin uncertainty puts 1,133. Built from the same placement
(``build/rie_top6``), the flow's figures are:

.. code-block:: text

   clock tree      +0.10 ns                  hold +0.05 ns after 1,133 hold buffers
   global route    +0.03 ns                  hold -0.05 ns (TNS -0.09 ns), no overflow
   detailed route  +0.03 ns                  hold -0.04 ns (TNS -0.08 ns), no violation
   final           +1.00 ns                  hold -0.04 ns (TNS -0.50 ns; fifth route -0.10 and -2.06)

This build has not been through sign-off.

The project's checks
--------------------

On the fifth route and the lane of ``48a0410`` (``make checks`` with
``TOP`` and ``LANE`` set to those builds):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion and skew across both levels, slow corner
     - insertion 4.042 ns (limit 5.1), skew 0.664 ns (limit 0.7) over
       40,094 clock pins: pass (fourth route: skew 0.890 ns)
   * - Lane insertion
     - 1.476 to 1.933 ns against the plan's 1.5 ns: fail
   * - Flat timing
     - setup -0.831 ns (slow, functional) on the lanes' symbol loops, the
       top's own paths met; hold -0.191 ns (slow) and -0.133 ns (fast) on
       the router's input registers and the SRAM inputs: fail
   * - Utilization
     - top 38.21% at the floorplan, 39.11% final: pass
   * - Hold buffers
     - top 958 delay cells, 15,644 um2, 1.46% of the cell area: pass
   * - Current density
     - lane pass; top not judged, since the whole run had not yet written
       its supply currents
   * - Scan shift
     - every chain shifts: pass; the top's five core chains hold 1,771 or
       1,772 flops, over the limit of 1,000 (listed as open)
   * - Reset four-state run, rebank
     - pass, pass

The clock check now passes across both levels. The lane's insertion and
the trunk's pin-to-tap delay (3.638 ns against the plan's 3.3 ns) stay
open. The top's own core chains were found over the chain limit on this
run: 8,858 core flops need nine chains of 1,000, and the top has five core
scan ports.

Change stage
------------

The change stage on the routed fourth route was run again to find why its
reroute breaks the ``clk`` net. The detailed router alone does it: one pass
on the unchanged routed database, with no repair, writes the 983 um Metal4
segment back as its first point, which extraction refuses (RCX-0114). The
detail-route stage escapes this because its second pass reuses the router's
own design in memory. Since ``228d938`` the routing procedure keeps the
wires of named nets and puts them back after every pass, which restores
``clk`` (same capacitance, 0.0757 pF, as before the change). The same pass
still cuts 24 other trunk nets, about 9 mm of wide-rule Metal5 and Metal4 in
all, and routes other nets into the gaps, so those wires can't simply be put
back. The stage stays outside the chain, and the top's hold and SRAM-input
slews wait for the tree stage of ``ca7bf04`` and a buffer step like the
lane's.
