Lane: fifth route, data stores off the scan chains
==================================================

This run built the lane with ``make lane-gds`` (8 threads) on a clean
checkout of ``23b2737``, whose lane RTL and flow files are those of
``f2456a0``, into an empty ``build/``, then ran the whole sign-off with
``--record``. Synthesis to GDS took 38 minutes. The flow's figures are at
the slow corner for setup and the fast corner for hold; the flow's own
extraction is nominal, sign-off's is the kit's maximum at the slow corner.

What changed since the fourth route
-----------------------------------

- Scan (``7f8f211``): the lane's data stores (``u_store`` and ``u_pixels``
  elements, the IDCT's ``buffer``; 2,024 flops, listed in
  ``flow/rie_lane/plain_flops.txt``) keep plain flops. Their contents are
  written and read through the functional ports in test. The lane now has
  5,777 scan flops in six chains of 962 or 963 flops. The lane's die
  shrank with the scan area to 1,715.52 x 1,145.34 um (51.9% at the
  floorplan).
- Global placement (``45ef3b1``): the aligner's window head registers join
  the symbol array's fence.
- Abstract (``eccae06``): the obstruction is the core grown by 4.8 um, down
  to the south edge; the view step fails if any shape lies outside it.
- Clock tree (``fa229ee``): the loop's window registers hang on one clock
  parent.
- Change stage (``d7a90e6``, ``f2456a0``): the stage notes each cell's
  nets and routes again every net on a cell whose pins were swapped or
  rewired (2,219 nets on this lane); hold is repaired with 0.1 ns more uncertainty on
  the SRAM clock pins (an SRAM data input had read -0.023 ns at the fast
  corner in sign-off without it).

Flow figures
------------

.. list-table:: Worst setup and hold by stage, ns (flow)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Placement
     - -0.77
     - -12.75
     - (before hold repair)
   * - Clock tree
     - -0.47
     - -6.50
     - +0.05
   * - Global route
     - -0.78
     - -13.41
     - +0.05
   * - Detailed route (0 violations, 0 antenna faults)
     - -0.78
     - -13.53
     - +0.05
   * - Change stage and final
     - -0.16
     - -1.10
     - +0.03

The same stage figures came out of a build of the same files on another
machine before this one, so the flow repeats at 8 threads.

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml -j 4 --record --out
build/signoff/rie_lane``, 15 minutes; the figures are in
``runs/signoff.csv``. The tool's lines, cut to the verdicts that are not a
plain pass:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 488 s
           fail setup/func/slow_1p08V_125C: -0.52454 ns (at least 0), u_aligner/window_head[1]$_DFF_PN0_/Q to u_aligner/window_head[5]$_DFF_PN0_/D; 17 of 13921 endpoints miss, by 6.43 ns in all
   PASS  drc          3 of 3 items passed, 724 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 864 s
           note: survivor 101 (control): rtl/lane/lane_reader.sv:198: u_backend.u_reader.token_row is never reset
   figures: ... power_mw=62.524 period_ns=8.474 setup_slack_ns=-0.52454 hold_slack_ns=0.028662 ...
   SIGNOFF OPEN rie_lane (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, crossings,
antenna, placement, grid, equiv, routing, parasitics, electrical, corners,
bench, power, exceptions, constrained, clocks, sdc, coverage, macros,
gatesim, rtl, ir, goals. Hold is met (+0.029 ns at the fast corner).

The symbol loop (``u_aligner/window_head`` back to itself through the
Huffman compares and the symbol array read) misses by 0.525 ns, against
0.402 ns on the fourth route, before the scan change and the smaller die.
The cause of the difference was not traced. The loop is the lane's only open item.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/floorplan_check.py`` (placed database)
     - six chains of 962 or 963 flops, 5,777 of 5,777 scan flops on a chain
     - PASS
   * - ``scripts/scan_shift.py`` on ``6_final.v``
     - each ``scan_out`` shows the pattern after exactly its chain's length
     - PASS
   * - ``scripts/utilization.py``
     - 51.93% at the floorplan, 61.38% final
     - PASS
   * - ``scripts/hold_buffers.py``
     - 212 delay cells, 3,462 um2, 0.34% of cell area
     - PASS
   * - ``scripts/rebank_check.py`` (``1_synth.v``, ``6_final.def``)
     - no 512x64
     - PASS
   * - Sign-off's static drop (``ir/VDD.log``)
     - 0.12%, 1.44 mV worst on VDD
     - (sign-off's ir check passes)
   * - ``scripts/current_density.py`` on sign-off's supply currents
     - worst 13.3% of a Metal1 rail's limit (VDD), vias under 4%
     - PASS
   * - ``scripts/clock_tree.tcl``, lane alone, slow corner, sign-off's
       netlist and parasitics
     - insertion 1.866 ns against the plan's 1.5 ns, skew 0.501 ns
     - FAIL (open)

.. image:: rie_lane_route.png
   :alt: The routed lane, SRAMs at the north edge, pins on the south edge
