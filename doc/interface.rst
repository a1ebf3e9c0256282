Euonymus-RIE interface
======================

Euonymus-RIE decodes coded contone tiles for four color separations,
rotates each 32x32-pixel tile, and writes the pixels, shifted to each
separation's imposition offset, into band memory. The top level
``rie_top`` holds four copies of the hardened lane ``rie_lane``, one for
each separation. This document gives everything that can be seen at the
ports of both levels: the signals, the registers, the formats and the
outcome of requests that meet on one resource. The core clock ``clk``
runs at 118 MHz (8.474 ns) and the APB clock ``pclk`` at 50 MHz,
asynchronous to it.

Top-level ports
---------------

Every port is in the ``clk`` domain unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 118 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion (``pclk``).
   * - ``s_axis_tvalid``
     - in
     - 1
     - Stream beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Stream ready. It is 1 whenever the core is out of reset.
   * - ``s_axis_tdata``
     - in
     - 128
     - Two 64-bit record words. Bits 63:0 are the first word.
   * - ``s_axis_tkeep``
     - in
     - 16
     - Byte qualifiers. Word ``w`` is valid when ``s_axis_tkeep[8w]`` is 1.
       The eight bits of one word must be equal.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a chunk.
   * - ``s_axis_tdest``
     - in
     - 2
     - Separation of the beat.
   * - ``dma_credit``
     - out
     - 4
     - One-cycle pulse on bit ``k`` for each freed chunk slot of separation ``k``.
   * - ``m_axi_awvalid``
     - out
     - 1
     - Write address valid.
   * - ``m_axi_awready``
     - in
     - 1
     - Write address ready.
   * - ``m_axi_awid``
     - out
     - 2
     - Separation that owns the burst.
   * - ``m_axi_awaddr``
     - out
     - 32
     - Burst address, a multiple of 64.
   * - ``m_axi_awlen``
     - out
     - 8
     - Always 3 (four beats).
   * - ``m_axi_awsize``
     - out
     - 3
     - Always 4 (16 bytes).
   * - ``m_axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_wvalid``
     - out
     - 1
     - Write data valid.
   * - ``m_axi_wready``
     - in
     - 1
     - Write data ready.
   * - ``m_axi_wdata``
     - out
     - 128
     - Write data, little-endian.
   * - ``m_axi_wstrb``
     - out
     - 16
     - Always all ones.
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of a burst.
   * - ``m_axi_bvalid``
     - in
     - 1
     - Write response valid.
   * - ``m_axi_bready``
     - out
     - 1
     - Write response ready. It is 1 whenever the core is out of reset.
   * - ``m_axi_bid``
     - in
     - 2
     - Separation of the response.
   * - ``m_axi_bresp``
     - in
     - 2
     - Write response. Any value other than OKAY (0) is an error.
   * - ``apb_psel``
     - in
     - 1
     - APB select (``pclk``).
   * - ``apb_penable``
     - in
     - 1
     - APB enable (``pclk``).
   * - ``apb_pwrite``
     - in
     - 1
     - APB write (``pclk``).
   * - ``apb_paddr``
     - in
     - 16
     - APB byte address (``pclk``).
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data (``pclk``).
   * - ``apb_pstrb``
     - in
     - 4
     - APB write strobes (``pclk``).
   * - ``apb_pprot``
     - in
     - 3
     - APB protection (``pclk``). It is ignored.
   * - ``apb_prdata``
     - out
     - 32
     - APB read data (``pclk``).
   * - ``apb_pready``
     - out
     - 1
     - APB ready (``pclk``).
   * - ``apb_pslverr``
     - out
     - 1
     - APB error (``pclk``).
   * - ``irq``
     - out
     - 1
     - Interrupt, active high level (``pclk``).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode. It bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 30
     - Scan chain inputs. Bits 6k to 6k+5 feed lane ``k``, bits 28:24 the
       top's core chains and bit 29 the ``pclk`` chain.
   * - ``scan_out``
     - out
     - 30
     - Scan chain outputs, numbered as ``scan_in``.

Lane ports
----------

