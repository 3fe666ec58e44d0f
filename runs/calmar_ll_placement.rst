Top placement
=============

The first placement of calmar_ll at full size used the lane views written
from the placed partitions (ideal clocks). Timing is at the slow corner with
5% derates and the limits' uncertainty, clocks ideal.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS
     - core_clk TNS
     - cells
   * - global placement (timing-driven)
     - -72.7 ps
     - -28,034.9 ps
     - 64,154 synthesized
   * - detailed placement, after repair_design and repair_timing
     - +0.3 ps
     - 0
     - 63,168 (12,930 taps)

Every other clock has at least 224 ps of setup slack, and hold is positive
everywhere with ideal clocks. The global route estimate has no overflow; M3
is the busiest layer at 23%.

The worst paths all start at the fab_out_ready port, which arrives 480 ps
into the cycle and fans out through a buffer tree of 9 or 10 cells to the
load enables of rx_buffer's output and skid registers:

.. code-block:: text

   0.3      core_clk       9 top    u_rx_buffer    fab_out_ready -> u_rx_buffer.fab_out_data[78]$_SDFFE_PN0P_/D

The worst register-to-register paths are in replay_queue (bank enables and
the send-end registers, 10 to 13 levels, +28 ps), rx_buffer (the core reset
into candidate_position_q, 10 levels, +31 ps) and from striper's ready_q into
tx_control's beat_data_q (12 levels, +35 ps). None is near the -44 ps goal,
so no RTL change is needed for timing at placement; after the clock tree the
fab_out_ready path, which keeps 382 ps after its 480 ps input delay and the
27 ps uncertainty, is the first to watch. The previous top netlist placed at
+9.2 ps.

The picture shows the data flow as planned: deskew_control along the rows
under the north partitions, striper beside u_lane1, rx_buffer under its banks
and in their channels, replay_queue and tx_control filling the logic band and
the hub beside the replay banks. The APB corner above the SRAM column stays
nearly empty, because apb_slave is drawn to reg_file beside the hub.

What failed or stays open:

- The six core_clk chains hold 1,588 or 1,589 flops each, against 1,000.
  The flow reports this as a warning and goes on.
- check_setup counts the four partitions' rx_rst_n pins as unconstrained,
  though set_max_delay bounds them; the flow's own check
  accepts an endpoint that a path delay bounds.
- No clock tree, routing, hold repair or IR analysis has run.
