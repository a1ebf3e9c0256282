Euonymus-RIE integration notes
==============================

You take Euonymus-RIE into the chip as one hard macro, ``rie_top``. It is a
6,970.56 x 3,485.16 um block on IHP SG13G2 that holds four copies of the
hardened lane ``rie_lane`` (1,708.32 x 1,137.78 um each) in a row along its
north edge and 16 ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAM macros, two in
each lane and eight in the top. The core clock runs at 118 MHz (8.474 ns)
and the APB clock at 50 MHz, asynchronous to it. The top routes on all
seven metal layers, Metal1 to TopMetal2, so no chip wire can cross it, and
its supply grid is on TopMetal2. The ports, registers and formats are
specified in the interface specification, and the floorplan and clocking
in the design plan.

The design is not signed off, because the lane's own clock tree misses
the plan at the slow corner and no ``make signoff`` from a clean checkout
has been run, although the lane's tenth route and the top's fifteenth
route, built on it, each end their whole sign-off run with
``SIGNOFF PASS``. The lane's figures below come from its tenth route
(``runs/lane_tenth_route.rst``), and the top's clock figures from the
top's fifteenth route (``runs/rie_top_fifteenth_route.rst``); other
figures come from the runs named beside them, some of them earlier
routes. Every open item
is listed at the end.

Hand-off views
--------------

``make views`` writes the hand-off views of each level under
``build/views/rie_lane/`` and ``build/views/rie_top/``. Each folder holds
the GDS, an abstract LEF, Liberty at the slow, typical and fast corners,
the Verilog netlist with and without supply pins, one SPEF for each
extraction corner, and the SDC of the ``func`` and ``shift`` modes. Each
Liberty corner is written in a session of its own with only that corner
loaded, so each view keeps its own corner's clock-to-output. The SDCs
source ``sdc.tcl`` of the installed ``signoff`` command, which sets the
port budgets against the block's mean clock arrival (see Ports), so you
need that command to read them as they are.

Ports
-----

Every budget in the tables below is the part of the cycle that your logic
takes outside the pin. It is counted from the mean clock arrival at the
block's own registers at each corner, not from the ``clk`` pin, so your
DMA and band-memory controller must be clocked with the same insertion
delay as the block (see Clocks). A minimum of 0 asks your inputs to hold
until that edge, and promises outputs that do not change before it. The
SDC drives every input from an ``sg13g2_buf_4`` and loads every output with
30 fF. Give each input a driver at least that strong, and keep each
output's load, wire included, at or under 30 fF, or time the block again
with your own figures.

.. list-table:: Functional interfaces (``func`` mode, kept in ``shift``)
   :header-rows: 1
   :widths: 11 27 27 15 8 12

   * - Interface
     - Inputs
     - Outputs
     - Side
     - Clock
     - Budget each way, max and min (ns)
   * - DMA stream
     - ``s_axis_tvalid``, ``s_axis_tdata[127:0]``, ``s_axis_tkeep[15:0]``,
       ``s_axis_tlast``, ``s_axis_tdest[1:0]``
     - ``s_axis_tready``, ``dma_credit[3:0]``
     - west edge, a 500 um window ending 20 um below the lane row
     - ``clk``
     - 3.4 and 0
   * - AXI4 write master
     - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``,
       ``m_axi_bid[1:0]``, ``m_axi_bresp[1:0]``
     - ``m_axi_awvalid``, ``m_axi_awid[1:0]``, ``m_axi_awaddr[31:0]``,
       ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``,
       ``m_axi_wvalid``, ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``,
       ``m_axi_wlast``, ``m_axi_bready``
     - south edge, 36 to 736 um from the south-west corner
     - ``clk``
     - 3.8 and 0
   * - APB slave
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - west edge, a 400 um window below the stream's
     - ``pclk``
     - 10.0 and 0

