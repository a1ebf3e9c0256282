Top: power grid over the lanes
==============================

The top's grid (``flow/rie_top/pdn.tcl``) has Metal1 rails, north-south
TopMetal1 straps over the top's own area, east-west TopMetal2 straps over the
whole die with pins at its west and east edges, a macro grid on each lane that
only drops TopVia2 onto the lane's TopMetal1 supply pins, and a macro grid on
each SRAM with Metal5 straps across its Metal4 supply pins.

The first placement run stopped at the supply check after legalization:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, 2422.560um) - (7222.080um, 2432.560um), layer: TopMetal2.
   [WARNING PSM-0039] Unconnected instance u_lane0/VSS at location (864.400um, 3012.553um).
   [WARNING PSM-0039] Unconnected instance u_lane3/VSS at location (6296.080um, 3012.553um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

pdngen had placed the vias onto the lanes' pins, but the twelve VSS
TopMetal2 straps over the lane row reached nothing else. The top has no rows
and so no TopMetal1 straps there, except in the 39.36 um channels between
lanes, and with TopMetal1 straps every 75.6 um only a VDD strap happened to
fall into a channel. VDD passed for that reason alone.

The TopMetal1 straps are now laid in VDD and VSS pairs, 2.2 um wide and
10 um apart, at a pitch of a 24th of the lane pitch (75.44 um), with the
offset chosen so that a pair stands in the middle of each channel. The stage
then checks that every channel carries a strap of each net up into the lane
row, and fails otherwise. On the old pitch that check fails:

.. code-block:: text

   pdn: no VSS TopMetal1 strap in the channel from 1780.8 to 1820.16 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - TopMetal1 straps
     - 75.6 um pitch, VDD and VSS 37.8 um apart
     - 75.44 um pitch, VDD and VSS 12.2 um apart
   * - Channels with a VDD and a VSS strap
     - 0 of 3
     - 3 of 3
   * - ``check_power_grid`` after placement
     - VDD passes, VSS fails (PSM-0069)
     - both nets pass (PSM-0040)

Not checked
-----------

No static IR drop or current density was computed, since the lanes have no
power figures yet. The grid is fed only at the TopMetal2 strap ends, as the
plan states, and the straps (10 um wide, one net every 100 um) were sized by
hand: a strap of this width across the whole die is about 10.5 ohm end to end.
Whether the macro grid's vias on the lane pins meet the routed lane's
obstructions has not been tried.
