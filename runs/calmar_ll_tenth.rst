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

Top: whole sign-off run and flat checks of the first layout
-----------------------------------------------------------

The whole sign-off run of that layout (``-j 11``, ``--record``, at
``e26c4b9``) ends SIGNOFF FAIL with 27 checks passed: slack, electrical
(port buffers included), port skew, crossings, drc, lvs, rtl, equivalence,
bench, coverage, mutants, gate-level simulation and IR pass; clocks fails on
one register clock pin, ``u_replay_queue.issued_vc_q[2]$_DFF_P_/CLK`` at
82.8 ps of slew at TT against 60 ps (1 of 8,340 pins, both modes), which
the tree hangs straight on a trunk net (``clknet_6_0_0_core_clk_regs``,
driving four leaf buffers); the replay-latency goal is open. Power 117.95 mW,
cell area 8,009.6 um2, wire 619,570 um.

The project's own checks on that run's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - fails at SS func: -170.4 ps of setup at
       ``u_lane1/...u_tx_fifo.g_entry[3].entry_q[53]/SI``, seven scan-input
       paths into the partitions negative (-170.4 to -31.6 ps, -472.0 ps in
       all); hold +6.6 ps (SS) and +1.7 ps (FF, shift); shift mode met
   * - flat clock trees (``make clock-tree-calmar_ll``)
     - core_clk 460.9 ps and 101.2 ps of skew at SS func (``u_striper``'s
       gated registers 359.6 to 460.9 ps); tx_clk 348.5 ps and 112.5 ps
       (``u_lane0`` 343.8 ps, ``u_lane2`` 236.0 ps); FF and rx_rclk met
   * - SLVT share, utilization, IR over both levels
     - 9.3% of 54,496 cells; 51.9% at placement, 52.9% at the end; VDD
       1.472%, VSS 1.636%
   * - scan shift of the top's final netlist with both partitions'
     - 40 chains, 1,138 shifts at 10 ns, no wrong bit

The scan-input misses come from wires: each of the top's scan inputs into a
partition leaves a port buffer at the die's left edge and runs 107 to 388 um
to the partition's pin without a repeater. Flat timing read 554 ps of slew
(5.4 kOhm, 43.9 fF) at u_lane1's hold buffer behind ``scan_in[0]``, whose
delay then rose to 294 ps; the top's timing of the partition's view, whose
setup constraint is taken at a characterisation slew, gave +8.9 ps there.
The eco stage had flagged the same eight pins as under its 60 ps margin but
has only threshold swaps, which cannot shorten a wire. The tx_clk skew has
the same cause: one repaired wire of 141 um carries tx_clk to u_lane0 and
u_lane1, whose pins read 275 and 186 ps of slew in the flow. The clock-slew
pin hangs on a trunk net. The wire eco stage (``flow/tcl/eco_wires_top.tcl``,
run after the threshold swaps) is written for all three; its runs are below.

Top: wire eco
-------------

On the swapped database it finds the eight partition scan inputs under the
60 ps margin on wires over 100 um (u_lane1/scan_in[0] at 8.3 ps, 274.1 um),
the one register clock pin over 80 ps at SS (89.5 ps) and u_lane0's and
u_lane1's tx_clk pins over 150 ps (275.5 and 185.9 ps), and adds 20
repeaters, 3 clock repeaters and 1 clock buffer, each placed on or near the
Manhattan path and legalised with every other cell locked; 34 nets lose their
wires. Pin access over the die took 134 to 186 s on twelve threads.

The first routing of the 34 nets stopped 11 minutes into the router's first
pass with DRT-1231 on ``u_replay_queue.g_staging[1].data_q[39]/SE``, a pin of
a held scan-enable net (50 pins) that the eco did not touch and that has an
access point in the database. The stage now routes that net again too and
runs the router once more. That second routing counted 6,398 markers after
its first pass and 6,204 halfway through its second (2,927 in the first
attempt at the same point): the held nets' fixed copies, which the router
cannot change, so its passes do not converge; the run was stopped. The stage
then ended the router after its second pass. In the third run the first
attempt again stopped on the same pin (801 s), the second ran both passes
(1,539 s; 6,398 and then 6,133 markers), and releasing the held nets then
found that the router had written a wire onto the held net ``_00000_``, so
the stage stopped before saving. None of the three runs ended, and no figure
of this build comes from the stage; it is kept outside the make flow
(``flow/top.mk``), and the build's eco database is the threshold swaps'
alone. Left to try: the scan-enable net in the first routing, a fresh
router session for the retry, or routing the new nets without holding the
others.