.. list-table:: Clocks, resets and test pins
   :header-rows: 1
   :widths: 16 30 20 34

   * - Port
     - Place
     - Clock
     - Timing
   * - ``clk``
     - south edge, 10 um from the south-west corner, Metal4
     - 8.474 ns, 40 ns in ``shift``
     - driven from an ``sg13g2_buf_4``
   * - ``pclk``
     - west edge, among the APB pins
     - 20 ns, 40 ns in ``shift``
     - driven from an ``sg13g2_buf_4``
   * - ``rst_n``
     - south edge, 12 um from the corner
     - ``clk``
     - at most 8.474 ns from the pin (20 ns in ``shift``), no hold check
   * - ``presetn``
     - west edge, among the APB pins
     - ``pclk``
     - at most 20 ns from the pin, no hold check
   * - ``test_mode``, ``scan_en``
     - south edge, 14 and 16 um from the corner
     - none
     - constant in each mode (0 in ``func``, 1 in ``shift``), not timed
   * - ``scan_in[28:0]``, ``scan_out[28:0]``
     - south edge, east of the AXI pins
     - ``clk``
     - 4.2 ns and 0 each way in ``func``, 20 ns and 0 in ``shift``
   * - ``scan_in[29]``, ``scan_out[29]``
     - south edge, east of the AXI pins
     - ``pclk``
     - 10 ns and 0 each way in ``func``, 20 ns and 0 in ``shift``

Pins on the west edge are on Metal3 and pins on the south edge on Metal2,
at least two tracks apart. Some outputs are constant. ``m_axi_awaddr[5:0]``
is always 0, ``m_axi_awlen`` 3, ``m_axi_awsize`` 4, ``m_axi_awburst`` 1
(INCR) and ``m_axi_wstrb`` all ones. Only bits 0 and 8 of
``s_axis_tkeep`` are read, since the eight bits of a 64-bit record word
must be equal, and ``apb_pprot`` is ignored.

The lanes' own ports sit on their south edges and are registered on both
sides of the boundary. Their budget is 4.2 ns and 0 each way, with the
same driver and load. You need it only if you time a lane alone.

Clocks
------

``clk`` enters at the south-west corner, beside the chip's PLL and
band-memory PHY. A trunk of placed buffers on Metal5 and TopMetal1 carries
it to a balanced set of taps, one at each lane's ``clk`` pin and one at
each group of top registers, and the tree builder works below the taps.
Skew across all core registers, lanes included, is held by delaying the
top's taps to the lanes' measured internal latency.

Your DMA and band-memory controller must be balanced to this clock. The
figures to balance to are below. They are nominal arrivals at the slow
corner from ``scripts/clock_tree.tcl``, which removes the SDC's 5% derates,
on the extracted parasitics of both levels. The mean arrival at the port
registers, which the budgets count from, is not given in any record. The
SDC works it out at each corner from the layout.

.. list-table:: Core clock insertion across both levels
   :header-rows: 1
   :widths: 34 14 16 14 22

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
     - Run
   * - ``clk`` pin to the latest register
     - 5.1 ns
     - 3.889 ns
     - 1.755 ns
     - ``runs/rie_top_fifteenth_route.rst``
   * - Skew over 40,102 clock pins
     - 0.7 ns
     - 0.659 ns
     - 0.319 ns
     - ``runs/rie_top_fifteenth_route.rst``
   * - ``clk`` pin to the latest lane ``clk`` pin
     - 3.1 ns (plan)
     - 2.133 ns
     - 1.019 ns
     - ``runs/rie_top_fifteenth_route.rst``
   * - Lane ``clk`` pin to its latest register
     - 2.0 ns, skew 0.4 ns (plan)
     - 2.036 ns, skew 0.632 ns
     - 0.838 ns, skew 0.230 ns
     - ``runs/lane_tenth_route.rst``

``pclk`` is asynchronous to ``clk``, and no phase relation is needed. The
APB accesses cross through a four-phase request and acknowledge pair with
two-flop synchronizers, and the interrupt and the core reset state cross
the same way. In ``shift`` both clocks run at 40 ns (25 MHz), and each
domain shifts on its own clock.

Resets
------

Both resets are active low, asserted asynchronously and released through
a two-flop synchronizer in their own domain. ``test_mode`` bypasses both
synchronizers. The core's internal reset is held for 16 ``clk`` cycles
after its synchronizer releases, so the APB side always sees it, and the
lanes receive it one cycle later as a registered, timed input.
``s_axis_tready`` therefore rises on the 19th rising edge of ``clk`` after
``rst_n`` rises, or on the 20th when ``rst_n`` rises too close to an edge.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome
   * - ``rst_n``
     - All core state is cleared, the lanes' code and quantization tables
       included, and you must load them again. Any AXI burst in flight is
       abandoned. While the core is in reset ``s_axis_tready``,
       ``dma_credit``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
       ``m_axi_bready`` are 0. While ``APB_STATUS.CORE_RESET`` reads 1, an
       APB access to a ``clk`` register or a lane window ends in its first
       access cycle with ``apb_pslverr`` and no effect. After the reset the
       DMA holds two credits for each separation.
   * - ``presetn``
     - The core runs on and only the APB side is cleared. The APB side
       leaves reset two ``pclk`` cycles after ``presetn`` rises, and an
       access may start in the first cycle after that rise. A write that
       had reached the core before the reset may still complete, exactly
       as issued.

