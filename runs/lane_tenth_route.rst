Lane: tenth route, the symbol loop's window clock delayed
=========================================================

This run takes the ninth route (:doc:`lane_ninth_route`, RTL of
``24ae9df``) from its last change pass, ``5_6_eco.odb``, through one new
routed-database stage, ``flow/rie_lane/loop_clock.tcl`` (``5_7_clock``),
and the final stage. ``make lane-gds`` ran it with the flow of this
commit at eight threads; synthesis, placement, tree, routing and the
three change passes are the ninth route's, unchanged.

Cause
-----

On the ninth route's sign-off parasitics the nine failing endpoints
were all window registers of the symbol loop (``u_aligner/window_head``),
and the paths into them came from outside the window:

.. list-table:: Worst setup slack at the slow corner by register group,
   ninth route (``openroad`` on the flow's extraction at sign-off's 1.12
   capacitance scale; the first row's figure equals sign-off's)
   :header-rows: 1

   * - Paths
     - Slack (ns)
   * - ``u_record/remaining`` to the window
     - -0.083
   * - ``u_huffman/token_symbol`` to the window
     - -0.042
   * - window to window
     - +0.045
   * - window to any other register
     - +0.503
   * - hold into the window at the fast corner
     - +0.507

The window's sixteen registers were clocked 1.55 ns behind the ``clk``
pin, the launching registers 1.72 ns (``u_record/remaining``) and
1.75 ns (``u_huffman/token_symbol``). So the window's clock came 0.16 to
0.20 ns early for the paths into it, while paths out of it had half a
nanosecond to spare. A delay common to all sixteen leaves the
window-to-window paths as they are.

Change
------

The sixteen window registers hang on two leaf buffers below one branch
net (``clknet_leaf2_10_clk_regs``): the tree's own leaf and the loop leaf
that the clock-tree stage adds. The stage checks that, puts two
``sg13g2_buf_4`` in series between the branch net and both leaves
(``clock_loop_delay_1``, ``clock_loop_delay_2``), legalizes only the two
new cells, and routes again the five nets whose connections changed. It
repairs nothing else. The router left no violation and no antenna; the
stage took about ten minutes at eight threads.

Figures
-------

.. list-table:: Ninth and tenth routes (slow corner for setup, fast for
   hold)
   :header-rows: 1

   * - Figure
     - Ninth route
     - Tenth route
   * - Final stage, setup / hold (ns)
     - -0.08 / +0.04
     - +0.04 / +0.04
   * - Sign-off setup (ns)
     - -0.0827, 9 endpoints
     - +0.0447, window to window
       (``window_head[15]`` to ``window_head[0]``)
   * - Sign-off hold (ns)
     - +0.0362
     - +0.0362
   * - Power for the workload (mW, typical corner estimate)
     - 63.17
     - 63.18
   * - Cell area (um2)
     - 980,221
     - 980,250

Whole sign-off run
------------------

``signoff run signoff/rie_lane.toml -j 4 --record`` on this route, beside
the top's build (29 minutes); the figures are in ``runs/signoff.csv``.
The row ``rie_lane:slack`` was taken out of ``signoff/pending`` first, as
a quick run of the timing checks had asked. The tool's lines, cut to the
notes and the last line:

.. code-block:: text

   PASS  size         2 of 2 items passed, 17 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  drc          3 of 3 items passed, 1331 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1714 s
           note: survivor 32 (all): rtl/lane/lane_coef_buffer.sv:47: u_backend.u_coef_buffer.half_full is never reset
           note: survivor 103 (control): rtl/lane/lane_reader.sv:198: u_backend.u_reader.token_row is never reset
   figures: bench_block_cycles=64 synth_cells=47077 die_area_um2=1.9437e+06 core_area_um2=1.8963e+06 cell_area_um2=9.8025e+05 wire_length_um=2.8587e+06 power_mw=63.178 period_ns=8.474 setup_slack_ns=0.044714 hold_slack_ns=0.036169 timed_endpoints=33840 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rie_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That run read the lane's build under another path (``-D
lane_build=...``), so its report named no digest of the lane's GDS, and
the top's LVS could not take the lane as signed off. The same command on
the default build path (eight threads, 20 minutes) again ended
``SIGNOFF PASS rie_lane: 29 passed`` with the same figures, and its
report names ``build/rie_lane/6_final.gds``. Its static drop reads 0.10%
on VDD (1.15 mV) and on VSS (1.22 mV) (``ir/VDD.log``, ``ir/VSS.log``).

Size reads 43,604 cells with buffers and ties aside (36,000 in
sign-off's setting, 54,000 allowed). Mutants caught 29 of 30 and 19 of
20. The lane bench then got the test ``enabled_reset``, which resets the
lane mid-tile with ``cfg_enable`` held at 1; it fails when the RTL's reset
assignment of ``half_full`` or ``token_row`` is deleted (scratch copies of
the RTL). ``signoff run --only bench,coverage,mutants`` with it still
reads 29 of 30 and 19 of 20 with the same two survivors: sign-off's form
of the mutant takes the register's reset away and lets its next-state
logic run during reset, and the lane's flush, which follows
``lane_enable`` and so the port reset at once, loads both registers with
their reset values at every edge until the internal reset releases. A
scratch copy of each mutant in that form, with a shadow of the original
register compared at every edge, never differed out of reset over about
three million edges of the bench. Both are equivalent under the
specified reset.

The same study found the bench itself failing on the unchanged RTL when
Verilator starts registers at all ones or at random: the bench holds
``rst_n`` low from time zero, so no falling edge runs the asynchronous
reset branches in simulation. Started with ``rst_n`` high and then
dropped, all-ones starts pass; some random seeds still read table entries
other than zero after reset. This is listed as a bench weakness and was
not changed.

Project checks
--------------

On this route's final database and sign-off run: utilization 52.04% at
the floorplan and 60.10% routed, hold buffers 0.39% of the cell area
(231 cells), current density at most 14.7% of a limit (Metal1, VSS).
``scripts/clock_tree.tcl``, now reading the Liberty that sign-off reads,
passes at the fast corner (0.838 ns, skew 0.230 ns) and fails at the slow
corner: insertion 2.036 ns against the plan's 2.0 ns and skew 0.632 ns
against 0.4 ns, latest at the symbol entry ``g_symbol[17]`` and earliest
at the quantizer entries (1.404 ns). The window registers now sit at
0.817 ns at the fast corner, among the latest there. The entry
``g_symbol[17]``'s clock gate drives its one buffer over 206 um (0.468 ns
of slew on the gate's output, ninth route); 54 of the 96 symbol entries'
gates sit more than 40 um from their buffer. Moving those buffers beside
their gates is the likely mend. A study on a copy of this route's
``5_7_clock.odb`` (a script outside the flow, four threads, not kept)
moved the 57 gate buffers that sat over 40 um from their gate to the
gate's place and routed the 114 changed nets again; the final stage read
setup +0.04 ns and hold +0.06 ns, and ``scripts/clock_tree.tcl`` on its
extraction (the flow's, at sign-off's capacitance scale) read insertion
1.941 ns at the slow corner, within the plan, and skew 0.527 ns, still
over 0.4 ns: the latest registers are now the window registers, at
1.941 ns by the delay this stage gives them, and the earliest the
quantizer entries at 1.414 ns. The plan's skew figure and the window's
delay pull against each other unless the quantizer entries come later
too. The study was not signed off and is not in the flow, since the top's
fourteenth route was already built on this lane.

The picture of :doc:`lane_ninth_route` stands for this route, which
differs from it by two buffers.
