Huffman decoder unit at the slow corner
=======================================

The Huffman decoder's symbol loop was synthesized and placed on its own to
see whether it closes in one 8.474 ns cycle at the slow corner before the
lane is placed. The unit is ``huffman_unit`` in ``flow/unit/huffman``. It
holds the lane's link receiver, record parser, bit aligner and decoder, and
the lane registers, so that the code tables and the symbol array sit in
flops at the decoder's inputs as they do in the lane. The decoder's tokens
leave through registered ports. You run it with ``flow/unit/huffman/run.sh``,
which builds under ``build/unit_huffman`` and writes one report for the
placed database and one for the database after the placement stage's setup
repair.

The constraints are the lane's clock of 8.474 ns with 0.25 ns setup
uncertainty and 5% early and late derates on cells and nets. Every flop is
replaced by its scan twin after the floorplan, so the setup times are those
of ``sg13g2_sdfrbpq``. Synthesis is flat with the area script, at the stock
IHP SG13G2 platform's slow Liberty. The reports come from
``estimate_parasitics -placement``, which estimates wires from placement.

Results
-------

Each row is one run. Slack and TNS are for the ``clk`` group at the slow
corner, in ns. The pre-placement column is the same netlist timed with ideal
wires after pre-placement buffering, to separate the logic from the wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow change
     - Cells after synthesis
     - Slack before placement
     - Placed slack (TNS)
     - Slack after setup repair (TNS)
   * - 1
     - first RTL, stock placement
     - 19,582
     - not run
     - -17.81 (-2,773)
     - not run
   * - 2
     - mapper's buffers removed
     - 19,582
     - not run
     - -13.60 (-2,935)
     - not run
   * - 3
     - register reads of the symbol array and quantizer through the
       functional paths, code shift by a barrel
     - not counted
     - +0.84
     - -13.02 (-1,478)
     - stopped after 10 minutes
   * - 4
     - timing-driven global placement
     - not counted
     - +0.84
     - -2.12 (-173)
     - not run
   * - 5
     - both tables compared at once, match tree, mapper period 5 ns
     - 16,200
     - +1.83
     - -2.48 (-207)
     - -1.00 (-49)
   * - 6
     - index by a prefix adder, stop on its own flop
     - 16,986
     - +1.57
     - -4.29 (-339)
     - not run
   * - 7
     - array read by two decoded index halves, repair buffer chains removed
     - 17,104
     - +1.85
     - -3.97 (-297)
     - -1.50 (-83)
   * - 8
     - error check a cycle later, head-only magnitude shift, lane's 52%
       utilization
     - not counted
     - not run
     - -3.43 (-162)
     - -1.82 (-77)
   * - 9
     - index alone through the match tree
     - 16,000
     - not run
     - -3.98 (-196)
     - -2.56 (-110)
   * - 10
     - run 9 with ``HUFF_SYMBOLS`` at 96
     - 14,286
     - not run
     - -1.84 (-80)
     - -1.07 (-35)
   * - 11
     - run 9 at 65% utilization
     - 16,000
     - not run
     - -3.41 (-196)
     - -2.03 (-90)
   * - 12
     - loop ends at the registers behind the array
     - 16,146
     - +1.40
     - -3.90 (-152)
     - -1.79 (-63)
   * - 13
     - single-strength complex gates kept out of mapping (committed)
     - 16,817
     - not run
     - -3.40 (-125)
     - -0.54 (-9.7)
   * - 14
     - run 13 with ``HUFF_SYMBOLS`` at 96, the lane's value
     - 14,643
     - not run
     - -2.36 (-106)
     - -0.41 (-4.8)

With the committed RTL and flow the loop misses by 0.54 ns at the planned
176 symbols and by 0.41 ns at the 96 symbols that the lane now uses, after
the placement stage's setup repair. Straight after placement, before that
repair, it misses by 3.40 and 2.36 ns. Runs 10, 11 and 14 change one setting
each, and show that the symbol capacity moves the result far more than the
density does.

Cause and fixes
---------------

The first runs failed on buffering, not on logic. The mapper strung buffers
in chains on the wide nets, such as the table select that drove about 460
table muxes, and placement repair then split each chain's loads with a
single-strength buffer, because buffers and inverters have no footprint in
the kit's Liberty and the platform's footprint rule kept them at size 1. The
table select alone took 12 ns. Removing the mapper's buffers, letting repair
resize (``MATCH_CELL_FOOTPRINT=0``) and placing timing-driven took the miss
from 17.8 ns to about 2 ns. Timing-driven placement ran without trouble on
the scan flops here, although the flow was first set without it.

