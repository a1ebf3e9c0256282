Lane: seventh route, decoder without first-code compares
=========================================================

This run rebuilt the lane from synthesis with three changes against the
sixth route: the decoder matches a code by its length's limit alone
(``5e4d387`` and its bench cases), each clock gate's registers hang on one
buffer where the gate has eight registers at most (``8347901``), and the
change stage buffers weak drivers above 0.35 ns of slew instead of 0.4 ns
(``15eb2ca``). ``make lane-gds NUM_CORES=8`` took 38 minutes to the
change stage's input, and the change stage, final stage and GDS of
``15eb2ca`` ran on that routed database (``5_3_drt.odb`` of ``84e7601``)
in 15 minutes. The whole sign-off ran with ``--record`` in 16 minutes.

Each change was first judged alone. The lane of ``8d2730f``, built again
from a clean build folder, read exactly the sixth route's sign-off slack
(-0.39007 ns), so the builds repeat at a fixed thread count.

What changed and why
--------------------

The sixth route's worst paths ran from the window head through the
Huffman compares, the shortest-match tree and the symbol array back to
the head, and at placement the loop's logic alone took 5.79 ns
(``lane_loop_study``). For a canonical table, the shortest length whose
code lies below its limit also lies at or above its first code, so the
lower compares and the first-code bits are taken out of the loop. The
first-code registers stay for the register read-back. A table that is not
canonical now decodes by the limit alone, as ``doc/interface.rst`` states.
On the synthesized netlist the loop's logic arrival fell from 5.793 ns to
5.561 ns, and the decoder from 7,552 to 6,369 cells.

The sixth route's latest registers were the symbol array's, 1.758 ns
behind the pin on the flow's extraction against a mean of 1.417 ns for the
free registers. The tree builder gives each clock gate's output a tree in
two levels like the main tree, so a gate's eight registers sat behind a
buffer and two leaf buffers. The tree stage now takes the leaf buffers
out where a gate has eight registers at most (162 of 256 gates here).

After the decoder change, sign-off's worst path kept two ``nor2_2`` read
gates at 0.40 and 0.42 ns of slew on 60 fF of wire. The stage's nominal
extraction reads about 11% less, so they passed the 0.4 ns limit of the
weak-driver step, which now buffers above 0.35 ns (126 drivers, against
65 at 0.4 ns).

Figures
-------

.. list-table:: Setup WNS in ns at each stage (flow, slow corner)
   :header-rows: 1

   * - Stage
     - Sixth route (``8d2730f`` rebuilt)
     - Tree change alone (``8347901``)
     - Seventh route
   * - Placement
     - -0.77 (TNS -12.75)
     - -0.77
     - -0.30 (TNS -3.15)
   * - Clock tree
     - -0.47
     - -0.47
     - -0.13
   * - Global route
     - -0.78 (TNS -13.41)
     - -0.78 (TNS -13.78)
     - -0.74 (TNS -12.41)
   * - Final, nominal extraction
     - -0.10
     - -0.10
     - +0.02

.. list-table:: Sign-off (slow corner, maximum RC, 5% OCV)
   :header-rows: 1

   * - Run
     - Setup WNS
     - Endpoints, TNS
     - Hold WNS
     - Clock, slow (insertion, skew)
     - Clock, fast
   * - Sixth route, ``8d2730f`` rebuilt
     - -0.390
     - 16, -3.93
     - +0.035
     - 1.837, 0.477
     - 0.775, 0.190
   * - Tree change alone, ``8347901``
     - -0.392
     - 16, -3.88
     - +0.053
     - 1.693, 0.347
     - 0.768, 0.188
   * - Decoder and tree, change stage at 0.4 ns
     - -0.236
     - 15, -1.67
     - +0.038
     - not run
     - not run
   * - Seventh route, ``15eb2ca``
     - -0.200
     - 16, -1.94
     - +0.038
     - 1.908, 0.489
     - 0.799, 0.194
   * - Seventh route, buffer removal allowed in the loop sizing
     - -0.200
     - 16, -1.94
     - +0.038
     - not run
     - not run

The clock figures come from ``scripts/clock_tree.tcl`` on each run's
sign-off netlist and parasitics. The rows marked as runs of one change
used ``signoff run --only parasitics,corners,slack,clocks``. The last row
let the change stage's loop sizing remove buffers; it removed none and
gave the same figures, so it was not taken.

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml -j 4 --record``; the figures are in
``runs/signoff.csv``. The tool's lines, cut to those that are not a plain
pass:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 276 s
           fail setup/func/slow_1p08V_125C: -0.20011 ns (at least 0), u_aligner/size_pending$_DFF_PN0_/Q to u_aligner/window_head[14]$_DFF_PN0_/D; 16 of 13921 endpoints miss, by 1.94 ns in all
   PASS  drc          3 of 3 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 960 s
           note: survivor 103 (control): rtl/lane/lane_reader.sv:198: u_backend.u_reader.token_row is never reset
   figures: bench_block_cycles=64 synth_cells=47116 die_area_um2=1.9437e+06 ... power_mw=62.815 period_ns=8.474 setup_slack_ns=-0.20011 hold_slack_ns=0.037769 ...
   SIGNOFF OPEN rie_lane (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on this lane: scan shift passes (six chains, longest
963 flops), the reset X-check passes, utilization is 52.05% at the
floorplan and 60.45% routed, hold buffers are 0.30% of the cell area, and
current density passes. ``scripts/clock_tree.tcl`` fails at the slow
corner on skew (0.489 ns against 0.4 ns; insertion 1.908 ns against
2.0 ns) and passes at the fast corner.

With fewer cells the floorplan's 52% gives a smaller die, 1,708.32 x
1,137.78 um (1,943,690 um2, within the frozen 1,965,000 um2), and the
top's die follows it.

What is left
------------

Setup misses by 0.200 ns on 16 endpoints. The worst path now starts at
the aligner's pending size register and runs through the aligner's count
and shift logic before it reaches the decoder, and 1.74 ns of it is in
ten ``buf_1`` and ``buf_2`` cells that the placement and global-route
repairs left. The paths from the window head through the compares and the
array read follow at -0.18 ns.
A designed placement of the loop was not attempted.

The slow-corner skew is open again. The latest registers are the
dequantizer's gated entries, 16 registers to a gate, which keep a buffer
and four leaf buffers below the gate, and a delay buffer that the tree
builder put ahead of the gate's leaf. The earliest are on a short branch
of the register tree at 1.42 ns. The tree change reaches only gates with
eight registers at most.

.. image:: rie_lane_seventh_route.png
   :alt: The routed lane of the seventh route
