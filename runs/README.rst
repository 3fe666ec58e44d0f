Runs
====

Every run of the flow that decided something, newest last. Timing is at the
slow corner with 5% derates and the uncertainty of the limits. Up to detailed
placement clocks are ideal; from the clock tree on they are propagated, with
placement or global-route estimates until extraction. Hold is read before any
hold repair where no tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - core_clk WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - p16-east
     - lane_east, 16 blocks
     - detailed placement
     - +184.3 ps
     - 0
     - -11.2 ps (3 endpoints)
     - not routed
     - not routed
     - 13,539 (800 taps)
     - 2,424.7 um2, 54.6%
   * - p16-north
     - lane_north, 16 blocks
     - detailed placement
     - +190.6 ps
     - 0
     - -13.5 ps (3 endpoints)
     - not routed
     - not routed
     - 13,546 (689 taps)
     - 2,422.4 um2, 54.5%
   * - s-top
     - calmar_ll
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 64,154 (9,704 flops, 12 SRAMs)
     - 24,621 um2 with SRAMs
   * - g24-east
     - lane_east, 24 blocks
     - global placement
     - not recorded
     - not recorded
     - not read
     - not routed
     - not routed
     - not recorded
     - 66.2%
   * - g20-east
     - lane_east, 20 blocks
     - global placement
     - +183.7 ps
     - 0
     - not read
     - not routed
     - not routed
     - 15,050 synthesized
     - 60.1%
   * - g20-east-area
     - lane_east, 20 blocks, outline from the synthesized area
     - global placement
     - +194.5 ps
     - 0
     - not read
     - not routed
     - not routed
     - 15,050 synthesized
     - 2,669 of 4,680 um2, 57.0%

   * - p20-east
     - lane_east, 20 blocks, 65.88 x 75.60 um
     - detailed placement
     - +182.2 ps
     - 0
     - -8.5 ps (2 endpoints)
     - 0 (global route estimate)
     - not routed
     - 14,586 (818 taps)
     - 2,692.6 um2, 57.5%
   * - p20-north
     - lane_north, 20 blocks, 75.60 x 65.88 um
     - detailed placement
     - +182.3 ps
     - 0
     - -9.2 ps (3 endpoints)
     - 0 (global route estimate)
     - not routed
     - 14,603 (710 taps)
     - 2,690.8 um2, 57.5%
   * - p-top
     - calmar_ll, 311.09 x 368.01 um L, 161.20 um notch
     - detailed placement
     - +0.3 ps
     - 0
     - +12.2 ps
     - 0 (global route estimate)
     - not routed
     - 63,168 (12,930 taps), 12 SRAMs, 4 partitions
     - 9,247.4 um2 of cells, 52.0% with all instances

   * - p-top2
     - calmar_ll, RTL of 086777a, 40 scan chains
     - detailed placement
     - -5.9 ps
     - -7.2 ps
     - +28.3 ps
     - 0 (global route estimate)
     - not routed
     - 49,101 (12,601 taps), 12 SRAMs, 4 partitions
     - 52.3% of the L with all instances
   * - cts-top
     - calmar_ll
     - clock tree and repair
     - -105.1 ps
     - -8,766.9 ps
     - -103.1 ps (fast -75.0 ps)
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - gr-top
     - calmar_ll
     - global routing and repair; detailed routing stopped on DRT-0255
     - -68.4 ps
     - -8,205.8 ps
     - -103.3 ps (fast -75.0 ps)
     - 0
     - not reached
     - not recorded
     - not recorded
   * - r-east
     - lane_east
     - GDS and whole sign-off run
     - +113.0 ps (extracted)
     - 0
     - +14.8 ps (fast +2.1 ps)
     - 0
     - 0 (router and deck)
     - 18,525 placed
     - 3,146.9 of 4,679.6 um2, 67.2%
   * - gr-north
     - lane_north
     - global routing; detailed routing stopped at the stage limit
     - +72.6 ps
     - 0
     - +14.5 ps (fast +4.8 ps)
     - 0
     - 6 router violations at the stop
     - not recorded
     - not recorded
   * - r2-east
     - lane_east, phy_rx_data timed against the pin, routed again
     - GDS and whole sign-off run
     - +108.4 ps (extracted)
     - 0
     - +15.7 ps (fast +2.1 ps)
     - 0
     - 0 (router and deck)
     - 18,621 placed
     - 3,156.7 of 4,679.6 um2, 67.5%
   * - r2-north
     - lane_north, phy_rx_data timed against the pin, routed again
     - GDS and whole sign-off run
     - +108.7 ps (extracted)
     - 0
     - +14.9 ps (fast +2.9 ps)
     - 0
     - 0 from the router; 3 shorts and M5.AUX.3 where edge pins meet straps
     - 18,627 placed
     - 3,157.5 of 4,679.6 um2, 67.5%
   * - p-top3
     - calmar_ll, RTL of 3016b45, edge pins on tracks
     - detailed placement
     - -3.4 ps
     - -9.1 ps
     - not read
     - 0 (global route estimate)
     - not routed
     - 49,723 synthesized
     - 51.9% of the L at the floorplan
   * - gr-top3
     - calmar_ll
     - tree, global routing and repair; detailed routing not converged
     - -102.3 ps
     - -6,537.3 ps
     - -103.2 ps (fast -75.0 ps); +4.6 / -6.7 ps on the partitions' final views
     - 0
     - 19,303 router violations after the first iteration
     - not recorded
     - not recorded
   * - e-north
     - lane_north, eco stage on r2-north: straps cut back at edge pins, port buffer on scan_out[2]
     - GDS and whole sign-off run (SIGNOFF PASS)
     - +108.7 ps (extracted)
     - 0
     - +14.9 ps (fast +2.9 ps)
     - 0
     - 0 (deck); 575 router markers read back on untouched nets
     - 18,628 placed
     - 3,157.6 of 4,679.6 um2, 67.5%
   * - dr-top3
     - calmar_ll, detailed routing of gr-top3 on eleven threads
     - all 64 router iterations; database lost
     - not timed
     - not timed
     - not timed
     - 0
     - 7 router markers, all at lane_north's edge pins
     - not recorded
     - not recorded
   * - dr-top4
     - calmar_ll, detailed routing of gr-top3 with the SRAM clocks mended, eleven threads; eco (masters only) and finish
     - GDS; first whole sign-off run (failures in ``calmar_ll_signoff.rst``)
     - -33.8 ps (extracted)
     - -1,087.6 ps
     - -18.7 ps (fast -37.5 ps)
     - 0
     - 1 router marker (a short at a top strap end under a partition pin)
     - 56,202 in the top
     - 45,054 of 85,453 um2, 52.7%
   * - gr-top4
     - calmar_ll, fourth clock tree (strong gates, trimmed delay buffers, padded early sinks) and global routing, in a build folder of its own
     - global routing
     - -28.9 ps
     - -1,235.6 ps
     - +9.1 ps (fast +5.0 ps)
     - 0
     - not routed in detail
     - not recorded
     - not recorded
   * - dr-top5
     - calmar_ll, detailed routing of gr-top4 after tie cells for every constant pin and slew repair to 80%, eleven threads; eco (die to the partitions, M8 and M9 at 12.5 um) and finish
     - GDS; second whole sign-off run (``calmar_ll_signoff.rst``)
     - -22.5 ps (extracted; sign-off -34.3 ps)
     - -181.1 ps
     - -41.5 ps (fast -31.7 ps; sign-off -28.3 ps)
     - 0
     - 0 router markers; no marker in sign-off's deck (230 of 1,147 windows)
     - 56,024 in the top
     - 45,026 of 85,453 um2, 52.7%
   * - gr-next
     - calmar_ll from synthesis with the register-keeping hook, far partitions inside the die, tie cells at placement, M8 and M9 at 12.5 um; up to global routing in a build folder of its own, two threads
     - global routing
     - -44.6 ps
     - -2,142.6 ps
     - -17.9 ps, 1 endpoint (fast -17.8 ps)
     - 0
     - not routed in detail
     - 55,895
     - not recorded
   * - gr-top6
     - calmar_ll from synthesis with the RTL of 2330951 (fabric port registers, replay latency 14), set-back floorplan with port buffer strips, fabric port registers in the port band, gates cloned by place; up to global routing in a build folder of its own, eight threads (``calmar_ll_gr6.rst``)
     - global routing
     - -14.3 ps
     - -33.4 ps
     - +5.0 ps (fast), +11.5 ps (slow)
     - 0
     - not routed in detail
     - 53,756
     - 52.4% at the floorplan
   * - dr-top6
     - gr-top6 routed in detail on eleven threads by the flow of 8d45afe (2 h 52 min in the router, 0 markers after seven iterations), eco stage of def228c (54 threshold-voltage swaps, no routing), finished and written to GDS (``calmar_ll_gr6.rst``, ``calmar_ll_eco.rst``)
     - GDS
     - +5.0 ps (extracted; -30.6 ps before the swaps)
     - 0
     - -1.3 ps (fast, 2 endpoints), +8.0 ps (slow)
     - 0
     - 0 router markers, no antenna violation
     - 53,756 at global routing
     - 52.4% at the floorplan
   * - eco-top6b
     - dr-top6 through the eco stage of 7e20c25 (54 threshold swaps for setup, 14 for hold, one of them into a partition's pin), finishing and the stream merge of ``flow/gds_merge.py`` (``calmar_ll_sixth_fixes.rst``); whole sign-off runs started at 501c1c4 (eco of b49358e) and 7e20c25: SIGNOFF OPEN, 25 passed
     - GDS
     - +5.0 ps (extracted, sign-off)
     - 0
     - +1.8 ps (sign-off, FF)
     - 0
     - 0 router markers; drc and lvs pass
     - 53,756 at global routing
     - 52.4% at the floorplan
   * - cts-e1
     - a new placement (RTL of 2330951 with the kept word count) through a tree stage that hangs the partitions' clock pins by their latency and pads nothing (``calmar_ll_sixth_fixes.rst``); not adopted
     - clock tree (estimates)
     - not repaired
     - not repaired
     - not repaired
     - not routed
     - not routed
     - 49,028 synthesized
     - 52% at the floorplan
   * - gr-e2
     - the same placement through the committed tree stage (padding kept, SRAMs on leaf buffers of their own) and global routing; e2b the same with shared SRAM leaves, to the tree
     - global route
     - -46.8 ps (-85.0 ps after the tree, e2b the same)
     - -1,673.0 ps
     - +4.3 ps (fast)
     - 0
     - not routed
     - 49,028 synthesized; 1,070 hold buffers at the tree (e2b 1,154)
     - 52% at the floorplan
   * - dr-top7
     - the seventh build: gr-e2's global route routed in detail on eight threads (3 h 21 min), eco of adeb853 (43 threshold swaps for setup, 24 for hold, five of them tree buffers), finishing and GDS (``calmar_ll_seventh.rst``); whole run started at adeb853: SIGNOFF FAIL, 24 passed
     - GDS
     - +5.9 ps (eco's extraction); sign-off: met in func, -17.3 ps on one shift-mode reset path
     - -17.3 ps (shift), 0 in func
     - +2.5 ps (eco, FF)
     - 0
     - 0 router markers; drc and lvs pass
     - 54,361 at global routing
     - 52% at the floorplan
   * - gr-e3
     - gr-e2's placement through a tree stage that lowers the clock gates whose subtrees hold buffers alone (``calmar_ll_gate_lowering.rst``)
     - global route
     - -39.3 ps (-69.4 ps after the tree); slow corner alone, outside make
     - -1,038.4 ps
     - +5.1 ps (slow; fast not loaded)
     - 0
     - not routed
     - 466 hold buffers at the tree (slow corner only)
     - 52% at the floorplan
   * - gr-e4
     - the same with inverter pairs taken out too: 199 gates in 885 copies, 1,714 buffers ahead of them; the committed tree stage (``calmar_ll_gate_lowering.rst``), through make
     - global route
     - +0.2 ps (-51.8 ps after the tree)
     - 0
     - +3.8 ps (fast)
     - 0
     - not routed
     - 56,028 at global routing; 1,383 hold buffers at the tree
     - 52% at the floorplan
   * - eco-7b
     - the seventh build's routed database through the eco stage of 8113233 (the flow's reset bound; 39 setup, 24 hold and 17 port-register threshold swaps), finishing and GDS (``calmar_ll_seventh.rst``); whole run at 8113233: SIGNOFF FAIL, 26 passed, slack and clocks failing only for their stale pending rows; second whole run at 7613b77 with those rows removed: SIGNOFF OPEN, 28 passed, open only the replay-latency goal ('tool:')
     - GDS
     - +5.9 ps (eco's extraction); sign-off: met in both modes
     - 0
     - +2.5 ps (eco, FF)
     - 0
     - 0 router markers; drc and lvs pass
     - 54,361 at global routing
     - 52% at the floorplan
   * - gr-e5
     - gr-e4's tree stage database routed globally with the layer adjustment on M2 raised to 0.5 and on M3 to 0.4 (outside make, both corners, six threads; ``calmar_ll_eighth.rst``); not adopted
     - global route
     - -13.6 ps
     - -277.0 ps
     - +3.8 ps (fast)
     - 0; M2 demand -21%, M3 -15%
     - not routed
     - as gr-e4
     - 52% at the floorplan
   * - gr-e8a
     - the eighth build: floorplan to global routing through make by the flow of 7fd2f5e (the reset bound of the flow's constraints, clock gates lowered); tree stage -107.8 ps after its repair (``calmar_ll_eighth.rst``)
     - global route
     - -65.8 ps
     - -4,936.4 ps
     - +4.8 ps (fast)
     - 0
     - not routed
     - 804 hold buffers at the tree
     - 52% at the floorplan
   * - gr-e8b
     - the same tree through the global-route stage of b47709f (956 buffers ahead of 525 clock gates whose enables missed setup)
     - global route
     - -60.4 ps
     - -636.0 ps
     - +2.7 ps (fast)
     - 0
     - routed in detail as dr-top8
     - 56,643 in the router stage's legalisation
     - 52% at the floorplan
   * - dr-top8
     - gr-e8b routed in detail (router stage of 8113233, 2 h 40 min, threads changed during the run) and repaired by the eco of 8113233 (``calmar_ll_eighth.rst``); not run through sign-off
     - eco
     - -7.6 ps (eco's extraction; -60.8 ps before the swaps)
     - -35.1 ps
     - +2.3 ps (eco, FF)
     - 0
     - 0 router markers
     - 56,643 in the router stage
     - 52% at the floorplan
   * - eco-7c
     - the seventh build's routed database through the eco stage of 0857230 (eco-7b's swaps and 13 more that keep 60 ps of setup into four partition scan inputs), finishing and GDS (``calmar_ll_seventh.rst``); whole run at 0857230: SIGNOFF OPEN, 28 passed, open only the replay-latency goal ('tool:'); flat timing met in both modes
     - GDS
     - +5.9 ps (eco's extraction); sign-off: met in both modes; flat +5.9 ps
     - 0
     - +2.5 ps (eco, FF)
     - 0
     - 0 router markers; drc and lvs pass
     - 54,361 at global routing
     - 52% at the floorplan
   * - clean-east
     - lane_east from an empty build folder by the lane flow of d63e3f8, four threads, 45 minutes to GDS (``lanes_clean_build.rst``); whole run with --record: SIGNOFF PASS, 27 passed
     - GDS
     - +102.4 ps (sign-off)
     - 0
     - +4.7 ps (sign-off, FF)
     - 0
     - drc and lvs pass
     - 266 hold cells (2,947 before)
     - 57.0% at placement, 61.6% at the end
   * - clean-north
     - lane_north likewise (``lanes_clean_build.rst``); whole run with --record: SIGNOFF PASS, 27 passed
     - GDS
     - +100.4 ps (sign-off)
     - 0
     - +0.5 ps (sign-off, FF)
     - 0
     - drc and lvs pass
     - 278 hold cells (2,946 before)
     - 57.1% at placement, 61.6% at the end
   * - cts-p1
     - the eighth build's placement through a tree stage that hangs the partitions' core_clk pins right after the tree, at the registers' mean before padding (``calmar_ll_partition_clocks.rst``); not adopted
     - tree
     - -144.9 ps
     - -32,734 ps
     - +1.2 ps (fast)
     - not routed
     - not routed
     - flat 400.6 to 508.1 ps
     - 52% at the floorplan
   * - cts-p3
     - the same placement through the committed tree stage of this record: the partitions' pins hung after the padding at the registers' mean (``calmar_ll_partition_clocks.rst``)
     - tree
     - -145.3 ps
     - -30,941 ps
     - +1.1 ps (fast)
     - not routed
     - not routed
     - flat 404.0 to 505.8 ps (eighth: 430.7 to 563.6)
     - 52% at the floorplan
   * - gr-p3
     - cts-p3 through the global-route stage of 0857230 (1,304 buffers ahead of 560 gates)
     - global route
     - -55.2 ps
     - -480.3 ps
     - -6.7 ps (fast, 9 endpoints)
     - 0
     - not routed
     - flat 389.3 to 585.6 ps (eighth: 405.5 to 637.5)
     - 52% at the floorplan
   * - gr-p3b
     - cts-p3 through the global-route stage with the gate skew step bounded by the registers' window (1,015 buffers ahead of 560 gates; ``calmar_ll_partition_clocks.rst``)
     - global route
     - -55.9 ps
     - -334.4 ps
     - -6.2 ps (fast, 8 endpoints)
     - 0
     - not routed
     - flat 389.3 to 534.0 ps
     - 52% at the floorplan
   * - cts-p5
     - the eighth build's placement through cts-p3's tree stage with two changes: a gate whose every register is early is padded ahead of its clock pin, not below it, and no gate is lowered (``calmar_ll_partition_clocks.rst``); not adopted yet
     - tree
     - -121.5 ps
     - -9,183 ps
     - +1.5 ps (fast)
     - not routed
     - not routed
     - flat 417.0 to 512.0 ps
     - 52% at the floorplan
   * - gr-p5
     - cts-p5 through the global-route stage of 0857230 (gate skew unbounded; 354 buffers ahead of 166 gates)
     - global route
     - -42.0 ps
     - -478.2 ps
     - -20.8 ps (fast, 53 endpoints)
     - 0
     - not routed
     - not read
     - 52% at the floorplan
   * - gr-p5b
     - cts-p5 through the global-route stage with the gate skew step bounded by the window (``calmar_ll_partition_clocks.rst``); not adopted
     - global route
     - -41.9 ps
     - -867.0 ps
     - -20.8 ps (fast, 53 endpoints)
     - 0
     - not routed
     - not read
     - 52% at the floorplan
   * - gr-9
     - the ninth build (``calmar_ll_ninth.rst``): clean partitions, tree stage of c387bdb, global-route stage of 0418d8a, through make
     - global route
     - -22.3 ps
     - -416.7 ps
     - -6.4 ps (fast, 14 endpoints)
     - 0
     - routing in detail when recorded
     - flat 398.2 to 509.7 ps; 55,616 cells
     - 52.2% at the floorplan
   * - dr-top9
     - gr-9 routed in detail (1 h 41 min on fourteen threads) and repaired by the eco stage of 0418d8a (``calmar_ll_ninth.rst``); not run through sign-off
     - eco
     - -5.2 ps (eco's extraction; -23.5 ps before the swaps)
     - -7.5 ps
     - +1.7 ps (eco, FF)
     - 0
     - 0 router markers
     - 5 pins over the slew limit
     - 52.2% at the floorplan
   * - lanes-10
     - both partitions from an empty build folder on the RTL with the mends (``calmar_ll_tenth.rst``), through make, four threads each
     - GDS, whole sign-off runs started at 2f060f2
     - +96.2 ps (lane_east), +113.9 ps (lane_north), final reports
     - 0
     - +4.3 ps and +3.3 ps (FF)
     - 0
     - 0 (sign-off drc passes)
     - 243 and 273 hold buffers
     - 57.4% at placement, 61.9% at the end
   * - cts-10
     - the tenth top build on lanes-10: tree stage with the port registers hung at the registers' mean (3237866), eight threads
     - clock tree
     - -23.9 ps
     - -68.1 ps (9 endpoints)
     - +1.5 ps (fast)
     - not routed
     - not routed
     - flat 398.8 to 484.0 ps; 1,367 hold buffers
     - 52.1% at placement
   * - gr-10
     - cts-10 through the global-route stage
     - global route
     - -26.3 ps
     - -67.2 ps (10 endpoints)
     - -2.2 ps (fast, 16 endpoints)
     - 0
     - not routed
     - flat 392.3 to 500.3 ps
     - 52.1% at placement
   * - dr-top10
     - gr-10 routed in detail (54 min, fourteen threads), eco stage's threshold swaps, finished; whole sign-off run at e26c4b9
     - GDS
     - +5.4 ps (finish's extraction; -27.4 ps before the swaps)
     - 0
     - +2.2 ps (FF)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 54,512 cells besides fillers and taps; one register clock pin at 82.8 ps of slew (TT)
     - 52.9% at the end
   * - eco-wires-10
     - the wire eco stage (``flow/tcl/eco_wires_top.tcl``) on dr-top10's swapped database, three runs on twelve threads; stopped each time (DRT-1231, then no convergence over the held nets, then a wire on a held net), not adopted
     - eco (not saved)
     - not timed
     - not timed
     - not timed
     - 0
     - 6,133 router markers after two passes, mostly among held copies
     - 20 repeaters, 3 clock repeaters, 1 clock buffer added, 34 nets
     - 52.9% at the end
   * - gr-11
     - cts-10 through the global-route stage with its wire repair (1f1b706): 102 repeaters and clock repeaters, 5 clock buffers
     - global route
     - -26.3 ps
     - -35.4 ps (3 endpoints)
     - -2.2 ps (fast, 16 endpoints)
     - 0
     - not routed
     - flat 392.3 to 500.3 ps (stage's report)
     - 52.1% at placement
   * - dr-top11
     - gr-11 routed in detail (50 min, fourteen threads), eco stage's threshold swaps, finished; whole sign-off runs at 13aa76b (``calmar_ll_eleventh.rst``)
     - GDS
     - +7.5 ps (finish's extraction; -20.4 ps before the swaps)
     - 0
     - +2.0 ps (FF)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - tx_clk pins 26.3 to 89.5 ps of slew; worst register clock pin 74.9 ps (SS)
     - 52.9% at the end
   * - gr-12
     - cts-10 through the global-route stage, wire repair also by distance over 100 um (not committed): 109 repeaters and clock repeaters, 5 clock buffers
     - global route
     - -3.5 ps
     - -5.0 ps (2 endpoints)
     - -2.2 ps (fast, 16 endpoints)
     - 0
     - not routed (killed out of memory, then stopped)
     - flat spread not read
     - 52.1% at placement
   * - dr-top13
     - gr-12 with a second wire repair after the stage's repairs (not committed; 16 more repeaters), routed in detail (51 min, fourteen threads), eco, finished; not adopted
     - GDS
     - -7.0 ps (finish's extraction; -34.4 ps before the swaps), u_lane3/scan_in[1]
     - -7.0 ps (1 endpoint)
     - +2.0 ps (FF)
     - 0
     - 0 router markers
     - no sign-off run
     - not read
   * - dr-top14
     - gr-12's first wire repair and a second on pins over 150 ps or 200 um after the stage's repairs (b037e63; 9 more repeaters), routed in detail (51 min, fourteen threads), eco, finished; whole sign-off run at b037e63 (``calmar_ll_eleventh.rst``)
     - GDS
     - +7.2 ps (finish's extraction; -10.9 ps before the swaps)
     - 0
     - +2.1 ps (FF)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - flat setup +2.8 ps at SS; flat skew core_clk 100.3 ps, tx_clk 101.6 ps
     - 52.9% at the end
   * - gr-15
     - the tenth build's tree remade through make from an empty build folder, through the global-route stage of 53f5cbc: the wire repairs of dr-top14, and tx_clk balanced again after the clock repeaters (9 BUFx4 pads; flat spread at the global routes 85.7 to 49.8 ps)
     - global route
     - -13.1 ps
     - -20.2 ps (3 endpoints)
     - -2.2 ps (fast, 16 endpoints)
     - 0
     - not routed
     - tx_clk flat spread 49.8 ps at the global routes
     - 52.1% at placement
   * - dr-top15
     - gr-15 routed in detail (58 min, fourteen threads), eco, finished; whole sign-off run at 53f5cbc (``calmar_ll_fifteenth.rst``)
     - GDS
     - +5.4 ps (finish's extraction; -17.0 ps before the swaps)
     - 0
     - +2.1 ps (FF)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - flat skew core_clk 95.0 ps, tx_clk 82.3 ps; flat setup -2.6 ps at SS func on one scan input path
     - 52.9% at the end

The placed pictures ``lane_east_placed.png``, ``lane_north_placed.png`` and
``calmar_ll_placed.png`` (runs p20-east, p20-north and p-top) show registers
coloured by unit, other cells grey and blocks as outlines. The choice of 20
blocks is recorded in ``buffer_depth.rst``, the top's outline and floorplan in
``calmar_ll_floorplan.rst`` and its first placement in
``calmar_ll_placement.rst``.

The first top synthesized to 64,154 cells, over the size bar of 1.5 times the
locked 34,000. Wide registers that loaded through a multiplexer a bit now load
through clock gates, the four CRC-24 generators of tx_control became one
linear sum a column, per-VC logic that serves one VC a cycle is shared, and the
staging buffer holds four beats; the top then synthesized to 49,019 cells
(8,741 registers, 188 clock gates), and to 49,723 with the later fixes (CI
synthesis at e8bc51d). Its 16 own chains hold at most 613 flops. The clock
tree is recorded in ``calmar_ll_cts.rst``, the top's routing stop in
``calmar_ll_route.rst``, the lanes' routing in ``lane_route.rst`` and
the partitions' sign-off runs in ``lane_east_signoff.rst`` and
``lane_north_signoff.rst``. ``signoff.csv`` holds the sign-off command's
figures of both partitions, written by ``signoff run signoff/LEVEL.toml
--record``. ``lane_east_routed.png`` and ``lane_north_routed.png`` show the
routed partitions of runs r2-east and e-north, ``calmar_ll_placed.png``
shows the placement of run p-top3, and ``calmar_ll_routed.png`` the top's
own routing of run dr-top15 (the fifteenth build, ``calmar_ll_fifteenth.rst``;
the partitions as outlines). The top's whole
sign-off runs are in ``calmar_ll_signoff.rst``.
