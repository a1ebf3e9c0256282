Top: tenth route, SRAM inputs mended behind a buffer
====================================================

This run built the top again from the eighth route's clock-tree database
(``make top-gds TOP_THREADS=8`` with the global-route stage of
``e711bbc``), through global and detailed routing, the final stage and
GDS, in 1 h 20 min. The lane is the fifth route's, with its views, as on
the eighth route. A first attempt with ``2a720ec`` stopped at global route
after 20 minutes on a Tcl expression in the new mending code (the test of
the master's block flag lacked its brackets), which ``e711bbc`` mends.

What changed since the eighth route
-----------------------------------

The eighth route's one hold miss was ``u_writer0``'s SRAM byte mask
(-0.027 ns at the fast corner), which global route had read at 0.08 ns or
more. The ninth route gave SRAM inputs the 0.25 ns mending target of
port- and lane-fed endpoints, and its delay cells, driving the wire to the
pin themselves, left 79 SRAM pins over the 0.5952 ns input slew limit. On
this route an SRAM input under 0.25 ns gets its delay cell ahead of a
buffer at the pin: the buffer that already drives the pin alone, or a new
``buf_4``. Mending placed 845 and 141 cells in its two rounds (729 and 80
on the eighth route), with 106 pin buffers, and left 19 skid-register
endpoints of ``u_writer3`` at 0.106 ns of hold or more, since their setup
slack is under 1 ns.

The hold-buffer area check now counts those pin buffers
(``hold_mend_<round>_<number>_buffer``).

Flow figures
------------

.. list-table:: Worst setup and hold by stage, ns (flow)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Clock trunk and tree (the eighth route's)
     - +0.02
     - +0.05
   * - Global route (no overflow)
     - +0.08
     - +0.08
   * - Detailed route (0 violations, 0 antenna faults)
     - +0.08
     - +0.08
   * - Final (extracted)
     - +1.02
     - +0.03

Whole sign-off run
------------------

``signoff run signoff/rie_top.toml --record -j 4`` on this build, with the
lane's build folder and report given by ``-D``, a 24 GB swap file added as
for the eighth route. The run had been going for 3 h 5 min when this
record was written, and its DRC decks had not finished. The tool's lines
so far, cut to the verdicts that are not a plain pass:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 8938 s
           fail pending/*: nothing fails under the pending row rie_top:slack: remove the row
           note: timed by the project's Liberty views as given, not flat: rie_lane

The slack check fails only on its own pending row, which is removed. The
worst figures from its reports are setup +0.594 ns at the slow corner
(``u_writer3/band_delta[0]``) and hold +0.017 ns at the fast corner
(``u_writer3/u_buffer/u_high/A_BM[0]``, both modes); the eighth route's
miss on ``u_writer0``'s byte mask is gone. Passed so far: lock, design,
size, equiv, structure, rtl, bench, coverage, gatesim, placement,
antenna, crossings, grid, mutants, lvs, parasitics, electrical, corners,
power, routing, macros, constrained, clocks, exceptions, sdc and ir. The
levels check will stay open while the lane is open.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scripts/hold_buffers.py``
     - 2,095 hold cells (1,143 ``dlygate4sd3``, 265 ``sd2``, 580 ``sd1``,
       106 ``buf_4`` at SRAM pins, one ``buf_8``), 32,492 um2, 3.16% of
       cell area
     - PASS
   * - ``scripts/utilization.py``
     - 38.20% at the floorplan, 39.20% final (macros counted)
     - PASS
   * - ``scripts/rebank_check.py``
     - no 512x64 in 4,469,395 instances
     - PASS
   * - ``scripts/scan_shift.py``
     - 30 chains, longest 963
     - PASS

Flat timing (``scripts/flat_timing.tcl``, this top with the fifth lane's
sign-off netlist and parasitics) reads setup -0.721 ns at the slow corner
in functional mode on the four lanes' symbol loops (TNS -41.53 ns), as on
the eighth route, and hold -0.027 ns at the fast corner in both modes
(TNS -0.104 ns, against -0.067 and -0.338 ns) on stream input registers
(``u_router/input_data[59]``, ``[23]``, ``[31]``, ``input_keep[0]``) and
``u_writer3``'s byte mask. Hold at the slow corner passes (+0.090 ns).
``scripts/clock_tree.tcl`` across both levels reads insertion 3.839 ns
(limit 5.1 ns) and skew 0.656 ns (limit 0.7 ns), a pass; the eighth
route read 3.788 and 0.608 ns on the same tree.

.. image:: rie_top_tenth_route.png
   :alt: The routed top, four lanes along the north edge
