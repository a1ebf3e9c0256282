Lane: clock tree, routing and GDS
=================================

This run took the lane of the fourth placement (RTL at ``3806da0``) from
placement through the clock tree, global and detailed routing to the final
database and GDS, with ``make lane-final`` and ``make lane-gds`` from a clean
export on 6 to 8 threads. The flow scripts are those of ``bd8c138``. Timing in
the flow's own reports is at the slow corner for setup and the fast corner for
hold, with 5% derates and 0.25 ns of setup uncertainty.

Clock tree
----------

The first tree, built with the stock clustering and a buffer every 100 um,
put the registers between 0.95 and 2.55 ns. The lane has 256 clock gates, one
for each table entry and block-register entry, and the tree builder treats
them and the two SRAMs as macros. It clustered them four at a time over up to
833 um, so each gated branch came out at the end of a tree of its own, and the
register tree was then delayed by 77 buffers to match it.

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 833.3 um.
   [INFO CTS-0036]  inserted 77 delay buffers
      0.95    2.55 latency
              1.60 skew

Clustering the gates and SRAMs like the registers, eight at most within
100 um, and balancing by level took the slowest sink to 2.39 ns. Two
clustering levels with a buffer every 250 um cut the register tree from 16
buffers deep to about 11 and took it to 2.07 ns. These settings are in
``flow/rie_lane/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Tree (lane of ``677faf7``, placed)
     - Fastest sink (ns)
     - Slowest sink (ns)
   * - Stock clustering, buffers every 100 um
     - 0.95
     - 2.55
   * - Gates clustered like registers, balanced by level
     - 0.91
     - 2.39
   * - Two clustering levels, buffers every 250 um
     - 0.75
     - 2.07

On this run's lane the clock-gate pins sit at 1.2 to 1.4 ns and every
register between 1.7 and 2.0 ns, of which 0.2 ns is the clock port's driver
in the lane's constraints. Behind the lane's ``clk`` pin that is 1.4 to
1.8 ns, over the 1.5 ns that the plan gives the lane. The top's trunk counts
the measured figure, and the whole tree's limits (5.1 ns and 0.7 ns) are
judged at the top.

Routing
-------

Global routing had no overflow. Its setup repair on global-route parasitics
left -0.59 ns (TNS -9.02 ns) on the symbol loop, by the placement-style
estimate that global routing gives, with hold at +0.05 ns after 168 hold
buffers at the clock tree and 6 at global routing. 51 antenna diodes went in
at global routing.

The first detailed route converged to no violations in 50 minutes, then
stopped in antenna repair, because the rows had been filled before routing
and the three diodes that repair wanted had no free site:

.. code-block:: text

   [INFO ANT-0002] Found 3 net violations.
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  ANTENNA_54
   [ERROR DPL-0036] Detailed placement failed.

The stage now saves the routed database before antenna repair and fills the
rows after it (``872daec``). The second detailed route went from 12,716
violations after the first pass to none after the seventh; antenna repair then
added diodes on three nets, and two more rounds left no violation and no
antenna fault.

Final netlist
-------------

The first sign-off run of this layout failed ``structure``, ``equiv`` and
``gatesim``. The netlist writer had joined a net to the port ``scan_out[3]``
by name alone. The chain's last flop, ``u_backend/u_idct/buffer[473]``, also
drives logic, so ``buffer_ports`` moved the port to a new net and left the
port's name on the flop's net. Written out, the flop then drove the port
directly and through the port buffer, a loop with two drivers, and every
gate-level run failed on the corrupted transform data.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (output29005, place27309)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3]
   FAIL  equiv        5 of 7 items passed
           fail registers: 2 of 7759 registers' next states differ from the synthesised netlist: u_backend.u_idct.buffer[473], u_backend.u_idct.u_row_pass.operand[89]

The final stages of both levels now rename any net that carries a port's name
without reaching that port (``36eb364``). The final stage was run again on the
same routed database, and the layout is unchanged.

Sign-off
--------

``signoff run signoff/rie_lane.toml`` ran on the final layout from the export
of the run, with the bench, model, cases and sign-off files of ``36eb364``
and the lane's RTL and flow unchanged since ``3806da0``. Its lines, in
short:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_backend/u_coef_buffer/u_sram/u_low/A_DOUT[30] 71.62 fF (at most 64)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.57102 ns (at least 0), u_regs/request_address[0]$_DFF_P_/Q to u_regs/g_code[11].u_gate/u_gate/GATE; 33 of 15861 endpoints miss, by 5.732 ns in all
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  rtl          6 of 7 items passed
           fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   PASS  lvs          10 of 10 items passed

DRC had not ended when the session ended, after 90 minutes. Every rule deck
that had finished (front, back, wells, and the extra decks 1, 2, 3 and 5)
reported no item; extra decks 0 and 4 were still running, so DRC is not
judged yet.

Hold is met in both modes at every corner. The workload takes 64.9 mW at the
typical corner, and the static drop is 0.08% fed over the 23 TopMetal1 pin
shapes of each supply.

The setup miss is the clock-gating check of the code table's clock gates.
The entry decode from the request address takes 5.5 ns through weak cells on
long wires, and the gates' clock pins sit 0.8 ns ahead of the request
registers, because the gates are the tree's macro sinks. ``6b261cd`` now
enables each gate from registered selects; that RTL has not been routed yet.
The ``A_DOUT`` load is the read-data wire from the west SRAM to its capture
registers. The ``rtl`` item was the design description, which called the
lane's reset synchronous; it says asynchronous since ``71b65b6``.