The RTL changes shortened the logic. Comparing the DC and AC tables at once
takes the table select out of the compares. The shortest match is taken in
a tree of pairs that carries the 9-bit index alone, and the index is added
by a prefix tree of carries. The array is read by two decoded halves of the
index, so that no index bit drives the 700 select pins of a mux tree. The
decode-error check moved to the registered token a cycle later, and the tile
stops on a flop of its own, so that the late error terms end at one flop.
Last, the loop was made to end at the registers behind the array. The
magnitude size and the bits left after the code are registered, and the
aligner shifts the window and takes the size off its bit count at the start
of the next cycle, beside the compares. The next coefficient index, table
and block are worked out from the registered token at the start of the next
cycle too, where the block end at index 63 needs no adder because the run
then equals the start index inverted. With ideal wires the loop has 1.85 ns
of slack in run 7 and 1.40 ns in run 12. The mapper moves this figure by a
few tenths from one netlist to the next.

The rest of the miss is in the wires. The unit is 740 um square and the
path crosses it several times: the 1,408 symbol flops and the read that
gathers them spread over about 500 um. Many of the kit's complex gates
(``nand3``, ``nand4``, ``o21ai``, ``a22oi``) come in one drive strength
only, so setup repair can only buffer behind them when they land on a long
net, and it did not. In run 12 a ``nand3_1`` and an ``o21ai_1`` in the
compares took 1.44 ns together on 46 fF each. Keeping those gates out of
mapping (run 13) costs 4% more cells and took the repaired loop from -1.79
to -0.54 ns, the largest single gain after timing-driven placement.

Setup repair also strings single-load buffers on side paths. The flow
removes strings of four or more, which helped once (a string of 29 on the
error path) and cost 0.1 to 0.2 ns in other runs. The placed figures move by
up to 2 ns from one netlist to the next, so one run does not rank two RTL
changes.

Lines from the report
---------------------

Committed run (run 13) after setup repair,
``build/unit_huffman/3_6_place_repair_timing.rpt``::

  Startpoint: u_aligner.tail_shift[0]$_DFF_PN0_
  Endpoint: u_aligner.tail_shift[1]$_DFF_PN0_
       1    0.009    0.074    0.327    0.327 v u_aligner.tail_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2    0.011    0.091    0.233    1.295 ^ _15436_/X (sg13g2_mux2_1)
       2    0.029    0.049    0.192    1.948 ^ place8620/X (sg13g2_buf_8)
       8    0.057    0.057    0.144    2.764 v place8436/X (sg13g2_buf_8)
       1    0.065    0.443    0.411    3.940 ^ _15855_/Y (sg13g2_a21oi_2)
       2    0.038    0.145    0.287    5.300 ^ _18443_/X (sg13g2_a21o_2)
       6    0.045    0.055    0.155    6.416 ^ place6728/X (sg13g2_buf_8)
       1    0.025    0.186    0.205    7.856 ^ _19994_/Y (sg13g2_nor2_2)
                     0.097    0.000    8.387 v u_aligner.tail_shift[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                             -0.375    7.849   library setup time
                                      -0.538   slack (VIOLATED)

The path runs through the magnitude shift of the window head (to 1.3 ns),
a six-stage buffer tree that carries the head to the 32 code compares (to
2.9 ns), the compares and the match tree (to 5.3 ns), the decoded index
lines (to 6.4 ns) and the array read (to 8.1 ns), and ends at the registered
magnitude size.

The register read path to ``cfg_rdata`` is as long as the loop in the timing
graph, although in a read cycle the match tree takes the read index at its
first leaf. It ends no worse than the loop's own endpoints.

Not checked
-----------

The clock tree, routing, extracted parasitics, hold, the fast corner and the
shift mode were not run. The scan flops are swapped but not stitched. The
figures come from placement estimates of the wires, and the loop has not been
timed in the placed lane, where the lane floorplan decides how far the tables
sit from the decoder. The lane flow does not yet keep out the single-strength
complex gates. The six-stage tree on the window head and a placement region
for the decoder and its tables are the next things to try.
