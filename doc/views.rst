Hand-off views
==============

Each level is handed off as the views of its final database,
``build/LEVEL/6_final.odb``, and its GDS. You write them with ``make
views``, or one level with ``make views-lane`` or ``make views-top``, into
``build/views/LEVEL``. Every file is written by ``flow/common/views.tcl``
in an OpenROAD session of its own, and make rebuilds a view only when the
database, the script or the SDC that it comes from has changed. The top's
flow reads the lane's LEF and Liberty from ``build/views/rie_lane``, so
the top is built against the same files that are handed off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The GDS that sign-off reads, ``build/LEVEL/6_final.gds``
   * - ``LEVEL.lef``
     - Abstract with the signal pins, the ``VDD`` and ``VSS`` pins and one
       blockage on each layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, named in each file's operating conditions
   * - ``LEVEL.v``
     - Netlist without supply pins, for timing and simulation. Fill, decap
       and tap cells are left out, and antenna diodes are kept
   * - ``LEVEL_power.v``
     - Netlist with supply pins and every cell, for LVS and power
   * - ``LEVEL.spef``
     - Parasitics of the routed wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode

The lane's blockage covers the core and 4.8 um around it, down to the
south edge with the pins, on Metal1 to TopMetal1. The top's abstract keeps
the blockages that OpenROAD draws over the occupied layers, since its
TopMetal2 straps run to the die's edges.

Each Liberty file is written with only its corner's Liberty loaded,
because with several corners loaded every view gets the slow corner's
clock-to-output. The session reads the level's functional SDC without
``set_driving_cell`` and ``set_load``, which the model would otherwise
count into every arc, and leaves ``scan_en`` and ``test_mode`` free, so
the shift paths keep their arcs. The arcs carry the level's own clock
insertion from its ``clk`` pin. The model leaves out the SDC's port
delays, derates and clock uncertainty, which the next level applies
itself.

The parasitics come from the one extraction that the flow makes, with
the platform's ``rcx_patterns.rules`` (the kit's OpenRCX pattern rules,
model 0), which are nominal. ``LEVEL.spef`` holds them at nominal. Each
Liberty view reads them at its corner's capacitance, as sign-off does:
12% above nominal at the slow corner and 12% below it at the fast corner,
with the resistance unchanged (``flow/common/corners.tcl``); the ``func``
and ``shift`` SDCs are written at the slow corner's. The SPEF names the
antenna diodes' pins, so it matches both netlists.

Each SDC is the committed mode's SDC as the timer reads it over the
extracted wires, with clocks propagated. The port budgets count from the
mean clock arrival of the built tree, so every input and output delay
names its reference pin, and the file does not need the sign-off
command's helper that the committed SDC sources.

Views from an earlier lane
--------------------------

``LANE_VIEW_DB`` can name the lane's clock-tree or placed database, so
that the top can start before the lane is routed. Only the abstract and
the Liberty then come from that database, and their figures are
estimates. A lane without routed wires is timed over estimated
placement wires, and one without a clock tree with an ideal clock. make
records the database that the lane's views come from and writes them
again when another one is named.
