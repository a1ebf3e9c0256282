Top: fourth route, decoded APB access and split tree roots
==========================================================

This run built the top from the RTL of ``cb6a8eb``, whose core registers
decode an APB access in a cycle of their own, with the flow of ``0f5789d``
on 8 threads. Its lanes are the routed lane of :doc:`lane_third_route` (RTL
``6b261cd``, flow ``fcf377d``), whose views and GDS all stages and sign-off
read. The lane of :doc:`lane_fourth_route` was routed at the same time; its
pins moved with its placement, so the top was not built on it. The flow's
own figures are at the slow corner for setup and the fast corner for hold.

RTL change
----------

In the third route the worst setup paths ran from the access registers of
the APB crossing's core side (``u_regs/access_address``) through the address
decode and the write-enable of each separation register to registers beside
the band writers, up to 3.5 mm away (sign-off: -2.765 ns, 100 endpoints).
The decode, the refusal, the per-separation and per-index selects and the
read data are now registered in a cycle of their own (``DECODE``), and the
cycle that writes or answers starts from those registers. An access takes
one ``clk`` cycle more, which the four-phase crossing absorbs. The top bench
passes 11 of 11 runs (``FIGURE block_cycles 65``).

Stages
------

.. code-block:: text

   placement       -0.10 ns  TNS  -0.79 ns   (third route: -0.46 ns, TNS -10.90 ns)
   clock tree      +0.09 ns                  hold +0.05 ns after 653 hold buffers
   global route    +0.08 ns                  hold -0.05 ns (TNS -0.13 ns), no overflow
   detailed route  +0.09 ns                  hold -0.05 ns, no violation, no antenna fault

The placed top meets the trial netlist's mark of about -0.42 ns. Detailed
routing on 8 threads took about 50 minutes to no violation; two rounds of
antenna repair put 50 and then 8 diodes.

Clock tree
----------

The third route's sign-off found 45 tree roots driving 16 or 32 buffers,
against the cells' fanout limit of 8: over a tap's or a gate's small area
the H-tree puts no buffer at its branch points. Two levels of sink
clustering (``-sink_clustering_levels 2``, as in the lane) left all 45 as
they were. The tree stage now splits the loads of each tree buffer that
drives more than eight by halving them across the wider side of their box,
with a buffer at each part's center, before the taps are balanced: 100
buffers for the 45 roots, and no clock driver over eight loads after it.

At the tree stage, on placement parasitics and with the lanes counted at
1.70 ns inside, insertion is 4.305 ns, skew 0.789 ns and pin to tap 3.378 ns
(third route: 4.12, 0.58 and 3.45 before repair). The spread comes from the
53 registers behind the APB access gate, which lie along the die because
their write data feeds every separation: their clocks arrive from 3.567 to
4.305 ns. Without that group the registers span 3.515 to 3.863 ns. The
figure that counts is the flat one on the routed layouts (below).

The ``clk`` pin is on Metal4, the lowest clock routing layer, so that no
Metal2 segment joins it to the trunk: in the third route the change stage's
reroute had dropped that segment.

Change stage
------------

The change stage (``make top-eco``) ran on the routed top with the SPEF of
its own extraction and the routed lane's views. Before repair, hold read
-0.11 ns. It split 44 clock branches whose register lay over 500 um from
its driver (the APB access gate's registers), put 27 buffers on 35 nets for
slew, capacitance and fanout, found no setup miss, and put 225 hold buffers
for 266 endpoints; 561 nets were routed again to no violation and no
antenna fault. Its final report read +0.19 ns of setup, but extraction
warned:

.. code-block:: text

   [WARNING RCX-0114] Net 680 clk does not start from an iterm or a bterm.

The reroute had written the clk net's 983 um Metal4 segment, from the pin
to the trunk's first buffer, as a path with a start and no end; the routed
database before the stage has it whole. The Metal4 pin did not prevent it:
in the third route the same happened to the Metal2 segment at the pin. A
script that writes such a wire again from the database before the stage
was begun, but the database's Python and Tcl interfaces do not return a
wire's patch rectangles, so it was not finished. The stage stays outside
the chain, and the final stage reads the detailed-route database.

Final stage
-----------

On extracted wires, with the routed lane's views:

.. code-block:: text

   worst slack max -0.81
   tns max -3.45
   worst slack min -0.11
   tns min -3.60
   clock: slow corner, lanes at 1.70 ns inside, 8770 sinks: insertion 4.326 ns, skew 0.664 ns, pin to tap 3.517 ns

The worst setup path now runs from the access address to the registered
read data (``u_regs/decode_read``): the decode cycle still selects among
registers up to 3.5 mm away. The change stage's repair had met it. The
worst hold paths run from the lanes' outputs into the top (-0.11 ns at the
fast corner), which the change stage's hold buffers mended.

Sign-off
--------

