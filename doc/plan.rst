Euonymus-RIE design plan
========================

Euonymus-RIE is the contone rotation and imposition engine of a color
press front end. It decodes JPEG-style coded tiles for four color
separations, rotates each 32x32-pixel tile by 0, 90, 180 or 270 degrees
in the DCT domain, and writes the pixels, shifted to each separation's
imposition offset, into band memory. It is built on IHP SG13G2 at
118 MHz as one shared top, ``rie_top``, holding four copies of one
hardened partition, ``rie_lane``. The ports, registers and formats are
specified in the interface specification. This plan gives the structure,
the clocking, the floorplan and the sizes and margins behind them.

Rate
----

The marking engine prints 17,280 pixels per line at 6,400 lines per
second, which is 110.6 Mpixel/s for each separation. A lane delivers
one 8x8 block of 64 pixels in at most 66 cycles of the 118 MHz clock,
which is 114.4 Mpixel/s, 3.5% above the need. A tile of 16 blocks may
therefore take 1,056 cycles.

.. list-table:: Rate budget per separation
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Engine demand
     - 110.6 Mpixel/s
     - 17,280 x 6,400
   * - Lane delivery
     - 114.4 Mpixel/s
     - 64 / 66 x 118 MHz
   * - Tile budget
     - 1,056 cycles
     - 16 x 66
   * - Dense block decode
     - 64 to 65 cycles
     - one symbol a cycle, 64 symbols, no EOB
   * - Worst coded rate
     - 26 bits a cycle
     - 64 x 27 bits / 66 cycles (16-bit code and 11 magnitude bits)
   * - Credit rate
     - 42 bits a cycle
     - two 256-bit chunks per 12-cycle round trip
   * - Coefficient port use
     - 48%
     - 256 drain writes and 256 reads in 1,056 cycles
   * - Segment buffer port use
     - 36%
     - 256 masked writes and 128 drain reads in 1,056 cycles
   * - AXI W channel use
     - 24%
     - four separations x 64 beats x 1 cycle in 1,056 cycles

Lane
----

A lane decodes one separation. Record words enter on ``tile_*`` into a
two-word skid. The record unit checks each header, counts payload words
by ``LENGTH`` and resynchronizes after a bad header. The bitstream
aligner keeps a window of the next bits at the bit pointer, pre-aligned
in a register and refilled from the skid. The Huffman decoder takes one
symbol a cycle. The dequantizer forms each coefficient, multiplies it by
the quantizer, saturates it and places it by the zigzag order in a
64-entry block register. At each block end the block register drains its
16 words, four coefficients of one row each, into the writer's half of
the coefficient buffer. The rotated reader fetches each output block's
source block from the other half in rotated order, applies the transpose
and the odd-frequency sign flips, and feeds the inverse transform, which
delivers one pixel row of a block every 8 cycles to the pixel link.

The symbol loop
~~~~~~~~~~~~~~~

The decoder's loop is the lane's hardest path. It runs from the bit
pointer through the window shift, sixteen code compares, the index
select and the symbol-array read to the pointer advanced by the code
length plus the magnitude size. The window is kept pre-aligned, and the
sixteen candidate indexes and the sixteen windows shifted by each code
length are formed in parallel with the compares, so that the match only
selects one of each. The array read returns the whole symbol, so only
the shift by the magnitude size follows it. The end of a block (EOB, a
ZRL that reaches index 64, or the index reaching 64) is decided beside
the pointer adder, and the table of the next symbol is registered, so a
block that ends at index 63 costs no bubble.

.. list-table:: Symbol loop budget at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.474
   * - Setup uncertainty
     - 0.25
   * - Scan flop clock to output, derated 5%
     - 0.53
   * - Scan flop setup
     - 0.40
   * - Clock derate on about 1.5 ns of tree, early against late
     - 0.15
   * - Logic, derated 5%
     - 7.14
   * - Logic before derate
     - 6.80

The measured path is recorded in the run record of the Huffman unit.

Coefficient buffer
~~~~~~~~~~~~~~~~~~

