Sixth build: the GDS merge, hold by threshold swaps, and the causes of the rest
===============================================================================

The sixth top build (``calmar_ll_gr6.rst``) failed rtl, drc, lvs and levels in
its first whole run (started at ``d508dc3``, ``calmar_ll_signoff.rst``) and
left slack, clocks and electrical open. This record follows each item to its
cause. The routed database stayed the same throughout; only the eco stage,
finishing and the GDS were made again.

lvs and drc: the partitions drawn with the top's vias
-----------------------------------------------------

Before (whole run started at ``d508dc3``):

.. code-block:: text

   fail gds/cells: 2 cells differ between the GDS and the database: lane_north is not drawn as in its library, lane_east is not drawn as in its library
   fail rule/M4.AUX.3: 26 of 'M4 may not bend' at (157.80, 135.19) in calmar_ll ...
   (and M4.W.3 1,210, M4.S.1 275 markers at x 147 to 163 um, y 135 to 137 um)

Cause: KLayout names the vias of a DEF ``VIA_<name>``, and the partitions'
own GDS files hold vias of the same names, defined by their own router and
grid generator. The stream merge read the partitions' GDS into the layout
that the top's DEF had filled, and a cell read twice is merged shape by shape:
the partitions' ``VIA_VIA45_1_2_58_58`` took the top's M4 enclosure of
0.12 x 0.096 um besides its own (``VIA_VIA34`` and ``VIA34_1_2_58_52`` too).
Compared layer by layer, lane_north in the top's GDS had 3,318 M4 shapes
(29.9 um2) that its own GDS lacks; every other layer was equal. In the fifth
route the top's vias of those names happened to be drawn alike, so the merge
was harmless there.

Fix: ``flow/gds_merge.py`` streams the top. It renames the top's own vias and
fill ``calmar_ll_VIA_...`` before any GDS is read, takes each cell from the
first file that holds it, and stops with an error when a later file draws a
cell differently, or when a placed cell has no GDS (SRAMs allowed). Its bad
input (``make gds-merge-bad``, in CI) is a partition via drawn differently in
two files and a cell without GDS; both are refused. After the fix each
partition cell in the top's GDS equals its own GDS on every layer.

After (``--only lvs,drc`` on the sixth build's layout streamed again, and the
whole run below): lvs 7 of 7 items, drc passes with no marker in a judged rule.

Hold by threshold-voltage swaps (eco stage, no routing)
-------------------------------------------------------

Before: hold -1.3 ps at FF on two endpoints (``u_tx_control.s1_payload_q[0][0]``
into ``u_striper.txl_block[0]`` D, and the scan input of
``u_replay_queue.in_data_q[51]``); the top's eco stage repaired setup by
threshold swaps and left hold, since a hold cell needs routing.

Change (``flow/tcl/eco.tcl``, ``FLOW_ECO_REPAIR=vt``): after the setup swaps,
each cell on a hold path under 2 ps at FF, launching register first, is
taken one flavour slower (SLVT to LVT, LVT to RVT) where the path's hold
slack grows and every setup path through the cell (or into it, for a
register) keeps 5 ps at SS; a swap that does neither is undone. Footprints
and pins stay, so the wires stay. The stage's own lines on the sixth route:

.. code-block:: text

   eco: setup -30.6 ps, hold -1.3 ps, 1 pins over their slew limit
   eco: hold at u_striper.txl_block[0]$_DFF_P_/D from -1.3 to 5.6 ps: u_tx_control.s1_payload_q[0][0]$_SDFF_PP0_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup through it 71.3 ps)
   eco: hold at u_replay_queue.in_data_q[51]$_DFF_P_/SI from -0.1 to 3.6 ps: wire12631 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R (setup through it 558.9 ps)
   ...
   eco: hold repaired by 13 threshold-voltage swaps
   eco: 67 cells changed threshold voltage in all
   eco_threshold_swaps: slow     setup         5.0          0.0         0
   eco_threshold_swaps: fast     hold          2.0          0.0         0

The stage took 11 minutes on two threads (extraction 3 of them); finishing 5
and the GDS 1. The whole run started at ``501c1c4`` on this layout: slack 42
of 42 items, setup +5.0 ps, hold +1.8 ps; the same in the run started at
``7e20c25`` on the layout of the stage's last version (below), SIGNOFF OPEN
with 25 checks passed.

Flat timing on that run's extraction (``make flat-timing``) then found one
hold miss that the top's view of the partitions does not see:
``u_lane1/u_lane.core_srst_q`` D at -0.1 ps (FF, both modes), fed from the
top's ``lane_core_srst_n_q[1]`` through one inverter. The top, timing the
partition by its fast view, put the same path at +15.3 ps: the view holds the
pin ``core_srst_n`` to a scalar hold constraint of 63.5 ps after the
partition's clock pin, 15.4 ps less than the partition's own tree and input
path need in place. A 5 ps hold margin at every macro pin (tried at
``49cd961``) swapped seven more cells, none on that path, and was taken back
(``8e4685a``). The stage now searches the paths into the partitions' pins
on their own and repairs them to 18 ps (``7e20c25``): on the sixth route one
path, whose launching register went from LVT to RVT:

.. code-block:: text

   eco: hold at u_lane1/core_srst_n from 15.3 to 22.4 ps: lane_core_srst_n_q[1]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup through it 406.6 ps)
   eco: hold repaired by 14 threshold-voltage swaps