The DMA and the band-memory controller must share the core reset, because
a core reset drops the DMA's credits and abandons bursts that the
controller has started to take. A request raised on the APB side before a
core reset is never executed after it.

Supply
------

The top has one supply domain, VDD and VSS, and the SRAMs' array supply is
joined to VDD inside the block. Its grid is east-west TopMetal2 straps,
10 um wide at a pitch of 100 um for each net, which run over the whole die
and end at its west and east edges. These straps are the block's supply
pins. Feed each strap at both ends from your own grid, since no chip layer
can reach the block from above. The straps drop onto the lanes'
north-south TopMetal1 supply pins, and over the top's own area north-south
TopMetal1 straps join them to the Metal1 rails and to the Metal5 straps
across the SRAMs' Metal4 supply pins.

.. list-table:: Feed points used by sign-off (``signoff/rie_top.sources.toml``)
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres, y (um)
     - Feed points
   * - VDD
     - 35
     - 77.56, then every 100 um to 3,477.56
     - 70, at x 5.00 and 6,994.36 um
   * - VSS
     - 35
     - 27.56, then every 100 um to 3,427.56
     - 70, at x 5.00 and 6,994.36 um

The static drop limit of 3% a rail is shared out between the levels, since
their drops add, with 1.2% for the lane and 1.8% for the top. The figures are
for the sustained workload, whose power is an estimate at the typical
corner (299.4 mW for the top with each lane at its own 63.18 mW). They are
measured from the feed points, so your own grid's drop to the strap ends
comes on top of them.

.. list-table:: Static drop by level
   :header-rows: 1
   :widths: 14 10 44 32

   * - Level
     - Limit
     - Worst drop
     - Run
   * - ``rie_lane``
     - 1.2%
     - 0.10% on VDD (1.15 mV) and on VSS (1.22 mV), fed over its
       TopMetal1 pins
     - lane sign-off, tenth lane route (``runs/lane_tenth_route.rst``)
   * - ``rie_top``
     - 1.8%
     - 1.18% (14.2 mV, over ``u_lane1``) on VDD, 1.09% on VSS
     - top sign-off, fifteenth route (``runs/rie_top_fifteenth_route.rst``)
   * - Both
     - 3%
     - 1.28% on VDD
     - sum of the two

The highest supply current density is
36.1% of the technology LEF's limit in the top (a TopMetal1 VSS strap at a
feed point on the west edge, ``runs/rie_top_fifteenth_route.rst``) and
14.7% in the lane (a Metal1 rail), from ``make current-density`` on both
levels' whole sign-off runs.

Scan
----

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. ``test_mode`` takes each reset past its synchronizer to every
register, so the tester must change ``rst_n`` and ``presetn`` only while
the clocks are stopped. Chains never mix clock domains and hold at most
1,000 flops. In ``func`` you must hold ``scan_en`` and ``test_mode`` at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops a chain
   * - Six in lane ``k``
     - 6k to 6k+5
     - ``clk``
     - 962 or 963
   * - Five in the top's core
     - 24 to 28
     - ``clk``
     - 952 or 953
   * - One in the top's APB side
     - 29
     - ``pclk``
     - 98

``scripts/scan_shift.py`` traces all 30 chains of the flat design and
shifts a pattern through each, and it passes on the tenth route (longest
chain 963). The data stores that are written and read through
multiplexers keep plain flops and are left out of the chains. They hold
coefficients, pixels and stream beats only, and their load enables and
read selects come from scanned registers. The lists are
``flow/rie_lane/plain_flops.txt`` and ``flow/rie_top/plain_flops.txt``.

.. list-table:: Flops left out of the chains
   :header-rows: 1

   * - Level
     - Arrays
     - Plain flops
     - Scan flops
   * - ``rie_lane``, each
     - the inverse transform's input buffer, its transpose store between
       the passes and its pixel transpose
     - 2,024
     - 5,777
   * - ``rie_top``
     - the stream router's beat entries (four of 128 bits a separation)
       and the band writers' word places (eight of 64 bits a writer)
     - 4,096
     - 4,860
   * - Both levels
     -
     - 12,192 (30% of all flops)
     - 27,968

