Lane: third route, rebuilt with setup repair and split clock branches
=====================================================================

The build folder was lost with the machine, so the lane was built again from
the committed files with ``make lane-gds`` on 8 threads. Its RTL is that of
``6b261cd``; the later changes to the lane's checks (``3b23cd3``) leave the
synthesized logic as it was. Up to detailed routing the run repeated
:doc:`lane_second_route` exactly: 44,545 cells, 7,801 flops, placement at
-0.96 ns (TNS -17.01 ns), the tree at -0.93 ns with the registers 0.76 to
2.12 ns behind the pin, global routing at -0.95 ns (TNS -30.99 ns) with no
overflow, and detailed routing at no violation and no antenna fault. The
change stage was run three times on that routed database, each with more of
the repairs listed below. Figures in the flow's own reports are at the slow
corner for setup and the fast corner for hold.

Placement tried
---------------

The symbol loop still misses by about 1 ns. The worst path leaves the
aligner's head register, crosses the Huffman compares and the symbol array
read, and comes back through the aligner's shift, with twelve buffers on the
way. Its start register's clock arrives 0.18 ns later than its end
register's. The decoder's cells spread from x = 510 to 1,609 um, and the
symbol array's registers (``u_regs/g_symbol``) sit in the north-east corner
(x from 1,463 to 1,704 um), far from the aligner in the south-west.

An exclusive region of 950 x 592 um in the south-west for the aligner, the
decoder, the record parser and the code and symbol tables (12,621 cells),
held during global placement only and removed before repair, was tried from
the grid database. The cells kept out of the region spread instead: the link
receiver went from 169 to 736 um wide to 215 to 1,614 um, the wire length
rose from 2.61 to 3.80 million um, and setup read -12.86 ns before repair
against -2.30 ns. The region was not kept.

A tree with root buffers every 100 um instead of 250 um was tried from the
placed database, since 34 clock nets have a sink more than 400 um from their
driver. It left those nets as they were (1,053 um for the widest) and put
the registers 0.92 to 2.47 ns behind the pin. It was not kept.

Change stage
------------

The change stage now repairs setup on the extracted wires as well, with 20%
capacitance and 10% slew margins (``ba240dc``). Setup repair resized 70 cells
and swapped 90 pin pairs, and took the flow's setup figure from -0.710 to
-0.331 ns before the changed nets were routed again:

.. code-block:: text

   Iter |  Resized |  Pin  |    WNS   |   StTNS    |  Viol | Worst
     0* |        0 |     0 |   -0.710 |      -36.7 |    24 | u_aligner/window_head\[1\]$_DFF_PN0_/D
   final|       70 |    90 |   -0.331 |       -7.6 |    18 | u_aligner/window_head\[4\]$_DFF_PN0_/D

After routing and extraction the final report read -0.64 ns (TNS -9.81 ns)
and +0.04 ns of hold. A sign-off run of that layout gave:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[15] 72.57 fF (at most 64), u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[0] 67.89 fF (at most 64)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.99871 ns (at least 0), u_aligner/window_head[7]$_DFF_PN0_/Q to u_aligner/window_head[1]$_DFF_PN0_/D; 59 of 15945 endpoints miss, by 20.7 ns in all
   OPEN  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 196.42 ps (at most 150), u_dequant/g_entry[15].value[13]$_DFF_P_/CLK; 2 of 7801 pins over

The address pin's slew is met, and the worst SRAM read-data load fell from
91.5 to 72.6 fF. The two registers over the clock slew limit hang on one
``buf_16`` with two near registers, 751 and 805 um away from it, because an
entry of the dequantizer's block register is spread along the SRAM's data
pins. The stage now puts a buffer halfway to every register or gate more
than 500 um from its clock driver, 34 of them on this database
(``fcf377d``).

The first layout with those buffers named each new net like its buffer. The
SPEF reader takes a node such as ``clock_split_3:2`` for a pin of the
instance ``clock_split_3`` and drops the net's parasitics (STA-1652), so
that layout was not judged. The buffers' nets now have names of their own,
and every net named like an instance is renamed before extraction.

With both changes (``fcf377d``) the stage split 34 clock branches and routed
265 nets again to no violation and no antenna fault. The final report reads
-0.64 ns (TNS -9.72 ns) and +0.03 ns of hold. ``signoff run
signoff/rie_lane.toml`` on that layout:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, equiv, grid, placement,
         crossings, macros, routing, coverage, parasitics, corners, lvs,
         power, exceptions, constrained, sdc, ir, bench, gatesim, rtl,
         mutants
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_backend/u_coef_buffer/u_sram/u_high/A_DOUT[15] 71.98 fF (at most 64)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.99181 ns (at least 0), u_aligner/window_head[7]$_DFF_PN0_/Q to u_aligner/window_head[1]$_DFF_PN0_/D; 60 of 15945 endpoints miss, by 20.73 ns in all
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row rie_lane:clocks: remove the row

The clock slew is met, and its pending row is gone. The static drop is
0.07% (0.89 mV on VDD, 1.04 mV on VSS) fed over the 23 TopMetal1 pin shapes
of each supply, and sign-off's table of instances sums to 60.7 mW for the
workload at the typical corner (an estimate). DRC decks front, back, wells and extra 1, 2, 3
and 5 report no item. Extra decks 0 and 4, each flat on one thread, had
not ended after an hour, so DRC is not judged. The bench, gate-level (24 of
24), RTL and mutant checks pass, the mutants at 30 of 30 and 19 of 20 in
control logic, with 3 and 1 more proved equivalent.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Second route, change stage
     - This run
   * - Setup, slow corner
     - -1.064 ns, 64 endpoints, TNS -22.7 ns
     - -0.992 ns, 60 endpoints, TNS -20.7 ns
   * - Hold, fast corner
     - met
     - met
   * - SRAM pins over their limits
     - ``A_DOUT[14]`` 91.5 fF, ``A_DOUT[15]`` 72.6 fF, ``A_ADDR[1]`` 0.714 ns
     - ``A_DOUT[15]`` 72.0 fF
   * - Clock slew, typical corner
     - 196.4 ps on two registers
     - met

The project's own scripts on this layout: utilization 51.99% at the
floorplan and 61.72% routed, 194 hold buffers (0.30% of the cell area), no
512x64 in any netlist or DEF, all six chains shift a pattern through (1,300
or 1,301 flops each, over the 1,000 allowed), and no control output is
unknown after reset. The worst supply current is 14.9% of a Metal1 rail's
limit. The clock-tree script puts the registers 1.538 to 1.967 ns behind the
``clk`` pin (skew 0.429 ns) and fails the lane on the plan's 1.5 ns; the
split branches added about 0.06 ns at the late end.

The symbol loop and the one read-data pin remain. The loop needs the
decoder and the symbol array kept beside the aligner, or a shorter loop in
the RTL; neither was attempted in this run.
