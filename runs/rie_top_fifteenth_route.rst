Top: fifteenth route, hold and limits mended on the routed wires
================================================================

This run routes the fourteenth route's top again from its global-route
database (:doc:`rie_top_fourteenth_route`; RTL of ``24ae9df``, tenth lane,
flow of ``9eec6a8`` up to global routing), with the detail-route stage of
``8b74300``: ``make top-gds`` from the detail-route stage on, at eight
threads. Synthesis, floorplan, grid, placement, tree and global route are
the fourteenth route's, whose inputs are unchanged. Its third whole
sign-off run ends ``SIGNOFF PASS rie_top`` (below).

Causes found on the fourteenth route
------------------------------------

Hold on the stream inputs. Sign-off read -0.056 ns at the fast corner on
``s_axis_tdata[53]`` to ``u_router/input_data[53]``. The same path, read
in a probe session of the fast corner alone, gave +0.242 ns on the
global-route database and -0.057 ns on the final database with its
extraction:

.. list-table:: ``s_axis_tdata[53]`` to ``u_router/input_data[53]``, fast
   corner, ns
   :header-rows: 1

   * - Part
     - Global route (estimate)
     - Routed (extracted)
   * - Budget register's clock, early (input delay 0 from it)
     - 1.467
     - 1.505
   * - Input buffer ``sg13g2_buf_1`` and its wire
     - 0.207 + 0.083
     - 0.113 + 0.012
   * - Capturing register's clock
     - 1.627
     - 1.756
   * - Hold time
     - 0.160
     - 0.117
   * - Slack
     - +0.242
     - -0.057

So 0.165 ns went from the estimate of the input buffer's 58 fF wire, and
0.09 ns from the clock: the router's registers are clocked 0.16 ns after
the budget's register on the estimate and 0.25 ns after it routed. A
further 0.04 ns comes from the sessions of the flow: with two corners
loaded, the SDC's budget register is the one nearest the mean at both
corners (``u_serializer0/skid_data[14]``, 1.544 ns early at the fast
corner on the routed top), where sign-off, one corner a session, takes
one nearest the fast corner's mean (1.507 ns). The final stage's session
of two corners read the path at -0.018 ns; a session of the fast corner
alone, with the extraction read after the constraints, at -0.057 ns, as
sign-off did.

Electrical. Two nets, not one as the fourteenth record first said: the
data net of ``u_writer1/u_beats``'s beat registers' bit 39, with 64
antenna diodes from the detail-route stage's antenna repair (2.80 ns of
slew), and ``fanout27590``, a ``sg13g2_buf_1`` from global-route fanout
repair on 1.2 mm of wire (348.5 fF). Both are over their limits only on
the routed wires, after every repair of the limits.

DRC. The kit's deck, as sign-off runs it with the recommended rules, had
found two ``TM2.bR`` markers in the fourteenth route's GDS before that run
was stopped: signal wires on TopMetal2 3.56 um from a 10 um TopMetal2
supply stripe over 160 and 440 um, where the rule asks for 5 um. The
router keeps only the 2 um of ``TM2.b``. (The same report's
``metal1_pin_Offgrid`` markers lie inside the lanes, whose own sign-off
passes.)

What changed
------------

The detail-route stage (``flow/rie_top/detail_route.tcl``,
``flow/rie_top/mend.tcl``, ``flow/rie_top/mend_read.tcl``,
``flow/rie_top/routing.tcl``):

- puts 5 um routing obstructions on TopMetal2 beside each of its 70
  stripes (140), ending 20 um short of the die's edges, and takes them out
  before the rows are filled;
- after routing and antenna repair, writes the routed database, extracts
  it in a session of its own and reads it in four sessions of one corner
  each, with the extraction read before the constraints: hold in both
  modes at the fast corner, setup and the slew and capacitance limits
  (capacitance read 1.10 times) at the slow corner;
- puts a delay cell ahead of each hold endpoint under 0.03 ns (none where
  setup is under 1.0 ns) and a ``sg13g2_buf_8`` behind each driver of a
  net over a limit, routes those nets again with the router of the same
  session, repairs antennas, and reads again, up to three readings.

A new session's router breaks the trunk's wide wires
(:doc:`rie_top_fifth_route`), so the mending stays in the session that
routed the top. A reading of the fourteenth route's routed database gave
sign-off's five hold misses to 0.1 ps (-0.0558 ns on
``input_data[53]``) and both electrical nets.

