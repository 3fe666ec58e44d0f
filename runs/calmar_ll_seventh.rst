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

Second eco (8113233)
--------------------

The eco stage of 8113233 was run again on the seventh build's routed
database (``detail_route.odb`` of the build above, unchanged), through make
with the stage's own extraction, then finishing and GDS, on one thread. It
now reads the flow's constraints of dbd4642, which hold the shift-mode reset
paths to the 0.7 ns bound, and ends with the port-register step
(``flow/tcl/port_skew_vt.tcl``). About 10 minutes for extraction and the
swaps.

.. code-block:: text

   eco_before:          slow setup  -37.6  -1122.7  60    fast hold  -6.0  -33.2  17
   eco_threshold_swaps: slow setup   +5.9                 fast hold  +2.5
   port_skew: core_clk: 320 port registers, mean 407.0 ps, widest 69.9 ps from it (u_striper.txl_block[215])
   port_skew: core_clk: 17 threshold swaps; widest 37.6 ps from the mean of 406.6 ps
   80 cells changed threshold voltage: 39 for setup, 24 for hold, 17 on port registers' clock paths

The port-register step reads the slow corner's late arrivals (with the 5%
derate), which put ``txl_block[215]`` 69.9 ps from the mean where sign-off
read 51.9 ps. Its swaps took 14 BUFx12 tree buffers from LVT to SLVT and
three clock gates from RVT to LVT, on the ways to ``txl_block[215]`` (the
striper gate's copy, two buffers below it and the four delay buffers above
it), ``u_replay_queue.bank_address_q[62]`` (the bank address gate, two
buffers below it and one delay buffer above), two of tx_control's
``s1_payload_q`` bits (their gate and three buffers) and ``crc_saved_q[7]``
(two buffers).

Whole run ``signoff run signoff/calmar_ll.toml -j 6 --record``, at 8113233,
on cores 9 to 14 beside the eighth build's detailed route, 92 minutes:

.. code-block:: text

   FAIL  slack        fail pending/setup/shift/SS: nothing fails under the pending row calmar_ll:slack:setup/shift/SS: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row calmar_ll:clocks: remove the row
   OPEN  goals        error bench_replay_latency_cycles: this run measured no figure bench_replay_latency_cycles [open: tool: ...]
   SIGNOFF FAIL calmar_ll (not signed off): 26 passed; failed: slack, clocks; open: goals
   figures: setup_slack_ns=0.005857 hold_slack_ns=0.002518 power_mw=113.63 die_area_um2=1.1085e+05

Slack and clocks hold: setup and hold at every corner in both modes, and the
port skew of every clock within its bound. They fail only because their
pending rows were still listed; both rows are removed, and a run of those two
groups alone at 2b05549 (``--only slack,clocks`` with its own ``--out``, on
the same database) gives PASS for both (42 of 42 and 22 of 22 items; SIGNOFF
PARTIAL, as any partial run). Every other check
passes (drc on 230 of 1,147 windows, lvs, rtl, electrical, parasitics, bench,
gatesim, mutants and the rest); the replay-latency goal stays a 'tool:' row.

A second whole run, ``signoff run signoff/calmar_ll.toml -j 11 --record`` at
7613b77 on cores 0 to 10, on the same database with the two rows removed,
56 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   OPEN  goals        3 of 4 items passed
         error bench_replay_latency_cycles: this run measured no figure bench_replay_latency_cycles [open: tool: ...]
   SIGNOFF OPEN calmar_ll (not signed off): 28 passed; open: goals

Its figures equal the first run's (``runs/signoff.csv`` unchanged).

Own checks on the first run's extraction:

.. code-block:: text

   make flat-timing          slow/func setup -19.6 ps at u_lane1/...g_entry[16].entry_q[44]/SI (TNS -52.2), hold +8.0
                             fast/func setup +143.3, hold +2.0; slow/shift setup +22.9, hold +8.0; fast/shift met
   make clock-tree-calmar_ll core_clk slow/func insertion 504.1 ps, skew 134.9 ps (limit 100); slow/shift 491.8, 102.8; fast met
   make slvt                 10.0% of 54,361 cells
   make utilization          52.1% at placement, 52.9% at the end; channels 10.22 and 9.98 um
   make ir-sum               VDD 1.344%, VSS 1.511% over both levels (limit 3%)
   make scan-shift-calmar_ll SCAN SHIFT PASS: 40 chains, 1138 shifts at 10 ns, no wrong bit (final netlists)

