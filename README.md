# calmar-ll

calmar-ll is the link layer of one x4 Serial RapidIO Gen3 port of a backplane
switch, built as a hard macro in ASAP7. Four 10.3125 Gbaud lanes arrive as
32-bit words on four recovered clocks and are block-locked, descrambled,
deskewed and merged into 128-bit beats on a 1.125 GHz core clock. Packets are
checked, buffered per virtual channel and delivered to the fabric; packets from
the fabric are kept in per-VC replay queues, sent under the partner's credit
and replayed on refusal. The block has two levels: the lane partition, hardened
as `lane_east` and `lane_north` and placed four times, and the top `calmar_ll`
with 12 SRAMs.

![calmar_ll after placement: SRAMs and the four partitions outlined, registers coloured by unit](runs/calmar_ll_placed_small.png)

The design is **not signed off**. The RTL, testbench, protocol models,
constraints, hand-off scripts and the flow of every level are in. Both
partitions were built again from an empty build folder by the committed lane
flow (`d63e3f8`), in 45 minutes each, and signed off (SIGNOFF PASS in whole
runs with `--record`, both modes), with a tenth of the earlier hold cells. The
top's seventh build (fabric port registers, replay latency of 14, partitions
set back behind a strip of PHY port buffers, wide clock gates split by place,
the kept word count of the destriper) stands on the earlier partition
layouts; it is routed clean and was repaired a third time on its routed
database by the eco stage of `0857230`, whose threshold-voltage swaps bring
the port registers near their clock's mean arrival and keep 60 ps of setup
into the partitions' pins. Its whole sign-off run at `0857230` gives SIGNOFF
OPEN with 28 checks passed: the only open item is one bench goal that the
command cannot measure ('tool:'; the project's own probe meets it). Flat
timing over both levels now meets setup and hold in both modes; the flat
core_clk skew still misses its limit. The ninth build, the first top on the
clean partitions, with a tree stage that hangs the partitions' clock pins
where their registers meet the top's, reached global routing at -22.3 ps with
a flat spread of 111.5 ps, routed clean in 1 h 41 min and ends its eco 5.2 ps
short of setup on four endpoints; it has not been signed off. "Closed and
open" lists what remains and why.

## Targets and results

Bench, coverage and mutant figures of the top come from the clean-clone CI run
at commit `9ce2362` (12 runs, RTL of `2330951`). The partitions' figures come
from their clean build by the committed lane flow of `d63e3f8` in a checkout of
that commit (`runs/lanes_clean_build.rst`): synthesis from the lane RTL, layout,
whole runs with `--record` (their rows of `runs/signoff.csv`) and the own
checks on that build. The top's best database stands on the earlier partition
layouts (built by the flows of `5cdc357` and `938fda9`, lane_north repaired by
the eco stage of `ad94e07`; whole runs with `--record` at `ef9febb`, SIGNOFF
PASS), whose pins differ from the clean build's. The top's sign-off figures come from its seventh build: synthesized from the
RTL of `2330951` with the hook that keeps the destriper's word count, built
to global routing and routed in detail by the flow of `4d8a4c4`, then
repaired by threshold-voltage swaps, finished and streamed to GDS by the eco,
finishing and GDS stages of `0857230` (`runs/calmar_ll_seventh.rst`, run
eco-7c). Its whole sign-off run (with `--record`) and the own checks on that
run's extraction are at `0857230`; the earlier runs on the second eco's
database (`8113233`, `7613b77`) are in the same record. The eighth build (the flow of `8113233`
from the floorplan on: the reset bound of the flow's constraints, clock gates
lowered, buffers ahead of the gates whose enables miss setup) is recorded in
`runs/calmar_ll_eighth.rst`, the ninth (the clean partitions, the tree
stage of `c387bdb`, through global routing) in `runs/calmar_ll_ninth.rst`;
neither is signed off. Both
partitions' whole runs were repeated at `ef9febb` on their unchanged layouts. Earlier top builds (the fifth route, whose whole run
is at `dfc9959`) are in `runs/calmar_ll_signoff.rst` and `runs/README.rst`. runs/README.rst lists the runs.

