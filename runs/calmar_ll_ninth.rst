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
spread of 111.5 ps in place of 232.0 ps. Its detailed route started at
18:41 on fourteen threads (cores 0 to 13), through make with the eco,
finishing and GDS stages after it; it had not ended when this record was
written, and no figure of it is claimed here.