Flat timing's setup miss is the scan hop from ``scan_in[8]`` into
``u_lane1`` (the top's wire buffer and a hold cell inside the partition),
where the partition's view gives a scalar setup constraint that the slow
input slew at the pin does not reach; the eco stage does not time flat.

Third eco (0857230)
-------------------

Flat timing of the run above missed setup at slow/func by 19.6 ps on three
scan inputs of ``u_lane1`` (``scan_in[0]`` to ``scan_in[2]``, from the top's
``scan_in[6]`` to ``scan_in[8]``), where the top's timing through the
partition's view gave +31.7 to +39.1 ps: 49 to 59 ps apart (40 ps at
``u_lane0/scan_in[2]``). On the worst path the top's BUFx3 into the pin
drives 18.5 fF with 70 ps of slew, and the partition's hold cell behind the
pin (HB4xp67) then takes 166 ps, where the view's scalar constraint assumes
the characterisation slew. A probe that took the nine buffers on the three
paths to SLVT in a copy of the final netlist, read with the same SPEF, put
flat slow/func at +5.6 ps, with hold and shift mode as before.

The eco stage now ends with a step that keeps 60 ps of setup at the top on
every path into a partition's input pin (``flow/tcl/partition_setup_vt.tcl``):
the top's cells on such a path go one threshold faster at a time, the
longest stage first, where the slack grows and the hold through the cell
keeps 18 ps. The stage ran through make on the seventh build's routed
database (unchanged), with its own extraction, then finishing, GDS and the
layout picture, on four threads (cores 8 to 11), about 20 minutes:

.. code-block:: text

   eco_before:          slow setup  -37.6  -1122.7  60    fast hold  -6.0  -33.2  17
   eco_threshold_swaps: slow setup   +5.9                 fast hold  +2.5
   port_skew: core_clk: 17 threshold swaps (as in the second eco)
   partition_setup: 480 partition input pins, 4 with less than 60 ps of setup
   partition_setup: u_lane1/scan_in[2] from 39.7 to 66.1 ps (place11982 L->SL, wire14136 R->L, wire3701 R->L)
   partition_setup: u_lane1/scan_in[1] from 32.3 to 62.7 ps (place11980 L->SL, place11981 L->SL, wire3703 R->L->SL)
   partition_setup: u_lane1/scan_in[0] from 35.8 to 61.5 ps; u_lane0/scan_in[2] from 46.2 to 67.5 ps
   partition_setup: 13 threshold swaps; 0 partition pins left under 60 ps
   eco: 92 cells changed threshold voltage in all

Whole run ``signoff run signoff/calmar_ll.toml -j 6 --record`` at 0857230,
on cores 8 to 13 beside the rebuild of both partitions, 85 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed (230 of 1,147 windows)
   OPEN  goals        3 of 4 items passed
         error bench_replay_latency_cycles: this run measured no figure bench_replay_latency_cycles [open: tool: ...]
   SIGNOFF OPEN calmar_ll (not signed off): 28 passed; open: goals
   figures: setup_slack_ns=0.005857 hold_slack_ns=0.002518 power_mw=113.63 die_area_um2=1.1085e+05

The recorded figures are unchanged (``runs/signoff.csv``). Own checks on this
run's extraction:

.. code-block:: text

   make flat-timing          slow/func setup +5.9 ps, hold +8.0; fast/func +152.8, +2.0;
                             slow/shift +22.9, +8.0; fast/shift +257.8, +2.0: no negative slack
   make clock-tree-calmar_ll core_clk slow/func skew 134.9 ps (limit 100); slow/shift 102.8; fast met
   make slvt                 10.0% of 54,361 cells
   make utilization          52.9% at the end; channels 10.22 and 9.98 um
   make ir-sum               VDD 1.344%, VSS 1.511% over both levels (limit 3%)