Every lane port is in the ``clk`` domain and is registered on both sides
of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low. The top asserts and releases it
       on a rising edge of ``clk``.
   * - ``tile_valid``
     - in
     - 1
     - Record word valid.
   * - ``tile_ready``
     - out
     - 1
     - Record word ready.
   * - ``tile_data``
     - in
     - 64
     - Record word.
   * - ``pix_valid``
     - out
     - 1
     - Pixel beat valid.
   * - ``pix_ready``
     - in
     - 1
     - Pixel beat ready.
   * - ``pix_data``
     - out
     - 64
     - Eight pixels. Bits 8i+7:8i hold pixel ``i`` of the row.
   * - ``pix_first``
     - out
     - 1
     - First beat of a tile.
   * - ``pix_last``
     - out
     - 1
     - Last beat of a tile.
   * - ``pix_tag``
     - out
     - 16
     - Tile tag, constant through a tile (see `Pixel link`_).
   * - ``cfg_enable``
     - in
     - 1
     - Separation enable, a level from the top's ``SEP_CTRL.ENABLE``.
   * - ``cfg_req``
     - in
     - 1
     - Register request, one cycle.
   * - ``cfg_write``
     - in
     - 1
     - Request is a write.
   * - ``cfg_addr``
     - in
     - 10
     - Register word address.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - Response, one cycle.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack``.
   * - ``cfg_error``
     - out
     - 1
     - Request refused, valid with ``cfg_ack``.
   * - ``status_decode_error``
     - out
     - 1
     - One-cycle pulse at each decode error.
   * - ``status_header_error``
     - out
     - 1
     - One-cycle pulse at each bad header.
   * - ``status_idle``
     - out
     - 1
     - No tile or abandon beat is in flight in the lane. It is 0 in reset
       and for at most two cycles after ``rst_n`` rises.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_in``
     - in
     - 6
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 6
     - Scan chain outputs.

The lane has one parameter, ``HUFF_SYMBOLS``, the number of entries in
its symbol array, from 96 to 176. Its default is 96, and the top
instantiates the lanes with the default.

Tile records
------------

The DMA sends a stream of tile records for each separation. A record is
one 64-bit header word followed by the payload, the entropy-coded tile
padded to a whole number of 64-bit words. Records may start in either
word of a stream beat.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:48
     - ``MARKER``
     - Always ``0xA5E1``.
   * - 47:46
     - ``ROTATION``
     - Clockwise rotation: 0 for none, 1 for 90, 2 for 180 and 3 for 270
       degrees.
   * - 45
     - ``BAND_FIRST``
     - First tile of a band.
   * - 44
     - ``BAND_LAST``
     - Last tile of a band.
   * - 43:42
     - reserved
     - Must be 0.
   * - 41:32
     - ``COLUMN``
     - Tile column ``c`` in the band, 0 to 1023.
   * - 31:20
     - ``BAND``
     - Band number.
   * - 19:12
     - reserved
     - Must be 0.
   * - 11:0
     - ``LENGTH``
     - Payload length in 64-bit words.

A header is valid when its marker matches and both reserved fields are
zero. The payload is read most significant bit first: bit 63 of the
first payload word is the first bit of the tile. The bits after the last
block up to the end of the last payload word are padding and are not
read.

Coded tile
~~~~~~~~~~

A tile holds 16 blocks of 8x8 pixels in raster order (block row 0 from
left to right, then block row 1 and so on). Each block is coded as in
baseline JPEG: a DC difference symbol from the DC table and its
magnitude bits, then run/size symbols from the AC table, each followed
by its magnitude bits, in zigzag order. The DC prediction is 0 at the
start of each tile and is the previous block's quantized DC value after
that.

The decoder works on a coefficient index ``k``. After the DC, ``k`` is 1.
For an AC symbol with run ``r`` (high nibble) and size ``s`` (low
nibble):

- ``0x00`` (EOB) ends the block.
- ``0xF0`` (ZRL) adds 16 to ``k``. The block ends when ``k`` reaches 64.
- Any other symbol with ``s`` from 1 to 11 adds ``r`` to ``k``, places
  the coefficient at ``k`` and adds 1 to ``k``. The block ends when ``k``
  reaches 64.

