calmar_ll clock tree
====================

The top's tree (``flow/tcl/cts_top.tcl``) was built three times on the placed
database of commit ``dfd1380``'s RTL (49,101 cells, 8,595 core_clk register
clock pins, 188 clock gates, 12 SRAMs, four partitions). Latencies below are
from the port at the slow corner with placement-estimated wires, from the
stage's own report (``build/calmar_ll/reports/cts_tree.rpt``).

First tree: stale partition views
---------------------------------

The partitions' timing views were still those of the placed partitions, whose
clock nets had no tree. The tree builder balanced the register tree against
the macro branch and put a string of 30 delay buffers ahead of it:

.. code-block:: text

   24.1  785.9 ^ delaybuf_243_core_clk/Y (BUFx12_ASAP7_75t_L)
   23.8  809.8 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    0.1 1062.7 ^ u_deskew_control.column_codeword[262]$_SDFF_PN0_/CLK

Building with ``-no_insertion_delay`` removed the string but left the
partitions, the SRAMs and the gated branches unbalanced (core_clk 317 to
695 ps at the registers). Neither was kept. The partition views were written
again from the partitions' own clock tree stage (core_clk 177 to 234 ps inside
a partition), and the tree builder was left to balance against them.

SRAM clock pins
---------------

The tree builder puts SRAMs on the macro tree with the partitions. Their clock
pins are disconnected before the tree and each is then hung on the leaf net of
the nearest ungated core_clk register. In the first attempt two replay banks
had no such register within 100 um and were clocked at 696 ps. An SRAM whose
nearest leaf is more than 25 um away now gets a leaf buffer of its own at its
clock pin, fed from the level above that leaf.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk latency (slow)
     - setup WNS (slow)
     - hold WNS (slow / fast)
     - failing endpoints
   * - tree, before repair
     - 322.8 to 666.0 ps
     - -194.4 ps
     - -103.1 / -75.6 ps
     - 332 setup, 1,625 hold (slow)
   * - after repair and legalization
     - 321.1 to 667.4 ps
     - -105.1 ps
     - -103.1 / -75.0 ps
     - 183 setup, 128 hold (slow)

The shortest latency is a partition's clock pin, whose own tree adds about
200 ps behind it. What is left after repair:

- Hold at every partition's ``phy_rx_data`` pins, -103 ps. The partition
  times that input against its registers' mean clock arrival, so its own hold
  repair leaves the partition's tree (about 100 ps at the fast corner)
  uncovered, while the top times the PHY data from the pin. The partition's
  constraints must time ``phy_rx_data`` against the pin so that the partition
  carries its own hold delay.
- Setup at the clock gate ``u_tx_control.u_s1_gate`` (-105 ps): the gate is
  clocked at the root of its branch, ahead of the registers it feeds, so its
  enable has less time than a register's data.
- Setup on the fabric ports (``fab_in_space`` -67 ps, ``fab_out_*`` -60 ps)
  and on the partitions' ``scan_in`` pins in functional mode (-82 ps).

Second tree, on the current RTL
-------------------------------

The top was synthesized again from the RTL with the later fixes (49,723 cells)
and placed with the edge pins on their tracks (setup WNS -3.4 ps with ideal
clocks). The tree was built with the same script on lane_east's views from its
first routed layout and lane_north's views from its global-route database:

.. code-block:: text

   corner   clock     shortest  insertion     skew
   slow     core_clk     318.8      697.9    379.1
   fast     core_clk     257.6      432.4    174.8

The shortest latency is again a partition's clock pin, behind which the
partition's own tree adds about 225 ps at the slow corner. 6,345 of the top's
8,615 core_clk sinks are reached later than 595 ps (placement estimates). The
latest are the replay banks (697.9 ps) and the registers behind replay_queue's
per-VC clock gates (683 to 691 ps). The tree builder reports the 188 clock
gates and the four partition pins as one macro net of 192 sinks, beside the
free register net of 4,567 sinks (CTS-0011), and the gated branches end later
than the free ones. A tree that meets 595 ps at every register must be
shallower below the gates, or be built as a trunk that reaches the partitions
and the gate roots first. That work is open.

