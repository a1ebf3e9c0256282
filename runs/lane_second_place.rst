Lane: second placement
======================

This run repeated the first one with ``make lane-check`` on a clean export of
commit ``692fa0c``, after the symbol loop had been reworked (both tables
compared at once, the shortest match in a tree of pairs, the decode-error
check and most of the magnitude shift moved out of the loop). Timing is read
as in the first run, at the slow corner with ideal clocks and no timing
repair.

.. code-block:: text

   floorplan: synthesized 49357 cells, 809389 um2, with buffers
   floorplan: synthesized 45578 cells, 749794 um2, without buffers and tie cells
   floorplan: 8399 scan flops, 0 flops left unswapped
   floorplan: die 1779.36 x 1186.92 um, core 1760.16 x 1171.80 um, utilization 52.0%
   worst slack max -4.50
   tns max -1777.75
   worst slack min -0.46

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Cells, without buffers and tie cells
     - 44,941
     - 45,578
   * - Flops
     - 8,358
     - 8,399
   * - Die
     - 1,771.68 x 1,179.36 um
     - 1,779.36 x 1,186.92 um
   * - Worst setup slack, symbol loop
     - -5.02 ns
     - -4.50 ns
   * - Failing register endpoints
     -
     - 85
   * - Worst recovery slack from ``rst_n``
     - +0.86 ns
     - -2.30 ns
   * - Failing recovery endpoints
     - 0
     - 2,578
   * - Worst hold slack, SRAM write data
     - -0.52 ns
     - -0.46 ns

The symbol loop gained 0.52 ns and is still the worst register path, now from
the aligner's window head through the decoder back to the aligner's word
count, 12.36 ns against 7.86 ns required.

.. code-block:: text

   Startpoint: u_aligner/window_head[14]$_DFF_PN0_
   Endpoint: u_aligner/window_count[4]$_DFF_PN0_
        1    0.137    1.853    1.446    9.735 v u_huffman/_13179_/Y (sg13g2_nand3_1)
                                     12.356   data arrival time
                                      7.856   data required time
                                     -4.500   slack (VIOLATED)

The reset now misses recovery at 2,578 registers, by up to 2.30 ns, where the
first run met it. ``repair_design`` builds the ``rst_n`` fanout tree from
``sg13g2_buf_1`` for the fanout limit of 8 alone, seven levels deep here, and
the input budget of 4.2 ns leaves the tree about 3.5 ns after uncertainty and the 0.53 ns recovery time. The tree changes from run
to run, so its slack is not settled until timing repair or a planned reset
tree takes it over. Most of the TNS comes from these endpoints.

The floorplan check failed on the scan chains alone (1,399 and 1,400 flops
against 1,000), and the rebank check passed.
