Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the
fix or the reason for none, the test or run that covers it, and its
latest outcome. Bench runs are named as ``bench:run`` (``lane`` for the
lane bench, ``top`` for the top bench).

The outcome is the latest one that a committed run record shows, with
its run, and the release run will replace it with its own. A bench run
passes in a sign-off run when that run's bench check and gate-level check
pass, which run every bench run on the RTL, with its assertions, and on
the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 20 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest outcome
   * - DR-1
     - A block coded as DC then (run 8, size 2) writes zigzag index 9,
       word (row 3, columns 0 to 3), in cycle 2, and that word is drained
       in cycle 3, carrying the new coefficient into the old block and
       clearing it.
     - serious
     - A coefficient whose word is not yet drained waits, and the decoder
       stalls behind it.
     - ``lane:zeroruns`` (runs 8 to 15 right after the DC in every block
       position) and the block register's RTL assertion that no valid
       entry is written before its word is drained.
     - Pass, sixth lane route (``runs/lane_sixth_route.rst``). The
       assertion held.
   * - DR-2
     - With drain priority, a tile of 16 DC-only blocks drains 256 words
       in 272 cycles, and the reader gets 16 of the 68 reads it needs, so
       the dense tile it reads takes about 77 cycles a block.
     - serious
     - The reader has priority and the drain takes the free cycles.
     - ``lane:alternate``, with ``block_cycles`` at most 66.
     - Pass, sixth lane route (``runs/lane_sixth_route.rst``).
   * - DR-3
     - EOB and ZRL both have size 0, and a block ending at index 63 has no
       EOB, so a loop that switches tables late decodes the next DC with
       the AC table. A one-cycle bubble per block gives 1,057 cycles a
       tile against 1,056.
     - serious
     - The loop reads the whole symbol, finds the block end beside the
       pointer adder and registers the next table.
     - ``lane:dense`` (blocks ending at 63, EOB after ZRL) and
       ``lane:workload`` at 66 cycles a block.
     - Pass, sixth lane route (``runs/lane_sixth_route.rst``).
       ``lane:workload`` gives 64 cycles a block (``runs/signoff.csv``).
   * - DR-4
     - A level DMA request cannot cover chunks in flight. A DMA that
       follows a two-cycle-old request sends a chunk to a full buffer, and
       the shared ready stalls all four lanes for over 700 cycles. A DMA
       that never over-sends gets 21 bits a cycle, under the 26 needed.
     - serious
     - Credit flow control on ``dma_credit[k]``, two credits per
       separation after reset, one per freed two-beat slot.
     - ``top:workload`` with a 12-cycle credit round trip and dense
       tiles in every separation, and the bench's assertion that the
       stream never stalls while credits are held. Timed at the AXI port,
       the tiles inside each band take 64 cycles a block. The earlier 119
       came from credit returns on the stream side, which runs up to a
       tile ahead of the pixels. The band changes take 65 since the fix
       of DR-21.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``). The last
       recorded ``block_cycles`` is 66, at the limit, band changes
       included, from the fifteenth top route's whole run
       (``runs/rie_top_fifteenth_route.rst``, ``runs/signoff.csv``).
   * - DR-5
     - Reading and refilling each word halves the segment drain, so four
       separations need 97 to 129% of the W channel.
     - serious
     - Each word is read once, and no fill pass exists: bytes outside
       the band are replaced while draining.
     - ``top:offset10`` with ``m_axi_wready`` low a tenth of the time,
       and low nine cycles in ten for 3,000 cycles after the 100th burst,
       until the pixel links back up.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-6
     - A bad header or a length one word short stops a lane until a core
       reset, which clears every lane's tables, and the open segment never
       finishes.
     - serious
     - The lane resynchronizes on the next valid ``BAND_FIRST`` header and
       sends an abandon beat in order. The top abandons that band and
       reports it. The other separations run on.
     - ``lane:errors`` and ``top:errors``.
     - Pass, ``lane:errors`` on the sixth lane route
       (``runs/lane_sixth_route.rst``) and ``top:errors`` on the tenth
       top route (``runs/rie_top_tenth_route.rst``).
   * - DR-7
     - Under a core reset alone the read data can change after the
       acknowledge is seen, and a reset pulse shorter than a ``pclk``
       period is missed, so a request raised before it is executed after.
     - moderate
     - The core reset is held 16 cycles, the read-data register has no
       reset, and the core takes a request only after seeing it low since
       its reset.
     - ``top:core_reset`` (mid-traffic and mid-transfer, a 5 ns pulse,
       an access in the first cycle after the reset ends).
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-8
     - A fill at reset used the background value from reset, before
       software set it, so band 0 differed from later bands.
     - moderate
     - No fill pass. The background is latched at each band's first tile.
     - ``top:offset16`` with a non-zero background.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-9
     - Lane area was understated. About 4,900 storage flops at 63.5 um2
       put the cells near 0.44 mm2, so the planned outline ran at 68%, and
       four chains of 1,250 could not hold the flops.
     - serious
     - Lane core near 1,320 by 880 um, top about 5.5 by 2.75 mm, six
       chains of at most 1,000 flops. The synthesized area sets the
       outline.
     - First synthesis of each level, with its cell area and flop count
       (``runs/lane_first_place.rst``, ``runs/rie_top_synth.rst``), and
       the outline of each route.
     - Lane die 1,715.52 x 1,145.34 um at 51.93% with six chains of 962
       or 963 flops (``runs/lane_fifth_route.rst``,
       ``runs/lane_sixth_route.rst``). Top die 6,999.36 x 3,496.50 um,
       not the planned 5.5 by 2.75 mm (see DR-20), with five core chains
       of 952 or 953 (``runs/rie_top_eighth_route.rst``).
   * - DR-10
     - The symbol loop had negative slack on the plan's own figures: the
       scan flop's setup is 0.35 to 0.41 ns at the slow corner, the clock
       derate costs about 0.04 ns more, and a serial shift after the array
       read costs about 1.7 ns.
     - serious
     - Candidate indexes and shifted windows are formed in parallel with
       the compares, and only the magnitude shift follows the read. The
       budget uses Liberty setup and clock derates.
     - The Huffman unit synthesized and placed alone at the slow corner
       with scan flops, 0.25 ns uncertainty and 5% derates
       (``runs/huffman_unit.rst``), then in the placed lane and in each
       lane route's sign-off.
     - Pass in the lane's sign-off. The tenth lane route meets setup by
       0.045 ns, window register to window register, once the window's
       clock is delayed by two buffers (``runs/lane_tenth_route.rst``);
       the ninth missed by 0.083 ns from ``u_record/remaining`` into the
       window (``runs/lane_ninth_route.rst``), the eighth, on the RTL
       before the port-level mends, passed by 0.093 ns
       (``runs/lane_eighth_route.rst``; -0.390 ns on the sixth route,
       -0.200 ns on the seventh). The unit alone missed by 0.41 ns after
       repair at placement. Flat timing across both levels, on sign-off's
       cell Liberty, meets setup by 0.045 ns on the fifteenth top route
       (``runs/rie_top_fifteenth_route.rst``).
   * - DR-11
     - East-west TopMetal2 straps cannot via down to east-west Metal5 and
       Metal1, so the top's grid could not reach its own rows or SRAMs.
     - moderate
     - North-south TopMetal1 straps over the top's own area join them.
     - Top floorplan and grid run with a clean ``check_power_grid``
       (``runs/rie_top_grid.rst``) and the sign-off grid check.
     - Pass. ``check_power_grid`` passes on both nets after placement
       (``runs/rie_top_grid.rst``), and sign-off's grid check passes on
       the eighth route and in the tenth route's whole run
       (``runs/rie_top_eighth_route.rst``,
       ``runs/rie_top_tenth_route.rst``).
   * - DR-12
     - At the tree's clock slews the SRAM address hold is 1.0 to 1.07 ns
       at the slow corner and 0.35 to 0.39 ns at the fast corner, and a
       flop with one delay cell misses it at both.
     - moderate
     - Two delay cells per SRAM input, about 37,500 um2 over 16 macros.
     - Hold at both corners after the tree, and hold-buffer area per
       level (``scripts/hold_buffers.py``), in each route's record.
     - Pass in both levels' sign-off timing. The fifteenth top route
       meets hold by 0.031 ns, hold cells 6.33% of cell area, with SRAM
       inputs mended to 0.5 ns at global routing and the routed top's
       remaining hold endpoints mended in the detail-route stage
       (``runs/rie_top_fifteenth_route.rst``); the eleventh missed by
       0.032 ns on two address pins of ``u_writer3``'s SRAM
       (``runs/rie_top_eleventh_route.rst``). The lane meets hold,
       +0.036 ns, 0.39% (``runs/lane_tenth_route.rst``). Flat timing
       meets hold by 0.036 ns on the fifteenth top route.
   * - DR-13
     - With an offset of 28, tile 1 finishes segment 0 and tile 3 spills
       into segment 2, which reuses segment 0's half. Draining whole
       segments leaves segment 0 only tile 2's 1,056 cycles against 1,152
       needed by four separations, 69 cycles a block.
     - serious
     - Lines are finished, drained and released one at a time.
     - ``top:offset28``, and ``top:workload``, which fails a separation
       over 66 cycles a block.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
       ``top:workload`` last gave 66 (``runs/rie_top_fifteenth_route.rst``,
       ``runs/signoff.csv``).
   * - DR-14
     - With 540 tiles at an offset of 40, tile 538 writes the first 8
       columns of the last segment but carries no last-tile flag, and the
       top knows no band width, so a fill before the first write either
       leaves 24 stale columns or erases tile 538's columns.
     - serious
     - No fill pass. Bytes outside the band's first and last pixel are
       replaced with the latched background while draining.
     - ``top:lastseg``.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-15
     - At a band end with an offset of 28 the last two segments finish
       together, and the next band's first tile needs half 0. Draining
       both whole segments first makes the lane wait up to about 2,300
       cycles.
     - serious
     - Lines drain as they finish, and at a band end the half that the
       next band needs first goes first.
     - ``top:offset28`` across a band change.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-16
     - Records are whole 64-bit words but beats are 128 bits. A page
       ending on an odd word count needs a filler word, which the lane
       takes as a bad header, abandoning a good band.
     - serious
     - ``s_axis_tkeep`` qualifies each word, and the serializer sends only
       valid words. Records may start in either half of a beat.
     - ``top:tkeep``.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).
   * - DR-17
     - A bad header of band N+1 arrives while band N's last tile is still
       being written. Told at once, the top abandons good band N, and with
       band N+1's end lost, every later band lands 32 lines too high.
     - serious
     - The abandon travels on the pixel link behind earlier tiles, and
       the header's band number places each band.
     - ``lane:errors`` (abandon beat in order) and ``top:errors`` (next
       band exact).
     - Pass, ``lane:errors`` on the sixth lane route
       (``runs/lane_sixth_route.rst``) and ``top:errors`` on the tenth
       top route (``runs/rie_top_tenth_route.rst``).
   * - DR-18
     - An APB reset during a write that the core has not yet taken clears
       the address and data that the core then captures, so the core
       writes zeros or a mixture to a register.
     - moderate
     - The access is held in APB-side registers without reset, loaded only
       when a new request is raised and kept until the core is done.
     - ``top:apb_reset``.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``).

