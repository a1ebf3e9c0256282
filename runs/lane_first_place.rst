Lane: first synthesis and placement
===================================

This run built the complete lane for the first time, from a clean export of
commit ``b3411e2``, with ``make lane-check``: ORFS synthesis on the run-time
platform, then the floorplan, grid and placement stages, the rebank check and
the floorplan check. Timing is read at the slow corner with 5% derates and
0.25 ns of setup uncertainty, on placement parasitics, with ideal clocks and
before any timing repair. It took 17 minutes on 8 threads.

Synthesis
---------

The synthesis counts come from the floorplan stage, which reads the
synthesized database, so they leave out the two SRAM macros.

.. code-block:: text

   floorplan: synthesized 48857 cells, 803144 um2, with buffers
   [INFO RSZ-0042] Inserted 587 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4968 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 3887 buffers.
   floorplan: synthesized 44941 cells, 741271 um2, without buffers and tie cells
   floorplan: 8358 scan flops, 0 flops left unswapped
   floorplan: 50517 cells, 903058 um2, tie and scan cells included, and 2 macros, 159440 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Cells, with the synthesis buffers
     -
     - 48,857
   * - Cells, without buffers and tie cells
     - 18,000
     - 44,941
   * - Cell area, with the synthesis buffers
     -
     - 803,144 um2
   * - Cell area, without buffers and tie cells
     - 450,000 um2 with scan
     - 741,271 um2 before scan
   * - Flops
     - about 5,000
     - 8,358
   * - Cell area after tie cells and the scan swap
     -
     - 903,058 um2

The lane registers hold 2,975 of the flops (symbol array, quantizer and code
tables), the dequantizer 1,265 and the transform's row store 1,028. Every flop
without a reset ties its reset pin high, which accounts for 4,968 of the tie
cells.

Outline
-------

The floorplan stage sizes the core from the cells after the scan swap and the
macros, at 52%, and makes the die 3:2 with margins of 9.6 um east and west and
7.56 um north and south. The core needs (903,058 + 159,440) / 0.52 =
2,043,000 um2, which rounds to 308 rows.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1771.680 1179.360 ) um
   [INFO IFP-0101] Core BBox: (  9.600  7.560 ) ( 1762.080 1171.800 ) um
   [INFO IFP-0104] Effective utilization:                0.521

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Core
     - 1,320 x 880 um
     - 1,752.48 x 1,164.24 um
   * - Die
     -
     - 1,771.68 x 1,179.36 um
   * - Four lanes in a row with 40 um channels
     - 5.4 mm
     - 7.21 mm

Placement
---------

.. code-block:: text

   scan: chain 0 has 1393 flops, over the limit of 1000
   [INFO GPL-1014] Final placement area: 1270220.21 (+6.51%)
   worst slack max -5.02
   tns max -452.03
   worst slack min -0.52
   Design area 1142280 um^2 56% utilization.

The worst setup path is the Huffman symbol loop, from the aligner's window
register through the decoder to its error flag, 12.88 ns against 7.86 ns
required. It passes 61 cells, 18 of them buffers from placement and repair,
and several weak gates drive long nets in it, such as a ``sg13g2_nand3_1``
with 0.128 pF at 1.38 ns, which timing repair has not yet seen.

.. code-block:: text

   Startpoint: u_aligner/window[58]$_DFF_PN0_
   Endpoint: u_huffman/finish_error$_DFFE_PN0P_
        1    0.128    1.741    1.375    9.637 v u_huffman/_12862_/Y (sg13g2_nand3_1)
                                     12.883   data arrival time
                                      7.864   data required time
                                     -5.019   slack (VIOLATED)

The next paths end at the decoder's block counter and state and at the
aligner's window, all from the same start, between -4.98 and -4.82 ns. The
reset tree from ``rst_n`` meets recovery with 0.86 ns to spare. The worst hold
path is the SRAM write data, with ideal clocks -0.52 ns at the slow corner
(0.78 ns of Liberty hold on ``A_DIN``) and -0.22 ns at the fast corner, which
the two delay cells per SRAM input of the plan are meant to cover. Two
SRAM outputs (``A_DOUT[13]`` and ``A_DOUT[31]`` of ``u_low``) load 0.07 pF
against their 0.06 pF limit.

Checks
------

The rebank check passed on the synthesized netlist and the placed DEF. The
floorplan check passed everything but the scan chains:

.. code-block:: text

   rebank_check: PASS, 109480 instances, no 512x64
   floorplan_check: PASS floorplan/utilization: 52.08% of the core, target 52% within 1
   floorplan_check: PASS floorplan/outline: die 1771.68 x 1179.36 um, ratio 1.502
   floorplan_check: FAIL scan/chain0: scan_in[0] through 1393 flops to scan_out[0]
   floorplan_check: PASS scan/covered: 8358 of 8358 scan flops on a chain

What follows
------------

The lane has 8,358 flops for six chains of at most 1,000, so it needs at
least nine chains or fewer flops. Its outline is a third wider than planned,
so four lanes do not fit the planned top. The symbol loop misses by 5 ns
before repair, far more than repair of weak drivers alone can be expected to
win back. No clock tree, timing repair, routing or extraction was run.
