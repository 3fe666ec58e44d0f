Lane clock tree and routing
===========================

Both lane footprints were taken from the placed database through the clock
tree, global and detailed routing, fill and extraction to GDS with the flow's
own stages (``make final``). Repair stages hold the slow and the fast corner in
one session. Timing below is with 5% derates and the limits' uncertainty,
propagated clocks, placement or global-route estimates up to global routing
and extracted parasitics after it.

Hold repair after the tree
--------------------------

The first tree met its latency limits but left 3,856 hold endpoints at a
margin of 15 ps, nearly all of them scan inputs (SI) of flops whose chain
neighbour hangs on another clock-gate branch. Repair ran out of buffers:

.. code-block:: text

   final |       0 |    3299 |            0 |    +8.4% | -20.167 | -178.383 | u_lane.u_deskew_buffer.g_entry[16].entry_q[44]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The platform's list of barred cells (``*xp*``) also bars the kit's delay
cells (HB1xp67 to HB4xp67). The tree stage now frees them for hold repair
alone and repairs to a margin of 5 ps, which mends each endpoint with one
cell:

.. code-block:: text

   final |       0 |    2603 |            0 |    +9.2% |   5.001 |   0.000 | u_lane.u_elastic_buffer.g_entry[15].entry_q[65]$_DFF_P_/SI

.. list-table:: lane_east hold repair after the tree, both corners in one session
   :header-rows: 1

   * - run
     - margin
     - cells allowed
     - cells added
     - area
     - hold WNS after repair
   * - first
     - 15 ps
     - buffers
     - 3,299 (limit reached)
     - +8.4%
     - -20.2 ps
   * - second
     - 5 ps
     - buffers and HB delay cells
     - 2,603
     - +9.2%
     - +5.0 ps

Clock tree
----------

The tree is built by clock_tree_synthesis with LVT buffers (BUFx4, BUFx8,
BUFx12, root BUFx12) and clock wires estimated on M5. It has a sub-tree for
each of the 51 clock gates (about 66 flops each, in the FIFO and deskew
storage) under the three roots. Latency is from the clock port to the register
clock pins, rising edge, as report_clock_latency gives it; the skew includes
the 5% derates (early on the shortest, late on the longest branch), so it
reads about 20 ps above the spread of the branches' own delays.

.. list-table:: Clock latency after global routing (ps)
   :header-rows: 1

   * - lane
     - corner
     - core_clk insertion, skew
     - rx_rclk insertion, skew
     - tx_clk insertion, skew
   * - lane_east
     - slow
     - 244.9, 59.5
     - 240.1, 55.0
     - 140.8, 24.0
   * - lane_east
     - fast
     - 140.1, 34.6
     - 134.2, 27.6
     - 80.9, 14.6
   * - lane_north
     - slow
     - 238.8, 57.4
     - 240.7, 60.1
     - 140.0, 25.2
   * - lane_north
     - fast
     - 135.8, 31.9
     - 133.6, 29.5
     - 80.6, 15.4

Straight after the tree, before repair, core_clk read 223.4 ps and 47.7 ps
(lane_east, slow). Legalizing the 2,603 hold cells moved the sinks and grew
both figures by about 10 ps.

Timing by stage
---------------

.. list-table:: Setup and hold WNS (ps); TNS was 0 wherever WNS is positive
   :header-rows: 1

   * - lane
     - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - lane_east
     - placement (ideal clocks)
     - +182.2
     - -8.5
     - not run
     - not run
   * - lane_east
     - tree, before repair
     - +115.7
     - -45.3 (109 endpoints)
     - +275.2
     - -29.9 (507 endpoints)
   * - lane_east
     - tree, repaired and legalized
     - +116.3
     - +7.5
     - +269.4
     - +0.4
   * - lane_east
     - global route, repaired
     - +91.1
     - +16.6
     - +261.0
     - +5.0
   * - lane_north
     - placement (ideal clocks)
     - +182.3
     - -9.2
     - not run
     - not run
   * - lane_north
     - tree, before repair
     - +105.9
     - -45.5 (110 endpoints)
     - +277.1
     - -33.5 (501 endpoints)
   * - lane_north
     - tree, repaired and legalized
     - +103.3
     - +1.9
     - +254.4
     - -2.3 (4 endpoints)
   * - lane_north
     - global route, repaired
     - +72.6
     - +14.5
     - +253.7
     - +4.8

Global routing on M2 to M5 at a layer adjustment of 0.25 had no overflow on
either lane (lane_east 26.8% of the resources, lane_north 28.4%). Hold repair
at global route added 248 and 313 more cells.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total           536249        143587           26.78%             0 /  0 /  0

Detailed routing
----------------

Detailed routing on M2 to M5 converged on lane_east, though slowly: each of
the first three iterations, which rip up every net, took 30 to 45 minutes on
four threads, and the whole step 2 h 36 min.

.. list-table:: Router violations after each iteration, lane_east
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6 (stubborn tiles)
   * - violations
     - 7,240
     - 1,135
     - 689
     - 37
     - 4 (M3 spacing)
     - 0

