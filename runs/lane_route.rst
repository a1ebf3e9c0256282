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
