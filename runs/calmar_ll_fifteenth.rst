calmar_ll: the fifteenth build
==============================

The fourteenth build (``calmar_ll_eleventh.rst``) missed the flat tx_clk
skew limit of 100 ps at SS by 1.6 ps: u_lane0, behind the global-route
stage's clock repeaters on its 141 um tx_clk wire, latest at 330.3 ps, and
u_lane2 earliest at 228.8 ps. The tree stage balances tx_clk at the
placement's estimates, before those repeaters exist, and no later step
balanced it again.

Flow of ``53f5cbc``: after the clock repeaters, the global-route stage
(``flow/tcl/global_route_top.tcl``) takes the flat tx_clk arrivals at the
global routes' estimates (a partition's pin with the internal latency of its
slow view) and puts a BUFx4_L ahead of every group of sinks earlier than the
latest by more than 50 ps, one a round, until none is; the latest sink is not
moved. The rest of the flow is that of ``b037e63``.

The whole build was made through make from an empty build folder on a new
machine: both partitions (four threads each, side by side), then the top.
The partitions' stage reports equal the tenth build's (lane_east +96.2 ps
setup, +4.3 ps hold at FF; lane_north +113.9 ps, +3.3 ps) and their whole
sign-off runs (``--record``, ``-j 3`` each, beside the top's placement and
tree) wrote the same figures to ``signoff.csv``: SIGNOFF PASS, 27 checks
each. The top's synthesis (48,236 cells), placement and tree stage equal the
tenth build's (tree stage: tx_clk flat spread 33.6 ps at the placement's
estimates; setup -23.9 ps, -68.1 ps over 9 endpoints; hold +8.7 ps and
+1.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - synthesis, floorplan, grid, placement
     - 12 min, four threads
     - 48,236 cells; -3.6 ps at placement with ideal clocks
   * - tree
     - 18 min, eight threads
     - as the tenth build
   * - global routing
     - 11 min, eight threads
     - first wire repair: 49 partition pins, 2 tx_clk pins, 5 register
       clock pins; 109 repeaters and 5 clock buffers. tx_clk at the global
       routes 239.7 to 325.4 ps flat (85.7 ps): u_lane0 325.4, u_lane1
       279.1, u_lane2 239.7, u_lane3 246.1 ps. Balance: 7, 2 and 0 groups
       padded in three rounds (9 BUFx4), then 275.6 to 325.4 ps (49.8 ps),
       u_lane2 298.1 and u_lane3 299.1 ps. Second wire repair: 3 pins, 9
       repeaters. Setup -13.1 ps, -20.2 ps over 3 endpoints; hold +5.8 ps,
       -2.2 ps over 16 endpoints (fast); no overflow (M2 16.7%, M3 23.3%)
   * - detailed routing
     - 58 min, fourteen threads (router 52.5 min, peak 30.1 GB)
     - markers 18,172, 2,573, 1,679, 73, 10, 10, then 0; 622,255 um
   * - eco
     - 6 min
     - -17.0 ps over 20 endpoints and -22.6 ps of hold at FF before; 32
       setup and hold swaps, 13 swaps on partition scan inputs, 6
       port-register swaps; 6 partition pins left under the 60 ps margin
       (u_lane3/scan_in[1] at 26.5 ps, from 12.8 ps)
   * - finishing, GDS
     - 3 min
     - setup +5.4 ps, hold +5.0 ps and +2.1 ps (fast)

The first run of the global-route stage put the pads in with the tree
stage's ``pad_clock_sinks``, which edits the database directly; the balance
itself came out as above, but ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state). The stage of ``53f5cbc`` puts the same pads
in by ``insert_buffer``. After the run, only comments of the stage's script
changed, and the stage hashes in the build folder were brought up to date
by hand.

Whole sign-off run (``-j 14``, ``--record``, started at ``53f5cbc``, with the
partitions' runs of this build in place, 38 minutes): SIGNOFF OPEN with 28
checks passed, open only the replay-latency goal. Setup 5.383 ps, hold
2.101 ps, power 117.98 mW, cell area 8,028.4 um2, wire 620,507 um (its rows
of ``signoff.csv``).

The project's own checks on that run's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat clock trees (``make clock-tree-calmar_ll``)
     - every clock within its limits, SS and FF, both modes: tx_clk 330.1 ps
       and 82.3 ps at SS (u_tx_reset_sync earliest at 247.9 ps, u_lane1
       258.1 to 262.9, u_lane2 279.9 to 285.6, u_lane3 280.5 to 286.2,
       u_lane0 325.4 to 330.1 ps; FF 205.8 and 59.0 ps); core_clk 462.1 ps
       and 95.0 ps at SS func (59.8 ps in shift; FF 293.8 and 71.1 ps);
       rx_rclk within 350/80 ps
   * - flat timing (``make flat-timing``)
     - misses setup at SS func by 2.6 ps on one path; shift met at SS
       (+264.4 ps); hold +5.0 ps at SS and +1.7 ps at FF
   * - SLVT share, utilization, IR over both levels
     - 9.3% of 54,628 cells; 51.9% at placement, 52.9% at the end; VDD
       1.486%, VSS 1.636% (top 1.248% and 1.437%)
   * - scan shift of the top's final netlist with both partitions'
     - 40 chains, 1,138 shifts at 10 ns, no wrong bit

Against the fourteenth build, the tx_clk skew at SS falls from 101.6 to
82.3 ps and the core_clk skew from 100.3 to 95.0 ps, with the tx_clk
insertion unchanged (330.1 ps against 330.3). The balance leaves 17.7 ps of
margin where it aimed at 50: the padded branches came out 20 to 25 ps
earlier in the extraction than at the global routes (u_lane1 279.1 to
258.1 ps, u_lane2 298.1 to 279.9 ps), u_lane0 unchanged (325.4 ps).

The flat setup miss is the path from the port ``scan_in[19]`` to u_lane3's
``scan_in[1]``, and in the partition through a hold cell to the SI pin of
``u_deskew_buffer.g_entry[3].entry_q[11]``: the port's buffer (BUFx16f_SL)
drives about 180 um of wire to ``place11727`` (BUFx12f_SL), which drives
about 200 um to the partition's pin; the hold cell inside the partition takes
183.8 ps with that wire's slew at its input. The first wire repair had put
two repeaters on the last wire (196.8 ps, 198.7 um); the stage's setup
repair took them out again, and the second wire repair, whose bound of
200 um follows from the thirteenth build, did not take the pin. At the
partition's view, whose setup is taken at a characterisation slew, the
same pin has 26.5 ps of margin after the eco's swaps, and every cell of the
top on the path is already SLVT. The fourteenth build, on the same tree,
met flat setup with +2.8 ps. A later capture clock for u_lane3 would cost flat hold where it is least (+1.7 ps at FF, into the same partition). No repair was tried.

``make handoff`` and ``make gray-report`` at ``118e7f8``: 18 SDC files read
cleanly with no unconstrained endpoint, pin table and LEF agree on 727
signal pins, GDS 244 cells over 305.694 x 362.633 um, 16 Gray buses within
150 ps and 700 ps in both modes at SS and FF.
