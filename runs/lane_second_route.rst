Lane: second route, registered gate enables
============================================

This run built the lane from the RTL of ``6b261cd``, whose lane registers
enable each table entry's clock gate from registered selects, with
``make lane-gds`` from a clean export of ``31d7f97`` on 8 threads. The flow
differs from the first route only in a 20% capacitance margin for
``repair_design`` at placement and global route. Timing in the flow's own
reports is at the slow corner for setup and the fast corner for hold, with 5%
derates and 0.25 ns of setup uncertainty.

Placement
---------

Synthesis gave 44,545 cells without buffers and tie cells and 7,801 flops,
and the floorplan a die of 1,740.48 x 1,160.46 um at 52.0%. Placement with
setup repair ended at -0.96 ns (TNS -17.0 ns), against -0.15 ns for the RTL
of ``3806da0``. Before repair the symbol loop read -2.30 ns, against
-1.10 ns then.

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |  Worst
     0* |       0 |       0 |        0 | ... |   -2.304 |     -662.6 | u_aligner/window_head\[12\]$_DFF_PN0_/D
   final|       3 |     298 |       94 | ... |   -0.949 |     -136.4 | u_aligner/window_head\[5\]$_DFF_PN0_/D
   legalized HPWL        2610720.1 u   (3806da0: 2295955.7 u)

The RTL change touches only the lane registers, but global placement came
out differently. The symbol loop runs from the aligner's head register
through the Huffman compares and back. At ``3806da0`` the aligner sat in the
middle of the die (x from 639 to 1,008 um for 80% of its cells) with the
decoder east of it (1,027 to 1,633 um). In this run the aligner went west
(129 to 567 um) and the decoder spread over 1,100 um (509 to 1,609 um), so
the loop crosses the die on buffered wires. The loop's placement is not held
by anything in the flow, and two runs of the same scripts can land 0.8 ns
apart.

Two placements were tried from this run's grid database, judged after
placement with setup repair. An inclusive region of 500 x 440 um for the
aligner and the decoder did not hold them: global placement left 2,262 of
their cells outside it, legalization then moved them in at 14% more wire
length, and setup read -5.63 ns before repair. A higher timing-driven net
weight (``-timing_driven_net_weight_max 5``) gave exactly the same placement.
Neither was kept. The loop needs either a placement that keeps the two units
together by construction, with the lane's pins fixed so that the top does
not move with it, or a shorter loop in the RTL.

Clock tree and routing
----------------------

The tree put the registers between 0.76 and 2.12 ns by the tree builder's
estimate. The clock-gate clock pins sit about 0.9 ns ahead of the registers
that drive their enables, as in the first route, and the registered selects
now leave those enables with positive slack. Global routing had no overflow
and ended at -0.95 ns (TNS -31.0 ns). Detailed routing converged to no
violations, with no antenna fault after repair, and the final report on
extracted wires reads:

.. code-block:: text

   worst slack max -0.71
   tns max -10.88
   worst slack min 0.01

The clock-tree script (``scripts/clock_tree.tcl``) on the final netlist and
extracted wires gives 1.495 to 1.911 ns behind the ``clk`` pin at the slow
corner, over the 1.5 ns that the plan gives the lane. The top's trunk now
counts 1.70 ns for the lane (``5009af9``).

Sign-off
--------

``signoff run signoff/rie_lane.toml`` ran on the final layout in the export.
Its lines, in short:

.. code-block:: text

   PASS  lock, size, bench, structure, placement, antenna, crossings, grid,
         equiv, macros, parasitics, corners, coverage, mutants, gatesim,
         exceptions, constrained, sdc, power, rtl, ir, routing, lvs
   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_ADDR[1] 0.7147 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[8] 106.1 fF (at most 64)
   OPEN  slack        39 of 42 items passed
           fail setup/func/slow_1p08V_125C: -1.0634 ns (at least 0), u_aligner/window_head[7]$_DFF_PN0_/Q to u_aligner/window_head[1]$_DFF_PN0_/D; 61 of 15945 endpoints miss, by 21.75 ns in all
           fail hold/func/fast_1p32V_m40C: -0.005552 ns (at least 0), u_backend/u_coef_buffer/memory_wdata[22]$_DFF_P_/Q to u_backend/u_coef_buffer/u_sram/u_low/A_DIN[22]; 4 of 15945 endpoints miss, by 0.01479 ns in all
   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 196.51 ps (at most 150), u_dequant/g_entry[15].value[13]$_DFF_P_/CLK; 2 of 7801 pins over

