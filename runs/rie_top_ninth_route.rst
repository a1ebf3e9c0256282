Top: ninth route, SRAM inputs mended to 0.25 ns (not taken)
===========================================================

This run built the top from the eighth route's clock tree with one change
at global route: SRAM inputs joined the port- and lane-fed endpoints in
the 0.25 ns hold-mending target, since the eighth route's one hold miss was
``u_writer0``'s SRAM byte mask (-0.027 ns at the fast corner), which global
route had read at 0.08 ns or more. Global route, detailed routing, the
final stage and GDS ran on 8 threads.

Flow figures
------------

Mending placed 845 and 81 delay cells (729 and 80 on the eighth route).
Global route had no overflow and read +0.08/+0.08 ns; detailed routing
left 0 violations and 0 antenna faults; the final stage read setup
+0.92 ns and hold +0.02 ns with no miss. The project's checks passed:
utilization 39.19%, 1,929 hold cells (30,083 um2, 2.93% of cell area), no
512x64 in 4,469,772 instances, scan shift over 30 chains (longest 963).

Timing sign-off run
-------------------

``signoff run signoff/rie_top.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions,routing,antenna,placement
-j 4`` on this build. The tool's lines, cut:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 2830 s
           fail slew/func/slow_1p08V_125C: 79 pins over; worst u_writer1/u_buffer/u_high/A_DIN[27] 1.541 ns (at most 0.5952), u_writer2/u_buffer/u_low/A_DIN[31] 1.518 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 49 pins over; worst u_writer1/u_buffer/u_high/A_DIN[27] 0.9047 ns (at most 0.476), ...
           fail slew/func/fast_1p32V_m40C: 18 pins over; worst u_writer1/u_buffer/u_high/A_DIN[27] 0.5267 ns (at most 0.38), ...
   FAIL  slack        39 of 40 items passed, 2842 s
           fail pending/*: nothing fails under the pending row rie_top:slack: remove the row

Hold now passes at every corner, but the delay cells stand right at the
SRAM pins, and a ``dlygate4sd3_1`` drives its output at up to 1.5 ns of
slew at the slow corner against the SRAM's 0.5952 ns limit. The stage's
SRAM input buffers, which hold those pins under 0.45 ns, come before the
mending and do not see them. The change was reverted (``d803d02``), so
``make`` builds the eighth route again. A delay cell at an SRAM input needs
a buffer between it and the pin, or the delay placed one gate further
back; neither has been built.

.. image:: rie_top_ninth_route.png
   :alt: The ninth route of the top, four lanes along the north edge