A DC symbol is the size itself, from 0 to 11. Magnitude bits decode as
in JPEG: ``s`` bits ``b`` give ``b`` when the top bit is 1 and
``b - (2**s - 1)`` when it is 0. The DC value is the prediction plus the
difference, kept to 16 bits in two's complement.

Decode errors
~~~~~~~~~~~~~

Each of these is a decode error:

- no code length matches the bits at the pointer;
- the symbol index is ``HUFF_SYMBOLS`` or more;
- a DC symbol above 11, or an AC symbol other than EOB or ZRL with a
  size of 0 or above 11;
- ``k`` would pass 63 (a run that places a coefficient beyond 63, or a
  ZRL from ``k`` above 48);
- a symbol or its magnitude bits reach past the end of the payload;
- after the 16th block, a whole payload word is left unread.

At a decode error the lane pulses ``status_decode_error`` and sets
``STATUS.DECODE_ERROR``. The symbol in error contributes nothing. The
coefficients already placed in the current block and the blocks before
it stay, and every later coefficient of the tile is zero, so the tile
keeps its 128 pixel beats.
The lane then skips to the next header by the ``LENGTH`` field, so a
tile has at most one decode error. The unread-word error is found after
the last block, so it changes no pixel.

Bad headers
~~~~~~~~~~~

When the word expected as a header is not a valid header, the lane
pulses ``status_header_error``, sets ``STATUS.HEADER_ERROR``, sends one
abandon beat on the pixel link after all beats of earlier tiles, and
enters resynchronization. There it takes and drops every word until a
valid header with ``BAND_FIRST`` set, which starts a tile as usual.
Words dropped during resynchronization raise no further error.
``STATUS.RESYNC`` reads 1 during resynchronization.

Arithmetic
----------

Dequantization
~~~~~~~~~~~~~~

The coefficient at zigzag index ``k`` with quantized value ``v`` (16-bit
signed) becomes ``v * QUANT[k]``, saturated to the range -32767 to 32767.
It is then placed at its natural position (row ``v``, column ``u``) by
the usual JPEG zigzag order, so that ``F[v][u]`` has ``v`` as the
vertical and ``u`` as the horizontal frequency.

Rotation
~~~~~~~~

The output tile is the input tile rotated clockwise. Output block
``(BR, BC)`` (row, column) comes from input block ``S`` with its
coefficients ``F`` turned into ``G``:

.. list-table::
   :header-rows: 1

   * - ``ROTATION``
     - Source block
     - ``G[v][u]``
   * - 0
     - ``(BR, BC)``
     - ``F[v][u]``
   * - 1 (90)
     - ``(3 - BC, BR)``
     - ``(-1)**u * F[u][v]``
   * - 2 (180)
     - ``(3 - BR, 3 - BC)``
     - ``(-1)**(u + v) * F[v][u]``
   * - 3 (270)
     - ``(BC, 3 - BR)``
     - ``(-1)**v * F[u][v]``

A negated coefficient of -32767 becomes 32767, so no saturation is
needed.

Inverse transform
~~~~~~~~~~~~~~~~~

The transform uses the 13-bit signed constants
``K[k][n] = round(4096 * c(k) * cos((2n + 1) * k * pi / 16))`` with
``c(0) = 1 / sqrt(8)`` and ``c(k) = 1/2`` otherwise.

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``K[k][0..7]``
   * - 0
     - 1448 1448 1448 1448 1448 1448 1448 1448
   * - 1
     - 2009 1703 1138 400 -400 -1138 -1703 -2009
   * - 2
     - 1892 784 -784 -1892 -1892 -784 784 1892
   * - 3
     - 1703 -400 -2009 -1138 1138 2009 400 -1703
   * - 4
     - 1448 -1448 -1448 1448 1448 -1448 -1448 1448
   * - 5
     - 1138 -2009 400 1703 -1703 -400 2009 -1138
   * - 6
     - 784 -1892 1892 -784 -784 1892 -1892 784
   * - 7
     - 400 -1138 1703 -2009 2009 -1703 1138 -400