| target | limit | measured | state |
|---|---|---|---|
| receive throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,601 (bench run `workload`) | met |
| transmit throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,588 (bench run `workload`) | met |
| bench runs passing | 12 of 12 | 12 of 12 at RTL (sign-off bench at `2330951`), 120 of 120 at ten seeds (`make bench-seeds`), and on both partitions' netlists from random and all-ones starts | met |
| coverage, all runs together | 90% of lines and branches | 99.9% of lines, 99.5% of branches (clean-clone CI at `9ce2362`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | top's bench 29 of 30 and 19 of 20 (clean-clone CI at `9ce2362`); lane_east and lane_north 29 of 30 and 18 of 20 each | met, survivors listed below |
| replay latency, refusal from a partition to the first replayed codeword into a transmit FIFO | 14 core cycles | 14, worst of 320 rounds over ten seeds (`make replay-latency`, RTL of `2330951`); sign-off's bench may not reach inside the design, so its goal stays pending | met by the own check |
| top synthesized cells | at most 51,000 (1.5 x 34,000) | 48,989 (RTL of `2330951` with the register-keeping synthesis hook) | met, 3.9% margin |
| core_clk setup after detailed placement | WNS no worse than -44 ps | calmar_ll -3.4 ps (ideal clocks) | met |
| scan chains | at most 1,000 flops, one clock each | lanes 416 to 882; top 81 to 613 on 16 chains | met |
| scan shift through every chain | no wrong bit | the top's final netlist (seventh build after the eco of `0857230`) with the earlier partitions' final netlists: 40 chains, 1,138 shifts, no wrong bit (`make scan-shift-calmar_ll`); the clean partition builds: 6 chains each, 1,138 shifts, no wrong bit, traces agree with the flow's scan reports | met; the earlier lane_east layout's report stays overwritten (see below) |
| lane_east sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (clean build, whole run with `--record` at `d63e3f8`; the earlier layout under the top: SIGNOFF PASS at `ef9febb`) | met |
| lane_north sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (clean build, whole run with `--record` at `d63e3f8`; the earlier layout: SIGNOFF PASS at `ef9febb`) | met |
| calmar_ll sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, among them lvs, drc, rtl, slack (setup and hold at every corner in both modes), clocks (port skew and clock slew), electrical, levels, parasitics, port buffers and IR; open goals (the replay-latency goal, a 'tool:' row) (whole run with `--record` of the seventh build after the eco of `0857230`, at `0857230`) | open (tool row only) |
| partition timing, extracted, func | setup and hold met at SS and FF | clean builds: lane_east +102.4 ps setup, +4.7 ps hold (FF); lane_north +100.4 ps setup, +0.5 ps hold (FF) (earlier layouts +108.3/+2.1 and +108.7/+2.9) | met |
| partition clock trees | core_clk and tx_clk 400/50 ps, rx_rclk 330/80 ps | clean builds: lane_east core_clk 228.1/23.8, rx_rclk 218.4/21.1, tx_clk 126.0/5.5 ps; lane_north core_clk 226.8/23.4, rx_rclk 218.9/26.0, tx_clk 121.2/5.6 ps (SS, func, own script) | met |
| core_clk insertion and skew across the top and partitions | 595 ps, 100 ps | seventh build after the eco of `0857230`, flat (`make clock-tree-calmar_ll` on the extraction of its whole run at `0857230`): 504.1 ps and 134.9 ps skew at SS func (491.8 and 102.8 ps in shift); FF, rx_rclk and tx_clk within their targets; u_lane2 and u_lane3 arrive latest, the replay queue's gated registers earliest (after the eco of `adeb853`: 134.8 ps) | insertion met; skew open at SS |
| setup and hold across the top and partitions, flat | met at SS and FF in both modes | seventh build after the eco of `0857230` (`make flat-timing` on its whole run's extraction): setup +5.9 ps at SS func (+22.9 in shift), hold +2.0 ps at FF; -19.6 ps at SS func after the eco of `8113233` | met |
| Gray bus spread and launch to synchronizer | 150 ps, 700 ps | clean builds: lane_east at most 52.1 ps and 139.2 ps; lane_north at most 54.3 ps and 139.7 ps | met in both partitions |
| SLVT share | at most 32% of cells | clean builds: lane_east 6.5%, lane_north 6.6%; calmar_ll 10.0% of 54,361 (own script, final layouts; the top's seventh build after the eco of `0857230`) | met |
| starting utilization | 58% lanes, 52% top | clean builds: lane_east 57.0%, lane_north 57.1%; top 52.1% at placement, 52.9% at the end of the seventh build (own script, after the eco of `0857230`); channels 10.22 and 9.98 um | met |
| outline, bounding box | at most 112,500 um2 at the top, 5,000 um2 a partition | top 110,848 um2, 305.69 x 362.61 um with the set-back strip (sixth build's whole run); partitions 4,980.53 um2 | met |
| static IR drop | 3% per rail over both levels | VDD 1.344%, VSS 1.511% (top 1.202% and 1.355% in the whole run at `0857230` of the seventh build against its 2%, the earlier partition layouts 0.142% and 0.156%; own script `make ir-sum`) | met |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`, with the review of the fabric port registers
and of the set-back strip), the two Murphi models, the RTL of every unit, the
self-checking testbench with its link partner and reference model (every run
passes at RTL at ten seeds and on both partitions' netlists), coverage and
mutants in CI, the per-mode constraints at both levels, the flow of every
stage, the hand-off views (`make handoff` and `make gray-report` ran to their
end at `0857230` on the seventh build after the eco of `0857230`, the
partitions' views from their earlier layouts,
`doc/integration.rst`: every mode's constraints read cleanly with no
unconstrained endpoint, and the 16 Gray pointer buses of the macro are within
150 ps of spread and 700 ps from launch in both modes at SS and FF), and both partitions through GDS and whole
sign-off runs, both signed off, and both again from an empty build folder by
the committed lane flow (`runs/lanes_clean_build.rst`). At the top, the whole run at `0857230` of
the seventh build after its third eco (SIGNOFF OPEN) passes every check but
the bench goal that the command cannot measure: lvs and drc, rtl (every register's
next state proved or matched on random cycles), levels, slack (setup and hold
at every corner in both modes, the shift-mode reset paths included, which
the flow's constraints now bound), clocks (port skew within 5% of the period
for every clock after the eco's port-register swaps, clock slew), electrical,
parasitics (the PHY nets through their port buffers), port buffers, static IR
drop, macros, placement, power grid, structure, equivalence, crossings,
bench, coverage, mutants, gate-level simulation, power, constraints and
exceptions. The replay latency is 14 core cycles (own check), and flat timing
(`make flat-timing` on that run's extraction) meets setup and hold in both
modes at both corners (+5.9 ps of setup at SS func, +2.0 ps of hold at FF),
since the eco stage keeps 60 ps of setup at the top on every path into a
partition's pin (the partitions' views assume a faster slew there than a long
wire gives; -19.6 ps before).

Open, each listed in `signoff/pending` with the run that gave its figure
(causes and fixes in `runs/calmar_ll_seventh.rst`, `runs/calmar_ll_eighth.rst`,
`runs/calmar_ll_partition_clocks.rst`, `runs/calmar_ll_gate_lowering.rst` and
`runs/calmar_ll_sixth_fixes.rst`):
- The whole run's verdict is SIGNOFF OPEN, not PASS: the locked replay-latency
  goal has no figure from the sign-off bench (see below).
- Flat core_clk skew 134.9 ps at SS (limit 100 ps) on the seventh build, with
  the far partitions' registers latest (up to 504.1 ps) and the replay
  queue's gated registers earliest: the tree builder's macro tree reached the
  north partitions by a detour of about 150 um. The tree stage now hangs the
  partitions' pins after the padding at the registers' mean (c387bdb): on the
  eighth build's placement the flat arrivals after the tree span 404.0 to
  505.8 ps (430.7 to 563.6 before), but the global-route stage's gate skew
  step, which delays the gates whose enables miss setup and the registers
  behind them, widened them again to 389.3 to 585.6 ps at global routing
  (405.5 to 637.5 before); bounded by the registers' window (0418d8a) it
  leaves 389.3 to 534.0 ps (`runs/calmar_ll_partition_clocks.rst`). The
  ninth build, with both changes on its own placement, reads 398.2 to
  509.7 ps (111.5 ps) at global routing; no build with them has been routed
  to the end. An earlier form (chains of buffers, no padding) spread wider
  and was not adopted.
- The eighth build, the first from the floorplan with the committed tree
  stage (clock gates lowered) and the reset bound, reached global routing at
  -60.4 ps with buffers ahead of 525 clock gates (-65.8 ps without), against
  +0.2 ps for the same tree stage on the seventh build's placement; its port
  registers spread from 432.5 to 530.6 ps at the tree stage, and a step that
  moved them between gate copies did not narrow that (`runs/calmar_ll_eighth.rst`).
  It routed clean in 2 h 40 min; after the eco stage's swaps it misses setup
  by 7.6 ps on 14 endpoints and its widest port register lies 66.0 ps from
  the mean by the flow's measure (37.6 ps on the seventh build, which passed
  sign-off), so it was not run through sign-off.
- The ninth build, the first on the clean partitions and with the tree and
  global-route stages of `c387bdb` and `0418d8a`, reached global routing at
  -22.3 ps (-416.7 ps over 47 endpoints), -6.4 ps of hold at FF, no overflow,
  and flat core_clk arrivals of 398.2 to 509.7 ps at global-route estimates
  (`runs/calmar_ll_ninth.rst`). It routed clean in 1 h 41 min on fourteen
  threads; after the eco stage's swaps it misses setup by 5.2 ps on four
  endpoints, leaves five pins over the slew limit, and its widest port
  register lies 55.0 ps from the mean by the flow's measure. A sign-off run
  of slack, clocks and electrical alone fails all three: setup -4.4 ps on two
  fabric input paths, core_clk port skew 58.3 ps against 44.4 ps (the bottom
  edge's fabric port registers late), five slew misses and one scan input
  without a port buffer.
- The locked bench goal for the replay latency cannot be printed by the
  sign-off bench, which may not reach inside the design (tried again in the
  runs at `501c1c4`, `7e20c25`, `adeb853`, `8113233`, `7613b77` and `0857230`,
  and in a run of bench and goals alone at `d63e3f8`);
  `make replay-latency` measures it (a 'tool:' row).
- The earlier lane_east layout, which the top's best database uses, has a
  scan report that a partial rebuild overwrote, so its scan-shift trace fails
  its comparison; its final netlist shifts every chain, and the clean build's
  trace agrees with its report.
- The top has not been built on the clean partitions, whose pins differ from
  the earlier layouts'; no clean `make signoff` has been run, and its
  five-hour budget is not met on this machine today (the partitions take
  45 minutes each, the top's detailed route 2 h 40 min to 3 h 21 min). The
  clean lane_north's hold slack is +0.5 ps at FF, a thin margin for flat
  timing.
- The top's eco stage repairs setup, hold and the port registers' spread by
  threshold-voltage swaps, which need no routing; it adds no cells, since
  routing only the touched nets took longer than a full pass of the router
  over thousands of held nets (`runs/calmar_ll_eco.rst`). Tree buffers are
  swapped only where the paths below them keep their margins.
- Mutants that survive: in the top's bench a start-position select in
  `replay_queue` whose two inputs are equal whenever it is used (the argument
  is in `doc/verification.rst`) and a read-pointer decode bit of the elastic
  buffer, now caught by the lane bench of `make lane-elastic-check` but not by
  the sign-off bench; in the partitions' draw a gearbox select bit that is
  never reached, a change that delays a filler column by one codeword on a
  signal seen only inside the block, and an entry enable that matters only in
  an overflow. The bench's `overflow` run drives the partner's clock at 2.6
  times its rate, outside the specification's tolerance, to reach
  `RX_OVERFLOW` at all.

RTL freeze was declared at `3016b45`. The one RTL change since (`2330951`)
has two reasons from reports: the top's sign-off timing report, whose setup
miss ran from a fabric input through logic (now every fabric port meets one
register), and the replay-latency measurement at the lane ports, 17 and 20
cycles against 14.

## Running

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench at every level, coverage and mutants on the top's bench, early sign-off checks, the flow through global placement of lane_east and lane_north, the top's synthesis, the floorplan and scan check, the Gray pointer bench, the four-state reset check, and the project's own checks on their bad inputs |
| `make model` | the two protocol models (outside CI) |
| `make place` | synthesis to detailed placement at every level |
| `make final` | the lanes to GDS with their timing views; `make final-calmar_ll` the top |
| `make signoff` | every level to GDS, the sign-off command on each, then the floorplan, clock tree, Gray bus, flat timing, SLVT, utilization, IR, reset and scan shift checks, the bench at ten seeds, the replay latency, the lane bench, and the hand-off views |
| `make handoff` | for every level under `build/handoff/`: GDS (the top merged with the partitions), LEF abstract, Liberty at SS, TT and FF for each mode, netlists (plain and power-aware), SPEF, stand-alone SDC for each mode and corner (each read in OpenSTA with no unconstrained endpoint) and a pin-order table checked against the LEF |
| `make gray-report` | every Gray pointer bus of the macro, measured flat at SS and FF in both modes against 150 ps and 700 ps; fails on a miss or on a bus of the RTL that the report lacks |
| `make bench-seeds`, `make replay-latency`, `make lane-elastic-check` | every bench run at ten seeds; the replay latency in core cycles at the lane ports; the elastic buffer's full point at a lane's pins |

The sign-off command's figures for every level are recorded in
`runs/signoff.csv`, written by `signoff run signoff/LEVEL.toml --record`.
`build/` holds every product and is not committed.
