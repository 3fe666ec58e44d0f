calmar_ll: the eleventh to fourteenth builds
============================================

The tenth build (``calmar_ll_tenth.rst``) left three misses that only wires
could mend: seven scan inputs into the partitions failing flat setup at SS
(-170.4 ps) on long unrepeated wires, tx_clk skew of 112.5 ps behind one
141 um wire into u_lane0 and u_lane1, and one register clock pin at 82.8 ps
of slew at TT on a trunk net. The wire eco written for them on the routed
database never ended. The eleventh to fourteenth builds make the same
repairs inside the global-route stage instead, before the repairs and the
detailed route, on the tenth build's tree-stage database (the partitions,
synthesis, placement and tree are unchanged: their stage hashes agree).

The eleventh build
------------------

Flow of ``1f1b706``: ``flow/tcl/wire_repair.tcl``, sourced by the
global-route stage after its first global route, puts

- repeaters (BUFx6f_L) about every 70 um along the Manhattan path on each
  wire into a partition's signal pin over 150 ps of slew at the global
  routes' estimates (42 pins),
- clock repeaters (BUFx8_L) on a partition's tx_clk wire over 150 ps
  (u_lane0 at 242.8 ps, 141.3 um; u_lane1 at 193.6 ps),
- a clock buffer of its own (BUFx4_L) beside each register whose clock pin
  is over 75 ps (5 registers, among them
  ``u_replay_queue.issued_vc_q[2]`` at 108.0 ps),

then legalizes, routes the changed nets again and goes on to the stage's
repairs. 102 repeaters and clock repeaters and 5 clock buffers went in.

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - global routing
     - 12 min, fourteen threads
     - setup -26.3 ps, -35.4 ps over 3 endpoints (tenth: -67.2 ps over 10);
       hold +5.8 ps, -2.2 ps over 16 endpoints (fast); no overflow (M2
       16.7%, M3 23.3%)
   * - detailed routing
     - 50 min, fourteen threads
     - markers 18,034, 2,420, 1,711, 70, 10, 10, then 0; 620,410 um
   * - eco
     - 7 min
     - -20.4 ps over 20 endpoints and -23.5 ps of hold at FF before; 62
       threshold swaps; setup +7.5 ps, hold +5.4 ps and +2.0 ps (fast); 8
       partition scan inputs left under the stage's 60 ps margin
   * - finishing, GDS
     - 3 min
     - setup +7.5 ps, hold +5.4 ps and +2.0 ps (fast)

Probed on the finished database and its extraction: tx_clk at the four
partitions' pins 61.6, 26.3, 74.8 and 89.5 ps of slew (tenth: 275 and
186 ps at u_lane0 and u_lane1), and the worst register clock pin 74.9 ps
at SS. Four scan inputs still had long wires without a repeater:
u_lane1/scan_in[1] 435.6 ps of slew over 276.0 um, u_lane2/scan_in[2]
323.3 ps over 234.0 um, u_lane0/scan_in[1] 260.7 ps over 223.9 um and
u_lane0/scan_in[2] 234.2 ps over 225.6 um.

Whole sign-off run (``-j 11``, ``--record``, at ``13aa76b``): SIGNOFF FAIL
with 26 checks passed. clocks failed only because the pending rows for the
clock-slew pin (``slew/func/TT``, ``slew/shift/TT``) had nothing failing
under them; levels failed because the partitions' own whole runs were
running at the same time and their folders were empty; the replay-latency
goal is open. slack (42 of 42), electrical, drc, lvs, IR and the rest
passed. Setup 7.455 ps, hold 2.045 ps, power 106.92 mW, cell area
8,024.7 um2, wire 620,410 um.

With the two clock-slew rows removed from ``signoff/pending`` (``3ff885b``)
and the partitions' whole runs finished first (both SIGNOFF PASS, 27 checks
each, ``--record``, at ``13aa76b``), the whole run was made again
(``-j 14``, ``--record``, 43 minutes): SIGNOFF OPEN with 28 checks passed,
open only the replay-latency goal. Setup 7.455 ps, hold 2.045 ps, power
117.98 mW (the first run printed 106.92 mW; this run's rows are in
``signoff.csv``), cell area 8,024.7 um2, wire 620,410 um.