The buffer is a 512x64 view over two ``RM_IHPSG13_1P_512x32_c2_bm_bist``
macros side by side, the low 32 bits in the west macro. Address bit 8
selects the half, and one half holds one tile: 16 blocks of 8 rows of two
words. Coefficients arrive in zigzag order, so each block is collected in
the block register with a valid bit per entry. The drain writes the 16
words in the order of the first zigzag index that touches each word
(0, 2, 3, 9, 10, 14, 16, 20, 21, 25, 31, 35, 39, 46, 50, 57), and
draining a word clears its valid bits. A coefficient whose word is still
waiting to be drained stalls the decoder until it is drained. The reader
has priority on the port, since it needs one cycle in four, and the drain
takes the free cycles. The halves swap at a tile boundary once the writer
has drained its tile and the reader has finished the other half.

The reader issues the address in cycle 0, and the coefficient is written
into the transform's input buffer in cycle 4. The address register sits
at the macros' address pins, each macro's data is captured next to its
own pins in cycle 2, and the sign flip and the merge of the two macros'
halves take cycles 3 and 4. An RTL assertion holds this latency.

.. list-table:: SRAM read path at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - Clock to ``A_DOUT``, derated 5%
     - 6.85
   * - Period less uncertainty
     - 8.22
   * - Left for wire, skew and capture setup
     - 1.37

Top
---

The stream router takes each 128-bit beat by ``s_axis_tdest`` into a
four-beat buffer of its separation, two chunk slots of two beats, and
returns a credit on ``dma_credit[k]`` for each freed slot. One lane can
stop taking words for hundreds of cycles while its writer waits for its
reader, and the stream has a single ready, so the DMA must keep to its
credits. Each link serializer sends the valid words of its separation's
beats to the lane.

Each separation's segment writer places the pixel beats into a
segment buffer of two halves, one 512x64 pair per separation, each half
32 lines by 64 pixels. Lines are finished, drained and released one at
a time, so a half's lines are reused as soon as each is written to band
memory. This keeps the drain inside the budget at offsets that are not
multiples of 32 and at band ends, where two segments finish in the same
tile. The drain replaces the bytes outside the band's first and last
pixel with the background value latched at the band's first tile, so no
fill pass is needed. The AXI write master drains finished lines as
64-byte INCR bursts of four 128-bit beats, one burst a line, with the
separation as the burst ID.

Segment drain
~~~~~~~~~~~~~

Each writer reads a finished line's eight words from its own buffer port
into an eight-word burst buffer, word ``w`` into place ``w``, and asks
the AXI master for the burst once the line's third beat is held. The
placement writes keep priority on the port, and the drain reads take the
free cycles. The master grants the bursts round-robin and invites the
owner of the oldest burst one cycle ahead. Its data register is backed
by a spare register that takes the beat arriving while ``m_axi_wready``
is low, so the W channel moves one beat a cycle whenever bursts wait, and
the next burst, usually another separation's, follows the last beat of
the one before. The next line's words fill the places as the beats
leave. Each separation drains its lowest finished line first, because
the tiles write lines in that order and a line of a half is free for the
next segment only once it is drained.

At a band end the last tile finishes two segments, so every separation
has 64 lines to drain in that tile instead of the usual 16. The lines
finish in line order across the tile and drain behind it, and the next
band's first tile needs its lines of both halves in the same order.

.. list-table:: Drain figures
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Drain reads per segment
     - 256
     - 32 lines x 8 words, each read once
   * - Buffer port per segment
     - 768 of 2,112 cycles
     - 512 placement writes and 256 drain reads over two tiles
   * - One separation alone
     - 13 cycles a line
     - 5 cycles from a line's request to the next line's first read, and
       8 more until that line's sixth word is captured and it asks
   * - W channel, four separations
     - 4 cycles a burst
     - channel-bound, since four writers offer 16 beats per 13 cycles
   * - W channel inside a band
     - 27%
     - 4 x 64 beats in 1,056 cycles, with ``m_axi_wready`` low one cycle
       in ten
   * - W channel at a band end
     - about 1,140 cycles
     - 1,024 beats with ``m_axi_wready`` low one cycle in ten, overlapped
       with the last tile and the next
   * - W channel over the band end's two tiles
     - 81%
     - 1,024 and 512 beats in 2,112 cycles, with ``m_axi_wready`` low one
       cycle in ten