The row pass gives ``P[v][x] = clamp((sum over u of K[u][x] * G[v][u]
+ 256) >> 9)`` with the result clamped to -32768 to 32767. The column pass
gives ``Q[y][x] = (sum over v of K[v][y] * P[v][x] + 16384) >> 15``. The
shifts are arithmetic (they round towards minus infinity). The pixel is
``Q[y][x] + 128`` clamped to 0 to 255. Any implementation must give
exactly these values.

Lane link
---------

``tile_*`` carries record words with the usual valid and ready rules:
a word moves in a cycle where both ``tile_valid`` and ``tile_ready`` are
1, and ``tile_valid`` and ``tile_data`` hold until it does. The lane
takes one word a cycle when it can.

Pixel link
----------

The lane sends each tile as 128 beats on ``pix_*`` with the same valid
and ready rules. Output blocks come in raster order and each block's
rows from top to bottom, so beat ``b`` carries row ``b[2:0]`` of block
``(b[6:5], b[4:3])``. ``pix_first`` is 1 on beat 0 and ``pix_last`` on
beat 127.

.. list-table:: ``pix_tag``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``COLUMN`` from the header
   * - 10
     - ``BAND_FIRST``
   * - 11
     - ``BAND_LAST``
   * - 15:12
     - ``BAND[3:0]``

An abandon beat is a single beat with both ``pix_first`` and
``pix_last`` at 1. Its data and tag are zero. A tile never has fewer
than 128 beats, so the two cannot be confused.

With ``pix_ready`` held at 1 and words offered on every cycle, a lane
sends each tile of a steady stream within 1,056 cycles of the one before
it, which is 66 cycles a block, whatever the tile holds, dense blocks of
64 nonzero coefficients with the longest codes included. The rate is
held per tile, not per block: the lane reads a tile only once it has
been decoded whole, so the blocks at a tile boundary can be further
apart than those inside a tile. The benches measure ``block_cycles`` as
the largest interval between the starts of consecutive tiles, divided
by 16 and rounded up.

Lane configuration bus
----------------------

The top sends one request at a time: ``cfg_req`` for one cycle, with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The lane answers with
one ``cfg_ack`` pulse between 1 and 8 cycles later, with ``cfg_rdata``
for a read and ``cfg_error`` when the request was refused. A refused
request has no effect.

``cfg_enable`` enables the lane. It must hold each level for at least 3
cycles, which the top, driving it from ``SEP_CTRL.ENABLE``, always does.
In the first two cycles in which it is 0 the lane may still take record
words, which it drops, and send the next pixel beats. After that it takes
no record words and sends no pixel beats. It returns to idle within 8
cycles, dropping any tile in flight and leaving resynchronization.

.. list-table:: Lane registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``STATUS``
     - read, write 1 to clear
     - Bit 0 ``DECODE_ERROR``, bit 1 ``HEADER_ERROR`` (sticky). Bit 2
       ``RESYNC`` and bit 3 ``IDLE`` (read only). ``IDLE`` is 1 when no
       tile or abandon beat is in flight in the lane. ``RESYNC`` and
       ``IDLE`` follow the words as the lane processes them, which can be
       some cycles after it takes them.
   * - 0x001
     - ``PARAM``
     - read
     - Bits 7:0 ``HUFF_SYMBOLS``.
   * - 0x040 to 0x07F
     - ``QUANT[k]``
     - read, write
     - Bits 7:0, the quantizer of zigzag index ``k``.
   * - 0x080 to 0x08F
     - ``DC_CODE[L-1]``
     - read, write
     - DC table entry for code length ``L`` from 1 to 16.
   * - 0x090 to 0x09F
     - ``AC_CODE[L-1]``
     - read, write
     - AC table entry for code length ``L``.
   * - 0x100 to 0x1AF
     - ``SYMBOL[i]``
     - read, write
     - Bits 7:0, symbol ``i`` of the shared array, for ``i`` below
       ``HUFF_SYMBOLS``.

