Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`lane_first_place`
     - lane
     - placement
     - -5.02
     - -452.03
     - -0.52
     - not routed
     - not routed
     - 1,142,280 with macros
   * - :doc:`lane_second_place`
     - lane
     - placement
     - -4.50
     - -1,777.75
     - -0.46
     - not routed
     - not routed
     - 1,154,994 with macros
   * - :doc:`lane_first_early`
     - lane
     - early sign-off
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     -
   * - :doc:`lane_third_place`
     - lane
     - placement with setup repair
     - -1.39
     - -20.02
     - -0.51
     - not routed
     - not routed
     - 1,092,422 with macros
   * - :doc:`huffman_unit`
     - lane
     - Huffman unit placed alone
     - -0.41
     - -4.8
     - not run
     - not routed
     - not routed
     - unit only
   * - :doc:`rie_top_synth`
     - top
     - top synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 676,009 own logic, without buffers
   * - :doc:`rie_top_grid`
     - top
     - top floorplan and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see :doc:`rie_top_place`
   * - :doc:`lane_views`
     - lane
     - lane views for the top
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - estimates from the placed lane
   * - :doc:`rie_top_place`
     - top
     - placement
     - -0.32
     - -7.65
     - 0.01
     - not routed
     - not routed
     - 915,600 own cells, 9,908,877 with macros
   * - :doc:`lane_fourth_place`
     - lane
     - placement with setup repair
     - -0.15
     - -0.41
     - -0.51
     - not routed
     - not routed
     - 1,091,377 with macros
   * - :doc:`rie_top_route`
     - top
     - global route; detailed route stopped at 1,384 violations
     - -0.39
     - -1.05
     - 0.05
     - 0
     - 1,384, stopped
     - 1,022,723 own cells after the tree
   * - :doc:`lane_route`
     - lane
     - routed, GDS, sign-off (misses listed; DRC unfinished)
     - -0.571 (sign-off, slow, extracted)
     - -5.73
     - met
     - 0
     - 0 router markers; DRC in the record
     - 1,192,777 with macros, 61%
   * - :doc:`rie_top_signoff`
     - top
     - routed, GDS, sign-off as far as it reached
     - +0.22 (flow, nominal extraction)
     - 0.00
     - -0.30
     - 0
     - 0 router markers; sign-off DRC not reached
     - 9,730,962 with macros, 39%
   * - :doc:`lane_second_route`
     - lane
     - routed, change stage, GDS, sign-off (misses listed; DRC unfinished)
     - -1.064 (sign-off, slow, extracted)
     - -22.7
     - met after the change stage
     - 0
     - 0 router markers; DRC in the record
     - 1,215,248 with macros, 62%
   * - :doc:`rie_top_second_route`
     - top
     - detailed route reached 0 violations; antenna repair cut off by a machine stop, no final stage or sign-off
     - -0.01 (flow, global route)
     - -0.01
     - +0.05
     - 0
     - 0 router markers
     - not recorded
   * - :doc:`lane_third_route`
     - lane
     - rebuilt; change stage with setup repair and split clock branches, GDS, sign-off
     - -0.992 (sign-off, slow, extracted)
     - -20.73
     - met
     - 0
     - 0 router markers; DRC in the record
     - 1,216,758 with macros, 61.72%
   * - :doc:`rie_top_third_route`
     - top
     - routed, final, GDS, sign-off (change stage outside the chain)
     - -1.89 (flow, extracted)
     - -19.10
     - -0.36
     - 0
     - 0 router markers; DRC in the record
     - 9,620,335 with macros, 38%
   * - :doc:`lane_fourth_route`
     - lane
     - symbol array fenced, read registers seated; routed, change stage (SRAM input buffers, loop sizing), GDS, whole sign-off
     - -0.402 (sign-off, slow, extracted; -0.635 before the loop sizing)
     - -3.99
     - met
     - 0
     - 0 router markers; DRC in the record
     - 1,200,916 with macros, 61%
   * - :doc:`rie_top_fourth_route`
     - top
     - decoded APB access, split tree roots; routed, final, GDS, sign-off (change stage outside the chain)
     - -1.653 (sign-off, slow, extracted)
     - -10.01
     - -0.097 (sign-off, fast)
     - 0
     - 0 router markers; DRC in the record
     - 9,779,224 with macros, 39%
   * - :doc:`rie_top_fifth_route`
     - top
     - per-separation read registers, access registers on an enable; routed, final, GDS, timing sign-off (whole run not out)
     - +0.942 (sign-off, slow, extracted)
     - 0
     - -0.096 (sign-off, typical)
     - 0
     - 0 router markers; sign-off DRC not out
     - 9,785,907 with macros, 39%
   * - :doc:`lane_fifth_route`
     - lane
     - data stores off the scan chains (six chains of 962 or 963), smaller die, window registers fenced; routed, change stage, GDS, whole sign-off
     - -0.525 (sign-off, slow, extracted)
     - -6.43
     - +0.029 (sign-off, fast)
     - 0
     - 0 router markers; DRC in the record
     - 1,176,756 with macros, 61%
   * - :doc:`rie_top_sixth_route`
     - top
     - data stores off the scan chains (five core chains of 952 or 953), smaller die, global-route repair with margins; routed, final, GDS (sign-off not out)
     - +0.84 (flow, extracted)
     - 0
     - -0.07 (flow, fast)
     - 0
     - 0 router markers; sign-off DRC not run
     - 9,503,580 with macros, 39%
   * - :doc:`lane_loop_study`
     - lane
     - symbol loop: two decoder RTL changes tried at placement, neither taken; where the loop's time goes
     - -0.773 on the loop as it is, -1.262 and -1.031 with the changes (placement)
     - -10.56 (loop)
     - not judged
     - not routed
     - not routed
     - not measured
   * - :doc:`rie_top_seventh_route`
     - top
     - hold mending by delay cells at global route, larger slew and load margins; routed, final, GDS, timing sign-off (whole run not started)
     - +0.377 (sign-off, slow, extracted)
     - 0
     - -0.074 (sign-off, fast)
     - 0
     - 0 router markers; sign-off DRC not run
     - 9,510,963 with macros, 39%
   * - :doc:`rie_top_eighth_route`
     - top
     - lanes balanced by their earliest and latest registers, groups by the middle of their arrivals, far leaf buffers, lane outputs mended to 0.25 ns, margins 40% and 35%; routed, final, GDS, timing sign-off
     - +0.628 (sign-off, slow, extracted)
     - 0
     - -0.027 (sign-off, fast)
     - 0
     - 0 router markers; sign-off DRC not run
     - 9,520,477 with macros, 39%
   * - :doc:`rie_top_ninth_route`
     - top
     - SRAM inputs mended to 0.25 ns of hold (reverted); routed, final, GDS, timing sign-off
     - met (sign-off, slow, extracted)
     - 0
     - met at every corner
     - 0
     - 0 router markers; 79 SRAM input slew misses at the slow corner
     - 9,522,475 with macros, 39%
   * - :doc:`rie_top_eighth_route` (whole sign-off run on the seventh route)
     - top
     - ``signoff run --record`` on the seventh route; ended about an hour in by the out-of-memory killer, 12 checks passed before it
     - not reached
     - not reached
     - not reached
     - 0
     - front-end and main tables no marker; well rules unfinished
     - 9,510,963 with macros, 39%
   * - :doc:`rie_top_eighth_route` (whole sign-off run)
     - top
     - ``signoff run --record`` on the eighth route, with a swap file; SIGNOFF FAIL: slack and levels open, record failed on a stale pending row, 28 checks pass
     - met (sign-off, slow, extracted)
     - 0
     - -0.027 ns at the fast corner, one SRAM input
     - 0
     - DRC and LVS pass
     - 9,520,477 with macros, 39%
   * - :doc:`lane_loop_study` (routed run of the study's flow)
     - lane
     - read gates fenced, tree and global-route repair to a 0.4 ns margin, loop sizing after the change stage's other repairs; routed, GDS, sign-off stopped after slack
     - -0.546 (sign-off, slow, extracted)
     - -7.09
     - +0.06 (flow, fast)
     - 0
     - 0 router markers; DRC not run
     - 1,169,819 with macros, 61%
   * - :doc:`lane_sixth_route`
     - lane
     - change stage buffers 81 weak drivers on setup paths ahead of the loop sizing; routed, GDS, whole sign-off
     - -0.390 (sign-off, slow, extracted)
     - -3.93
     - +0.035 (sign-off, fast)
     - 0
     - 0 router markers; DRC in the record
     - 1,177,168 with macros, 61%
   * - :doc:`rie_top_tenth_route`
     - top
     - SRAM inputs mended to 0.25 ns of hold with the delay cell ahead of a pin buffer; routed, final, GDS, whole sign-off (fifth lane)
     - +0.594 (sign-off, slow, extracted)
     - 0
     - +0.017 (sign-off, fast)
     - 0
     - 0 router markers; sign-off DRC not finished when recorded
     - 9,524,819 with macros, 39%
   * - :doc:`lane_views_wires`
     - lane
     - hand-off views of a lane built at ``8d2730f``; the Liberty sessions had no wires until the SPEF was read back
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - lane views only
   * - :doc:`lane_seventh_route`
     - lane
     - decoder without first-code compares, one buffer under each small clock gate, weak drivers buffered above 0.35 ns; synthesis to GDS, whole sign-off
     - -0.200 (sign-off, slow, extracted)
     - -1.94
     - +0.038 (sign-off, fast)
     - 0
     - 0 router markers; DRC passes in the record
     - 1,146,267 with macros, 60%
   * - :doc:`rie_top_eleventh_route`
     - top
     - seventh lane and its views with wires; synthesis to GDS, sign-off timing checks, then the whole sign-off run
     - +0.253 (sign-off, slow, extracted)
     - 0
     - -0.032 (sign-off, fast)
     - 0
     - 0 router markers; DRC passes in the whole run
     - 9,427,121 with macros, 39%
   * - :doc:`lane_eighth_route`
     - lane
     - sign-off capacitance in the flow, two buffers under each gate of 9 to 16 registers, single-load loop buffers taken out, three change passes; clock tree to GDS, whole sign-off (SIGNOFF PASS)
     - +0.093 (sign-off, slow, extracted)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0 router markers; DRC passes in the record
     - 1,141,520 with macros, 60%
   * - :doc:`rie_top_twelfth_route`
     - top
     - eighth lane; sign-off capacitance in the final stage, SRAM inputs mended to 0.5 ns at global routing; synthesis to GDS, sign-off timing checks and levels
     - +0.047 (sign-off, slow, extracted)
     - 0
     - +0.017 (sign-off, fast)
     - 0
     - 0 router markers; sign-off DRC not run
     - 9,444,235 with macros, 39%
   * - :doc:`lane_ninth_route`
     - lane
     - RTL of 24ae9df (port-level mends); change passes keep buffers in; synthesis to GDS, whole sign-off (SIGNOFF FAIL on slack)
     - -0.083 (sign-off, slow, extracted)
     - -0.490
     - +0.036 (sign-off, fast)
     - 0
     - 0 router markers; DRC passes in the record
     - 1,139,661 with macros, 60%
   * - :doc:`lane_tenth_route`
     - lane
     - ninth route plus the loop clock stage (two buffers delay the window registers' clock); whole sign-off (SIGNOFF PASS)
     - +0.045 (sign-off, slow, extracted)
     - 0
     - +0.036 (sign-off, fast)
     - 0
     - 0 router markers; DRC passes in the record
     - 1,139,690 with macros, 60%
   * - :doc:`rie_top_thirteenth_route`
     - top
     - ninth lane, RTL of 24ae9df; synthesis to the final stage, not signed off
     - -0.22 (final stage, slow, extracted)
     - -2.51
     - -0.08 (final stage, fast, extracted)
     - 0
     - 0 router violations
     - not measured
   * - :doc:`rie_top_fourteenth_route`
     - top
     - tenth lane; global route buffers weak drivers, hold target 0.2 ns; whole sign-off (failed slack, electrical, gate-level runs)
     - +0.601 (sign-off, slow, extracted)
     - 0
     - -0.056 (sign-off, fast)
     - 0
     - 0 router violations; DRC not reported at landing
     - 1,072,436 without macros, 39.32% with macros
   * - :doc:`rie_top_fifteenth_route`
     - top
     - fourteenth route's global route; detail-route stage mends hold and limits on its extracted wires, TopMetal2 kept 5 um from stripes; whole sign-off: SIGNOFF PASS, 30 checks
     - +0.805 (sign-off, slow, extracted)
     - 0
     - +0.031 (sign-off, fast)
     - 0
     - 0 router violations; DRC and LVS pass in the whole run
     - 1,072,857 without macros, 39.32% with macros
