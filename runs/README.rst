Runs
====

Every run of the flow that decided something, newest last. Timing is at the
slow corner with 5% derates and the uncertainty of the limits, with ideal
clocks (no tree is built yet). Hold is read with ideal clocks too, before any
hold repair. No run has reached global or detailed routing, so overflow and
DRC counts are not yet available.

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

The placed pictures ``lane_east_placed.png``, ``lane_north_placed.png`` and
``calmar_ll_placed.png`` (runs p20-east, p20-north and p-top) show registers
coloured by unit, other cells grey and blocks as outlines. The choice of 20
blocks is recorded in ``buffer_depth.rst``, the top's outline and floorplan in
``calmar_ll_floorplan.rst`` and its first placement in
``calmar_ll_placement.rst``.

The top synthesizes to nearly four times its planned 17,000 cells of its own,
and over the size bar of 1.5 times the locked 34,000. The transmit side alone
maps to about 33,000 cells in a unit synthesis (replay_queue 20,745, of which
the eight-entry write staging buffer, the 8 x 16 entry packet table and the
8:1 read and write multiplexers are most; tx_control 11,276). The top was
placed at this size all the same (run p-top), with the outline derived from
the synthesized area, and it meets core_clk at placement. Its 9,533 core_clk
scan flops need 1,589 in each of the six core_clk chains, against 1,000, so
reducing the register count remains the next work at the top.
