calmar_ll: the tenth build
==========================

The tenth build lays out the RTL after the receive, arbitration, rotation
and crossing mends (``368b5ff``, ``f5c6490``, ``00a9edf`` at the top,
``9edc7a5`` in the lanes) with the flow's SRAM derate taken from the
constraints (``6d65aa8``). It was made through make from an empty build
folder: both partitions, then the top from synthesis.

Partitions
----------

Both partitions were synthesized and laid out by the committed lane flow on
four threads each, side by side, about 24 minutes each from the floorplan to
their timing views (flow's final report, 5% OCV):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - hold buffers
     - sign-off
   * - lane_east
     - +96.2 ps
     - +19.4 ps
     - +4.3 ps
     - 243
     - SIGNOFF PASS, 27 passed
   * - lane_north
     - +113.9 ps
     - +17.4 ps
     - +3.3 ps
     - 273
     - SIGNOFF PASS, 27 passed

The whole runs (with ``--record``, started at ``2f060f2``) took about 45
minutes each on two cores. The first pair of runs was stopped when the
crossings check (``--only crossings`` on the same layouts) showed that the
lanes' reset crossing list still named ``tx_srst_q`` and the receive reset
synchronizer, which no longer cross; synthesis also keeps one registered
receive reset for the bad-header and overflow instances. With the list
mended both pass.

The project's own checks on those runs' extractions all pass:

.. list-table::
   :header-rows: 1

   * - check
     - lane_east
     - lane_north
   * - clock trees, SS func, insertion/skew (``make clock-tree-LEVEL``)
     - core_clk 226.7/24.1, rx_rclk 225.3/31.7, tx_clk 124.4/4.7 ps
     - core_clk 227.9/24.9, rx_rclk 224.1/32.6, tx_clk 121.2/5.7 ps
   * - Gray buses, worst launch to synchronizer and spread (``make gray-bus-LEVEL``)
     - 152.7 ps, 49.8 ps
     - 141.9 ps, 52.8 ps
   * - SLVT share (``make slvt-LEVEL``)
     - 6.8% of 16,053 cells
     - 7.0% of 16,100 cells
   * - utilization at placement and at the end (``make utilization-LEVEL``)
     - 57.4%, 61.9%
     - 57.4%, 61.9%
   * - scan shift (``make scan-shift-LEVEL``)
     - 6 chains, 1,138 shifts, no wrong bit; trace agrees with the flow's report
     - the same

Top: the tree stage
-------------------

The top synthesized to 48,236 cells (49,028 before the mends), 8,340
registers and 187 clock gates.

The port registers had been the tenth build's first question. On the ninth
build sign-off read a core_clk port skew of 58.3 ps against 44.4 ps, with the
fabric port registers along the bottom edge late. Two causes were found. The
eco stage's port-register swaps measured each register against the mean of
the port registers alone, where sign-off counts from the mean of all the
clock's registers (``mean_clock_arrival``), so the flow steered towards the
wrong centre; it now uses the mean of all registers (``port_skew_vt.tcl``).
And the tree stage never looked at the port registers: at the tree stage of
this build the bottom edge's groups lay 46 to 72 ps after the registers'
mean. A new step (``hang_port_registers`` in ``clock_tree.tcl``) moves every
port register more than 22 ps from the mean: free registers in groups of at
most 12 within 20 um, each group behind a relay buffer at its centroid, and
the relay fed by a buffer that stands beside the driver of the free tree net
that brings the group nearest the mean (six candidates timed). A first form
put that buffer at the group and made a long branch of a trunk net, which
delayed the whole subtree below it by 50 ps (the replay queue's registers
came out at 531.4 ps on a trial on the ninth placement); with the buffer
beside the driver the trunk takes only a pin.

.. code-block:: text

   cts: 321 core_clk port registers, registers' mean 430.0 ps
   clock_tree: 10 port registers near (6.5, 2.9): widest 49.1 ps from the target before, 2.4 after on clkbuf_port_0
   clock_tree: 11 port registers near (17.0, 2.8): widest 71.1 ps from the target before, 1.3 after on clkbuf_port_1
   ...
   clock_tree: port registers: 11 groups, 106 registers moved, 6 outside the window behind other cells
   clock_trim: core_clk flat arrivals 398.8 to 484.0 ps (spread 85.2)

The flat spread fell from 101.3 ps after the gate lowering to 85.2 ps.
After the stage's repair the tree stage ends at -23.9 ps of setup, -68.1 ps
over 9 endpoints, and +8.7 and +1.5 ps of hold at SS and FF with 1,367 hold
buffers; the ninth build ended the same stage at -56.8 ps, -289.6 ps over 47
endpoints.

Top: global and detailed routing, eco
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - synthesis, floorplan, grid, placement
     - 15 min, four threads
     - 48,236 cells; 52.1% of the core at placement
   * - tree
     - 21 min, eight threads
     - flat arrivals 398.8 to 484.0 ps; 1,367 hold buffers; setup -23.9 ps,
       -68.1 ps over 9 endpoints; hold +8.7 ps, +1.5 ps (fast)
   * - global routing
     - 10 min, eight threads
     - gate skew step: no gate delayed; setup -26.3 ps, -67.2 ps over 10
       endpoints; hold +5.8 ps, -2.2 ps over 16 endpoints (fast); no
       overflow (M2 16.7%, M3 23.3%)
   * - detailed routing
     - 54 min, fourteen threads
     - markers 18,019, 2,396, 1,688, 85, 11, 10, 10, then 0; no antenna
       violation; no scan input needed a port buffer
   * - eco
     - 7 min
     - -27.4 ps (13 endpoints) and -23.8 ps of hold at FF before; 33 hold
       swaps, 5 port-register swaps, 58 cells swapped in all; setup +5.4 ps,
       hold +6.6 ps and +0.9 ps (fast), no slew miss; core_clk port
       registers at most 42.8 ps from the registers' mean (51.1 before);
       8 partition scan inputs left under 60 ps of setup (u_lane1/scan_in[0]
       at 8.9 ps), no swap widened them
   * - finishing, GDS
     - 3 min
     - setup +5.4 ps, hold +6.6 ps and +2.2 ps (fast); 54,512 cells besides
       fillers and taps

The ninth build needed 1 h 41 min of detailed routing from 18,722 markers
and ended its eco at -5.2 ps on four endpoints with five slew misses and its
widest port register 55.0 ps from the port registers' own mean. The routed
picture is ``calmar_ll_routed.png``.
