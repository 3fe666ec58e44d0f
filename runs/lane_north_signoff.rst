lane_north sign-off
===================

``signoff run signoff/lane_north.toml -j 7 --record`` ran whole on the routed
lane of the second pass in ``lane_route.rst`` (flow at commit ``938fda9``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 2 shorts: VDD to phy_rx_data[23] to txl_ready, VSS to txl_block[15]
   FAIL  routing      5 of 6 items passed
           fail shorts: 3 shorts: VDD to phy_rx_data[23] on M5 at 2.712 65.820 um, VSS to
           txl_block[15] on M5 at 45.720 0.044 um, VDD to txl_ready on M5 at 45.912 0.044 um
   PASS  bench        17 of 17 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M5.AUX.3: 3 of 'M5 may not bend' at (45.72, 0.08) in lane_north,
           (45.91, 0.08) in lane_north, (2.71, 65.80) in lane_north; stock blocks have none
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL lane_north (not signed off): 22 passed; failed: routing, drc, lvs, electrical

Repeated once the four faults stood in ``signoff/pending`` as rows of their
own items, the whole run ended:

.. code-block:: text

   SIGNOFF OPEN lane_north (not signed off): 22 passed; open: routing, drc, lvs, electrical

Every other check passed, among them gatesim (all twelve runs on the
synthesized and the final netlist, from three random starts and from all
ones, now that the assertions wait for a reset), mutants, coverage, crossings,
clocks, IR and power.

All four failures come from two faults of the partition's own build:

* lane_north carries its PHY and transmit pins on the M5 top and bottom
  edges, where the partition's M5 supply straps (``-extend_to_boundary``, 5.4
  um pitch) end. The pin placer placed ``phy_rx_data[23]``, ``txl_ready`` and
  ``txl_block[15]`` on strap ends, since the straps are built after the pins.
  The shapes short, and the strap and pin together form a bent M5 shape.
  lane_east, whose PHY pins are on M4, has no such overlap. The fix is a grid
  whose straps stop short of the edge pins, or pins placed clear of the
  straps; either needs lane_north rebuilt from its floorplan or power grid.
* The scan stitching connects each ``scan_out`` port to the net of its
  chain's last flop after ``buffer_ports`` has run. On lane_north that net
  also feeds logic, so ``scan_out[2]`` has no port buffer. The stitching must
  buffer the port.

The first whole run on this layout, before the eco stage's fix, also failed
``gds/wires`` and thousands of minimum-area and enclosure markers, because the
eco stage had saved the database after extraction and so lost every patch of
the router (see ``lane_route.rst``). A run with the fixed stage cleared those.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +108.7 / +205.9 / +253.1 ps
   * - hold slack, func, SS / TT / FF
     - +14.9 / +7.6 / +2.9 ps
   * - mean core_clk arrival at the registers, skew (SS)
     - 196.3 ps, 28.2 ps
   * - static IR drop
     - 0.99 mV, 0.14%
   * - power at the workload
     - 2.83 mW
   * - cells, area
     - 18,627 placed, 3,157.5 of 4,679.6 um2
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 29 of 30 and 18 of 20 caught

The project's own checks on the same layout (``make gray-bus-lane_north
clock-tree-lane_north slvt-lane_north utilization-lane_north
scan-shift-lane_north``) all pass: Gray buses at most 54.8 ps of spread and
141.4 ps from launch, clock trees core_clk 222.8/20.5, rx_rclk 222.9/32.5 and
tx_clk 119.2/5.7 ps (insertion/skew, slow corner, func mode), SLVT 5.5% of
18,627 cells, utilization 57.1% at placement and 67.5% at the end, and a
scan shift through all six chains of the final netlist with no wrong bit. In
shift mode the clock tree script leaves out the 2,067 core_clk and 1,320
rx_rclk clock pins behind clock gates that OpenSTA gives no edge while their
enable is held by a constant.

Repaired by the eco stage
-------------------------

Both faults were repaired on the routed database by the eco stage of commit
``ad94e07``, without routing the partition again, so its pins and its
timing views stay as the top placed them:

.. code-block:: text

   clear_straps_at_pins: 16 straps cut, 0 vias removed, 28 supply pin shapes cut or removed
   eco: 1 output ports without a port buffer: {scan_out[2]}
   eco: port_buffer_scan_out_2_ buffers scan_out[2]
   eco: 1 new, resized or moved cells, 2 nets routed again
   eco: 575 router markers after rerouting, 0 on rerouted nets

Every supply strap within 0.072 um of an edge pin now stops 0.12 um short of
it, and the supply pin shapes on it with it; ``scan_out[2]`` has a BUFx2 of
its own, and the port keeps its net name. The router's two passes over the
whole die took an hour on four threads. The 575 markers are M1 and M2
spacing on nets that the stage did not touch and whose wires it kept; the
router reads them back so from the database, and sign-off's deck (on its 36
sampled windows of 56) finds none of them. A first try named the new net after the buffer and left the port's
name on the buffer's input, so the written netlist joined the port to that
input (a loop, and an equivalence miss); the stage now renames the nets.

``signoff run signoff/lane_north.toml -j 8 --record`` on the repaired layout:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  gatesim      24 of 24 items passed, 950 s
   SIGNOFF PASS lane_north: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup and hold are unchanged (+108.7 ps and +2.9 ps at FF), static drop
0.14%, power 2.83 mW, 18,628 cells; coverage 100% of lines and 99.3% of
branches, mutants 29 of 30 and 18 of 20, with the bench of commit
``a4279c8``. The project's own checks on this layout pass with the same
figures as above (Gray buses at most 54.8 ps and 141.4 ps, clock trees
core_clk 222.8/20.5, rx_rclk 222.9/32.5, tx_clk 119.2/5.7 ps, SLVT 5.5%,
utilization 57.1% and 67.5%, scan shift through all six chains).
