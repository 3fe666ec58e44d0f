calmar_ll: the eighth build
===========================

The eighth build is the first from the floorplan with the flow's constraints
of dbd4642 (the shift-mode reset paths held to the 0.7 ns bound) and the tree
stage of 47cca7e (clock gates lowered to the leaf level). RTL and synthesis
are the seventh build's (2330951 with the register-keeping hook; the
synthesis hash was unchanged). Every stage ran through make; floorplan to
global routing on eight threads (cores 0 to 7), the detailed route and later
stages on fourteen (cores 0 to 13).

Stages to global routing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - result (stage's own report, slow corner unless named)
   * - floorplan, grid, placement
     - 14 min
     - -1.6 ps at placement (ideal clocks), 52% at the floorplan
   * - tree
     - 22 min
     - 199 gates lowered into 885 copies, 1,689 buffers ahead of them; flat
       arrivals 430.7 to 563.6 ps; 804 hold buffers; setup -107.8 ps,
       -21,862 ps over 826 endpoints after the stage's repair (-393.0 ps
       before it)
   * - global routing, committed stage of 7fd2f5e (run gr-e8a)
     - about 22 min
     - -65.8 ps, -4,936.4 ps over 352 endpoints; hold +7.2 ps (slow),
       +4.8 ps (fast); no overflow
   * - global routing with the gate skew step (run gr-e8b)
     - 26 min (8 of them in the step)
     - -60.4 ps, -636.0 ps over 42 endpoints; hold +13.6 ps (slow), +2.7 ps
       (fast); no overflow; 956 buffers ahead of 525 gates

On the seventh build's placement the same tree stage ended at -51.8 ps after
its repair and global routing at +0.2 ps (run gr-e4); on this placement the
tree stage's repair left twice the loss, and global routing met neither.

Cause of gr-e8a's loss
----------------------

Read on gr-e8a's database (placement estimates and the global routes read
back, slow corner): 40 of the 60 worst endpoints were the enables of the
replay queue's entry gates of VC 5 and the taken gate of VC 5, the worst at
-65.8 ps. The enable is launched by ``u_replay_queue.in_vc_q[1]``, a fabric
port register on the register tree, clocked at 481.5 ps (ten tree levels and
a padding buffer of the tree stage), and passes about 750 ps of logic. The
gate ``g_table[5].g_entry[2].u_entry_gate.u_icg`` stands on the tree
builder's macro tree with one buffer ahead of it and is clocked at 381.1 ps,
100 ps before the register that launches its enable, and an ICGx2's setup
time is 82.4 ps.

Fix: useful skew ahead of the gates
-----------------------------------

The global-route stage now gives each gate whose enable misses setup a BUFx4
ahead of its clock pin, one a round for up to three rounds, while the paths
that the registers behind the gate launch keep 20 ps of setup
(``flow/tcl/gate_skew.tcl``). The registers behind the gate move later by the
same delay; they were the earliest sinks of the flat tree, and the stage's
hold repair sees the change. On the tree stage's database the step put 956
buffers ahead of 525 gates and took the total negative slack from
-21,862 ps to -8,742 ps (placement estimates); through global routing
(gr-e8b) it took the total from -4,936.4 ps to -636.0 ps.

After gr-e8b the worst endpoints (placement estimates, slow corner) are the
top's scan hops into the partitions' scan inputs (``u_lane3/scan_in[2]``,
-33.3 ps), the replay queue's ``send_end_q`` and two of tx_control's
``s1_payload_q`` bits, none of them clock-gate enables.

Port registers, tried on this tree and not adopted
--------------------------------------------------

Sign-off's port skew holds the 320 registers on port paths (the fabric port
registers, the first and last flop of each scan chain, among them
``u_striper.txl_block[215]``, the last flop of the chain that ends at
``scan_out[37]``) within 44.4 ps of their mean clock arrival. On this
build's tree they spread from 432.5 to 530.6 ps around a mean of 477.8 ps
(placement estimates, slow corner); the fabric input port registers along the
bottom edge came out 40 to 53 ps late. A step that moved a port register far
from the mean to another copy of its own clock gate (or another free leaf)
within 30 um, or gave it a copy of its own fed from a net up the tree, was
tried on the tree stage's database in three forms (limits 25 and 30 ps, at
most 12 or 16 sinks a net, at most two moves onto a net a round). None
narrowed the spread (432.5 to 532.0 ps after four rounds): each move onto a
leaf made that leaf later, and the nets one level up lay more than 25 ps too
early. It is not in the flow.

