Top: first synthesis
====================

This run synthesized ``rie_top`` with ORFS (``make top-synth``) on the
run-time platform, with the settings of ``flow/rie_top/config.mk``: the
area ABC script, hierarchical synthesis, the slow corner's Liberty, and the
lane as a black-box macro. The RTL files are those of the top's design
description less ``rtl/lane/``, so no lane module is synthesized into the
top. ``rie_lane`` is resolved from the slow view of the placed lane (see the
lane views record), which the synthesis log confirms:

.. code-block:: text

   Warning: Ignoring blackbox module rie_lane.
   Warning: Ignoring blackbox module RM_IHPSG13_1P_512x32_c2_bm_bist.
        8 6.38E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
        4  4571990   rie_lane

The counts below come from the floorplan stage, which reads the synthesized
database and leaves the 4 lanes and 8 SRAMs out, so they are the top's own
logic. The tie cells are spread and the ABC buffers removed there, as the
lane flow does.

.. code-block:: text

   floorplan: synthesized 47472 cells, 720353 um2, with buffers
   floorplan: synthesized 43693 cells, 676009 um2, without buffers and tie cells
   floorplan: 7648 flops, by unit: u_apb 94 u_axi 189 u_regs 744 u_reset 10 u_router 2267 u_serializer0 131 u_serializer1 131 u_serializer2 131 u_serializer3 131 u_writer0 955 u_writer1 955 u_writer2 955 u_writer3 955
   floorplan: 7648 scan flops, 0 flops left unswapped
   floorplan: 49804 cells, 831373 um2, tie and scan cells included

.. list-table:: The top's own logic
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Cells, with the synthesis buffers
     -
     - 47,472
   * - Cells, without buffers and tie cells
     - 14,000
     - 43,693
   * - Cell area, with the synthesis buffers
     -
     - 720,353 um2
   * - Cell area, without buffers and tie cells
     -
     - 676,009 um2
   * - Flops
     - about 4,600
     - 7,648 (7,552 on ``clk``, 96 on ``pclk``)
   * - Cells and area after the scan swap, tie cells included
     -
     - 49,804 and 831,373 um2

.. list-table:: Units as synthesized, with the synthesis buffers
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``u_router``
     - 11,555
     - 193,274
     - 2,267
   * - ``u_writer0`` to ``u_writer3``, each
     - 4,452 to 4,525
     - 96,660 to 97,340
     - 955
   * - ``u_regs``
     - 3,019
     - 56,717
     - 744
   * - ``u_axi``
     - 1,534
     - 20,612
     - 189
   * - ``u_serializer0`` to ``u_serializer3``, each
     - 1,004
     - 13,476
     - 131
   * - ``u_apb``
     - 326
     - 7,045
     - 94
   * - ``u_reset``
     - 29
     - 711
     - 10

The top is three times the planned cell count, and its flops are 1.7 times
the plan. The router's slot buffers (two slots of two 128-bit beats for each
separation) hold 2,048 of its flops. With 7,552 core flops, the five core
chains of the plan carry 1,510 flops each, over the limit of 1,000, so the
top needs at least eight core chains and three more scan ports in the RTL.
The locked planned size of the top is 28,000 cells.

Not checked
-----------

No rebank check was run on this netlist. The synthesis timing of ABC was not
read, since placement timing supersedes it.
