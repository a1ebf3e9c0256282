Floorplan record
================

Both levels are drawn by scripts that find their objects by query: the
floorplan, pin, grid and clock stages of each level's flow. The design
plan gives the intent (section Floorplan, with its Lane, Top and Clock
tree parts). This record gives the rules that the scripts apply and,
from each level's final database, the outline, rows, macros, pins, grid,
regions and clock as built. The outlines are frozen as upper bounds at
RTL freeze: the lane's die at 1,965,000 um2 (1,715.52 x 1,145.34 um) and
the top's at 24,474,000 um2 (6,999.36 x 3,496.50 um). The decoder change
after the freeze took cells out of the lane, so the same 52% starting
utilization now gives a lane of 1,708.32 x 1,137.78 um and a top of
6,970.56 x 3,485.16 um.

The tables of each level are written by ``scripts/floorplan_record.py``
from ``build/LEVEL/6_final.odb``. You regenerate them with
``make floorplan-record``, or one level with ``make
floorplan-record-lane`` or ``make floorplan-record-top``. The script
stops with an error when a database is missing or when a port, supply
pin, grid or clock pin cannot be found, and writes nothing then. Places
are in um from the die's lower-left corner, and a macro's place is the
lower-left corner of its placed box.

Lane
----

Outline and rows
~~~~~~~~~~~~~~~~

The core sits inside a margin of 9.6 um (20 sites) to the east and west
and 7.56 um (two rows) to the south and north. The floorplan stage takes
the area of the synthesized cells, scan and tie cells included, and of the
two SRAMs, divides it by 0.52, and solves for the die width that gives a
3:2 die around a core of that area. The core is then rounded to whole
sites of 0.48 um and rows of 3.78 um, and the die is the core plus the
margins. Rows alternate between R0 and MX. They are cut under each
macro and for 20 um around it. The kit has no well taps, so cutting the
rows is all that its tap step does.

Macros
~~~~~~

The two halves of the coefficient buffer (``u_low`` and ``u_high``) stand
20 um apart, one halo, and the pair is centred on the core's width,
rounded to a site. Both are placed ``FIRM``. The placement stage moves
each of the 64 registers that a read-data pin drives alone to 20 um below
its pin, centred on it, before the legalizer seats it, because the
read-data pins may drive no more than 64 fF and a register placed along
the macro's edge broke that limit after routing.

Pins
~~~~

Every signal pin is on the south edge, on Metal2, at least two tracks
from the next. ``clk`` is a 0.2 x 1.0 um pin at the middle of the edge.
``tile_*`` pins are kept between 10 um from the west corner and 5 um west
of ``clk``, and ``pix_*`` pins between 5 um east of ``clk`` and 10 um
from the east corner. The other pins may lie anywhere along the edge
10 um clear of the corners. The pins are placed once at the floorplan
and again after the first global placement, when the placer puts each
beside the cells that it serves.

Power grid
~~~~~~~~~~

Metal1 rails of 0.44 um follow the rows. North-south TopMetal1 straps of
2.2 um, every 75.6 um for each net and starting 13.6 um into the core,
join the rails through via stacks, and these straps are the lane's
``VDD`` and ``VSS`` pins. Over each SRAM, inside a 2 um halo, east-west
Metal5 straps of 2 um every 20 um cross the macro's north-south Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to
them and to the TopMetal1 straps above.

Regions
~~~~~~~

Global placement fences the Huffman symbol array's registers and read
gates (``u_regs/g_symbol*``) and the symbol loop's 16 window registers
(``u_aligner/window_head*``) in the exclusive region ``symbol_array``,
from (380, 300) to (720, 540) um. The clock tree stage releases the
region, so the final database holds none. Kept through the tree stage,
the region held the tree's buffers outside it, and the latest register
came 0.26 ns later.

Clock tree
~~~~~~~~~~

The lane has no trunk. The tree builder builds the whole tree from the
``clk`` pin, which drives two ``sg13g2_buf_16`` roots: one for the
registers and one for the clock gates and the two SRAMs. Buffers of
drive 4, 8 and 16 follow at most 250 um apart. Registers are clustered by
eight at most within 60 um, in two levels, because the cells' fanout
limit of 8 binds the tree too. The clock gates and the SRAMs are
clustered by eight within 100 um, and both trees are balanced by level. After the
tree is built, any of the 16 window registers whose leaf hangs on
another branch than most of them moves to one leaf buffer of its own,
``clock_loop_leaf``, on the main branch, since skew among those
registers is lost to the symbol loop. The clock routes on Metal2 to
Metal5 like the signals.

Tables
~~~~~~

.. include:: floorplan_lane.rst

Top
---

Outline and rows
~~~~~~~~~~~~~~~~

The top has the lane's margins, site and rows. The row of four lanes
sets the core width: four lane widths and three channels of two halos.
The halo is 20 um rounded down to whole sites, 19.68 um, so each channel
is 39.36 um and the core is 4 x 1,708.32 + 3 x 39.36 = 6,951.36 um wide.
The die, 6,970.56 um wide, is then made twice as wide as it is tall,
with the core height rounded down to whole rows: 918 rows of 3.78 um,
which is 3,470.04 um, and a die of 3,485.16 um.

Unused area
~~~~~~~~~~~

