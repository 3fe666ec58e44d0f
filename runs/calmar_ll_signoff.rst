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

Second whole run
----------------

``signoff run signoff/calmar_ll.toml -j 14 --record --out build/signoff/calmar_ll``
on the fifth route (``runs/calmar_ll_route.rst``), at commit ``dfc9959``,
took 68 minutes on 14 cores. The tool's lines (shift-mode repeats and the
pending rows' texts left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 154 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 173 s
   PASS  crossings    9 of 9 items passed, 243 s
   PASS  bench        21 of 21 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  power        9 of 9 items passed, 1042 s
   OPEN  parasitics   0 of 3 items passed, 1229 s
           fail SS: 345 of 57504 loaded nets have no or partial parasitics (unrouted or open?): apb_pwdata[3], apb_pwdata[31], apb_prdata[10], apb_prdata[11], apb_prdata[12] and 340 more [open: the pending row]
           fail TT: 345 of 57504 loaded nets have no or partial parasitics (unrouted or open?): apb_pwdata[3], apb_pwdata[31], apb_prdata[10], apb_prdata[11], apb_prdata[12] and 340 more [open: the pending row]
           fail FF: 345 of 57504 loaded nets have no or partial parasitics (unrouted or open?): apb_pwdata[3], apb_pwdata[31], apb_prdata[10], apb_prdata[11], apb_prdata[12] and 340 more [open: the pending row]
   OPEN  electrical   10 of 13 items passed, 1229 s
           fail slew/func/SS: 5 pins over; worst _49793_/Y 0.3774 ns (at most 0.32), _49788_/Y 0.3645 ns (at most 0.32) [open: the pending row]
           fail port_buffers: 260 ports meet logic with no buffer or pad between: phy_rx0_data[0], phy_rx0_data[10], phy_rx0_data[11], phy_rx0_data[12], phy_rx0_data[13] and 255 more [open: the pending row]
   OPEN  slack        35 of 42 items passed, 1232 s
           fail setup/func/SS: -0.034289 ns (at least 0), fab_in_vc[0] to u_replay_queue.fab_in_space[5]$_SDFF_PN0_/D; 97 of 19817 endpoints miss, by 0.5372 ns in all [open: the pending row]
           fail hold/func/SS: -0.028308 ns (at least 0), scan_in[24] to u_replay_queue.g_bank[3].address_q[2]$_DFF_P_/SI; 15 of 19797 endpoints miss, by 0.07291 ns in all [open: the pending row]
           fail hold/func/TT: -0.026199 ns (at least 0), scan_in[24] to u_replay_queue.g_bank[3].address_q[2]$_DFF_P_/SI; 30 of 19797 endpoints miss, by 0.1431 ns in all [open: the pending row]
           fail hold/func/FF: -0.02466 ns (at least 0), scan_in[24] to u_replay_queue.g_bank[3].address_q[2]$_DFF_P_/SI; 72 of 19797 endpoints miss, by 0.5425 ns in all [open: the pending row]
   PASS  corners      11 of 11 items passed, 1232 s
   PASS  grid         7 of 7 items passed, 1397 s
   PASS  placement    4 of 4 items passed, 1455 s
   FAIL  lvs          7 of 8 items passed, 1827 s
           fail pending/*: nothing fails under the pending row calmar_ll:lvs: remove the row
   FAIL  ir           2 of 3 items passed, 2369 s
           fail pending/*: nothing fails under the pending row calmar_ll:ir: remove the row
   FAIL  macros       15 of 16 items passed, 2514 s
           fail pending/*: nothing fails under the pending row calmar_ll:macros: remove the row
   PASS  constrained  19 of 19 items passed, 2797 s
   OPEN  clocks       20 of 22 items passed, 2797 s
           fail slew/func/TT: 94.919 ps (at most 60), u_replay_queue.in_data_q[31]$_DFF_P_/CLK; 11 of 8761 pins over [open: the pending row]
   PASS  exceptions   3 of 3 items passed, 2797 s
   PASS  sdc          28 of 28 items passed, 2799 s
   OPEN  rtl          4 of 6 items passed, 2801 s
           fail registers: 3192 of 8636 registers' next states differ from the RTL: u_replay_queue.fill_q[1][0], u_replay_queue.fill_q[1][1], u_replay_queue.fill_q[1][2], u_replay_queue.fill_q[1][3], u_replay_queue.fill_q[1][4] and 3187 more [open: the pending row]
           fail macros: 9 of 2168 macro inputs differ from the RTL: u_lane3/core_srst_n, u_lane3/tx_srst_n, u_lane3/txl_write, u_lane2/core_srst_n, u_lane2/tx_srst_n and 4 more [open: the pending row]
   FAIL  drc          3 of 4 items passed, 3600 s
           fail pending/*: nothing fails under the pending row calmar_ll:drc: remove the row
   FAIL  routing      6 of 7 items passed, 3655 s
           fail pending/*: nothing fails under the pending row calmar_ll:routing: remove the row
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL calmar_ll (not signed off): 19 passed; failed: macros, routing, ir, drc, lvs; open: rtl, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

lvs, ir, macros, drc and routing failed only on their pending rows, which the
tool refuses once nothing fails under them: every other item of those checks
passed. The routed layout has no short, open or DRC marker in the judged
rules (the deck ran on 230 of the die's 1,147 windows), both partitions lie
inside the grown die, lane_north's old master is gone, and the static drop is
0.99% on VDD (6.9 mV) and 1.13% on VSS (7.9 mV, at replay bank 2's SRAM)
against 2%. The five rows were removed after the run; the run was not repeated
with them removed. structure, constrained and the port skew of clocks pass too.

Still open, each in ``signoff/pending``: rtl (the registers that synthesis
reshaped, for which the synthesis hook is in the flow but not in this layout),
parasitics (264 PHY nets without a wire, and 81 APB nets that the eco stage's
second port shape left with partial parasitics, which it no longer draws),
slack (setup -34.3 ps from a fabric input, hold -28.3 ps at scan inputs fed
from ports and flop outputs; the top's eco stage repairs no timing), clocks
(clock slew 94.9 ps at TT on 11 pins against 60 ps) and electrical (5 pins at
up to 0.377 ns of slew; port buffers as a tool row, tried again in this run
with the same result).

The project's own checks on this layout:

.. code-block:: text

   SLVT share of calmar_ll: 9.9% of 56024 cells, at most 32%
   utilization of calmar_ll at placement: 51.7% (44174 of 85453 um2), target 52% within 1 point
   utilization of calmar_ll at the end: 52.7% (45026 of 85453 um2), reported only
   SCAN SHIFT PASS: 40 chains, 1138 shifts at 10 ns
   VDD      0.992%     0.142%   1.133%  build/signoff/lane_north/report.json
   VSS      1.132%     0.156%   1.288%  build/signoff/lane_east/report.json
   static drop over both levels: every rail within 3.0%
   core_clk   slow   func     17731      551.9    119.3    595/100  FAIL
   core_clk   fast   func     17731      337.6     71.4    595/100  PASS
   tx_clk     slow   func      1747      401.7     85.1    595/100  PASS
   core_clk   slow   shift     5439      539.5    107.0    595/100  FAIL
   FAIL setup slack at slow/func is -54.5 ps, at u_replay_queue.fab_in_space[5]$_SDFF_PN0_/D
   FAIL hold slack at slow/func is -11.5 ps, at u_replay_queue.g_bank[3].address_q[2]$_DFF_P_/SI
   FAIL hold slack at fast/func is -23.9 ps, at u_tx_control.s2_payload_q[0][56]$_DFF_P_/SI
   FAIL setup slack at slow/shift is -4607.4 ps, at u_lane0/u_lane.u_bad_header_sync.u_toggle_sync.stage1_q[1]$_DFF_P_/D

The flat timing run now applies each partition's own exceptions inside its
instances; its shift-mode miss comes from the top's shift constraints, which
give the receive resets half the period as input delay, against the
partitions' 0.7 ns synchronizer bounds.

Sixth build's whole run
-----------------------

``signoff run signoff/calmar_ll.toml -j 14 --record``, started at
``d508dc3`` on the sixth build (runs/calmar_ll_gr6.rst: routed by the flow
of ``8d45afe``, 54 threshold-voltage swaps by the eco stage of ``def228c``),
62 minutes on fourteen cores:

.. code-block:: text

   SIGNOFF FAIL calmar_ll (not signed off): 21 passed; failed: rtl, drc, lvs, levels; open: slack, clocks, electrical, goals
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.001313 ns, u_tx_control.s1_payload_q[0][0]$_SDFF_PP0_/QN to u_striper.txl_block[0]$_DFF_P_/D; 2 of 19221 endpoints miss
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _84787_/A 0.3254 ns (at most 0.32)
   FAIL  rtl          5 of 6 items passed
           fail registers: 7 of 8488 registers' next states differ from the RTL: u_destriper.info_end_legal, u_destriper.info_end_length[3] ...
   OPEN  clocks       17 of 22 items passed
           fail port_skew/func/SS/core_clk: 0.072054 ns (at most 0.04444), u_striper.txl_block[217]$_DFF_P_/CLK; 5 of 321 port registers over
           fail slew/func/TT: 72.297 ps (at most 60), u_replay_queue.fill_q[2][1]$_SDFF_PN0_/CLK; 18 of 8467 pins over
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 2 cells differ between the GDS and the database: lane_north is not drawn as in its library, lane_east is not drawn as in its library
   FAIL  drc          2 of 6 items passed
           fail rule/M4.W.3: 1210 ... at (147.00, 135.24); rule/M4.S.1: 275; rule/M4.AUX.3: 26
   FAIL  levels       0 of 2 items passed
           fail lane_east: build/signoff/lane_east/report.json says PASS, but changed since: rtl/calmar_pkg.sv, rtl/top/calmar_ll.sv ...

Against the fifth route's second run: parasitics, port buffers and setup now
pass (the PHY nets are extracted through their port buffers; setup -34.3 ps
then, met at every corner now), the rtl check's unproved registers fell from
3,192 to 7, hold from -28.3 ps to -1.3 ps, slew from five pins to one, and
the clock slew from 94.9 ps to 72.3 ps; port skew fails again (72.1 ps on
registers of ``u_striper`` behind their clock gate). New failures: lvs and
drc at the partitions (their cells unchanged; the fifth route's layout
passes the lvs check run again today), and levels, since the partitions'
runs predate the RTL change of ``2330951``. A first whole run on the layout
of the first swap attempt, which had lost 167 nets' wires, was stopped once
its parasitics check had shown them; its figures are not used.
