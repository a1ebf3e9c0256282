Project checks
==============

The sign-off command judges most of what both levels must meet. It does
not time the hierarchy flat, trace scan chains, or measure clock
insertion across the levels, utilization, hold-buffer area and supply
current density. The project's own scripts cover these, and the 512x64
check is run over both levels. Each script takes its inputs as arguments
and fails when an input is missing, a section or line cannot be read, or
a tool crashes or runs out of time.

Running the checks
------------------

Run every check on the final build with ``make checks``, or one of them
by its target. The checks read the flow's databases and netlists under
``build/rie_lane`` and ``build/rie_top``, and the netlists, parasitics
and supply currents that each level's sign-off run leaves under
``build/signoff/rie_lane`` and ``build/signoff/rie_top``. So you must run
sign-off on both levels before ``flat-timing``, ``clock-tree`` and
``current-density``. Logs and benches go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Limit
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - Setup and hold WNS and TNS of the top with the four lane netlists
       linked in, in both modes at the slow and fast corners, with
       extracted parasitics at both levels and propagated clocks
     - No negative slack
   * - ``clock-tree``
     - ``scripts/clock_tree.tcl``
     - Latest ``clk`` arrival at every register and SRAM clock pin, the
       spread of those arrivals, and the arrival at each lane's ``clk``
       pin, at the slow and the fast corner, across both levels and for
       the lane alone
     - Insertion delay 5.1 ns and skew 0.7 ns across both levels, 3.1 ns
       to a lane's ``clk`` pin. Insertion delay 2.0 ns and skew 0.4 ns in
       the lane
   * - ``utilization``
     - ``scripts/utilization.py``
     - Cells and macros over the core area at the floorplan and in the
       final layout, fill and decap cells left out
     - Lane floorplan at 52%, within one point
   * - ``hold-buffers``
     - ``scripts/hold_buffers.py``
     - Area of the buffers that hold repair inserted, over the level's
       cell area
     - Under 10%
   * - ``current-density``
     - ``scripts/current_density.py``
     - Current of every supply segment and via from the drop analysis,
       per micron of wire width or per cut
     - The technology LEF's ``DCCURRENTDENSITY`` of each layer
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - Length of every chain, traced from ``scan_in`` through each scan
       flop, and a shift simulation in which each ``scan_out`` must show
       the pattern
     - Every scan flop on a chain, pattern seen after exactly the
       chain's length
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.py``
     - Four-state simulation of the synthesized netlist through reset
       and 1.5 us beyond, with every other input held at 0
     - No control output X or Z
   * - ``rebank``
     - ``scripts/rebank_check.py``
     - Masters of every instance in the synthesized and final netlists
       and DEFs of both levels
     - No 512x64, no master outside the run-time platform

``make checks-test`` runs the tests in ``tests/checks``. Each test gives
a script a small hand-made input that passes and a broken copy that must
fail. They take under a minute, so CI can run them at every landing.

Timing and clock tree
---------------------

``flat_timing.tcl`` and ``clock_tree.tcl`` run in ``sta``, which passes
no arguments to a script, so they take their inputs from environment
variables (``TOP_NETLIST``, ``LANE_NETLIST``, ``TOP_SPEF``,
``LANE_SPEF``, ``SDC``, ``LANES`` and the corner or limits). The lane
netlist is read first, so that each ``u_laneN`` links to it as a module
and not to the lane's Liberty view. The lane's SPEF is read once for each
copy with ``read_spef -path``. One session times one mode at one corner,
and the make target runs four.

Both read the Liberty files named in ``LIBERTY``, and the make targets
name those that sign-off reads at the corner: the flow's platform copy of
the kit's cell Liberty (revision 0.1.3) and the kit's SRAM Liberty.
Before ``LIBERTY`` came in, the scripts read the kit's own cell Liberty
(revision 0.1.4). On the ninth lane route's netlist and parasitics that
revision read the worst loop path 0.24 ns slower than the one sign-off
reads (-0.323 against -0.080 ns, in ``sta`` and in ``openroad``, on the
flow's extraction at sign-off's 1.12 capacitance scale). That is the
cause of the gap between flat timing and the lane's sign-off that the
twelfth top route's record lists as not found.

The clock tree figures are nominal arrivals at the slow corner, since
the script removes the constraints' 5% derates before it reads them. The
lane alone is timed from its own constraints, which drive ``clk`` from
an ``sg13g2_buf_4``.

Layout figures
--------------

``utilization.py``, ``hold_buffers.py`` and ``current_density.py`` run in
``openroad -python`` and read a database, or a DEF with ``--lef``.
Hold repair names each buffer ``hold`` followed by a number, behind the
path of the module it lands in (``u_backend/u_coef_buffer/u_sram/hold30760``),
and only such names are counted.

``current_density.py`` reads each ``NET.current.csv`` that sign-off's
drop analysis writes (segment end points and current in amperes) and
finds each segment's wire or via in the layout. A same-layer segment
takes the width of the widest supply wire or macro supply pin that
holds both its ends. A via segment takes the cut count of the via at
its upper end. A segment with no matching shape is judged at the
layer's minimum width, or as a single cut, which can only overstate it.
The solver's slanted joins from the rails to each cell's supply pin are
no wires, so they are counted and reported but not judged.

Scan shift and reset
--------------------

``scan_shift.py`` traces each chain from ``scan_in`` through buffers,
delay cells and the lane instances to ``scan_out``. It fails when a
chain forks or breaks, or when a scan flop lies on no chain. It then
builds a Verilator bench on cell models that yosys writes from the
kit's Liberty, with its own models of the clock gates and an SRAM shell
with ports alone. With ``scan_en`` and ``test_mode`` at 1 and every
clock pulsed together, each chain takes ``1101`` followed by ``0011``
repeated, and the check compares each ``scan_out`` with the pattern
delayed by exactly the traced length.

``reset_xcheck.py`` simulates with Icarus on the kit's cell and SRAM
models. It asserts every reset at time 0, releases it after 400 ns and
samples the control outputs on each falling edge of the first clock
from 100 ns on. The control outputs are those of the interface
specification that qualify a transfer or report state.

.. list-table:: Control outputs held to defined values
   :header-rows: 1

   * - Level
     - Outputs
   * - ``rie_lane``
     - ``tile_ready``, ``pix_valid``, ``pix_first``, ``pix_last``,
       ``cfg_ack``, ``cfg_error``, ``status_decode_error``,
       ``status_header_error``, ``status_idle``
   * - ``rie_top``
     - ``s_axis_tready``, ``dma_credit``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``,
       ``apb_pready``, ``apb_pslverr``, ``irq``
