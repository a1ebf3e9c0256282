Top: floorplan and placement
============================

These runs took the synthesized top through ``make top-place`` and
``make top-report``: the floorplan, the grid and the placement stages of
``flow/rie_top/``, then the lane link report and the picture. Timing is read
at the slow corner with the functional SDC (5% derates, 0.25 ns of setup
uncertainty), on placement parasitics, with ideal clocks. The lanes are timed
by the views of the placed lane in ``build/rie_lane/4_place.odb`` (die
1,771.20 x 1,179.36 um), so every figure here is an estimate. The final run
used the stage scripts of commit ``ea48fb2``. No clock tree, hold repair or
routing was run, and timing repair is only what the placer and
``repair_design`` do, with one trial noted below. Each run used 4 threads and
took about 40 minutes.

Floorplan
---------

The four lanes set the width. They stand in a row along the north edge of
the core in R0, with channels of two halos, and the die is twice as wide as
it is tall.

.. code-block:: text

   floorplan: lane 1771.20 x 1179.36 um, SRAM 416.64 x 191.34 um
   floorplan: die 7222.08 x 3609.90 um (2.001:1), core 7202.88 x 3594.78 um, lane channels 39.36 um
   floorplan: lane pix_* pins from 890.78 to 1751.14 um
   floorplan: writer 111215 um2, band 294.84 um between lane and SRAM pair

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - Lanes
     - R0, flush with the core's north edge, west edges at 9.60, 1,820.16,
       3,630.72 and 5,441.28 um
   * - Lane channels
     - 39.36 um, two halos of 19.68 um, no rows
   * - SRAM pairs
     - MX with pins north, low word west, 39.36 um apart, centred under each
       lane's ``pix_*`` pins, 294.84 um below the lanes
   * - Writer band
     - between the SRAM pairs' halo and the lanes' halo, sized for one
       writer over a pair's width at half density
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - south edge at 10.08, 12.00, 13.92 and 15.84 um from the west corner
   * - AXI (``m_axi_*``)
     - south edge, 36 to 736 um
   * - DMA stream (``s_axis_*``, ``dma_credit``)
     - west edge, 1,903 to 2,403 um, just below the lanes
   * - APB (``apb_*``, ``irq``, ``pclk``, ``presetn``)
     - west edge, 1,483 to 1,883 um
   * - Scan (``scan_in``, ``scan_out``)
     - south edge east of AXI, each pin placed by the pin placer beside the
       cells it serves, so each lane's twelve fall below that lane
   * - Halos
     - 19.68 um around every macro, where the rows are cut. The kit has no
       well taps, so the tap step is the row cut.

Placement runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 1
     - first try
     - stopped at ``check_power_grid`` on VSS (see the grid record)
   * - 2
     - TopMetal1 pairs in the lane channels
     - placed, -0.56 ns, 11 failing endpoints
   * - 3
     - fences for every unit under its lane and at the west edge
     - GPL-0301, the SRAMs were caught in the writer fences (214.6%)
   * - 4
     - SRAMs kept out of the fences
     - the chain check stopped it, ``scan_out[29]`` ended on a first stage
   * - 5
     - a chain that ends on a first stage swaps it with the flop before it
     - RSZ-2008 in the timing-driven placer, on ``core_reset_n``
   * - 6
     - nets of over 1,000 pins held out of the placer's repair
     - RSZ-2008 again, on ``u_axi/_1444_/Y``
   * - 7
     - second global placement not timing-driven
     - stopped by hand, ``repair_design`` ran without parasitics (EST-0027)
   * - 8
     - ``estimate_parasitics -placement`` ahead of ``repair_design``
     - DPL-0036, 817 buffers over the lanes beyond the legalizer's reach
   * - 9
     - legalizer reach of 1,500 by 1,200 um
     - placed, -9.39 ns, TNS -10,312 ns
   * - 10
     - fences only for the SRAM read registers, timing-driven again
     - GPL-0307, the placer diverged in one of the small fences
   * - 11
     - no fences, the SRAM read registers placed at their pins by script
     - placed, the final run