The channel figures with ``m_axi_wready`` low are estimates for the
testbench's workload pattern, in which ``m_axi_wready`` is low in a
random tenth of the cycles. The workload run measures the outcome at the
AXI port, where the band change takes 65 to 66 cycles a block, as the
random stalls fall (design review DR-21).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - Core
     - ``clk``
     - 8.474 ns
     - 40 ns
     - lanes, stream, segment buffers, AXI, registers
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - APB slave and its side of the crossing

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, and each domain shifts on its own clock. Chains
never mix domains and hold at most 1,000 flops. Each lane has six
chains, which run straight to top-level scan ports. The top adds five
core chains and one ``pclk`` chain.

The data stores that are written and read through multiplexers stay
plain flops and are left out of the chains. They hold coefficients,
pixels and stream beats only, no control state, and their load enables
and read selects come from scanned registers, so capture still reaches
them. In the lane these are the inverse transform's input buffer and its
two transpose stores (2,024 flops), which leaves 5,777 scan flops, or
six chains of 962 or 963. In the top they are the stream router's beat
entries and the band writers' word places (4,096 flops), which leaves
4,762 core scan flops in five chains and 98 in the ``pclk`` chain. The
lists are ``flow/rie_lane/plain_flops.txt`` and
``flow/rie_top/plain_flops.txt``, and the floorplan stage swaps exactly
those flops back to plain flops after the scan swap.

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain, bypassed by ``test_mode``. The core's
internal reset is held for 16 cycles, so the APB side always sees it.
The lanes receive the synchronized core reset as an ordinary timed input.
The APB crossing is a four-phase request and acknowledge pair with the
access held in APB-side registers that reset does not clear.
On the core side the access is copied into access registers, which load
on an enable rather than through a clock gate because their loads spread
over the die. The access is decoded in a cycle of its own into registered
selects, and in the same cycle each separation registers its own register
selected by the index. The cycle after writes, or answers with the read
data of the selected separation. The separation registers lie beside their
band writers, up to 3.5 mm from the access registers, so that no cycle
crosses the die more than once.

Floorplan
---------

Lane
~~~~

The lane is a 3:2 rectangle sized for 52% utilization of cells and
macros over the core at the floorplan. The first estimate was 0.45 mm2 of
cells, about 5,000 of them scan flops, and 0.16 mm2 of macros
(2 x 416.64 x 191.34 um). That gives a core of 1.17 mm2, or about 1,326
by 884 um. The synthesized area sets the final outline, and the
floorplan run record gives it.

The macro pair sits flush with the north edge of the core in R0, so both
rows of pins face south into the logic, with the west macro holding the
low word. All link, configuration and status pins are on the south edge,
with ``tile_*`` in the west half and ``pix_*`` in the east half, because
data enters at the west and leaves at the east. ``clk`` is in the middle
of the south edge. The lane routes signals on Metal1 to Metal5. Its grid
has Metal1 rails, Metal5 straps that also cross the macros' Metal4
supply pins, and TopMetal1 straps that are its supply pins.

Two placement rules follow the data flow inside the lane. The Huffman
symbol array, whose registers are tied to the decoder by only its index
lines and data bits, is held during global placement in a region of
340 x 240 um beside the decoder, since the single-cycle symbol loop runs
through its read; the region is released before the clock tree is built.
Each register that captures an SRAM read-data pin is seated right below
its pin, so that the pin drives a short wire.

Top
~~~

The top is a 2:1 rectangle of about 5.5 by 2.75 mm. The four lanes
stand in a row along the north edge in R0, 1.33 mm wide each with
channels of at most 40 um, which takes 5.4 mm. Each separation forms a
column under its lane: the segment writer directly below the lane's
``pix_*`` pins, and the separation's macro pair below that in MX, with
its pins facing north into the writer. A horizontal band of logic under
the lanes carries the stream bus eastward to the link serializers and
the drain bus westward to the AXI master. The stream router and the APB
slave sit at the west edge beside their pins, and the AXI master sits at
the south-west corner beside the ``m_axi_`` pins at the west end of the
south edge. ``clk`` enters at the south-west corner.