Where the late branches come from
---------------------------------

Two trees were built again on the same placed database, only up to the tree
itself (no repair), to find what sets the top's insertion. With
``-balance_levels`` added, the tree came out as before (core_clk 327.4 to
682.4 ps, slow corner, against 329.7 to 683.9). With ``-no_insertion_delay``
it spread further (329.3 to 827.2 ps), as in the first tree. The clock path
of the latest register with ``-balance_levels`` shows the cause:

.. code-block:: text

    40.0   94.7 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    26.6  121.3 ^ delaybuf_84_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...                    (two levels of the trunk, ten more delay buffers)
    22.1  474.8 ^ delaybuf_17_core_clk/Y (BUFx12_ASAP7_75t_L)
    29.9  504.7 ^ clkbuf_leaf_33_core_clk/Y (BUFx8_ASAP7_75t_L)
    39.8  544.5 ^ u_replay_queue.g_vc[3].u_stored_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    32.1  576.5 ^ clkbuf_0_u_replay_queue.g_vc[3].stored_clk/Y (BUFx12_ASAP7_75t_L)
    22.9  599.4 ^ clkbuf_1_0__f_u_replay_queue.g_vc[3].stored_clk/Y (BUFx12_ASAP7_75t_L)
     0.7  600.1 ^ u_replay_queue.g_vc[3].stored_entry_q[1]$_SDFF_PN0_/CLK

(minimum-delay listing; the maximum reaches 682.4 ps). The tree builder pads
the register tree with delay buffers until it meets the partitions' registers,
which its views put about 200 ps behind their clock pins, and takes each clock
gate's pin as a sink. The gate and the two buffer levels that it then builds
below the gate for five registers add about 100 ps after the padding, so every
gated register ends that much behind the free ones, and even the earliest
register of the top is reached at 485.7 ps.

A third tree held the partitions' core_clk pins back as well as the SRAMs'.
Its registers were still reached at 500.9 to 669.5 ps, so the padding is not
set by the partitions' views: the tree builder counts the 188 clock gates as
macro sinks and balances the register tree against them, and overshoots. The
next tree must take the gated branches' own delay out of the padding, for
example by building the gated branches first and feeding each gate from a
tap of the trunk that matches its branch, or by letting a gate drive its few
registers directly. tx_clk has the same fault on a smaller scale (158.9 to
337.4 ps, 178.5 ps of skew, slow corner).

SRAM clocks behind clock gates
------------------------------

Walking the built tree from the port showed that six of the twelve SRAMs had
been hung on leaves behind clock gates: the script took the leaf of the
nearest core_clk register, gated or not, and so clocked replay banks 0, 1, 3
and 5 from replay_queue's address and retire gates and banks 6 and 7, through
leaf buffers of their own, from the striper's block gate. In the RTL every
bank's clock is the free core clock, so each of those banks would have
stopped whenever its gate was off. The database that the third route started
from had this fault. ``flow/tcl/clock_tree.tcl`` now takes only leaves that
reach the port through buffers alone (``hang_sram_clocks``), and the top's
detailed routing stage first moves any SRAM clock pin that a gate feeds to the
nearest free leaf and routes those nets globally again
(``mend_sram_clocks``). On the global-route database of the third route it
moved the six pins, removed the two stranded leaf buffers and added two new
ones; the fourth route runs on that.

Fourth tree: strong gates, trimmed delay buffers, padded early sinks
--------------------------------------------------------------------

A walk of the third tree (slow corner, placement estimates, flat arrival: a
partition's pin plus the ``max_clock_tree_path`` of its slow view, 196.4 ps in
lane_east and 196.6 ps in lane_north) gave core_clk 486.2 to 683.9 ps. The
latest registers sat behind the striper's block gate, an ICGx1 that drove
the root of its 264-register subtree over 60 um (107 ps from CLK to GCLK);
the tx_control stage gates took 91 and 68 ps the same way. Without its delay
buffers the latest sink would still have been reached at 627.8 ps, so the
delay buffers alone could not be trimmed below that.

