calmar_ll: partition clock pins hung after the tree
===================================================

Cause
-----

On the seventh build after its third eco, flat core_clk skew is 134.9 ps at
SS (``make clock-tree-calmar_ll``): the north partitions' registers arrive
latest (u_lane2 483.6 to 504.1 ps, u_lane3 482.6 to 503.1 ps), the top's
registers mostly at 390 to 435 ps. The clock path to ``u_lane2/core_clk``,
read on that build with the partitions' slow views:

.. code-block:: text

   port core_clk (111.9, 0.0 um)
   wire12402                BUFx12f_SL   43.7 ps  (121.2, 61.6)
   clkbuf_0_core_clk        BUFx12_SL    90.1 ps  (129.4, 144.5)
   clkbuf_1_0_0_core_clk    BUFx12_SL   121.2 ps  (100.7, 138.2)
   clkbuf_2_0_0_core_clk    BUFx12_SL   156.1 ps  ( 76.4, 120.2)
   max_length12403          BUFx16f_SL  180.4 ps  ( 89.6, 119.3)
   clkbuf_leaf_45_core_clk  BUFx8_L     268.4 ps  (223.1, 133.1), drives u_lane2 and u_lane3
   u_lane2/core_clk                     280.5 ps  (182.3, 134.2); u_lane3/core_clk at (267.8, 134.2)

The tree builder keeps the partitions on its macro tree with the clock gates,
and that tree reached the north pair through the west of the hub and back,
some 150 um out of the way, with one BUFx8 over the last 90 um. The
partitions then set the floor that the tree stage's trim keeps (the "latest
without delay buffers"), and every other branch is padded up towards it.

Fix
---

The tree stage now takes the partitions' core_clk pins off before the tree,
as it does the SRAMs', and hangs them once the trim and the padding have set
the registers' window: each pin gets a BUFx12 of its own beside the driver of
the free register-tree net that brings the pin's flat arrival (its arrival
plus the view's latency, 196.4 ps for lane_east and 196.6 ps for lane_north
at SS) nearest the mean arrival of the core_clk registers. Eight candidates
are ranked by a rough estimate (30 ps for the buffer, 0.6 ps an um) and timed
from placement estimates (``hang_partition_clocks`` in
``flow/tcl/clock_tree.tcl``).

Runs
----

All on the eighth build's placement, outside make with the flow's stage
scripts and both corners; the eighth build's own tree and global route are
the baseline (``calmar_ll_eighth.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - flat arrivals after the tree (placement estimates)
     - tree stage after repair
     - global routing
   * - eighth (baseline)
     - partitions on the macro tree
     - 430.7 to 563.6 ps (132.9)
     - -107.8 ps, -21,862 ps over 826
     - -60.4 ps, -636.0 ps over 42; hold +2.7 ps (fast); flat 405.5 to 637.5 ps
   * - cts-p1
     - hung right after the tree, at the registers' mean before the trim and padding (405.9 ps)
     - 400.6 to 508.1 ps (107.5); partitions at 395 to 472 ps, below the padded window
     - -144.9 ps, -32,734 ps over 764
     - not run
   * - cts-p2
     - hung after the padding, candidates within 60 um of the pin, buffer halfway
     - u_lane3 on an SRAM leaf at 619.8 ps, u_lane0 and u_lane1 at 540 and 518 ps: no near net is early enough
     - stopped
     - not run
   * - cts-p3 / gr-p3
     - hung after the padding at the registers' mean (434.3 ps), candidates from the whole free tree, buffer beside the driver
     - 404.0 to 505.8 ps (101.8); partitions at 471.9, 421.3, 433.0 and 432.2 ps
     - -145.3 ps, -30,941 ps over 756
     - -55.2 ps, -480.3 ps over 58; hold +16.5 ps (slow), -6.7 ps over 9 (fast); no overflow; flat 389.3 to 585.6 ps

cts-p3 is the committed tree stage. Its partitions sit inside the registers'
window, and the floor of the trim is now a register (the fabric port register
``u_replay_queue.in_data_q[5]``, 505.6 ps) rather than a partition pin. The
tree stage's repair ends worse than the baseline because the clock-gate
enables get worse: of the 756 endpoints that miss after it, 585 are the
replay queue's gate enables, worst ``in_vc_q[0]`` into
``g_table[6].g_entry[3].u_entry_gate`` at -145.3 ps, while the top's other
paths improved (worst -66.2 ps against -106.4 ps). Without the partitions the
macro tree, which holds the gates, balances to a lower insertion, and the
gates are clocked earlier than their launching registers. The global-route
stage's gate skew step (1,304 buffers ahead of 560 gates) recovers most of it:
global routing ends 5 ps better than the baseline, with a fast-corner hold
miss of 6.7 ps that the later stages repair.

The flat spread at global routing (global-route estimates) is 196.3 ps against
the baseline's 232.0 ps: both are far wider than after the tree, because the
gate skew step makes the registers behind each delayed gate later by the
same delay, and the latest of them now lie past the registers' window. The
flat skew is therefore not yet closed by this change alone.

The gate skew step bounded by the window
----------------------------------------

The gate skew step now delays a gate only while the latest register behind
it stays below the latest core_clk register before the step (510.9 ps on
cts-p3's database, placement estimates). cts-p3's database through the
global-route stage with that bound (run gr-p3b, outside make, both corners,
five threads):

.. code-block:: text

   gate_skew: 1015 buffers ahead of 560 clock gates          (gr-p3: 1,304)
   global_route: slow setup  -55.9   -334.4   37             (gr-p3: -55.2, -480.3, 58)
   global_route: slow hold    +6.8;  fast hold  -6.2  -39.7  8
   flat core_clk arrivals at global routing: 389.3 to 534.0 ps (144.8)   (gr-p3: 389.3 to 585.6)

The bound is in the committed global-route stage. The flat spread at global
routing is still over 100 ps: the global-route estimates move the latest
registers later than the placement estimates that the bound reads, and the
earliest registers (389.3 ps) are the ones that the padding had brought to
the window's foot before the routes were known.

Padding ahead of the gates, tried on the same placement
-------------------------------------------------------

The padding put a buffer below a gate for each early group of its registers,
which makes the gate's own clock pin relatively earlier still and costs its
enable the same time. A tree stage that pads ahead of a gate whose every
register is early (the gate and its registers move later together), and
lowers no gate, was run on the eighth build's placement (cts-p5, outside make,
four and six threads):

.. code-block:: text

   padding: 500, 31 and 6 groups (cts-p3: 955, 104 and 3)
   flat core_clk arrivals after the tree: 417.0 to 512.0 ps (95.0)
   tree stage after repair: -121.5 ps, -9,183 ps over 379 endpoints (cts-p3: -145.3 ps, -30,941 ps over 756)
     of them 164 gate enables (-6,749 ps), 175 other top paths (worst -39.6 ps)
   global routing, gate skew unbounded (gr-p5): -42.0 ps, -478.2 ps over 72; hold -20.8 ps over 53 at fast

The same padding with the gates lowered after it (cts-p4) spread the flat
arrivals to 402.4 to 552.9 ps after the lowering and was stopped. cts-p5
halves the tree stage's misses but leaves more hold to repair at global
routing. Through the bounded gate skew step (gr-p5b, four threads) it ended
at -41.9 ps, -867.0 ps over 87 endpoints, hold -20.8 ps over 53 at fast:
worse than gr-p3b on every count but the worst path. Not adopted.