The top routes on all seven layers. Its grid is east-west TopMetal2
straps, which land on the lanes' north-south TopMetal1 pins. Over its own
area, outside the lanes, north-south TopMetal1 straps join the TopMetal2
straps to the Metal1 rails and to the Metal5 straps that cross the
macros' Metal4 supply pins. The grid is fed at the ends of its TopMetal2
straps. The static drop limit is 1.2% in the lane and 1.8% in the top,
3% in all.

Clock tree
~~~~~~~~~~

The core clock is a designed trunk. Placed buffers on Metal5 and
TopMetal1 carry it from the south-west pin to a balanced set of taps,
one at each lane's ``clk`` pin and one at each group of top registers,
and the tree builder works only below the taps. The farthest lane pin is
about 4.8 mm east and 1.9 mm north of the clock pin, a trunk of about
6.6 mm.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - Pin to a lane's ``clk`` pin
     - 3.1
   * - Inside a lane
     - 2.0
   * - Limit across both levels
     - 5.1

The first split gave 3.3 ns to the trunk and 1.5 ns to the lane, with
0.3 ns of margin. The routed builds at RTL freeze measured up to 1.84 ns
inside the lane, where the symbol array's gated registers come last, and
3.84 ns from the pin to the last register across both levels. The split
is set from those figures. The lane keeps 0.16 ns above its measured
1.84 ns, and the trunk to the farthest lane keeps the remaining 3.1 ns
of the 5.1 ns limit. The top's own registers are balanced to the lanes'
registers, not to their pins, so they stay within the 5.1 ns limit
without a budget of their own.

Skew across all core registers, lanes included, must stay under 0.7 ns.
The lane's own skew is held under 0.4 ns, which leaves 0.3 ns for the
trunk's taps to match the lanes against each other and against the top's
registers at the slow and the fast corner. Each tap is delayed by delay
cells until the middle of its registers' arrivals meets the latest
group's, and a lane counts with its measured earliest and latest
internal latency.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Planned figure
   * - Cells
     - lane 18,000, top 14,000, 86,000 placed in all
   * - Flops
     - lane about 5,000, top about 4,600
   * - Macros
     - 16 ``RM_IHPSG13_1P_512x32_c2_bm_bist``, two per lane and eight in
       the top
   * - SRAM hold buffers
     - two delay cells per macro input, about 37,500 um2 over 16 macros,
       about 5% of cell area
   * - Symbol array
     - ``HUFF_SYMBOLS`` planned at 176, accepted from 96 to 176

The size moves most with ``HUFF_SYMBOLS``, which is set at the first
synthesis to bring a lane nearest 18,000 cells. Throughput does not
depend on it.

The first synthesis came out far above these figures, so
``HUFF_SYMBOLS`` is 96, the lowest accepted value. The storage that drives
the size is the transform's buffers, the tables in flops, the block
register and the router's chunk slots.

The library has no flop with an enable, so a register that loads on an
enable costs a multiplexer for every bit. In the top, every wide register
that loads on a single enable is clocked through a clock gate instead:
the router's chunk slots, the drain burst buffers, the AXI data and spare
registers, the serializers' and writers' input registers, the separation
registers, the lane requests and the APB side of the crossing. This
took the top's own logic from 43,693 to 34,729 cells, the drain burst
buffers of design review DR-21 included. The core side's access registers
went back to an enable, because their gate's branch ran along the die and
came last in the tree.

.. list-table:: Measured sizes (lane: third placement run, top: synthesis with the lane as a black box)
   :header-rows: 1

   * - Item
     - Lane
     - Top's own logic
   * - Cells, without buffers and tie cells
     - 43,981
     - 34,729
   * - Flops
     - 7,729
     - 8,808
   * - Outline
     - 1,733 x 1,157 um die at 52%
     - set by four lanes in a row (about 7.05 mm) at 2:1

With about 7,800 flops a lane would need eight chains of at most 1,000
flops, not six, and the top's 8,860 core flops nine core chains. Both
levels keep their chain counts and leave their data stores out of the
chains instead (see Clocks, resets and modes).