Findings from the first synthesis and placement runs
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 20 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest outcome
   * - DR-19
     - The rotated reader fetches each source block in two bursts of 8
       reads, not one read in four. A dense block whose words drain only at
       its end then meets a burst on the port and stalls the decoder past
       its 66 cycles.
     - serious
     - Each block-register word drains as soon as the decode has passed
       its last zigzag index, in the planned word order. The drain assertion
       and the DR-1 wait are unchanged.
     - ``lane:dense`` and ``lane:workload`` (65 and 64 cycles a block).
     - Pass, sixth lane route (``runs/lane_sixth_route.rst``).
       ``lane:workload`` gives 64 cycles a block (``runs/signoff.csv``).
   * - DR-20
     - The first synthesis gave 44,000 cells and 7,700 flops per lane
       without buffers, against 18,000 and 5,000 planned, and 43,700 cells
       and 7,600 flops in the top against 14,000 and 4,600. Six chains of at
       most 1,000 flops cannot hold a lane's flops, the lane's 3:2 outline at
       52% is 1,733 by 1,157 um, and four lanes in a row take 7.05 mm, not
       5.4. The top's own logic is over the 42,000 cells that its locked
       planned size allows.
     - serious
     - ``HUFF_SYMBOLS`` is set at 96, the lowest accepted value. The
       storage that drives the size is the transform's buffers, the
       tables in flops and the block register. The outlines follow the
       synthesized area as the plan states, and the top's width follows
       the lanes. The data stores that are written and read through
       multiplexers are left out of the scan chains, which brings every
       chain within 1,000 flops. The top's wide registers that load on
       one enable now load through clock gates, which brings its own
       logic to 34,729 cells, under the 42,000 (``make top-synth-rtl``).
     - Run records of the first synthesis and placement of each level
       (``runs/lane_first_place.rst``, ``runs/rie_top_synth.rst``), and
       sign-off's size check.
     - Sign-off's size check passes at both levels, with 48,333
       synthesized lane cells and 37,804 for the top's own logic
       (``runs/signoff.csv``). The chains hold at most 963 flops, and
       ``scripts/scan_shift.py`` passes on all 30
       (``runs/rie_top_tenth_route.rst``).