Flat timing on the extraction of the whole run started at ``7e20c25`` then
met setup and hold at both corners in both modes: hold +2.0 ps at FF, +8.0
ps at SS; setup +5.0 ps (SS, func) and +120.5 ps (SS, shift).

rtl: a register that never leaves its reset value
-------------------------------------------------

Before: 7 of 8,488 registers differ from the RTL,
``u_destriper.info_end_legal`` and ``info_end_length[3]`` to ``[8]``.

Cause: the destriper's word count ``words_q`` steps by four from a reset of
zero, so its two low bits never leave 0. Synthesis dropped
``words_q[0]`` (the final netlist has ``words_q[1]`` to ``[5]``), and the
check, which compares next states from free start states, let the RTL's
``words_q[0]`` be 1; the packet length (``{words, 3'b000} - 4 - pad``, bits 3
up) and its legality then differ. Only states that the design never reaches
are concerned, but the check cannot know that.

Fix: the register-keeping synthesis hook (``flow/tcl/synth_registers.tcl``)
keeps ``words_q``. The synthesized netlist with it (49,028 cells against
48,989) was read into a database of its own and put through ``--only rtl``
with the top's configuration: every item passes, 197 of 27,901 compare points
resting on 20,000 random cycles (the CRC checkers' outputs, as before). The
routed layout predates the hook, so rtl stays open until the next build.

Electrical: one slew pin at a partition output
----------------------------------------------

Before: ``_84787_/A`` at 0.3254 ns against 0.32 ns at SS.

Cause: the net ``rxl_block[49]`` runs 124 um from ``u_lane0``'s output pin
(78, 346) to its one load (75, 222); the partition's pin drives 26.9 fF of
wire with 184 ps of slew at the pin. The router stage's ``repair_design``
found 7 slew violations and mended none: it leaves the nets that a partition
pin drives alone.

Fix, for the next route (``flow/tcl/detail_route_top.tcl``): after
``repair_design``, every partition output whose load sees more than 80% of
the limit gets a buffer halfway between the pin and its loads. Adding a cell
needs routing, which the top's eco stage does not do, so the sixth build keeps
the miss.

Clocks: port skew and clock slew
--------------------------------

Port skew, 72.1 ps at SS against 44.4 ps on 5 of 321 port registers:
``u_striper.txl_block[217]`` sits behind ``u_striper.u_block_gate.u_icg_clone3``,
which the tree stage's padding put behind four delay buffers
(``delaybuf_31`` to ``_34``, 25 ps each at SS) because the placement
estimate called that branch early. Routed, the branch is the latest. A
threshold what-if (all seven cells of the branch to SLVT, timed on the
extraction) takes the register 53 ps earlier at SS, but the same swaps on a
shared branch move its other registers too, and this was not put into the
eco stage.

Clock slew, 72.3 ps at TT on 18 pins against 60 ps: the failing pins hang
on three register leaves (``clknet_leaf_10``, ``_161`` and ``_566`` of
``core_clk_regs``), each of which the tree stage also gave two SRAM clock
pins of 25 fF each. The same SLVT what-if on those leaf buffers changed no
pin's slew: the load, not the drive, sets it. Fix, for the next tree
(``flow/tcl/clock_tree.tcl``, ``cts_top.tcl``): every SRAM gets a leaf buffer
of its own beside its clock pin, fed beside the leaf of the nearest free
register (or two levels above it where that leaf is far), in the tree stage
and in the router stage's mend.

Tree experiment: partitions hung by offset, no padding (not adopted)
--------------------------------------------------------------------

A tree stage was tried from a new placement (RTL of ``2330951`` with the
kept word count, flow of ``501c1c4`` with a tree stage of its own) that takes the partitions' core_clk
pins off before the tree, hangs each on the tree net whose arrival plus a
chain of BUFx12 buffers 40 um apart comes closest to the top registers'
median (405.7 ps) less the partition's latency (196.4 ps at SS by its view),
and pads nothing. Placement estimates, SS:

.. code-block:: text

   clock_tree: core_clk registers arrive from 353.0 to 510.6 ps, median 405.7
   clock_tree: u_lane0/core_clk from clknet_1_1_0_core_clk (154.0 ps) through 5 buffers: 331.9 ps, target 209.3
   clock_tree: u_lane1/core_clk from clknet_0_core_clk (115.9 ps) through 4 buffers: 251.1 ps, target 209.3
   clock_tree: u_lane2/core_clk from clknet_0_core_clk_regs (146.7 ps) through 2 buffers: 210.9 ps, target 209.1
   clock_tree: u_lane3/core_clk from core_clk_regs (115.1 ps) through 4 buffers: 245.7 ps, target 209.1
   clock_trim: core_clk flat arrivals 354.4 to 527.7 ps (spread 173.3)

The registers' bulk came out tight (5% to 95% of them within 374.5 to
432.2 ps, against 432.2 to 502.8 ps with the padded tree of the sixth build),
and three partitions landed within 45 ps of the median, but u_lane0, far
from the root, came out later than the tree builder had put it (a chain hop
took 36 ps, not the 24 assumed), the fabric port registers in the far
bottom-left corner (``u_replay_queue.in_data_q``) arrived last at 517.9 ps,
and three gated staging groups first at 354 ps. The spread, 173 ps, is wider
than the padded tree's 90 ps at the same stage, and the fabric port
registers would break port skew, so the tree stage keeps its padding for
now. What the experiment shows: without the partitions and without padding
the tree builder balances the registers well; the open work is a faster feed
to far sinks (the far partition and the corner port registers: stronger or
SLVT buffers at a longer spacing) and the early gated groups.
