Lane views for the top
======================

The top sees each lane through an abstract LEF and one Liberty timing view
per corner, written by ``make lane-views`` (``flow/rie_top/lane_views.tcl``)
from the placed lane, ``build/rie_lane/4_place.odb``. The lane is placed, not
routed, and has no clock tree yet. Its wires are estimated from placement and
its clock is ideal, so every figure that the top reads from these views is an
estimate.

Each corner is written in an OpenROAD session of its own, with only that
corner's Liberty loaded, so the fast view keeps the fast clock-to-output.

.. list-table:: Clock to ``cfg_ack`` at the smallest load, rising
   :header-rows: 1

   * - View
     - ns
   * - slow
     - 0.774
   * - fast
     - 0.323

Loads counted twice
-------------------

The first slow view was written from the lane's functional SDC with only
``set_driving_cell`` removed. Its clock-to-output arcs were about 0.14 ns
longer than those of a view from a bare clock definition (lane placement
of the current ``build/rie_lane/4_place.odb``)::

  cfg_ack cell_rise  values("0.91392,1.02134,1.08934,1.20151,1.38961,1.70235,2.22340");
  cfg_ack cell_rise  values("0.77350,0.88091,0.94891,1.06109,1.24919,1.56192,2.08297");

``write_timing_model`` indexes each arc by the load that the top puts on
the pin, but it also keeps the SDC's ``set_load`` of 30 fF on every output,
so that load was counted into every entry. The views are now written from
``build/lane_views/views.sdc``, which the make rule forms from the lane's
functional SDC by dropping both ``set_driving_cell`` and ``set_load``. A view
from that file equals the bare-clock view in every line, which shows that the
model leaves out the port delays, the 5% derates and the clock uncertainty
of the SDC. The top applies its own derates and uncertainty to the arcs.

.. list-table:: Effect of the SDC on the slow view
   :header-rows: 1

   * - SDC
     - ``cfg_ack`` rise at 1 fF
     - Lines differing from the bare-clock view
   * - functional, without ``set_driving_cell``
     - 0.914 ns
     - 254
   * - functional, without ``set_driving_cell`` and ``set_load``
     - 0.774 ns
     - 0

Lane-side figures
-----------------

Both test pins are left free in the view sessions, so shift paths keep
their arcs. The worst lane-side figures of the slow view of this placement
are below. The lane's budget is 4.2 ns each way.

.. list-table:: Slow view, worst arc per port group
   :header-rows: 1

   * - Port
     - Arc
     - ns
   * - ``tile_valid``
     - setup
     - 3.54
   * - ``pix_ready``
     - setup
     - 3.44
   * - ``rst_n``
     - setup
     - 3.03
   * - ``tile_data``
     - setup
     - 2.21
   * - ``cfg_wdata``
     - setup
     - 1.38
   * - ``scan_in``
     - setup
     - 1.75
   * - ``scan_en``
     - setup
     - 27.66
   * - ``cfg_rdata``
     - clock to output
     - 1.09
   * - ``pix_data``
     - clock to output
     - 0.85
   * - ``scan_out``
     - clock to output
     - 1.60

The ``scan_en`` arc shows that the lane's placed database has an
unbuffered scan enable. Both modes hold ``scan_en`` constant, so no timed
path uses the arc, but the lane's slew and fanout checks will see the net.

Not checked
-----------

The views have not been compared with the routed lane, which does not exist
yet. The abstract LEF blocks Metal1 to TopMetal1 over the whole lane,
including the strip where its signal pins sit, and whether the top's router
reaches those pins has not been tried.