A table entry holds ``FIRST_CODE`` in bits 15:0, ``FIRST_INDEX`` in bits
23:16 and ``COUNT`` in bits 31:24: the canonical code of the first
symbol of that length, its index in the symbol array, and the number of
codes of that length. Only the low ``L`` bits of ``FIRST_CODE`` are
stored, and the bits above them read as 0. The ``L`` bits at the pointer,
read as a number ``w``, match when ``w`` is below the length's limit
``FIRST_CODE + COUNT``, a sum of 17 bits formed from the stored
``FIRST_CODE``. The shortest matching length wins, and the symbol is
``SYMBOL[FIRST_INDEX + w - FIRST_CODE]``, with the index taken to 9 bits.

In a canonical table, as in JPEG, the first code of length 1 is 0 and each
longer length's first code is twice the ``FIRST_CODE + COUNT`` of the
length below it. A length is then only reached by codes at or above its
own ``FIRST_CODE``, so the rule gives the same result as matching when
``w - FIRST_CODE`` lies from 0 to ``COUNT - 1``.

A table that is not canonical can also match a code below ``FIRST_CODE``.
Such a code is taken at the shortest length whose limit lies above it,
even one with a ``COUNT`` of 0. Its index counts back from
``FIRST_INDEX`` by ``FIRST_CODE - w``, modulo 512, so it reads another
entry of the array, or gives a decode error when the index is
``HUFF_SYMBOLS`` or more, as every index that wrapped past 0 is. A
length whose entry is 0 never matches.

Every register bit not listed reads as 0, and so does a ``SYMBOL`` at or
above ``HUFF_SYMBOLS``. A read of ``SYMBOL`` or ``QUANT`` shares the
decoder's table path and can cost it one cycle. A request to an address not
listed, a write to a read-only register, a write to a ``SYMBOL`` at or
above ``HUFF_SYMBOLS``, and a write to ``QUANT``, ``DC_CODE``,
``AC_CODE`` or ``SYMBOL`` while ``cfg_enable`` is 1 are refused. All
registers are cleared by reset.

Stream and credits
------------------

The DMA sends a separation's records as chunks of one or two beats,
each ended by ``s_axis_tlast``, with ``s_axis_tdest`` equal on every
beat of a chunk. Beats of chunks of different separations may be
interleaved. The top keeps two chunk slots of two beats for each
separation. After reset, and after a separation is enabled, the DMA
holds two credits for it. Each chunk costs one credit, and
``dma_credit[k]`` pulses for one cycle when a slot of separation ``k``
is freed, which is when its last beat moves into the link serializer.
A credit can be used from the cycle after its pulse. A DMA that keeps to
its credits is never stalled by ``s_axis_tready``.

The serializer sends the valid words of each beat to the lane, word 0
before word 1. A beat with no valid word is taken and sends nothing.

A chunk that arrives with no free slot, and any beat after the second of
a chunk, is dropped and sets ``SEP_STATUS.OVERFLOW``. Beats for a
disabled separation are taken and dropped with no credit.

Band placement
--------------

Pixel ``i`` of a beat of tile column ``c``, output block column ``BC``
and tile line ``y = 8 * BR + row`` lands at band position
``X = 32c + 8BC + i + OFFSET`` on line ``y`` of the band. The segment is
``X div 64``. Each separation's segment buffer has two halves, and
segment ``s`` uses half ``s mod 2``. Within a half, line ``y`` of the
segment occupies word address ``8y + (X mod 64) div 8`` and byte
``X mod 8``. A beat whose ``X`` is not a multiple of 8 is written as
two masked writes, and the second lands in the next segment when the
first is the segment's last word.

The band's pixels run from ``X_first = 32c + OFFSET`` of its
``BAND_FIRST`` tile to ``X_last = 32c + 31 + OFFSET`` of its
``BAND_LAST`` tile. The tiles of a band must have consecutive columns.
Each line of a segment that holds any band pixel is written to band
memory once, as one burst of four beats, with every byte strobed. Bytes
below ``X_first`` or above ``X_last`` carry the ``BACKGROUND`` value
latched at the band's first tile.