The reading stopped with STA-0100 wherever a port stood among the limit
violators, since the timer gives a port no net; ``2f32e21`` reads such a
port's net from the database, and the tests of ``make checks-test``
(``tests/checks/test_mend_read.py``) failed on the reading before that
change. This route's readings listed two cell pins and then none (their
reports in ``build/rie_top/mend/``), so the change leaves its result as
built.

Flow figures
------------

- Detailed routing: no violation after the first pass; antenna repair in
  three rounds (53, 4 and 0 nets).
- Reading 1: 10 hold endpoints under 0.03 ns, all ``u_router/input_data``
  (-0.057 to +0.028 ns), 17 setup endpoints under 1.0 ns (none of them a
  hold endpoint), 2 nets over the limits (``fanout27590`` 0.38 pF and
  ``place19951`` 0.32 pF at 1.10 times). The 64-diode net of the
  fourteenth route did not recur. 12 cells placed, 24 nets routed again,
  no violation, no antenna.
- Reading 2: nothing under the targets.
- Stage: 93 minutes at eight threads: routing and antenna repair 67,
  reading 1 with its extraction about 1, routing the mended nets again
  12, reading 2 about 1.5, filling and saving 11 (from the files'
  times). Final stage, two
  corners at sign-off's capacitance scale: setup +0.80 ns, hold +0.07 ns.
- Hold buffers 6.33% of the cell area (4,549 cells), utilization 38.13%
  at the floorplan and 39.32% routed with the macros, scan shift passes
  over all 30 chains (longest 964 flops), no 512x64 in 4,435,277
  instances (``make utilization hold-buffers rebank scan-shift``).

Sign-off
--------

First whole run, ``signoff run signoff/rie_top.toml -j 8 --record`` from
09:12: its own process was killed by the kernel for want of memory at
about 10:04 (the DRC decks, Magic's extraction and an OpenROAD session
ran side by side, with 24 GB of swap), after lock, design, size, bench,
equiv, structure, coverage, rtl, gatesim, mutants, antenna, placement,
grid, crossings and macros had passed. A second swap file of 24 GB was
added.