``flow/tcl/cts_top.tcl`` now

* makes every clock gate that feeds more than 32 registers an ICGx4 before
  the tree (11 gates);
* hangs the SRAMs on free leaves, a far bank through a buffer of its own fed
  two levels above its leaf;
* walks the tree from each clock port and takes out the tree builder's delay
  buffers from the root down wherever every sink below stays within 90 ps of
  the latest one (``trim_clock_delays``), in up to three rounds;
* puts a BUFx4 in front of the sinks of a net that are still earlier than the
  latest sink less 90 ps (``pad_clock_sinks``), in up to three rounds.

Built on the same placed database in a build folder of its own (stage log
lines, slow corner, placement estimates):

.. code-block:: text

   clock_trim: core_clk flat arrivals 434.5 to 619.9 ps (spread 185.4), latest without delay buffers 541.6
   clock_trim: core_clk sinks 434.5 to 619.9 ps, floor 541.6, target 551.6, taking out 9 delay buffers
   clock_trim: core_clk sinks 439.1 to 575.3 ps, floor 546.2, target 556.2, taking out 2 delay buffers
   clock_trim: core_clk sinks 439.1 to 552.5 ps, padding 2 groups below 462.5 ps
   clock_trim: core_clk flat arrivals 470.4 to 552.5 ps (spread 82.1), latest without delay buffers 546.2
   clock_trim: tx_clk sinks 276.1 to 391.3 ps, padding 1 groups below 301.3 ps
   clock_trim: tx_clk flat arrivals 333.6 to 391.3 ps (spread 57.7), latest without delay buffers 391.3

The stage's own report after repair and legalization, against the tree that
the third route used:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS, slow (failing)
     - hold WNS, slow / fast (failing, fast)
     - core_clk insertion, slow
     - tx_clk skew, slow (pins)
   * - third route's tree
     - -74.0 ps (184)
     - -103.1 / -75.0 ps (145)
     - 667.4 ps
     - 178.5 ps
   * - fourth tree
     - -33.0 ps (89)
     - +4.1 / -1.1 ps (3)
     - 560.8 ps
     - 43.0 ps

The report's core_clk "skew" column counts the partitions' pins, which lie a
partition's own tree ahead of its registers; the flat spread above is the
figure against the 100 ps limit.

The fourth tree was then routed globally in the same folder with
``flow/tcl/global_route_top.tcl`` (four threads, 35 minutes), with no overflow
(12.9% of the resources used, 720,307 um). Its stage report and, read again
from that database with global-route parasitics, the flat arrivals at the
slow corner:

.. code-block:: text

   corner   check    WNS (ps)     TNS (ps)   failing
   slow     setup       -28.9      -1235.6        97
   slow     hold          9.1          0.0         0
   fast     setup       107.7          0.0         0
   fast     hold          5.0          0.0         0

   clock_trim: core_clk flat arrivals 486.8 to 578.3 ps (spread 91.6), latest without delay buffers 568.5
   clock_trim: tx_clk flat arrivals 355.2 to 415.7 ps (spread 60.6), latest without delay buffers 415.7

against setup -102.3 ps (162) and hold -103.2 / -75.0 ps for the third
route's tree at the same stage. No SRAM clock pin of it lies behind a gate.
Read in a session with only the fast corner loaded (the partitions' fast views
give 116.4 and 115.6 ps of internal core_clk latency):

.. code-block:: text

   clock_trim: core_clk flat arrivals 296.5 to 366.7 ps (spread 70.2), latest without delay buffers 362.1
   clock_trim: tx_clk flat arrivals 200.9 to 277.5 ps (spread 76.7), latest without delay buffers 277.5

The fourth tree has not been routed in detail yet: the fourth route runs on
the third tree.