The second run placed the top without fences:

.. code-block:: text

   worst slack max -0.56
   tns max -2.50
   worst slack min -0.16

Its eleven failing endpoints were SRAM reads of separation 3 and one path
from the router to the serializer of lane 1. The placer had pulled nearly all
of the top's logic into a clump west of the middle, between the pins at the
west edge and the four SRAM pairs. Writer 3's read registers sat 2.5 mm west
of its SRAMs, so the read crossed five buffers after the SRAM's 6.78 ns
clock-to-output:

.. code-block:: text

   Startpoint: u_writer3/u_buffer/u_low
   Endpoint: u_writer3/u_beats/capture_data[18]$_DFF_P_
        1    0.034    0.144    6.783    6.783 ^ u_writer3/u_buffer/u_low/A_DOUT[18] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        1    0.099    0.076    0.587    8.380 ^ u_writer3/u_beats/place32076/X (sg13g2_buf_16)
                                     -0.564   slack (VIOLATED)

Runs 3 to 9 fenced each separation's logic under its lane: the writer over
its SRAM pair, and the link serializer with the router's slot buffer of that
separation west of it, under the lane's ``tile_*`` pins (their handshake is
combinational both ways, so the two must sit together). The AXI master was
fenced at the south-west corner beside its pins, and the stream input
registers and the APB slave at the west edge beside theirs. The timing-driven
placer's rebuffering stopped twice on nets that cross the die. Without it,
run 9 legalized, but its long nets were left unsplit (one drain bit drove
1.39 pF from a ``sg13g2_buf_16``), and weak gates drove fanout trees of
``sg13g2_buf_1``:

.. code-block:: text

   worst slack max -9.39
   tns max -10312.15
   Startpoint: u_regs/enable[3]$_DFFE_PN0P_
   Endpoint: u_writer3/band_carry$_DFFE_PN0P_

A trial of ``repair_timing -setup -skip_buffering`` on that database reached
-6.76 ns, still set by the 8 mm drain bus from writer 3 to the AXI master.
The full fences need a rebuffering that does not stop the tool, or a
register stage on the drain bus, so they were set aside. Run 10 fenced only
what the second run showed to be short of time, each writer's 64 read
registers in a strip over its SRAM pair, and the placer diverged:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The final run places those 256 registers by script instead, each just north
of its ``A_DOUT`` pin in one of two rows above the halo, and holds them
(FIRM). The rest is placed as in the second run, timing-driven, with the
three widest nets (``clk``, ``core_reset_n``, ``scan_en``) held out of the
placer's repair.

Final run
---------

.. code-block:: text

   floorplan: 256 SRAM read registers placed at their pins, rows at 2150.82 um
   place: 7552 core and 96 APB scan flops
   place: 3 nets of over 1,000 pins held: clk core_reset_n scan_en
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   worst slack max -0.32
   tns max -7.65
   worst slack min 0.01
   Design area 9908877 um^2 38% utilization.

.. list-table:: Slow corner at placement, functional mode
   :header-rows: 1

   * - Figure
     - Run 2
     - Final run
   * - WNS
     - -0.56 ns
     - -0.32 ns
   * - TNS
     - -2.50 ns
     - -7.65 ns
   * - Failing endpoints
     - 11 (10 SRAM reads of writer 3)
     - 40 (all in ``u_writer3/u_skid``)
   * - Worst SRAM read
     - -0.56 ns
     - +1.16 ns
   * - Slew, capacitance and fanout misses
     - 9 slew on SRAM inputs, 6 capacitance on SRAM outputs
     - none
   * - Worst hold, ideal clocks
     - -0.16 ns
     - +0.01 ns
   * - ``check_power_grid``
     - clean on both nets
     - clean on both nets