Second whole run, the same command, from 10:12. At 12:40 it had
printed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, coverage, rtl,
         gatesim (24 of 24), mutants, placement, grid, antenna, power,
         macros, routing, parasitics, corners, crossings, ir,
         constrained, exceptions, sdc
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row rie_top:electrical: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row rie_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
           rie_top:clocks:slew/*/typ_1p20V_25C: remove the row
   ERROR lvs          11 of 12 items passed
           error inside/rie_lane: nothing shows that this macro is clean: give its
           SPICE as netlist, or give its gds and sign that off first

Those four pending rows and ``flat_timing`` are removed. With them out,
``signoff run --only slack,electrical`` (in a clean copy of the tree,
``--out`` of its own) passed both: 39 of 39 and 19 of 19 items, setup
+0.8048 ns, hold +0.0310 ns.

.. list-table:: Sign-off timing, worst slack in ns, from the second run's
   reports
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` slow
     - +0.805
     - +0.235
   * - ``func`` typical
     - +2.123
     - +0.122
   * - ``func`` fast
     - +2.803
     - +0.031 (``s_axis_tdata[5]`` to ``u_router/input_data[5]``)
   * - ``shift`` slow, typical, fast
     - +13.994, +16.330, +17.672
     - +0.235, +0.122, +0.031

The second run's LVS: the lane's sign-off report
(``build/signoff/rie_lane/report.json``) then came from the tenth lane's
whole run, which had read the lane's build under another path (``-D
lane_build=...``), so its inputs named no digest of
``build/rie_lane/6_final.gds`` and the top's LVS could not take the lane
as signed off. Its metal deck reported only ``metal1_pin_Offgrid``
markers (4,096, the report's cap), all inside the lanes' SRAMs (lane
coordinates x 429 to 1,279 um, y 972.5 and 973.1 um), and no ``TM2.bR``;
its front-end deck found none. It was ended unfinished in the well deck.

Third whole run
---------------

The lane's whole run again, on its default build path:
``signoff run signoff/rie_lane.toml -j 8 --record``, from 13:32, 20
minutes. It ended ``SIGNOFF PASS rie_lane: 29 passed`` with the same
figures as before (setup +0.0447 ns, hold +0.0362 ns, 63.18 mW), and its
inputs now name ``build/rie_lane/6_final.gds`` (digest ``2223e7ac``). The
pending row ``rie_top:lvs:inside/rie_lane`` was then removed.

The top's whole run, the same command as before, from 13:57 to 17:12 at
eight threads, with nothing else heavy beside it (swap use read 19 GB at
most where it was looked at). Its lines, cut to those that are not a
plain pass:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 3550 s
           note: timed by the project's Liberty views as given, not flat: rie_lane
   PASS  antenna      1 of 1 items passed, 3617 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rie_lane
   PASS  power        4 of 4 items passed, 4992 s
           note: each rie_lane counts with the 63.18 mW of its own run
   PASS  lvs          11 of 11 items passed, 5146 s
           note: black boxes, not checked inside: rie_lane (passed in build/signoff/rie_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 5790 s
   PASS  drc          3 of 3 items passed, 10967 s
           note: black boxes, not checked inside: rie_lane (passed in build/signoff/rie_lane/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_block_cycles=66 synth_cells=37904 die_area_um2=2.4294e+07 core_area_um2=2.4121e+07 cell_area_um2=1.0729e+06 wire_length_um=5.798e+06 power_mw=299.42 period_ns=8.474 setup_slack_ns=0.8048 hold_slack_ns=0.031001 timed_endpoints=34910 exceptions=20 excepted_endpoints=4864 max_delays_ns=28.474
   SIGNOFF PASS rie_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed, the 23 of the second run among them, with the same
timing: setup +0.8048 ns, hold +0.0310 ns. The three DRC decks ended
with no marker: the metal deck in 2,454 s, the front-end deck in 3,526 s,
the well deck in 8,968 s. With the lane's report naming its GDS, the
decks and LVS take the lanes as signed-off blocks, so the offgrid
markers inside their SRAMs are no longer in the checked layout. IR drop
is 1.18% on VDD (14.2 mV, over ``u_lane1``) and 1.09% on VSS (13.1 mV),
against 1.8%, from ``ir/VDD.log`` and ``ir/VSS.log`` (the second run's
0.47% is discussed under the project checks). Power for the workload is
299.4 mW, an estimate at the typical corner. The figures are in
``runs/signoff.csv``.

Project checks
--------------

All three read the third whole run's netlists, parasitics and supply
currents, with the lane's whole run beside it (``make flat-timing
clock-tree current-density``, 17:15 to 17:30). Flat timing and the clock
tree gave the same figures on the first whole run's outputs.

- Flat timing (``make flat-timing``): setup +0.045 ns at the slow corner
  in ``func``, hold +0.036 ns at the fast corner in both modes; pass in
  every mode and corner (the fourteenth route: hold -0.045 ns on the
  stream inputs).
- Clock tree (``make clock-tree``): across both levels 3.889 ns and
  0.659 ns at the slow corner, 1.755 ns and 0.319 ns at the fast corner,
  latest lane ``clk`` pin 2.133 ns (pass, as on the fourteenth route);
  the lane alone still misses the plan at the slow corner, 2.036 ns and
  0.632 ns.
- Current density (``make current-density``): pass, at most 36.1% of a
  limit (VSS TopMetal1 at (32.8, 2,908.51), beside a west feed point),
  35.2% on a VSS Metal1 rail at (5,264.56, 2,056.01); the lane 14.7%.
  The second whole run's currents had read 28.5% at most, at that same
  rail, and its drop 0.47%; its power and drop logs were overwritten by
  the third run, so the cause of the difference was not read. The third
  run's power counts each lane at its own run's 63.18 mW, which the
  second run's lane report, naming no GDS, may not have allowed; that
  was not checked.
- Antennas at the lanes' inputs, which sign-off's antenna check leaves
  out: a stricter copy of the kit's antenna deck (a diode counts as no
  protection), run by KLayout on ``build/rie_top/6_final.gds`` from
  17:31, had reached TopMetal1 of its thirteen layers at 19:06, about
  seven minutes a layer, and had not ended at landing. No figure from it
  is recorded.

.. image:: rie_top_fifteenth_route.png
   :alt: The routed top of the fifteenth route, four lanes along the north edge
