Lane buffer depth
=================

The elastic and deskew buffers were sized at 16 blocks in the plan, with 12 to
24 accepted after trial synthesis, choosing the depth that brings a lane
nearest 22,000 placed cells.

The first synthesis at 16 blocks gave a lane far smaller than planned:

.. code-block:: text

   cells 14041
   registers 3905
   clock_gates 43

Placed at 16 blocks, lane_east held 13,539 cells with 800 taps at 54.6%
utilization, core_clk setup slack +184.3 ps and hold -11.2 ps (ideal clocks,
slow corner, 5% derates).

The depth was raised to 24, the top of the accepted range. The floorplan and
scan check then refused the receive-clock chains:

.. code-block:: text

   OPEN utilization: 66.2% of the core, against 58% within 2 points
   FAIL chains: 2 faults, for example chain 3 holds 1013 flops; chain 4 holds 1014 flops

The elastic buffer's storage is clocked by rx_rclk, and at 24 blocks two
chains can't hold it within 1,000 flops each. 20 blocks is the deepest buffer
that six chains scan:

.. code-block:: text

   cells 15050
   registers 4463
   OPEN utilization: 60.1% of the core, against 58% within 2 points
   PASS chains: 4461 flops in chains 0:760 1:761 2:761 3:881 4:882 5:416 (chain:flops)

.. list-table::
   :header-rows: 1

   * - blocks
     - synthesized cells
     - flops
     - utilization at global placement
     - largest rx_rclk chain
   * - 16
     - 14,041
     - 3,905
     - 54.1%
     - within limit
   * - 24
     - not recorded
     - not recorded
     - 66.2%
     - 1,014 flops (over)
   * - 20
     - 15,050
     - 4,463
     - 60.1%
     - 882 flops

The bench gave the same verdicts at 16, 24 and 20 blocks (ten of eleven runs
pass, workload 6,577 and 6,588 core cycles). A lane at 20 blocks is still well
under the planned 22,000 cells, and its starting utilization is 0.1 point over
the 60% that the check allows, because the outline is still the plan's first
estimate. The lane outline was then derived from this area at 58%: 65.88 x 75.60 um
for lane_east (75.60 x 65.88 um for lane_north), which gave 57.0% at global
placement and core_clk slack of +194.5 ps. The top outline that follows from
it is still to be re-derived. Timing at 20 blocks was read only at global
placement in the continuous-integration flow.