``signoff run signoff/rie_top.toml -D top_build=build/rie_top4`` on the
final layout and its GDS, with the routed lane's views and GDS of
:doc:`lane_third_route`, every check but DRC, on 4 jobs. DRC was started in
a run of its own and stopped after 10 minutes, when the machine came under
1 GB of free memory with three sign-off runs side by side; it is not
judged. The top's LVS names the lane report of an LVS-only run on that
lane's GDS (``-D lane_report=...``), which passed 10 of 10 items. The lines
that the run had printed when this record was written:

.. code-block:: text

   PASS  lock, design, size, equiv, structure, bench, rtl, coverage,
         gatesim (22 of 22), grid, placement, mutants, antenna, power,
         crossings, macros, parasitics, corners, ir, routing
   OPEN  slack        34 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.6534 ns (at least 0), u_regs/access_address[2]$_DFF_PN0_/Q to u_regs/decode_read[1]$_DFF_P_/D; 9 of 18883 endpoints miss, by 10.01 ns in all
           fail hold/func/typ_1p20V_25C: -0.075369 ns (at least 0), u_lane0/pix_data[45] to u_writer0/u_skid/out_data[45]$_DFF_P_/D; 31 of 18824 endpoints miss, by 0.9354 ns in all
           fail hold/func/fast_1p32V_m40C: -0.097027 ns (at least 0), u_lane0/pix_data[45] to u_writer0/u_skid/out_data[45]$_DFF_P_/D; 138 of 18824 endpoints miss, by 3.115 ns in all
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 24 pins over; worst u_regs/_1153_/A 3.697 ns (at most 2.507), u_regs/decode_index[2]$_DFF_PN0_/D 3.695 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place24166/X 357.3 fF (at most 300), place23616/X 331 fF (at most 300)
   ERROR lvs          11 of 12 items passed
           error inside/rie_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Against the third route, setup went from -2.765 ns over 100 endpoints to
-1.653 ns over 9, hold from -0.386/-0.277/-0.203 ns (slow, typical, fast)
over up to 556 endpoints to met/-0.075/-0.097 ns over up to 138, and no
clock driver is over the fanout limit (45 before). The remaining setup
paths end at the decode cycle's read data: the read select, decoded from
the access address, still reaches registers up to 3.5 mm away, so the read
needs a register at each separation or a second decode cycle. The slew and
capacitance misses are on the same wires. The top's LVS passes but for the
lane's inside, which needs a lane run that passes sign-off as a whole. The
static drop, fed only at the 70 VDD and 72 VSS ends of the TopMetal2 straps,
is 0.49% (5.9 mV) against 1.8%; sign-off's table of instances sums to
45.4 mW for the top's own cells with ``pclk`` at 20 ns (an estimate at the
typical corner, the lanes by their Liberty only). The mutant check passes
with 4 survivors of 30 and 5 of 20 in control logic, among them a reset
that is never applied to the pixel queue's count, an inverted SRAM clock
in a lane and a band writer's slot selects; they are listed here as the
benches' known weaknesses.

The project's own scripts, on this run's netlist and SPEF for the top and
those of the lane's sign-off run of ``fcf377d`` for the lanes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion and skew over 39,994 clock pins of the flat design, slow corner
     - insertion 4.316 ns against 5.1 ns; skew 0.890 ns against 0.7 ns:
       fail. The latest pin is one access register (``access_wdata[30]``,
       4.316 ns) on the access gate's branch along the die, which the
       change stage's split branches were to mend; the next is 4.021 ns,
       the earliest 3.426 ns
   * - Flat timing, functional mode, slow corner
     - setup -1.800 ns (TNS -125.3 ns, most of it the four lanes' own
       symbol loops) at ``u_regs/decode_read``; hold -0.239 ns
   * - Flat timing, functional mode, fast corner
     - setup +2.873 ns; hold -0.164 ns (TNS -12.96 ns) at the stream
       router's input registers
   * - Flat timing, shift mode
     - setup met (+11.678 ns slow, +16.693 ns fast); hold as in functional
       mode
   * - Utilization
     - 39.08% routed (cells and macros over the core): pass
   * - Hold buffers
     - 783 delay cells, 1.20% of the cell area: pass
   * - Current density
     - worst 32.0% of a Metal1 rail's limit: pass
   * - 512x64 in any netlist or DEF (both levels)
     - none: pass

The run ended after the project's scripts:

.. code-block:: text

   PASS  constrained, exceptions, sdc, goals, routing
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 263.75 ps (at most 150), u_regs/access_wdata[27]$_DFF_PN0_/CLK; 14 of 8856 pins over
   FAIL  levels       0 of 1 items passed
           fail rie_lane: build/signoff/rie_lane_fcf377d_lvs/report.json says PARTIAL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rie_top: run once with --record, and commit it
   SIGNOFF FAIL rie_top (not signed off): 24 passed; failed: lvs, clocks, levels, record; open: slack, electrical; not applicable: frozen, rebuilt, faults; not run: drc

The clock slew misses are the access gate's far registers, which the change
stage's split branches mend but which stay in the layout while that stage
is outside the chain. ``levels`` wants a lane run that passes as a whole.
``record`` wants ``runs/signoff.csv``, which a whole run with ``--record``
writes; no such run was made, since a partial one records only its own
checks' figures.