The project's own checks on that run's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - fails at SS func, below; hold +5.4 ps (SS) and +1.8 ps (FF); shift
       mode met (+267.6 ps at SS)
   * - flat clock trees (``make clock-tree-calmar_ll``)
     - core_clk 462.4 ps and 98.6 ps of skew at SS func (the striper's
       gated registers 363.8 to 462.4 ps); tx_clk 327.4 ps and 98.8 ps
       (u_lane0 latest, u_lane2 228.6 ps); FF, shift and rx_rclk met
   * - SLVT share, utilization, IR over both levels
     - 9.2% of 54,601 cells; 51.9% at placement, 52.9% at the end; VDD
       1.480%, VSS 1.636%
   * - scan shift of the top's final netlist with both partitions'
     - 40 chains, 1,138 shifts at 10 ns, no wrong bit
   * - ``make handoff``, ``make gray-report`` (at ``3ff885b``)
     - 18 SDC files read cleanly, no unconstrained endpoint; pin table and
       LEF agree on 727 signal pins; GDS 243 cells, 305.694 x 362.633 um;
       16 Gray buses within 150 ps and 700 ps

Flat timing (the same figures on both runs' extractions): setup at SS func
-86.8 ps (-203.6 ps in all), at
``u_lane1/u_lane.u_deskew_buffer.write_select_q[4]/SI`` behind
u_lane1/scan_in[1]: the port buffer drives the 276 um wire alone, and the
partition's first cell, a hold delay cell (HB4xp67), takes 402 ps at that
slew. The next is u_lane2/scan_in[2] at -67.7 ps. Hold +5.4 ps (SS) and
+1.8 ps (FF); shift mode met (+267.6 ps).

The cause, read on the global-route database: at the first wire repair each
of the four wires had a buffer within 77 to 107 um of its pin (from the tree
stage's repairs), with an estimated slew under 150 ps, so none was taken;
the stage's setup repair then removed those buffers, and on the twelfth
build some of the wire repair's own repeaters as well, which left the port
buffer or a first buffer at the left edge driving the whole wire.

The twelfth build
-----------------

Flow of ``1f1b706`` with the wire repair also taking a pin over 100 um from
its driver: 49 partition pins, 109 repeaters and clock repeaters, 5 clock
buffers; global routing ended at -3.5 ps, -5.0 ps over 2 endpoints. Its
detailed route was killed by the kernel's out-of-memory handler three
minutes into the first pass, while sign-off runs of both partitions shared
the machine; the restart was stopped after a few minutes, once the
global-route database showed the setup repair's removals above: u_lane1's
scan_in[1] again ran 276 um from a port buffer, so the twelfth build would
have kept the flat miss.

The thirteenth build
--------------------

The twelfth build's flow with a second wire repair on the partitions'
signal pins (the same bounds: 150 ps or 100 um) after the stage's setup
and hold repairs, the last step that removes cells. It was run in a
separate checkout and is not in the committed flow.

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - global routing
     - 12 min, fourteen threads
     - first wire repair as in the twelfth build; the second took 8 pins
       (u_lane1/scan_in[1] at 589.9 ps and 276.0 um, u_lane0/scan_in[1] and
       [2] at 311 and 315 ps, and five between 101 and 199 um) and put in 16
       repeaters; the stage's report read -40.8 ps over 6 endpoints, and the
       same database timed again after an empty incremental route read
       -3.5 ps (u_lane1/scan_in[1]) and -1.9 ps (u_lane0/scan_in[0]). Its
       first run stopped at the stage's supply check: the second repair's
       16 repeaters had no supply connection until a ``global_connect`` was
       added after it.
   * - detailed routing
     - 51 min, fourteen threads
     - markers 17,924, 2,375, 1,660, 76, 16, 9, 9, then 0; 620,521 um
   * - eco
     - 5 min
     - -34.4 ps over 29 endpoints and -21.9 ps of hold at FF before; 72
       threshold swaps; setup -9.2 ps on one endpoint, hold +6.3 ps and
       +2.0 ps (fast)
   * - finishing, GDS
     - 3 min
     - setup -7.0 ps on one endpoint, hold +6.3 ps and +2.0 ps (fast)

The one miss is u_lane3/scan_in[1] (from the port ``scan_in[19]``): the
second repair put two repeaters on its last 199 um, which on the eleventh
build had carried 123 ps of slew with 29.4 ps of setup at the view. At the
partition's view, whose setup constraint is taken at a characterisation
slew, the repeaters' delay counts and the better slew does not; every cell
on the path is already SLVT, so the eco's threshold swaps had nothing left
(-9.2 ps before and after). The path's first wire, from the port buffer to
the next buffer, carries 223.5 ps of slew, and no repair looks at it, since
only wires into a partition pin are taken.

The thirteenth build would miss the sign-off command's slack check by about
7 ps, so it is not adopted and no sign-off run was made on it; its flat
timing was not measured.

The fourteenth build
--------------------

Flow of ``b037e63``: the second wire repair takes only the pins over
150 ps or 200 um, since the eleventh build's flat misses were all on wires
of 224 to 276 um with 234 to 436 ps of routed slew, and the 199 um wire that
the thirteenth build's repeaters cost 36.4 ps had no flat miss.

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - global routing
     - 12 min, fourteen threads
     - first wire repair as in the twelfth build; the second took
       u_lane0/scan_in[1] and [2] (311 and 315 ps, 224 and 226 um) and
       u_lane1/scan_in[1] (589.9 ps, 276.0 um), 9 repeaters; setup
       -13.1 ps, -20.2 ps over 3 endpoints; hold +5.8 ps, -2.2 ps over 16
       endpoints (fast); no overflow (M2 16.7%, M3 23.3%)
   * - detailed routing
     - 51 min, fourteen threads (with the project's CI run beside it)
     - markers 17,824, 2,530, 1,586, 71, 12, 10, 10, then 0; 620,491 um.
       Its first start was stopped 5 minutes into the first pass by a
       memory guard of the session, which ends this router when free
       memory falls under 4 GB, while the eleventh build's whole sign-off
       run shared the machine
   * - eco
     - 5 min
     - -10.9 ps over 17 endpoints and -21.3 ps of hold at FF before; 69
       threshold swaps; setup +7.2 ps, hold +6.8 ps and +2.1 ps (fast); 6
       partition scan inputs left under 60 ps (u_lane0/scan_in[1] at
       11.7 ps the least)
   * - finishing, GDS
     - 3 min
     - setup +7.2 ps, hold +6.8 ps and +2.1 ps (fast)

Whole sign-off run (``-j 14``, ``--record``, started at ``b037e63``, with
the partitions' runs at ``13aa76b`` in place): SIGNOFF OPEN with 28 checks passed, open only
the replay-latency goal (42 minutes). Setup
7.208 ps, hold 2.106 ps, power 117.97 mW, cell area 8,027.0 um2, wire 620,492 um
(its rows of ``signoff.csv``).

The project's own checks on that run's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - met in both modes at SS and FF: setup +2.8 ps at SS func (+266.6 ps
       in shift), hold +6.8 ps (SS) and +1.8 ps (FF)
   * - flat clock trees (``make clock-tree-calmar_ll``)
     - insertion met; skew misses at SS: core_clk 460.7 ps and 100.3 ps
       (the striper's gated registers 360.4 to 460.7 ps), tx_clk 330.3 ps
       and 101.6 ps in both modes (u_lane0 325.6 to 330.3 ps, u_lane2
       228.8 ps); FF, shift core_clk and rx_rclk met
   * - SLVT share, utilization, IR over both levels
     - 9.3% of 54,614 cells; 51.9% at placement, 52.9% at the end; VDD 1.482%, VSS 1.636%
   * - scan shift of the top's final netlist with both partitions'
     - 40 chains, 1,138 shifts at 10 ns, no wrong bit

Against the eleventh build the fourteenth trades 1.4 and 1.2 ps of skew
margin (now 0.3 and 1.6 ps over) for flat setup at SS func (-86.8 ps to
+2.8 ps); it is adopted as the top's layout of record for its flat timing,
and the skew misses stay open. ``make handoff`` and ``make gray-report`` at
``44021f8``: 18 SDC files read cleanly with no unconstrained endpoint, pin
table and LEF agree on 727 signal pins, GDS 243 cells over 305.694 x
362.633 um, 16 Gray buses within 150 ps and 700 ps.
