Lane: third placement, with timing repair
=========================================

This run built the lane from a clean export of commit ``677faf7`` with
``make lane-place`` on 8 threads: ORFS synthesis, then the floorplan, grid,
global placement and placement stages. It is the first lane run with
``HUFF_SYMBOLS`` at 96, the lane's own reset register, the symbol loop ending
at the registers behind the symbol array, and setup repair at placement.
Timing is read at the slow corner with 5% derates and 0.25 ns of setup
uncertainty, on placement parasitics, with ideal clocks.

.. code-block:: text

   floorplan: synthesized 47683 cells, 761320 um2, with buffers
   floorplan: synthesized 43981 cells, 704395 um2, without buffers and tie cells
   floorplan: 7729 scan flops, 0 flops left unswapped
   floorplan: die 1733.28 x 1156.68 um, core 1714.08 x 1141.56 um, utilization 51.9%
   scan: chain 0 has 1288 flops, over the limit of 1000
   worst slack max -1.39
   tns max -20.02
   worst slack min -0.51
   Design area 1092422 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement (``692fa0c``)
     - This run (``677faf7``)
   * - Cells, without buffers and tie cells
     - 44,941
     - 43,981
   * - Flops
     - 8,399
     - 7,729
   * - Die
     - 1,771.68 x 1,179.36 um
     - 1,733.28 x 1,156.68 um
   * - Setup WNS, before repair
     - -4.50 ns
     - -4.10 ns
   * - Setup WNS and TNS, after repair
     - not run
     - -1.39 ns, -20.0 ns
   * - Recovery from ``rst_n``
     - -2.30 ns
     - met, 3.07 ns to the reset register
   * - Hold, ideal clocks
     - -0.46 ns
     - -0.51 ns (SRAM write data)

The worst path is still the symbol loop: from ``u_aligner/tail_shift[0]``
through the window head, a buffer tree to the code compares, the match tree
and the index lines to the symbol array, ending at a table-read register
(``u_regs/cfg_rdata``) that shares the array's read path, and at
``u_aligner/tail_shift``. About a third of its 9.6 ns is buffers and wire:
the symbol flops and the logic that reads them spread over the lane. The
Huffman unit alone, placed at the same density, misses by 0.41 ns at 96
symbols (the Huffman unit record).

Two ideas were judged at placement and dropped:

.. list-table::
   :header-rows: 1

   * - Idea
     - Result
     - Kept
   * - Keep the single-strength complex gates out of synthesis (``ef5cdc0``),
       which gained 1.25 ns in the Huffman unit
     - -1.45 ns, TNS -23.7 ns, 1,030 more cells
     - no
   * - An inclusive region of 642 um square for the aligner, the decoder and
       the lane registers (14,690 cells) west of the middle
     - -9.59 ns before repair, against -4.10 ns; the run was stopped
     - no

Still open, and listed in ``signoff/pending``: the setup miss, the SRAM
output capacitance (``A_DOUT`` pins of ``u_high`` load up to 0.09 pF against
0.06 pF) and the six scan chains of 1,288 flops each. Clock tree, routing
and extraction were not run.