Most of the top's core holds no logic. The core is 24.12 mm2. The four
lanes take 7.77 mm2 and the eight SRAMs 0.64 mm2. The top's own cells
take 1.01 mm2 on the eleventh route (run record "Top: eleventh route, on
the seventh lane"). About 14.7 mm2, 61% of the core, stays free, and
fill cells cover it.

The outline leaves this area because the plan's three rules fix it
together. The lanes stand in one row along the north edge, so that each
lane's ``pix_*`` pins face its own segment writer and SRAM pair. That row
fixes the width at 6.97 mm. The requirements fix the 2:1 east-west shape,
so the height follows at 3.49 mm, and the lanes use only 1.14 mm of it.
The 2.33 mm of rows below the lanes are far more than the writers, the
SRAM pairs and the stream, AXI and APB logic need. A smaller top would
need the lanes in two rows or a shape other than 2:1.

Macros
~~~~~~

Lane k starts k lane widths and k channels east of the core's west edge,
with its north edge on the core's north edge. The floorplan stage finds the span of the lane's ``pix_*``
pins in the lane's abstract and centres each separation's SRAM pair under
that span in its own lane, kept inside the core. The pair's two macros
stand one channel (39.36 um) apart. Between the lane row and the pairs lies the
writer band: one halo on each side of the area of one segment writer's
cells spread at half density over the pair's width, rounded up to whole
rows. All twelve macros are placed ``FIRM``, and the rows are cut under
each and for one halo around it.

The floorplan stage also places each of the 256 registers that capture
an SRAM's ``A_DOUT`` bits right above its pin, in the first two rows
above the pair's halo, with neighbouring bits alternating between the two
rows, and holds them ``FIRM``. The SRAM's clock to output leaves about
1.1 ns for the wire and the capture register's setup, and the pins are
closer than a scan flop is wide.

Pins
~~~~

``clk`` is a 0.2 x 1.0 um Metal4 pin on the south edge 10 um from the
south-west corner. ``rst_n``, ``test_mode`` and ``scan_en`` follow it on
Metal2 at 12, 14 and 16 um, beside the reset synchronizers and the test
bypass. The other pins are placed by interface in these ranges, with
pins on the west edge on Metal3 and pins on the south edge on Metal2, at
least two tracks apart.

.. list-table:: Pin ranges of the top
   :header-rows: 1

   * - Interface
     - Edge
     - Range
   * - DMA stream (``s_axis_*``, ``dma_credit``)
     - west
     - 500 um, ending 20 um below the lanes
   * - APB (``apb_*``, ``irq``, ``pclk``, ``presetn``)
     - west
     - 400 um, ending 20 um below the stream
   * - AXI4 write (``m_axi_*``)
     - south
     - 36 to 736 um from the west corner
   * - Scan (``scan_in``, ``scan_out``)
     - south
     - 756 um to 20 um from the east corner

Power grid
~~~~~~~~~~

East-west TopMetal2 straps of 10 um every 100 um, starting 20 um into the
core, run to the die's west and east edges and are the top's ``VDD``
and ``VSS`` pins. They are joined by vias to
the lanes' TopMetal1 pins. Over the top's own area, north-south
TopMetal1 straps of 2.2 um in VDD and VSS pairs 10 um apart join the
TopMetal2 straps to the Metal1 rails of 0.44 um. The pair pitch is the
lane pitch over 24 (73.12 um), offset so that one pair runs up the
middle of each lane channel, and the grid stage stops if a channel lacks
either supply. The lanes block TopMetal1, so these straps stop at them.
Over each SRAM, Metal5 straps as in the lane (2 um every 20 um, inside a
2 um halo) cross the Metal4 supply pins and are joined to the TopMetal1
straps.

Regions
~~~~~~~

The top uses no region or fence. Only the macros and the SRAM read
registers are fixed before global placement.

Clock trunk
~~~~~~~~~~~

The clock tree stage lays the trunk as chains of ``sg13g2_buf_16``
before the tree builder runs. Each run is cut into equal stages of at
most 1,000 um with a buffer at the end of each, so runs of equal length
get equal stages. The root runs from the ``clk`` pin north, 2 um inside
the core's west edge, to the trunk line, which is the second row below
the lanes' halo, and east along it to the hub midway between the pins of
``u_lane0`` and ``u_lane3``. From the hub an H runs west and east to the
midpoints of the two lane pairs and on to each lane's ``clk`` pin in the
middle of its south edge, where the last buffer is the lane's tap
(``clock_tap_lane0`` to ``clock_tap_lane3``), so every lane has the same
path length.

The top's own sinks are grouped before the trunk is laid. Each SRAM
pair with its read registers is one group (``memory0`` to ``memory3``).
The other registers are grouped by 400 um squares of the core, and the
clock gates of each square form a group of their own, or one for a
single gate whose registers spread over more than 2,000 um. A square
with fewer than 32 sinks joins the nearest group that is not a gate
group. Hub buffers at the hub (``clock_trunk_top*``) feed at most seven
groups each, and a run from a hub goes east or west along the trunk line
and then north or south to the group's centre, where its last buffer is
the group's tap (``clock_tap_GROUP``). Every net up to the taps has
double width and spacing. The router keeps these nets, like every clock
net that drives buffers, on Metal4 to TopMetal1.

The tree builder then works only below the taps and on ``pclk``. Delay
cells go ahead of each top tap until the middle of its registers'
arrivals meets the latest group's, a lane counting with its own register
latencies behind its ``clk`` pin, and one delay cell goes ahead of each
SRAM clock pin to bring it within 50 ps past its group's mean.

Tables
~~~~~~

.. include:: floorplan_top.rst
