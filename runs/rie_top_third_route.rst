Top: third route, clock-gated registers
=======================================

This run built the top from the RTL of ``4f38cba``, whose wide registers
load through 93 clock gates and whose W channel moves one beat a cycle, with
the flow of ``9790160`` on 8 threads. The lane came from the rebuilt lane of
:doc:`lane_third_route`. Placement, the clock tree and routing read the lane
views of the lane's clock-tree database (``LANE_VIEW_DB``), so that the top
could start while the lane was routing. The change stage and everything after
it read the views of the routed lane, whose LEF pins are the same. The flow's
own figures are at the slow corner for setup and the fast corner for hold.

Clock tree
----------

The first tree with the clock gates failed at once, because the tree builder
does not find a net whose name holds escaped brackets:

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The gates' output nets are now renamed ``clock_gated_N`` before they are
listed to the tree builder. With each gate's clock pin clustered with the
registers of its area, the gated registers came a gate and a subtree after
the rest, and the trunk's balancing, which counted registers only through
buffers, did not see them. Three trees were built from the same placement:

.. list-table::
   :header-rows: 1

   * - Tree (before repair)
     - Insertion (ns)
     - Skew (ns)
     - Pin to tap (ns)
   * - Gates in the area groups, roots rebuffered every 100 um
     - 4.819
     - 1.297
     - 3.448
   * - Each area's gates at a tap of their own, every 250 um
     - 4.558
     - 1.023
     - 3.448
   * - As above, and the access gate at a tap of its own
     - 4.119
     - 0.580
     - 3.448

The latest registers of the second tree were the 50 access registers of the
APB crossing's core side (``u_regs/u_access_gate``), which feed every
separation and spread over 3,500 um, so the gate's branch was about 0.8 ns
longer than any other. A gate whose registers spread over 2,000 um now gets a
tap of its own, and only this gate does. The balancing now counts registers
through the gates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Insertion (ns)
     - Skew (ns)
     - Pin to tap (ns)
   * - Placement (ideal clocks)
     - -0.46
     - -10.90
     -
     -
     -
     -
   * - Clock tree
     - +0.05
     - 0.00
     - +0.05
     - 4.119
     - 0.580
     - 3.448
   * - Global route (no overflow)
     - +0.04
     - 0.00
     - -0.03
     - 4.095
     - 0.410
     - 3.595
   * - Detailed route (no violation, no antenna fault)
     - +0.04
     - 0.00
     - -0.03
     -
     -
     -

Change stage
------------

Detailed routing ended with no violation and no antenna fault. The change
stage (``make top-eco``) then read the routed lane's views and the top's own
extracted wires. The first extraction named the trunk's nets like their
buffers, and the SPEF reader dropped 222 of them:

.. code-block:: text

   [WARNING STA-1652] /work/main/build/rie_top/5_3_drt.spef line 5418829, pin clock_trunk_top3:172 not found.

Nets named like an instance are now renamed before extraction and before a
SPEF is read (``fcf377d``). On the extracted wires the stage found what
global routing had not shown:

.. code-block:: text

   RSZ-0094 Found 23 endpoints with setup violations.
      0* | ... |   -1.893 |     -155.5 | ... |     23 | u_regs/enable\[0\]$_DFFE_PN0P_/D
   final | ... |   -0.754 |     -143.2 | ... |      2 | u_regs/enable\[0\]$_DFFE_PN0P_/D
   RSZ-0046 Found 639 endpoints with hold violations.
   RSZ-0032 Inserted 461 hold buffers.

It rerouted 1,012 nets to no violation, but the final stage's extraction
then stopped on the clock net:

.. code-block:: text

   [WARNING RCX-0114] Net 680 clk does not start from an iterm or a bterm.
   [ERROR STA-1670] /work/main/build/rie_top/6_final.spef line 4217437, syntax error

The reroute had left the clk net without its Metal2 segment from the pin
(y = 0.84 um) to the trunk's first via (y = 1.26 um), which the routed
database before the stage still had. Routing the clk net again on its own
stalled at about 250 violations for three iterations and was stopped. The
change stage is therefore outside the chain to the final stage, and the
final stage reads the detailed-route database. The stage's hold buffers and
its setup gain are not in the layout that was judged.

Final stage
-----------

On extracted wires, with the routed lane's views:

.. code-block:: text

   worst slack max -1.89
   tns max -19.10
   worst slack min -0.36
   tns min -51.24
   clock: slow corner, lanes at 1.70 ns inside, 8722 sinks: insertion 4.132 ns, skew 0.467 ns, pin to tap 3.612 ns

The worst setup path starts at the access register ``access_address[9]``
and ends at the separation enables in ``u_regs``. The access registers are
spread along 3,500 um because each feeds every separation, and their routed
loads (0.25 pF on a ``nor3_2``, 2.4 ns of slew) are far above the
global-route estimate, which had shown +0.04 ns. Their gate's tap is also
the latest of the tree, 0.63 ns after the capture register's clock. The
hold paths that the report lists run from the lanes' pixel outputs into the
band writers' skid registers (up to -0.22 ns there), the kind that the
change stage's hold buffers mended.

Sign-off
--------

``signoff run signoff/rie_top.toml`` ran on the final layout and its GDS,
with the lane's routed views, GDS and netlist. The lines it had printed when
this record was written:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, rtl,
         mutants, antenna, placement
   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row rie_top:gatesim: remove the row
   FAIL  crossings    5 of 7 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.core_reset_done (clk) to u_apb.u_core_reset_status_sync.stage1 (pclk).
           fail synchroniser/u_apb/request: u_reset/hold_done: matches no crossing that an earlier entry has not taken
   PASS  grid, parasitics, corners
   FAIL  electrical   5 of 19 items passed
           fail slew/func/slow_1p08V_125C: 39 pins over; worst u_regs/_1369_/A 4.04 ns (at most 2.507), u_regs/_1368_/Y 4.037 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place23996/X 421.7 fF (at most 300), place24011/X 408.5 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 45 pins over; worst clkbuf_0_clock_tap_area_8_3/X 32 (at most 8), clkbuf_0_clock_tap_area_8_4/X 32 (at most 8)
   FAIL  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -2.7648 ns (at least 0), u_regs/access_address[9]$_DFF_PN0_/Q to u_regs/enable[0]$_DFFE_PN0P_/D; 100 of 18788 endpoints miss, by 58.55 ns in all
           fail hold/func/slow_1p08V_125C: -0.38646 ns (at least 0), u_lane2/pix_tag[3] to u_writer2/u_skid/out_tag[3]$_DFF_P_/D; 394 of 18728 endpoints miss, by 54.6 ns in all
           fail hold/func/fast_1p32V_m40C: -0.20341 ns (at least 0), u_lane2/pix_tag[3] to u_writer2/u_skid/out_tag[3]$_DFF_P_/D; 556 of 18728 endpoints miss, by 43.77 ns in all

The clock, power, IR, DRC and LVS checks had not reported when this record
was written, so they are not judged here. The electrical and slack misses
were not in the pending list when the run started, so they read FAIL; they
are listed now. The slew and capacitance misses are the access registers'
long wires. The fanout item counts the root buffer of each tap's tree, which
the tree builder left driving 32 sinks.

Every gate-level run passes on the synthesized and the routed netlists, so
the pending row went. The merged RTL names the synchronized core reset state
after its output, ``core_reset_done``. The crossing entry now names that
register, and ``--only crossings`` passes 7 of 7. The mutant check passes,
with the same survivors as the sign-off mutant run of ``358f669``.

The project's own scripts on the two sign-off runs' netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion and skew over 39,946 clock pins of the flat design, slow corner
     - 4.113 ns and 0.666 ns against 5.1 and 0.7 ns: pass
   * - Lane insertion, slow corner
     - 1.538 to 1.967 ns against 1.5 ns: fail
   * - Flat timing, functional mode, slow corner
     - setup -2.932 ns (TNS -187.6 ns) at ``u_regs/enable[0]``; hold
       -0.326 ns
   * - Flat timing, functional mode, fast corner
     - setup +2.857 ns; hold -0.189 ns (TNS -11.5 ns)
   * - Flat timing, shift mode, both corners
     - setup met (+12.644 ns slow); hold -0.326 ns (slow) and -0.189 ns
       (fast), the same endpoints as in functional mode

The setup miss is the access registers' paths above. The flat hold misses
are on the stream router's input registers (``u_router/input_data``), a
router entry's scan input and the band SRAMs' data inputs, the kind that the
change stage's hold buffers mended before its reroute broke the clock pin's
net.
