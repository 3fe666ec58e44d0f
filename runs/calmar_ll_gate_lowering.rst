calmar_ll clock tree: clock gates lowered
=========================================

A new placement (RTL of 2330951 with the kept word count, run gr-e2) reached
global routing at -46.8 ps of setup with 119 failing endpoints, against
-14.3 ps on the sixth build's placement. Nearly all failing endpoints were
clock-gating checks on the enables of the replay queue's gates: the 128 entry
gates (12 registers each), the four staging gates (about 140 registers each,
split in two by place) and their header gates.

Cause
-----

Read on the tree stage's database of gr-e2 (``build/notes`` scripts, placement
estimates, slow corner), per gate: the clock pin's arrival, the mean arrival
of its registers and the enable's slack.

.. code-block:: text

   gate                                        regs  buffers  clock pin  registers  enable
   g_table[2].g_entry[5].u_entry_gate.u_icg      12        4      351.4      438.8   -85.0
   g_staging[0].u_staged_gate.u_icg              71       23      277.1      408.4   -83.7
   g_table[3].g_entry[7].u_entry_gate.u_icg      12        6      309.4      428.5   -67.5

The tree builder gives each gate a subtree of its own and hangs the gate on
its macro tree early by that subtree's delay: an entry gate with 12 registers
had four buffers below it and its clock pin 88 ps ahead of its registers. The
enable is launched by free registers (``in_vc_q``, behind the register tree's
ten levels and a padding buffer) and passes about 700 ps of logic (the VC's
room compare, ``take_push``, ``take_commit`` and the entry decode), so the
check lost the whole subtree delay. After the tree stage's repair, the
enables of 140 of the 200 gates still missed.

Runs
----

Each run starts from the placement of gr-e2 and runs the tree stage (placement
estimates) and, where noted, global routing. Figures are the stage's own
reports at the slow corner. cts-e3, cts-e3b and gr-e3 were run outside make
with the slow corner alone loaded, so their repair fixed hold at the slow
corner only and their hold buffer counts do not compare; gr-e2 and gr-e4 ran
through make with both corners.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree stage's repair
     - hold buffers (tree stage)
     - global route
   * - gr-e2
     - the committed tree stage of 4d8a4c4
     - -85.0 ps, -6,471.7 ps over 196 endpoints
     - 1,070
     - -46.8 ps, -1,673.0 ps over 119; 54,361 cells
   * - cts-e3
     - gates split before the tree (at most 24 registers within 40 um), their
       clock pins held back from the tree builder and hung afterwards below
       two new buffer levels fed three levels above the nearest free
       register's leaf
     - -105.9 ps after setup repair (entry gate copies); the trim step then
       found the gate branches latest and the pad step padded 785 groups
     - 498
     - not run; not adopted
   * - cts-e3b
     - each gate's own subtree taken out (at most 24 registers), the saved
       delay put ahead of its clock pin as BUFx4; run after the builder,
       before the trim step
     - stopped in repair: the trim step that followed took delay buffers out
       of the gates' feeds (the gate of g_table[4].g_entry[3] came out 23 ps
       earlier than in gr-e2), and the entry gates' registers lie so far
       apart that a gate alone drove them in 70 ps on average against 89
       with its subtree
     - not reached
     - not run; not adopted
   * - gr-e3
     - the same after the trim and pad steps, each gate's registers split by
       place (at most 8 within 15 um) with one copy of the gate a group
     - -69.4 ps, -6,442.4 ps over 314 endpoints; the staging gates were
       left as built, as their subtrees hold inverter pairs
     - 466
     - -39.3 ps, -1,038.4 ps over 114 (worst the staging gates)
   * - gr-e4
     - the same, with inverter pairs taken out too (199 gates lowered into
       885 copies, 1,714 buffers ahead of them)
     - -51.8 ps, -3,810.5 ps over 271 endpoints
     - 1,383
     - +0.2 ps setup (slow), +3.8 ps hold (fast); no overflow; 56,028 cells

gr-e4 is the committed tree stage (``lower_clock_gates`` in
``flow/tcl/clock_tree.tcl``, called from ``flow/tcl/cts_top.tcl``). It is not
yet routed in detail: the session's detailed route was already running on
gr-e2's database.

What it costs and what is open
------------------------------

- The core_clk flat arrivals at the tree stage spread over 112.9 ps with the
  gates lowered (438.3 to 551.0 ps in gr-e4) against 90.0 ps before: a copy's
  registers can come out up to half a buffer late, since the buffers ahead of
  it are counted in whole steps of 30 ps. The flat skew limit of 100 ps was
  already missed (131.9 ps on the sixth route).
- The tree stage's hold repair put in 1,383 buffers against 1,070 without
  the lowering: the copies' registers no longer share one balanced subtree.
- 1,714 BUFx4 stand ahead of the gate copies, one chain per copy; a chain
  shared by the copies of one gate would take fewer. Not tried.
- The enable logic itself (about 700 ps of the 888.8 ps period) is unchanged;
  the RTL would need the VC's room compare a cycle earlier to give it slack.