Line ``y`` of segment ``s`` goes to address
``A + y * PITCH + 64 * s``, where ``A`` is the band's address. The top
keeps ``A`` and a band number ``B`` for each separation, set to
``SEP_BASE`` and ``SEP_BAND[3:0]`` while the separation is disabled. At
each tile with ``BAND_FIRST`` whose tag band ``b`` differs from ``B``,
``A`` grows by ``((b - B) mod 16) * 32 * PITCH`` and ``B`` becomes
``b``. Up to 15 lost bands therefore leave later bands at their right
place. The order of bursts is free, between separations and within one.

A line of a segment is finished, and may be written, once the tile that
covers the segment's last byte (``X = 64s + 63``) or the band's
``BAND_LAST`` tile has sent that line. A beat that needs a line of a
half which still holds an unwritten line of another segment waits, with
``pix_ready`` at 0, until that line is written.

An abandon beat ends the open band: its unfinished lines are not
written, ``SEP_STATUS.ABANDONED`` is set and ``SEP_ABANDONED`` counts
it. Finished lines are still written. An abandon beat while no band is
open drops nothing but is counted and reported all the same, since the
band it belonged to was lost before its first tile. A ``BAND_FIRST``
tile that arrives while a band is open first abandons that band in the
same way. Tiles that arrive while no band is
open, because no ``BAND_FIRST`` tile has started one since the last band
ended, was abandoned or the separation was enabled, are dropped.

Clearing ``SEP_CTRL.ENABLE`` ends an open band without counting it as
abandoned. Lines already finished may still be written, and the rest are
dropped.

AXI write master
----------------

Each burst writes one line of one segment, 64 bytes, as four beats:
beat ``t`` carries bytes ``16t`` to ``16t + 15``, with byte ``j`` of the
beat in ``m_axi_wdata[8j+7:8j]``. ``m_axi_awid`` names the separation.
The address may be sent ahead of the data. A response with
``m_axi_bresp`` other than OKAY sets ``SEP_STATUS.AXI_ERROR`` of the
separation named by ``m_axi_bid``. The data is lost.

APB registers
-------------

Accesses to the core registers and the lane windows cross into the
``clk`` domain and take several ``pclk`` cycles. Writes with
``apb_pstrb`` other than ``4'b1111`` are refused, and so is a write to a
read-only register. A refused access ends with ``apb_pslverr`` at 1 and
has no effect. Byte addresses:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - ``pclk``
     - read
     - ``0x52494501``.
   * - 0x0004
     - ``APB_STATUS``
     - ``pclk``
     - read
     - Bit 0 ``CORE_RESET``, 1 while the core is in reset.
   * - 0x0010
     - ``IRQ_PENDING``
     - ``clk``
     - read
     - Bit ``k`` is 1 when ``SEP_STATUS`` of separation ``k`` is not 0.
   * - 0x0014
     - ``IRQ_ENABLE``
     - ``clk``
     - read, write
     - Bit ``k`` enables the interrupt of separation ``k``.
   * - 0x0100 + 0x40k
     - ``SEP_CTRL``
     - ``clk``
     - read, write
     - Bit 0 ``ENABLE``.
   * - 0x0104 + 0x40k
     - ``SEP_OFFSET``
     - ``clk``
     - read, write
     - Bits 10:0, ``OFFSET`` in pixels.
   * - 0x0108 + 0x40k
     - ``SEP_BACKGROUND``
     - ``clk``
     - read, write
     - Bits 7:0, the background value.
   * - 0x010C + 0x40k
     - ``SEP_BASE``
     - ``clk``
     - read, write
     - Bits 31:6, the address of line 0 of band ``SEP_BAND``.
   * - 0x0110 + 0x40k
     - ``SEP_PITCH``
     - ``clk``
     - read, write
     - Bits 23:6, bytes from one line to the next.
   * - 0x0114 + 0x40k
     - ``SEP_BAND``
     - ``clk``
     - read, write
     - Bits 3:0, the band number at ``SEP_BASE``.
   * - 0x0118 + 0x40k
     - ``SEP_STATUS``
     - ``clk``
     - read, write 1 to clear
     - Bit 0 ``DECODE_ERROR``, bit 1 ``HEADER_ERROR``, bit 2
       ``AXI_ERROR``, bit 3 ``OVERFLOW``, bit 4 ``ABANDONED``. Bits 0
       and 1 are set by the lane's ``status_decode_error`` and
       ``status_header_error`` pulses.
   * - 0x011C + 0x40k
     - ``SEP_ABANDONED``
     - ``clk``
     - read
     - Bits 7:0, abandoned bands since reset, saturating at 255.
   * - 0x8000 + 0x1000k
     - lane ``k`` window
     - ``clk``
     - as the lane
     - Lane register ``a`` at ``0x8000 + 0x1000k + 4a``. A request the lane
       refuses ends with ``apb_pslverr``.

