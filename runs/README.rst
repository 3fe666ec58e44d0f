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

The lane's placed picture is ``lane_east_placed.png`` (run p16-east), coloured
by unit. The choice of 20 blocks is recorded in ``buffer_depth.rst``.

The top synthesizes to nearly four times its planned 17,000 cells of its own,
and over the size bar of 1.5 times the locked 34,000. The transmit side alone
maps to about 33,000 cells in a unit synthesis (replay_queue 20,745, of which
the eight-entry write staging buffer, the 8 x 16 entry packet table and the
8:1 read and write multiplexers are most; tx_control 11,276). Reducing it is
the next work at the top, ahead of its placement.