Findings from the top testbench
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 20 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest outcome
   * - DR-21
     - At a band change with a non-zero offset, the first tile of the next
       band waits for the segment drain. The band's last tile finishes two
       segments, which leaves 64 lines a separation, 1,024 beats for four,
       and the W channel moves one beat every two cycles because each beat
       comes from one separation's 64-bit buffer port. That is over 2,048
       cycles against the next tile's 1,024. In the workload run at offset
       10 with ``m_axi_wready`` low a tenth of the time, separations 0 to 2
       take 1,589 to 1,615 cycles for that tile on the pixel link (100 to
       101 cycles a block, seen by a probe on the lane links outside the
       bench), and ``pix_ready`` of separation 0 is low for
       585 cycles in it. In one 359-cycle wait the W channel moved 144
       beats, about one from each separation in turn, and was idle in 191
       cycles while a writer held a beat. Each later wait of about 38
       cycles ends after one burst from each separation, as the line the
       tile needs is written.
     - serious
     - Each writer reads a line into an eight-word burst buffer and asks
       for the burst once the line's third beat is held. The AXI master
       invites the owner a cycle ahead into a data register backed by a
       spare register, so the W channel moves one beat a cycle and the
       next separation's burst follows at once. Each separation drains
       its lowest finished line first. The plan derives the drain figures:
       the band end's 1,024 beats take about 1,140 cycles with
       ``m_axi_wready`` low one cycle in ten (an estimate), overlapped
       with the last tile and the next.
     - ``top:workload``: 65 cycles a block across the band change for
       every separation (1,027 to 1,033 cycles, against 153, 154, 154 and
       90 before), 64 inside the bands. ``top:offset16`` and
       ``top:offset28`` give 64 and 65 at their band changes (129 and 142
       before). ``top:offset10`` holds the write data back on purpose and
       is not a throughput figure.
     - Pass, tenth top route (``runs/rie_top_tenth_route.rst``). The last
       recorded ``block_cycles`` is 66, band changes included
       (``runs/rie_top_fifteenth_route.rst``, ``runs/signoff.csv``).

Two smaller points were folded into the plan, and neither has a test or
run of its own: the transposed read needs a 32-coefficient input buffer
in the transform, and each segment's drain address uses the band
address latched for that segment.
