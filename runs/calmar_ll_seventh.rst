calmar_ll: the seventh build
============================

The seventh build is the first layout of the RTL of 2330951 with the
register-keeping synthesis hook that keeps ``u_destriper.words_q`` (49,028
cells synthesized). It was placed, given its clock tree and globally routed by
the flow of 4d8a4c4 (run gr-e2: the committed tree stage of that commit, with
padding, each SRAM on a leaf buffer of its own, and no gate lowering), routed
in detail by the flow of 4d8a4c4, whose router stage buffers the nets that a
partition's output drives over a long way, and then repaired, finished and
streamed by the eco, finishing and GDS stages of adeb853. The tree stage that
lowers the clock gates (``calmar_ll_gate_lowering.rst``) came after this
build's tree and is not in it.

Detailed routing
----------------

Eight threads (cores 6 to 13), 3 h 21 min wall and 25 h 20 min of CPU, peak
28.8 GB. The sixth build took 2 h 52 min on eleven threads.

.. list-table::
   :header-rows: 1

   * - step
     - wall
     - markers after it
   * - pin access
     - 5 min
     -
   * - iteration 0
     - 58 min
     - 16,883
   * - iteration 1
     - 77 min
     - 2,319
   * - iteration 2
     - 41 min
     - 1,558
   * - iteration 3
     - 21 min
     - 39
   * - later iterations
     - about 5 min
     - 0

Iteration 0's markers lie mostly on M2 (eolKeepOut 5,040, Recheck 2,734,
Short 1,637, EOL 846, Metal Spacing 415) and M3 (Recheck 1,665, Metal Spacing
941), as on the sixth build: the lower metals at the cells' pins, not the
partitions' pins or the SRAM channels, carry the work.

Eco
---

The eco stage's own extraction read the routed layout at -37.6 ps of setup
(59 endpoints, the replay queue's clock-gate enables among them) and -6.0 ps
of hold at FF. Two faults of the stage showed on this build and were fixed
before its final run:

- The setup swaps took an HB4xp67 hold cell to a BUFx4, another family; the
  stage's own check stopped it ("more than a threshold swap"). Cells of
  families out of use are now held out of the setup swaps.
- The hold swaps took tree buffers one threshold slower, with a setup test
  that sees no path through a clock net. A clock-network cell is now swapped
  only where the paths launched below it keep 5 ps of setup and the paths
  into it 2 ps of hold; without such swaps hold stayed at -6.0 ps on two
  endpoints (a scan hop into ``u_replay_queue.send_end_q[6][3]`` and an
  SRAM write-data pin of ``u_rx_buffer``).

.. code-block:: text

   eco_before:          slow setup  -37.6  -1105.4  59    fast hold  -6.0  -33.2  17
   eco_threshold_swaps: slow setup   +5.9                 fast hold  +2.5
   67 cells changed threshold voltage: 43 for setup, 24 for hold (5 of them tree buffers)

Whole sign-off run
------------------

``signoff run signoff/calmar_ll.toml -j 14 --record``, started at adeb853,
45 minutes to the clock and timing checks, about an hour in all:

.. code-block:: text

   FAIL  rtl          fail pending/*: nothing fails under the pending row calmar_ll:rtl: remove the row
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row calmar_ll:electrical:slew/*: remove the row
   FAIL  slack        fail setup/shift/SS: -0.017286 ns (at least 0), core_rst_n to lane_core_srst_n_q[1]$_DFF_P_/D; 1 of 19243 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.051872 ns (at most 0.04444), u_striper.txl_block[215]$_DFF_P_/CLK at 0.4484, mean 0.3965
                      fail port_skew/func/TT/core_clk: 0.044614 ns (at most 0.04444)
   SIGNOFF FAIL calmar_ll (not signed off): 24 passed; failed: rtl, slack, electrical; open: clocks, goals

Against the sixth build's run at 7e20c25: rtl, electrical and clock slew now
hold (their rows are removed), and the port skew fell from 72.1 ps on five
registers to 51.9 ps on one. The slack miss is new. It lies on a path that
exists in shift mode only (the reset synchronizers' bypass, from core_rst_n
through the reset fan-out, buffers of 76 loads and 201 ps of slew, to a
register that only the reset port feeds in that mode); the flow's constraints
left it unconstrained, so no stage saw it, and the flow's SDC now holds it to
the shift mode's 0.7 ns bound. ``txl_block[215]`` hangs below a copy of the
striper's gate that sits behind four of the tree builder's delay buffers.

Flat timing on the run's extraction (``make flat-timing``): setup -22.8 ps at
slow/func into ``u_lane1``'s deskew buffer scan input from ``scan_in[8]``
(the top's wire buffer of 91 ps and a hold cell of 166 ps inside the
partition), hold +10.9 ps; at fast/func setup +143.3 ps, hold +2.0 ps.