Any other address is refused and reads as 0. Every register bit not
listed reads as 0, and writing it has no effect. ``SEP_OFFSET``,
``SEP_BASE``, ``SEP_PITCH`` and ``SEP_BAND`` can only be written while
the separation is disabled. ``irq`` is 1 while any separation has both
its ``IRQ_ENABLE`` bit and a ``SEP_STATUS`` bit set.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. ``test_mode``
bypasses both. The core's internal reset is held for 16 ``clk`` cycles
after the synchronizer releases it, so the APB side always sees it.

A core reset alone clears all core state, the lanes' tables included,
and abandons any AXI burst in flight. While the core is in reset
``s_axis_tready``, ``dma_credit``, ``m_axi_awvalid``, ``m_axi_wvalid``
and ``m_axi_bready`` are 0. While ``APB_STATUS.CORE_RESET`` reads 1, an
APB access to a ``clk`` register or lane window ends in its first access
cycle with ``apb_pslverr`` and no effect. The DMA and the band memory
controller share this reset.

An APB reset alone leaves the core running and clears the APB side.
The APB side leaves reset two ``pclk`` cycles after ``presetn`` rises.
An access whose setup phase falls in those cycles is taken in its access
phase, so an access may start in the first cycle after ``presetn``
rises. At any other time an access starts only in its setup phase.
``irq`` is 0 while the APB side is in reset and for two ``pclk`` cycles
after it leaves reset.
The APB side holds an access's address, direction, strobes and write
data in registers that reset does not clear, loaded only when it raises
a new request and kept until the core has finished or dropped that
request. A write that had reached the core before the APB reset may
still complete, exactly as issued. The core takes a request only after
it has seen the request line low since its own reset, so a request
raised before a core reset is never executed after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while the lane is enabled
     - Refused with ``cfg_error`` (``apb_pslverr``), no effect.
   * - APB access to a ``clk`` register or lane window while
       ``APB_STATUS.CORE_RESET`` reads 1
     - Ends in its first access cycle with ``apb_pslverr``, no effect.
       When its setup phase falls while the APB side is in reset, it
       ends in the second cycle after the APB side leaves reset.
   * - APB access that overlaps the assertion or release of a core reset
     - It either completes as usual or ends with ``apb_pslverr`` and no
       effect.
   * - APB reset during an access
     - The APB side drops it. A write the core has taken completes as
       issued.
   * - Write to ``SEP_OFFSET``, ``SEP_BASE``, ``SEP_PITCH`` or ``SEP_BAND``
       while enabled
     - Refused with ``apb_pslverr``.
   * - Write to ``SEP_BACKGROUND`` during a band
     - Used from the next band's first tile. A write that completes
       before a band's first record enters the stream is used for that
       band.
   * - Chunk without a credit
     - Dropped, ``SEP_STATUS.OVERFLOW``.
   * - Beat into a half that holds an unwritten line of another segment
     - Waits until that line is written.
   * - Two masked writes of one beat, the second in the next segment
     - Each waits for its own line as above. The beat is taken when
       both are done.
   * - Segment drain against the segment writer on one buffer
     - Order is free. Each write and each read takes place exactly once.
   * - Coefficient drain against the rotated reader in the lane
     - The reader goes first, and the drain takes the free cycles.
   * - Abandon beat while earlier lines are finished but unwritten
     - The finished lines are written, the rest are dropped.
   * - Two responses with errors for one separation
     - ``AXI_ERROR`` stays set.
   * - Write 1 to clear a ``SEP_STATUS`` or lane ``STATUS`` bit in the
       cycle its event occurs
     - The event wins, and the bit stays set.
