calmar_ll clock tree: gates split by place
==========================================

The fifth route's flat clock check (``make clock-tree-calmar_ll`` on its
sign-off extraction) gave core_clk 551.9 ps of insertion and 119.3 ps of skew
at slow/func against 595 and 100 ps. The check now lists the arrivals by group
of sinks:

.. code-block:: text

   core_clk   slow   func     17731      551.9    119.3    595/100  FAIL
     srams                               12  earliest   440.4  latest   510.9
     u_deskew_control                   313  earliest   432.6  latest   502.9
     u_lane0                           2282  earliest   483.5  latest   506.1
     u_lane2                           2282  earliest   531.4  latest   551.9
     u_lane3                           2282  earliest   496.0  latest   516.5
     u_replay_queue gated              2828  earliest   448.5  latest   523.4
     u_tx_control gated                 932  earliest   454.3  latest   512.5

u_lane2 was latest: its core_clk pin hung three delay buffers below a
macro-tree leaf in the channel between the north partitions, 80 um from the
pin, and the trim step kept them because the branch also fed early sinks.

The next netlist (fabric port registers) was placed with the set-back
floorplan, and its clock tree built on that placement was later still, 538 to
628 ps at the placement estimates. The latest sinks were the gated branches
of the wide clock gates (the striper's 264 output registers, tx_control's
282 and 264) and SRAMs hung on leaves at the bottom edge. Each wide gate hung
on a leaf of the macro tree and drove a subtree of four levels spread over
the hub and the partitions' faces, and leaf nets along the bottom edge ran up
to 130 um unbuffered (129 ps of slew at a leaf buffer).

Tree stage runs on that placement (``clock_tree_synthesis`` and the trim and
pad steps, placement estimates, slow corner), each changed at one cause:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk flat arrivals
   * - base
     - as the fifth route's flow
     - 538.0 to 627.9 ps
   * - sink clusters of 30, 60 um
     - larger leaf clusters
     - 516.2 to 632.6 ps
   * - balance levels
     - ``-balance_levels``
     - 537.9 to 627.9 ps
   * - macro clusters of 2, 30 um
     - smaller macro-tree clusters
     - 546.5 to 638.4 ps
   * - sink clusters of 12, 25 um
     - smaller leaf clusters
     - 537.5 to 627.5 ps
   * - buffers 40 um apart
     - ``-distance_between_buffers 40``
     - 515.5 to 604.9 ps
   * - and trim by the latest sink
     - delay buffers taken out wherever the latest sink below stays above
       the target, early branches padded afterwards
     - 516.2 to 605.4 ps
   * - and gates split by place
     - every gate with more than 128 registers cloned, its registers bisected
       along the longer side of their box into groups of at most 80, each
       clone at its group's centroid
     - 417.2 to 507.2 ps

Splitting the gates took 120 ps off every sink: with ten gates cloned into 26
the gated subtrees are short and local, no gated branch is latest any more,
and the latest sink left is u_lane0's pin with its partition's internal
latency. The flow keeps the last three changes (``flow/tcl/cts_top.tcl``,
``flow/tcl/clock_tree.tcl``). These figures are placement estimates of the
tree stage only; the routed, extracted tree is judged by the flat check on
the next routed top.
