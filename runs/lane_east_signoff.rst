lane_east sign-off
==================

``signoff run signoff/lane_east.toml -j 8`` ran whole on the routed lane of
``lane_route.rst`` (flow at commit ``5cdc357``), in 19 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
   SIGNOFF FAIL lane_east (not signed off): 25 passed; failed: gatesim

The first whole run, before it, had also failed structure (``txl_block[66]``,
which the lane does not read, now under ``[[allow]]``) and shift-mode slack
(rx_rst_n held a 5.5 ns input delay against its 0.7 ns crossing bound, now
removed from ``constraints/lane_shift.sdc``). Both passed in the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +113.0 / +227.3 / +268.2 ps
   * - hold slack, func, SS / TT / FF
     - +14.8 / +8.1 / +2.1 ps
   * - core_clk latency and skew at the registers (SS)
     - 195.1 ps, 22.0 ps
   * - static IR drop
     - 1.09 mV, 0.16%
   * - power at the workload
     - 2.78 mW
   * - DRC
     - 0 violations; 13,757 markers in 13 rules that stock blocks break too
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 86.7% and 85% of mutants

Every gate-level run fails at 2 ns from the all-ones start, on the slot
assertion of tx_gearbox in one of the lanes that stay RTL in this run
(``u_lane2``). An all-ones start holds a registered reset high for the first
edges, before the reset synchronizer's output reaches it, and the assertions
of the lane and top units are judged then. The gate-level netlists themselves
were not reached. The assertions need a guard that holds them off until a
reset has been seen; since that changes the lane RTL, it waits for the lanes'
next rebuild, together with the partition's ``phy_rx_data`` hold fix.

The project's own checks on the same layout, with the sign-off command's
extracted parasitics: Gray buses at most 53.8 ps of spread and 139.3 ps from
launch (``make gray-bus-lane_east``), clock trees within 400/50 ps for core_clk
and tx_clk and 330/80 ps for rx_rclk at both corners and modes
(``make clock-tree-lane_east``), SLVT 5.5% of 18,525 cells, utilization 57.0%
at placement and 67.2% at the end, and a scan shift through all six chains of
the final netlist with no wrong bit (``make scan-shift-lane_east``).

Second pass
-----------

The lane was routed again with ``phy_rx_data`` timed against the pin (see
``lane_route.rst``), and the assertions now wait for a reset. Its first whole
run on the new layout (``signoff run signoff/lane_east.toml -j 5``, flow at
``938fda9``) passed 25 checks and every gate-level run (24 of 24: twelve runs
on two netlists). gatesim still failed on one item, because the run had read
``signoff/pending`` while it still held the row for the gate-level runs:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row lane_east:gatesim: remove the row
   SIGNOFF FAIL lane_east (not signed off): 25 passed; failed: gatesim

With the row removed, the whole run was repeated (``signoff run
signoff/lane_east.toml -j 5 --record --out build/signoff_runs/lane_east_whole``):

.. code-block:: text

   SIGNOFF PASS lane_east: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +108.3 / +227.6 / +268.5 ps
   * - hold slack, func, SS / TT / FF
     - +15.7 / +7.6 / +2.1 ps
   * - mean core_clk arrival at the registers, skew (SS)
     - 195.0 ps, 21.8 ps
   * - static IR drop
     - 1.09 mV, 0.16%
   * - power at the workload
     - 2.79 mW
   * - cells, area
     - 18,621 placed, 3,156.7 of 4,679.6 um2
   * - DRC
     - 0 violations
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 29 of 30 and 18 of 20 caught

The own checks on the layout of the first run (``make gray-bus-lane_east
clock-tree-lane_east slvt-lane_east utilization-lane_east
scan-shift-lane_east``) pass: Gray buses at most 53.7 ps of spread and 139.2
ps from launch, clock trees core_clk 223.8/22.6, rx_rclk 219.6/25.9 and tx_clk
124.1/6.4 ps (slow corner, func mode), SLVT 5.5% of 18,621 cells, utilization
57.0% at placement and 67.5% at the end, and a scan shift through all six
chains of the final netlist with no wrong bit.

Repeated on the current bench
-----------------------------

The bench gained the second phase of ``replay_latency`` and the link-request
tag check after the run above, so the whole run was repeated on the same
layout at commit ``dcfc644`` (``signoff run signoff/lane_east.toml -j 4
--record --out build/signoff/lane_east``, 51 minutes on four cores while the
top was routing):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 564 s
   PASS  bench        17 of 17 items passed, 1943 s
   PASS  coverage     3 of 3 items passed, 1945 s
   PASS  ir           2 of 2 items passed, 2423 s
   PASS  drc          3 of 3 items passed, 2789 s
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  mutants      2 of 2 items passed, 3033 s
   SIGNOFF PASS lane_east: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The 16 recorded figures in ``signoff.csv`` came out unchanged.
