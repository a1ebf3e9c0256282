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

   PASS  size, bench, structure, placement, antenna, crossings, grid, equiv,
         macros, parasitics, corners, coverage, mutants, gatesim, exceptions,
         constrained, sdc, power, rtl, ir, routing, lvs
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