The setup miss is the symbol loop above; the clock-gate enables of the first
route are met. The read-data pins of the coefficient buffer's east SRAM drive
up to 106 fF: their routed wires are about twice the global-route estimate,
so the capacitance margin at global route did not cover them. The clock-slew
item is a gated branch of the dequantizer's table whose four registers lie
650 um apart, since placement does not keep an entry's registers together.
The hold item is 5.6 ps on four SRAM data inputs.

DRC had not ended when this record was written, after 100 minutes. The
decks that ended (front, back, wells and the extra decks 1, 2, 3 and 5)
report no item; extra decks 0 and 4, each run flat on one thread, were still
running, so DRC is not judged. The static drop is 0.07% fed over the 23
TopMetal1 pin shapes of each supply. Sign-off's table of instances sums to
60.7 mW for the workload at the typical corner (internal 46.4 mW, switching
14.3 mW); its report, which gives the check's own figure, is written only at
the end of the run.

The project's own scripts on the final lane: utilization 51.99% at the
floorplan and 61.64% routed, hold buffers 0.29% of the cell area (189), the
worst current density 2.0% of a via's limit, no 512x64 in any netlist or DEF,
all six scan chains shift a pattern through (1,300 or 1,301 flops each, over
the 1,000 allowed), and no control output is unknown after reset. The
clock-tree script fails the lane on its 1.911 ns insertion.

Change stage
------------

The SRAM loads, the fanout misses and the hold item are what a change on the
routed database can mend, so the flow now has one between detailed routing
and the final stage (``make lane-eco``, ``flow/common/eco.tcl``). Its first
version extracted the wires in the same session as the reroute, and the
router then refused the extracted database:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(507.36, 959.7) end=(509.605, 961.69), layer Metal2 on net net120
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(609.6, 0.42) end=(610.08, 0.84), layer Metal2 on net cfg_rdata[11]

Extraction now runs in a session of its own. The stage repairs capacitance,
slew, fanout and hold on those parasitics, keeps every unchanged cell where
it is, and routes the changed nets again with the detailed-route stage's
antenna rounds. On this run's database (``78707b3``) it added 17 buffers and
5 hold buffers, routed 41 nets again to no violation, and one antenna round
left no antenna fault. By the final stage's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After
   * - Setup, slow corner
     - -0.71 ns (TNS -10.88 ns)
     - -0.71 ns (TNS -11.10 ns)
   * - Hold, fast corner
     - +0.01 ns
     - +0.04 ns
   * - SRAM read-data pins over 64 fF
     - 7, worst 0.10 pF
     - 2, worst 0.08 pF
   * - Fanout over 8
     - 10 pins
     - 1 pin (9)
   * - Slew over the limit
     - ``A_ADDR[1]``, 0.65 ns
     - ``A_ADDR[1]``, 0.65 ns

The new buffers cannot sit inside the SRAMs' halo, so the read-data wires
from the east SRAM still run 20 um or more before they reach one, and the
address pin's slew comes from its long wire, which the repair does not
shorten. Both call for the read registers and address drivers to be placed
at the pins in the floorplan.

``signoff run signoff/rie_lane.toml --only slack,electrical,clocks,structure,equiv,antenna,routing,grid``
on the changed layout (its GDS streamed by ``make lane-gds``) confirms it:
hold is met at every corner, and two read-data pins and the address pin
remain. DRC and LVS were not run on the changed layout.

.. code-block:: text

   PASS  structure, equiv, antenna, grid, routing
   OPEN  electrical   11 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[14] 91.54 fF (at most 64), u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[15] 72.55 fF (at most 64)
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_ADDR[1] 0.7144 ns (at most 0.5952)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -1.0643 ns (at least 0), u_aligner/window_head[7]$_DFF_PN0_/Q to u_aligner/window_head[1]$_DFF_PN0_/D; 64 of 15945 endpoints miss, by 22.7 ns in all
   OPEN  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 196.42 ps (at most 150), u_dequant/g_entry[15].value[13]$_DFF_P_/CLK; 2 of 7801 pins over

The top of :doc:`rie_top_second_route` reads the views and GDS of the lane
before the change.
