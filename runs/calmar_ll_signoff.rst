calmar_ll sign-off
==================

First whole run
---------------

``signoff run signoff/calmar_ll.toml -j 14 --record --out build/signoff/calmar_ll``
started on the top's fourth route (``runs/calmar_ll_route.rst``: third clock
tree, SRAM clocks mended, one short) with the partitions' signed-off layouts
and views, at commit ``4971c35``, and ended after 89 minutes on 14 cores.
The tool's lines (the shift-mode repeats of a failure left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 64 s
   FAIL  structure    5 of 6 items passed, 107 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   PASS  design       14 of 14 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 166 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 228 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  bench        21 of 21 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  grid         7 of 7 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 1098 s
   FAIL  parasitics   0 of 3 items passed, 1537 s
           fail SS: 264 of 57684 loaded nets have no or partial parasitics (unrouted or open?): phy_rx0_data[0], phy_rx0_data[10], phy_rx0_data[11], phy_rx0_data[12], phy_rx0_data[13] and 259 more
           fail TT: 264 of 57684 loaded nets have no or partial parasitics (unrouted or open?): phy_rx0_data[0], phy_rx0_data[10], phy_rx0_data[11], phy_rx0_data[12], phy_rx0_data[13] and 259 more
           fail FF: 264 of 57684 loaded nets have no or partial parasitics (unrouted or open?): phy_rx0_data[0], phy_rx0_data[10], phy_rx0_data[11], phy_rx0_data[12], phy_rx0_data[13] and 259 more
   FAIL  electrical   6 of 13 items passed, 1537 s
           fail slew/func/SS: 16 pins over; worst u_core_reset_sync.stage1_q$_DFF_PN0_/D 0.4599 ns (at most 0.32), u_core_reset_sync.stage1_q$_DFF_PN0_/SETN 0.4597 ns (at most 0.32)
           fail slew/func/FF: 29 pins over; worst u_core_reset_sync.stage1_q$_DFF_PN0_/D 0.47 ns (at most 0.32), u_core_reset_sync.stage1_q$_DFF_PN0_/SETN 0.4698 ns (at most 0.32)
           fail port_buffers: 260 ports meet logic with no buffer or pad between: phy_rx0_data[0], phy_rx0_data[10], phy_rx0_data[11], phy_rx0_data[12], phy_rx0_data[13] and 255 more
   FAIL  slack        29 of 42 items passed, 1540 s
           fail setup/func/SS: -0.035336 ns (at least 0), fab_out_ready to u_rx_buffer.fab_out_data[37]$_SDFFE_PN0P_/D; 170 of 19817 endpoints miss, by 2.408 ns in all
           fail hold/func/SS: -0.018664 ns (at least 0), u_striper.txl_block[13]$_DFF_P_/QN to u_deskew_control.rxl_pop[0]$_SDFF_PN0_/SI; 3 of 19797 endpoints miss, by 0.02263 ns in all
           fail hold/func/TT: -0.022364 ns (at least 0), u_replay_queue.g_bank[3].address_q[1]$_DFF_P_/QN to u_replay_queue.g_bank[3].u_bank.u_ram/addr_in[1]; 30 of 19797 endpoints miss, by 0.2386 ns in all
           fail hold/func/FF: -0.037476 ns (at least 0), u_replay_queue.g_bank[3].address_q[1]$_DFF_P_/QN to u_replay_queue.g_bank[3].u_bank.u_ram/addr_in[1]; 107 of 19797 endpoints miss, by 1.267 ns in all
           fail setup/shift/SS: -5.294 ns (at least 0), core_rst_n to u_apb_slave.u_core_reset_state_sync.stage1_q$_DFF_P_/D; 2 of 19817 endpoints miss, by 10.04 ns in all
           fail recovery/shift/SS: -4.9002 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_PN0_/RESETN; 6 of 6 endpoints miss, by 28.21 ns in all
           fail hold/shift/SS: -0.018664 ns (at least 0), u_striper.txl_block[13]$_DFF_P_/QN to u_deskew_control.rxl_pop[0]$_SDFF_PN0_/SI; 3 of 19797 endpoints miss, by 0.02263 ns in all
   PASS  corners      11 of 11 items passed, 1541 s
   FAIL  lvs          6 of 7 items passed, 2176 s
           fail shorts: 1 shorts: VDD to txl_block[141]
   FAIL  macros       13 of 15 items passed, 2361 s
           fail inside: 2 macros are not placed inside the die: u_lane0 at (79.65, 288.096), u_lane3 at (231.216, 136.35)
           fail lef/lane_north: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
   PASS  power        9 of 9 items passed, 2853 s
   FAIL  clocks       17 of 22 items passed, 3565 s
           fail port_skew/func/SS/core_clk: 0.074765 ns (at most 0.04444), u_tx_control.s2_payload_q[3][2]$_DFF_P_/CLK at 0.4614, mean 0.5362; 3 of 325 port registers over
           fail slew/func/TT: 88.854 ps (at most 60), u_replay_queue.in_data_q[31]$_DFF_P_/CLK; 11 of 8761 pins over
           fail port_skew/func/TT/core_clk: 0.057474 ns (at most 0.04444), u_striper.txl_block[141]$_DFF_P_/CLK at 0.343, mean 0.4005; 3 of 325 port registers over
           fail port_skew/func/FF/core_clk: 0.051 ns (at most 0.04444), u_striper.txl_block[141]$_DFF_P_/CLK at 0.2735, mean 0.3245; 3 of 325 port registers over
           fail slew/shift/TT: 88.854 ps (at most 60), u_replay_queue.in_data_q[31]$_DFF_P_/CLK; 11 of 8761 pins over
   FAIL  constrained  18 of 19 items passed, 3566 s
           fail input_delay/shift: 4 inputs have no set_input_delay: rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n
   PASS  sdc          28 of 28 items passed, 3569 s
   FAIL  rtl          4 of 6 items passed, 3817 s
           fail registers: 3191 of 8636 registers' next states differ from the RTL: u_replay_queue.fill_q[1][0], u_replay_queue.fill_q[1][1], u_replay_queue.fill_q[1][2], u_replay_queue.fill_q[1][3], u_replay_queue.fill_q[1][4] and 3
           fail macros: 9 of 2168 macro inputs differ from the RTL: u_lane3/core_srst_n, u_lane3/tx_srst_n, u_lane3/txl_write, u_lane2/core_srst_n, u_lane2/tx_srst_n and 4 more
   FAIL  ir           0 of 2 items passed, 3553 s
           fail drop/VDD: 3.2917 % (at most 2), 23 mV at clkbuf_leaf_580_core_clk_regs (70.956, 51.3)
           fail drop/VSS: 4.3124 % (at most 2), 30.2 mV at u_replay_queue.g_bank[2].u_bank.u_ram (18.36, 61.92)
   FAIL  drc          3 of 4 items passed, 5018 s
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (190.66, 136.25) in calmar_ll, (190.68, 136.25) in calmar_ll; stock blocks have none
   FAIL  routing      4 of 6 items passed, 5351 s
           fail rules/Short/M5: 1 in /var/cache/calmar-ll/build/signoff/calmar_ll/routing/violations.txt: VDD and txl_block[141] at 190.668 136.233 um
           fail shorts: 1 shorts: VDD to txl_block[141] on M5 at 190.668 136.239 um
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL calmar_ll (not signed off): 17 passed; failed: rtl, structure, macros, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

