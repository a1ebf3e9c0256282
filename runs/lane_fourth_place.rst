Lane: fourth placement, window head registered after the magnitude shift
========================================================================

These runs built the lane with ``make lane-place`` on 4 threads, each from a
clean export with the changed RTL, through synthesis, floorplan, grid, global
placement and placement with setup repair. Timing is read as in the third
placement, at the slow corner with 5% derates, 0.25 ns of setup uncertainty,
scan flops, placement parasitics and ideal clocks. Three RTL changes were
placed, and the first two were kept.

Cause
-----

In the third placement the symbol loop started and ended at the registered
magnitude size (``u_aligner/tail_shift``). That register selects the shift of
the whole 64-bit window, so it sat beside the aligner's shifter, far from the
symbol array. The loop's last gate drove 0.16 pF with a 1.0 ns slew to reach
it, and at the start of the next cycle the size took another 1.85 ns through
its buffer tree and the head shift before the compares began. The table
read-back for the register bus took the array output through the register
mux into ``u_regs/cfg_rdata``, so the same loop also ended there.

Fix
---

Run A (``32b414a``) keeps the 16 head bits of the window in their own
register. At the end of the cycle the head is loaded with the code window
shifted by the magnitude size, so the compares start at a flop. The rest of
the window is still shifted at the start of the next cycle, with the size
taken from the decoder's token register, which sits beside the array. An
assertion holds the head register equal to the head of the shifted window. A
symbol read for the register bus is registered beside the array, and the lane
registers answer one cycle later, 4 cycles after ``cfg_req`` instead of 3,
within the 8 that the interface allows.

Run A's worst path started at the token registers. The next table, worked out
from the token, selected both tables' matches in front of the shortest-match
tree and drove about 170 selects through 1.4 ns of buffers. Run B
(``3806da0``) gives each table its own tree and its own code length, and the
next table selects among them at the root. The head's source is chosen by
``advance`` before the shift, so that the size is the last select.

Run C gave each table its own copy of the head register, to halve the head's
load of about a hundred pins a bit. The head's buffer tree shrank from 0.92 to
0.59 ns, but the shared mux output then drove both copies, 43 fF with a
0.29 ns slew, and the slack stayed at -0.15 ns with TNS -1.15 ns against
-0.41 ns. The change was dropped.

.. code-block:: text

   Run B (3806da0)
   floorplan: synthesized 48106 cells, 766883 um2, with buffers
   floorplan: synthesized 44349 cells, 709401 um2, without buffers and tie cells
   floorplan: 7759 scan flops, 0 flops left unswapped
   floorplan: die 1738.08 x 1160.46 um, core 1718.88 x 1145.34 um, utilization 51.9%
   repair_timing, first pass:
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.097 |      -85.7 |      -25.3 |     89 | u_aligner/window_head\[2\]$_DFF_PN0_/D
   worst slack max -0.15
   tns max -0.41
   worst slack min -0.51
   Design area 1091377 um^2 55% utilization.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement (``677faf7``)
     - Run A (``32b414a``)
     - Run B (``3806da0``)
     - Run C (dropped)
   * - Cells, without buffers and tie cells
     - 43,981
     - 44,057
     - 44,349
     - 44,143
   * - Flops
     - 7,729
     - 7,759
     - 7,759
     - 7,775
   * - Setup WNS before repair
     - -4.10 ns
     - -2.19 ns
     - -1.10 ns
     - -1.70 ns
   * - Setup WNS and TNS after repair
     - -1.39 ns, -20.0 ns
     - -0.86 ns, -15.0 ns
     - -0.15 ns, -0.41 ns
     - -0.15 ns, -1.15 ns
   * - Failing endpoints after repair
     - the loop's registers and ``cfg_rdata``
     - 29 in the repair's count, the worst ten in ``window_head``
     - 10, all in ``window_head``
     - 16, all in the two head copies
   * - Hold, ideal clocks
     - -0.51 ns
     - -0.44 ns
     - -0.51 ns
     - -0.49 ns

The Huffman unit at 96 symbols gave -0.12 ns (TNS -1.5 ns) after repair with
run A's RTL and -0.25 ns (TNS -3.0 ns) with run B's, against -0.41 ns before.
As in the unit record, one unit run does not rank two changes, and the lane
ranked them the other way.

Worst path of run B, from ``4_place_setup.rpt``::

  Startpoint: u_aligner/window_head[6]$_DFF_PN0_
  Endpoint: u_aligner/window_head[9]$_DFF_PN0_
       1    0.009    0.088    0.322    0.322 ^ u_aligner/window_head[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       7    0.073    0.138    0.258    1.238 ^ u_huffman/place27386/X (sg13g2_buf_4)
       2    0.025    0.287    0.307    4.474 ^ u_huffman/_11270_/Y (sg13g2_nor3_2)
       7    0.024    0.158    0.222    5.576 ^ u_huffman/place21226/X (sg13g2_buf_1)
       2    0.121    0.389    0.291    6.647 ^ u_huffman/_11802_/Y (sg13g2_nand2_2)
       8    0.040    0.139    0.225    7.265 ^ u_aligner/place20647/X (sg13g2_buf_2)
       1    0.006    0.166    0.148    8.004 ^ u_aligner/_6679_/Y (sg13g2_a21oi_1)
                             -0.372    7.852   library setup time
                                      -0.152   slack (VIOLATED)

The path runs through the head's buffer tree (to 1.2 ns), the compares and
both trees to the table select (to 4.5 ns), the index lines (to 5.6 ns), the
array read (to 6.6 ns), a 0.12 pF net from the array to the aligner and the
size's buffers (to 7.3 ns), and the head shift. Every failing endpoint is a
bit of ``window_head``.

Checks
------

Run B was repeated from a clean export of ``3806da0`` and gave the same
setup report, line for line. The lane bench passes its 12 runs on both kept
commits, with
``block_cycles`` 64 in the workload run and 65 in the dense run. The mutant
check of sign-off at ``3806da0`` catches 26 of 30 mutants and 16 of 20 in
control logic. The top bench's ``basic``, ``tablewrite``, ``core_reset`` and
``apb_reset`` runs pass with the later lane answer. Verilator lint is clean
on the changed files except for ``SYNCASYNCNET`` on ``rst_n`` in the aligner,
which the reset guard of the new assertion causes, as in the pixel sender.

Not checked
-----------

The clock tree, routing, extracted parasitics, the fast corner and the shift
mode were not run. Hold is not repaired at placement, and its worst figure is
still the SRAM write data. The six scan chains still hold 1,293 flops each.
