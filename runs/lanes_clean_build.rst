Partitions: clean build by the committed lane flow
==================================================

Both partitions were built from an empty build folder by the lane flow of
``d63e3f8`` (which holds the lane flow changes of ``158c6d0``: scan chains
stitched one clock-gate branch at a time, single-cut supply stacks, the
double spacing rule on the clock trunks only), in a separate checkout of that
commit, through make (``make signoff-lane_east`` and ``make
signoff-lane_north``), each on four threads (cores 0 to 3 and 4 to 7), side by
side. Synthesis to GDS and timing views took 45 minutes for each partition
(13:46 to 14:31 and 14:33); detailed routing 20 minutes of it.

The first whole run of each (no ``--record``) passed 27 checks and failed only
``record``: the new layouts are smaller than the recorded ones (cell area
2,882.2 um2 against 3,156.7 um2 for lane_east, wire length 77,468 um against
81,698 um; lane_north 2,883.7 against 3,157.6 um2, power 2.768 against
2.828 mW), beyond the 2% that the check allows. Whole runs with ``--record``
(``signoff run signoff/lane_east.toml -j 4 --record``, the same for
lane_north, 47 minutes each) then gave:

.. code-block:: text

   SIGNOFF PASS lane_east: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane_north: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their figures replace the partitions' rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_east before (layout of ``938fda9``)
     - lane_east clean build
     - lane_north before (``ad94e07``)
     - lane_north clean build
   * - hold cells (HB*) in the final netlist
     - 2,947
     - 266
     - 2,946
     - 278
   * - hold buffers put in by the tree stage
     - 2,603
     - 259
     - 2,537
     - 266
   * - cell area (um2, sign-off)
     - 3,156.7
     - 2,882.2
     - 3,157.6
     - 2,883.7
   * - setup / hold slack (ps, sign-off)
     - +108.3 / +2.1
     - +102.4 / +4.7
     - +108.7 / +2.9
     - +100.4 / +0.5
   * - utilization at the end (own script)
     - 67.5%
     - 61.6%
     - (not read)
     - 61.6%

The hold cells fell by a factor of ten because a scan hop now stays inside
one clock-gate branch, so launch and capture share a clock path. The old
layouts' detailed route took 2 h 36 min on four threads in its first form
(``runs/lane_route.rst``); this build's took 20 minutes on four threads.

Own checks on the clean build (``make gray-bus clock-tree-lane_east
clock-tree-lane_north slvt-lane_east slvt-lane_north utilization-lane_east
utilization-lane_north scan-shift-lane_east scan-shift-lane_north`` in the
same checkout):

.. code-block:: text

   Gray buses      lane_east at most 52.1 ps of spread and 139.2 ps from launch; lane_north 54.3 and 139.7 (limits 150, 700)
   clock trees     lane_east core_clk 228.1/23.8, rx_rclk 218.4/21.1, tx_clk 126.0/5.5 ps;
                   lane_north core_clk 226.8/23.4, rx_rclk 218.9/26.0, tx_clk 121.2/5.6 ps (SS, func); every mode and corner within its targets
   SLVT            lane_east 6.5% of 15,952 cells; lane_north 6.6% of 15,967
   utilization     57.0% and 57.1% at placement (target 58% within 1 point), 61.6% at the end
   scan shift      SCAN SHIFT PASS on both: 6 chains, 1,138 shifts at 10 ns, flow report compared

The scan trace of lane_east now agrees with the flow's scan report beside
its netlist, which the earlier layout's partial rebuild had overwritten.

Open
----

- The top's best database (the seventh build) still stands on the earlier
  partition layouts; the clean partitions' pins differ from theirs (the LEFs
  differ, for example a pin at y = 41.664 um where the old one had 41.280 um),
  so the top must be built again on them.
- lane_north's hold slack is +0.5 ps at FF. Flat timing of an earlier top read
  hold inside a partition a few ps worse than the partition alone.