The design area counts the lanes and SRAMs, and the top's own cells take
about 915,600 um2 of it, 5.4% of the core that the macros leave free. The
picture in ``runs/rie_top_place.png`` is the placement density. Apart from
the read registers, the placer still gathers the logic west of the middle,
between the stream and APB pins and the SRAM pairs.

All 40 failing endpoints are in the top's own logic, in the band writer of
separation 3 (``top_band_writer``, ``u_writer3``, and its skid
``top_band_skid``, ``u_writer3/u_skid``). The skid's ``out_valid`` goes out to
the writer's accept logic and comes back as the load enable of every
``out_data`` register, in one cycle, and the two ends sit about 1 mm apart in
the clump, which costs six buffers:

.. code-block:: text

   Startpoint: u_writer3/u_skid/out_valid$_DFF_PN0_
   Endpoint: u_writer3/u_skid/out_data[4]$_DFFE_PP_
     1    0.009    0.084    0.318    0.318 ^ u_writer3/u_skid/out_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.030    0.489    0.434    3.049 ^ u_writer3/_5786_/Y (sg13g2_o21ai_1)
     2    0.099    1.360    1.512    6.202 v u_writer3/u_skid/_0726_/Y (sg13g2_nand3_1)
     1    0.004    0.064    0.095    8.211 ^ u_writer3/u_skid/_1017_/Y (sg13g2_nand2_1)
                                    -0.324   slack (VIOLATED)

For the RTL owners, that path is ``u_skid.out_valid`` through the writer's
accept of the skid word back to the enable of ``u_skid.out_data``. A
registered accept, or ``out_data`` loaded without the accept in its enable,
would remove it.

Lane links
----------

``make top-report`` splits the worst path of each lane port at the lane pin
(``build/rie_top/reports/4_place_links.rpt``). Every link path has positive
slack, the worst 1.00 ns, but five lane outputs take more than their 4.2 ns
on the top's side:

.. code-block:: text

   lane     port                   dir      top_ns  lane_ns slack_ns  verdict
   u_lane2  pix_first              output    4.581    0.368    3.275  top over 4.2
   u_lane2  pix_last               output    4.507    0.381    3.336  top over 4.2
   u_lane2  pix_valid              output    6.356    0.865    1.003  top over 4.2
   u_lane2  tile_ready             output    5.161    0.866    2.197  top over 4.2
   u_lane3  tile_ready             output    5.707    0.777    1.741  top over 4.2

``pix_valid`` and ``tile_ready`` feed logic in the writer's skid and the
serializer's skid before any register, and the clump puts lanes 2 and 3 up
to 3 mm from those units. The lane side reads low, because with ideal clocks
OpenSTA takes the view's clock tree latency (0.62 ns at the slow corner) off
the lane's clock-to-output arcs. Once the lane's tree is built, its side
grows toward its budget and these five paths fail unless the top side comes
under 4.2 ns, by placing the serializers and writers under their lanes or by
registering these inputs.

Scan
----

The top's 7,552 core flops are stitched into five chains of 1,510 or 1,511
and its 96 APB flops into one, by location. The chains are over the limit of
1,000, because the RTL has only five core scan ports. The scan pins sit on
the south edge east of the AXI pins, each beside the cells it serves.

Not checked
-----------

No clock tree, hold repair, timing repair beyond the placer's, global or
detailed routing, extraction or sign-off run was made, and the fast corner and
the shift mode were not reported. The lane views are of the placed lane
(ideal clock, estimated wires), so every figure above is an estimate. Routing
congestion was not looked at, and neither was pin access to the lanes, whose
abstract blocks every layer up to TopMetal1 over the pins. The plan's place
for the link serializers and writers, under their lanes, is not reached yet:
the full fences need either a stable rebuffering of the die-crossing nets or
register stages on the drain bus and on the writers' configuration inputs
(in run 9, ``u_regs/enable[3]`` reached writer 3's band logic 9.39 ns late).