The chains cannot load or unload these flops. A test pattern must fill
them through their functional writes and read them into scanned registers
over several capture cycles, so a single-capture pattern set leaves their
faults and those of their write and read multiplexers untested. No ATPG
run and no fault coverage figure exists yet, so the cost is not measured.
Only ``func`` and ``shift`` are timed. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 is not a timed mode.

SRAMs and the kit
-----------------

Each pair of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros stands behind one
wrapper, ``rie_sram_512x64``, which presents one 512x64 port with one
address and one read latency, the low word in the west macro. The
wrapper's name keeps the old shape, but it holds two 512x32 macros. The
lane's pair sits at the lane's north edge in R0, and each of the top's four
pairs sits below its lane's segment writer in MX.

.. list-table:: SRAM pins tied in the wrapper
   :header-rows: 1

   * - Pin
     - Tied to
     - Reason
   * - ``A_DLY``
     - 1
     - the kit's datasheet for the macro recommends it for the macro's
       internal timing
   * - ``A_BIST_EN``
     - 0
     - the functional port is always in use, and the design has no BIST
       controller
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - unused while ``A_BIST_EN`` is 0

The macro has one port, so it has no ``B_DLY`` or other ``B_`` pins. The
16 macros can be tested only through the functional ports of the design.
They are black boxes to the scan chains, and their BIST ports cannot be
reached from outside the block.

The SRAM release withdraws the 512x64 shape. ``make platform`` runs
``scripts/kit_setup.py``, which builds the run-time platform under
``build/platform/ihp-sg13g2`` from the flow's IHP SG13G2 platform
(``$FLOW_HOME``) and the kit (``$PDK_ROOT``). It links every view of the
flow's platform except those of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, adds
the kit's 512x32 LEF, GDS, CDL, Verilog and Liberty at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``, and
writes the macro set to ``manifest.txt``. It fails when the flow's
platform has no 512x64 view to remove, when a view is missing, or when a
link is broken. Note that the SRAM's fast Liberty is at -55 C, where the
standard cells' is at -40 C.

``scripts/rebank_check.py`` takes the kit's macro set, finds every 512x64
shape in it, and fails when any netlist or DEF it reads instantiates one,
or a master that the run-time platform lacks. ``make rebank`` runs it on
the synthesized and final netlists and the final DEF of both levels. On
the tenth top route it found no 512x64 in 4,469,395 instances
(``runs/rie_top_tenth_route.rst``), and on the sixth lane route none in
377,455 (``runs/lane_sixth_route.rst``). You can run it on your own chip
netlist and DEF, with ``--lef`` naming the abstracts of ``rie_top`` and
``rie_lane``.

Open items
----------

These items are open in ``signoff/pending`` and the README's status
table, or were never measured.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Item
     - Figure
     - Run
   * - Lane clock tree at the slow corner
     - insertion 2.036 ns against 2.0 ns and skew 0.632 ns against 0.4 ns
       (plan)
     - ``runs/lane_tenth_route.rst``
   * - Cell Liberty revision
     - sign-off and the flow read the flow's copy of the kit's cell
       Liberty, revision 0.1.3. The kit's own revision 0.1.4 read the
       lane's worst loop path 0.24 ns slower on the ninth lane route, more
       than the lane's margin of 0.045 ns, so timed with 0.1.4 the lane
       would read about -0.2 ns (an estimate from the ninth route's
       difference; not run)
     - ``doc/checks.rst``
   * - DRC coverage
     - the kit's extra rules are left out at both levels (over 10,000
       cells), and density was checked at neither level
     - ``runs/lane_fifth_route.rst``, ``runs/rie_top_fifteenth_route.rst``
   * - Antennas at the lanes' inputs
     - the top's sign-off leaves the nets into the lanes' inputs out of
       its antenna check, since the lane's abstract gives no gate area.
       The top's flow puts a diode beside each lane input and beside
       each gate that a lane drives, the clock aside
       (``flow/rie_top/global_route.tcl``). A stricter copy of the kit's
       antenna deck, which does not count a diode as protection, was
       stopped on the top's GDS before it ended, so it gives no figure
     - ``runs/rie_top_fifteenth_route.rst``
   * - Power
     - 299.4 mW for the top, the lanes' 63.18 mW each included, and
       63.18 mW a lane, estimates at the typical corner
     - ``runs/rie_top_fifteenth_route.rst``, ``runs/lane_tenth_route.rst``
   * - Scan fault coverage
     - not measured. 12,192 flops and the 16 SRAMs are outside the chains
     -