Global-route layer adjustment, tried and not adopted
----------------------------------------------------

The seventh build's detailed route had most of its first iteration's markers
on M2 and M3 at the cells' pins. gr-e4's tree stage database was routed
globally with the adjustment on M2 raised from 0.25 to 0.5 and on M3 to 0.4
(run gr-e5, outside make with both corners, six threads): M2 demand fell by
21% and M3 by 15%, with no overflow, but setup ended at -13.6 ps
(-277.0 ps over 56 endpoints) against gr-e4's +0.2 ps on eight threads. Not
routed in detail, so its effect on the router's time is not known; not
adopted.

Detailed routing
----------------

The router stage first stopped within minutes (GRT-0116): after its slew and
tie-cell repairs (5 buffers, 21 tie cells) and legalisation, the incremental
global route left 6 tracks over capacity, 3 on M2 and 3 on M4, of 8.3
million, where the stage demanded none. The detailed router resolves such a
remainder, so the stage's incremental rounds now allow it and log it
(8113233). The stage then ran again from global routing's database.

The second start (08:52) ran to the end with no marker left: 2 h 40 min wall
and 24 h 34 min of CPU, peak 30.4 GB. It ran on fourteen threads on cores 0
to 13 for its first 40 minutes, then on cores 0 to 8 while the seventh
build's whole run held cores 9 to 14, and on cores 0 to 10 for its last
half hour; its wall time is therefore no clean figure for either thread
count. The stage's report before routing (global-route estimates, slow
corner): setup -38.5 ps, -505.2 ps over 40 endpoints, hold +13.6 ps.

.. list-table::
   :header-rows: 1

   * - step
     - wall
     - markers after it
   * - pin access and the stage's repairs
     - 6 min
     -
   * - iteration 0
     - 30 min
     - 19,278
   * - iteration 1
     - 55 min
     - 2,576
   * - iteration 2
     - 30 min
     - 1,778
   * - iteration 3
     - 14 min
     - 88
   * - iterations 4 to 6
     - 4 min
     - 22
   * - iteration 7
     - 26 min
     - 0

Iteration 0's markers lie on M2 (5,610 end-of-line keep-outs, 2,932
rechecks, 1,853 shorts, 1,179 spacing) and M3, as on the seventh build. The
markers left after iteration 1 (2,576 in the router's report of that
iteration, 1,677 of them on M2 and 656 on M3) crowd into the replay queue's
core: the 30 um tiles from x = 60 to 120 um and y = 90 to 180 um hold 1,228
of them, the worst tile 306. The router's time goes to the densest logic, not to the
partitions' pins or the SRAM channels.

Eco
---

The eco stage of 8113233 on the routed database, through make (its own
extraction, then the threshold swaps):

.. code-block:: text

   eco_before:          slow setup  -60.8  -2046.1  84    slow hold -20.4    fast hold  -22.1  -593.4  61
   eco_threshold_swaps: slow setup   -7.6    -35.1  14    slow hold +12.7    fast hold   +2.3
   port_skew: core_clk: 320 port registers, mean 458.0 ps, widest 94.1 ps from it (g_table[6].g_entry[7].length_q[3])
   port_skew: core_clk: 8 threshold swaps; widest 66.0 ps from the mean of 457.8 ps
   177 cells changed threshold voltage (132 setup swaps, 39 for hold, 8 on port registers' clock paths)

Against the seventh build (eco_before -37.6 ps of setup and -6.0 ps of hold,
widest port register 69.9 ps), the eighth comes out of routing further
behind on all three, and the swaps leave setup at -7.6 ps on 14 endpoints
and the widest port register 66.0 ps from the mean (the flow's measure; the
seventh build's 37.6 ps of it passed sign-off). The eighth build is not run
through sign-off; the seventh build after its second eco stays the top's
best database.
