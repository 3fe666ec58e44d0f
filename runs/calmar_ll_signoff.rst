calmar_ll sign-off
==================

First whole run
---------------

``signoff run signoff/calmar_ll.toml -j 14 --record --out build/signoff/calmar_ll``
started on the top's fourth route (``runs/calmar_ll_route.rst``: third clock
tree, SRAM clocks mended, one short) with the partitions' signed-off layouts
and views, at commit ``4971c35``. The lines below are the tool's, as far as
the run had reported when this record was written:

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
* lvs: the one short of the route.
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
