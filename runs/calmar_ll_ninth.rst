calmar_ll: the ninth build
==========================

The ninth build is the first top on the clean partitions
(``lanes_clean_build.rst``) and the first with the committed tree stage that
hangs the partitions' core_clk pins after the padding and the global-route
stage whose gate skew step keeps the registers within the clock's window
(``calmar_ll_partition_clocks.rst``). It was made through make in the
partitions' checkout, from synthesis on, by the flow of ``c387bdb`` up to the
tree stage and of ``0418d8a`` from global routing on (the two commits differ
only in ``flow/tcl/gate_skew.tcl`` and records; the checkout moved between
the two stages). The partitions' layouts were held as built (make's ``-o``
on their views), since the eco stage's script, which their hashes count,
changed after them only in a step that a partition does not run. RTL and
synthesis hook are the seventh build's (49,028 cells synthesized).

.. list-table::
   :header-rows: 1

   * - stage
     - wall, threads
     - result (stage's own report, slow corner unless named)
   * - synthesis
     - 4 min
     - 49,028 cells
   * - floorplan, grid, placement
     - 28 min, two threads
     - -0.7 ps at placement (ideal clocks), 52.2% of the core
   * - tree
     - 18 min, eight threads
     - padding 173 groups; partitions hung at 478.8, 410.1, 403.3 and
       402.1 ps flat (registers' mean 411.3 ps); 199 gates lowered into 950
       copies; flat arrivals 380.4 to 482.3 ps (101.9); 1,638 hold buffers;
       setup -56.8 ps, -289.6 ps over 47 endpoints after the stage's repair
       (-406.7 ps before), hold +6.4 ps (slow), +1.9 ps (fast)
   * - global routing
     - 23 min, eight threads
     - gate skew 38 buffers ahead of 38 gates; setup -22.3 ps, -416.7 ps
       over 47 endpoints; hold +10.1 ps (slow), -6.4 ps over 14 endpoints
       (fast); no overflow (M2 17.3%, M3 24.1%); flat core_clk arrivals
       398.2 to 509.7 ps (111.5, global-route estimates)

Against the eighth build at the same stages (tree -107.8 ps over 826
endpoints, global routing -60.4 ps, flat arrivals at global routing 405.5 to
637.5 ps), the ninth comes out of global routing 38 ps nearer and with a flat
spread of 111.5 ps in place of 232.0 ps.

Detailed route and eco
----------------------

The router stage and the eco and finishing stages ran through make on
fourteen threads (cores 0 to 13) from 18:41; beside them only a replica of
the continuous-integration run (niced, cores 11 to 14) and one-core reads.
The detailed route converged to no marker in 1 h 41 min (the eighth build's
took 2 h 40 min with its threads changed during the run), peak 30.4 GB:

.. code-block:: text

   iteration 0   29 min   18,722 markers
   iteration 1   33 min    2,532
   iteration 2   17 min    1,717
   iteration 3    9 min      108
   iteration 4    4 min        6
   iterations 5 to 7  7 min  0

The eco stage's own extraction and threshold swaps (setup, hold, port
registers, partition pins), about 10 minutes:

.. code-block:: text

   eco_before:          slow setup  -23.5  -444.6  51    fast hold  -2.4  -7.5  8    3 pins over the slew limit
   port_skew: core_clk: 321 port registers, mean 395.8 ps, widest 55.0 ps from it (u_replay_queue.in_data_q[5]); no swap narrows it
   partition_setup: 6 partition input pins under 60 ps; 5 swaps; 4 left (u_lane3/scan_in[0] at 44.8 ps, the worst)
   eco_threshold_swaps: slow setup   -5.2    -7.5   4    fast hold  +1.7
   86 cells changed threshold voltage; 5 slew misses left unrepaired

Against the eighth build's eco (-7.6 ps over 14 endpoints, widest port
register 66.0 ps by the same measure) the ninth ends nearer, but it still
misses setup at the slow corner by 5.2 ps on four endpoints, leaves five pins
over the slew limit, and its widest port register lies 55.0 ps from the mean
by the flow's measure (the flow's measure read 37.6 ps where sign-off read
under its 44.4 ps bound on the seventh build, and 69.9 where sign-off read
51.9). It has had no sign-off run.

Sign-off of three groups
------------------------

``signoff run signoff/calmar_ll.toml --only slack,clocks,electrical --out
build/signoff/calmar_ll_ninth_only -j 11`` at 9815c45 in the partitions'
checkout, 25 minutes (SIGNOFF FAIL, as a partial run names it):

.. code-block:: text

   FAIL  slack        41 of 42: setup/func/SS -4.4 ps, fab_in_data[50] to u_replay_queue.in_data_q[50]; 2 of 19,994 endpoints
   FAIL  clocks       19 of 22: port skew of core_clk 58.3 ps at SS (at most 44.4), u_replay_queue.in_data_q[5] at 422.9 ps
                      against a mean of 364.6 ps; 49 of 321 port registers over (TT 56.9, FF 55.5)
   FAIL  electrical   10 of 13: 5 pins over 0.32 ns of slew (worst _84482_/Y 0.373 ns) in both modes;
                      port_buffers: scan_in[29] meets logic with no buffer

The fabric port registers along the bottom edge arrive late (the latest of
them sets the trim's floor on this build as on the eighth); they are what
the ninth build has to bring in before a whole run.