The routed lane_east has 81,483 um of wire and 192,805 vias, and no antenna
violation (the kit has no antenna rules). lane_north followed the same course
(7,593, 1,170, 847, then 23 and 6 in the stubborn-tile iterations), but the
flow's stage limit of three hours (PD_TIMEOUT) stopped it in the 11th
iteration with 6 violations left, so it has no routed database yet. Its next
run needs a longer limit, for example PD_TIMEOUT=5h.

After fill and extraction (OpenRCX, the platform's rules) lane_east reads:

.. code-block:: text

   final: slow     setup       113.0          0.0         0
   final: slow     hold         14.8          0.0         0
   final: fast     setup       264.9          0.0         0
   final: fast     hold          2.1          0.0         0

Without derates the extracted tree of lane_east spreads over 34.5 ps on
core_clk (178.8 to 213.3 ps), 32.5 ps on rx_rclk (176.5 to 209.1 ps) and
11.8 ps on tx_clk (106.4 to 118.2 ps) at the slow corner, within the 400 ps
and 50 ps of core_clk and tx_clk and the 330 ps and 80 ps of rx_rclk. No
register clock pin has a slew above 40 ps at the slow corner.

Sign-off
--------

The first whole sign-off run of lane_east found two faults, neither in the
layout. txl_block[66] is an unread input, which the Interface manual
specifies (bit 66 unused, since the lane's scrambler chooses the inversion
bit). It is now listed under ``[[allow]]`` in both lane configurations. In
shift mode the receive reset had an input delay of 5.5 ns and the crossing
bound of 0.7 ns at once, which no layout can meet:

.. code-block:: text

   fail setup/shift/SS: -5.144 ns (at least 0), rx_rst_n to u_lane.u_bad_header_sync.u_toggle_sync.stage1_q[1]$_DFF_P_/D
   fail recovery/shift/SS: -5.0291 ns (at least 0), rx_rst_n to u_lane.u_rx_reset_sync.stage2_q$_DFF_PN0_/RESETN

The shift constraints now leave rx_rst_n without an input delay, as the
functional ones do, and an early run on the routed lane passes sdc,
constrained and exceptions with them. Every functional slack passed at all
three corners (setup +391.8 ps at SS, hold +17.3 ps at SS and +3.0 ps at FF),
as did placement, size, design, equivalence, grid, LVS, routing (no router
marker), crossings, corners and electrical. The other checks had not ended
when this record was written, and lane_north had not finished detailed
routing, so neither lane has a complete sign-off run yet.

Second pass: PHY receive data timed against the pin
---------------------------------------------------

The top's first tree showed hold misses of 103 ps at every partition's
``phy_rx_data`` pin. The partitions timed that input against the mean clock
arrival of their own registers, so their tree (about 100 ps at the fast
corner) was outside the hold check, while the top, which sees a partition only
through its timing view, met the tree inside the view's hold arc. The lane
constraints now time ``phy_rx_data`` against the ``rx_rclk`` pin (commit
``7e0a19b``), and sign-off's port entry says ``against = "pin"``. Read on
lane_east's first routed layout, the change shows the misses the lane must
carry:

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     hold      -112.3      -3462.6        32
   fast     hold       -80.4      -2504.1        32

Both lanes were routed again from their clock-tree databases, whose stages
are unchanged, with these constraints (global routing, detailed routing, eco
and finish, ``make final-LANE abstract-LANE`` with the earlier stages held by
``-o``). Hold repair at global routing added 344 cells on lane_east (280
endpoints) and 409 on lane_north (345), against 248 and 313 before. Setup and
hold after repair read as before (lane_east +91.1 / +16.6 ps slow, +5.0 ps
fast hold; lane_north +72.6 / +14.5 / +4.8 ps).

.. list-table:: Router violations after each iteration, second pass
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - later
     - time, threads
   * - lane_east
     - 7,162
     - 834
     - 763
     - 64
     - 9, 4, 4, 0
     - 2 h 56 min, 5
   * - lane_north
     - 7,591
     - 1,150
     - 951
     - 86
     - 26, then 10 for 16 iterations, 0 at the 22nd
     - 2 h 19 min, 7

The machine ran both lanes and the top's routing side by side, with more
threads than cores, so the times are long.

The eco stage
-------------

A stage between detailed routing and finishing now repairs what is still
failing against extracted parasitics (``flow/tcl/eco.tcl``). Its first form
repaired to the flow's margins and rerouted the touched nets in the same
session. Three things came out of its runs:

* Given a guide for every net by incremental global routing, the router takes
  up every net again over its old wires (211,450 violations at 30% of the
  first iteration on lane_east). With the guides of untouched nets cleared it
  routed only 993 guides, but still counted 222,099 violations at 30% on
  lane_north, so rerouting after a repair is not usable yet. Both runs were
  stopped.
* Extraction drops the router's patches from the database, and the stage
  saved the database after it. lane_north's first sign-off run then read no
  patch at all (10,387 V1 enclosure markers, 8,068 M2 minimum-area markers).
  Extraction now runs in a session of its own (``flow/tcl/eco_extract.tcl``),
  whose database is not kept.
* Both lanes met setup and hold with extracted parasitics before any repair
  (lane_north +108.7 ps setup, +2.9 ps fast hold), and the flow's own 5 ps
  margin had called for 71 hold cells. The stage now repairs only a check that
  fails, and passes the routed database on unchanged otherwise.