What each failure is:

* structure: ``apb_paddr[1:0]`` are unread by design (the specification's
  Interface, APB registers: bits 1:0 of the byte address are ignored). They are
  now under ``[[allow]]``.
* parasitics: the 264 nets without parasitics are the PHY ports. The top's port
  shapes lie on the partitions' edge pins and join them without a wire, so
  extraction has nothing to give them. lvs traces them connected.
* electrical: the slew misses sit on the core_rst_n net into the core reset
  synchronizer (0.46 ns against 0.32 ns), which the top's repair did not
  buffer. port_buffers counts a partition's pin as logic; each partition
  buffers its PHY pins itself, and the partitions' own port_buffers items pass.
* slack: in func, setup -35.3 ps at SS from ``fab_out_ready`` into rx_buffer's
  output registers (170 endpoints), and hold -18.7 / -22.4 / -37.5 ps at SS /
  TT / FF, worst at replay bank 3's SRAM address pins, whose clock pin was
  moved to a free leaf after hold repair. In shift mode the resets carried a
  5 ns input delay into the 0.7 ns crossing bound (-4.7 to -5.3 ns); the top's
  shift constraints now leave the resets without input delay, as the
  partitions' do, and as the top's functional constraints do.
* clocks: three port registers stand more than 44.4 ps from the clock's mean
  port arrival (worst 74.8 ps at SS), and 11 clock pins see 88.9 ps of slew at
  TT against 60 ps, on the third tree.
* constrained: this check ran after the shift constraints had been edited
  during the run, and it read the edit, which had also taken the receive
  resets' input delays out. Those go straight to the partitions and keep
  their input delays again; ``signoff run --only constrained,structure`` on
  the same layout checks that (``build/signoff_runs/calmar_ll_constrained``).
* rtl: the comparison with the RTL found no partner for 161 RTL registers
  (among them ``u_destriper.beat_data`` and ``u_replay_queue.fill_q``, which
  synthesis merges or renames) and 132 netlist registers (among them
  ``_88254_``), and 3,191 next states and 9 partition inputs could not be
  proved through them. equiv (synthesized against final netlist) and the 24
  gate-level runs on the final netlist pass; the names that synthesis loses
  must be kept for this check.
* lvs, routing and drc: the one short of the route, and two 'M5 may not bend'
  markers at the same spot.
* ir: static drop 3.29% on VDD and 4.31% on VSS against 2%, worst at a leaf
  clock buffer and at replay bank 2's SRAM beside the left edge, 30 um from the
  nearest VSS bump column. Each bump is one source point on the one M9 strap
  of its rail that runs under it.
* macros: the floorplan places the far partitions with ``place_macro``,
  which snapped u_lane0 0.006 um above the die's top edge and u_lane3 0.042 um
  past its right edge. The LEF difference of lane_north is in its supply pins:
  the top's database still held the partition's first master beside the
  refreshed one; the refresh now removes the old masters.

The project's own checks on the same final layout: SLVT 10.1% of 56,202 cells
(``make slvt-calmar_ll``), utilization 51.7% at placement and 52.7% at the
end with channels of 10.22 and 10.08 um (``make utilization-calmar_ll``), and
a scan shift through all 40 chains of the top's final netlist with both
partitions' final netlists, no wrong bit (``make scan-shift-calmar_ll``).

The scan shift first failed on nine of the top's chains (595 to 613 of 614
flops measured, about half the bits wrong), with the kit's models run without
delays: a flop behind a deeper branch of the tree took its edge after the flop
before it in the chain had changed, and took the new bit. The check now reads
a copy of the kit's sequential models, written under build/ at run time, with
10 ps from clock to Q. With it the top's 40 chains pass, the bad inputs of
``make scan-shift-bad`` still fail (a stuck scan enable and a cut chain), and
lane_east's final netlist still shifts all six chains (its trace no longer matches the
flow's rewritten scan report, see the README).
