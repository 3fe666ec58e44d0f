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
partitions are routed, written to GDS and signed off (SIGNOFF PASS in whole
runs, both modes). The top's seventh build (fabric port registers, replay
latency of 14, partitions set back behind a strip of PHY port buffers, wide
clock gates split by place, the kept word count of the destriper) is routed
clean, repaired for setup and hold by threshold-voltage swaps on the routed
database and written to GDS; its whole sign-off run gives SIGNOFF FAIL: 24
checks pass, rtl and electrical now pass too but fail only because their
pending rows are still listed (removed since), slack misses by 17.3 ps on one
shift-mode reset path, and clocks (port skew) and one bench goal stay open.
"Closed and open" lists what remains and why.

## Targets and results

Bench, coverage and mutant figures of the top come from the clean-clone CI run
at commit `9ce2362` (12 runs, RTL of `2330951`); the partitions' from the run at
`ad94e07`. The partitions' layouts were built up to the clock tree
by the flow and constraints of `5cdc357`, and from global routing on by the
flow of `938fda9` with the constraints of `7e0a19b`; lane_north's layout was
then repaired by the eco stage of `ad94e07`. Their sign-off figures come from
the whole runs at `938fda9` (lane_east) and `ad94e07` (lane_north) and are in
`runs/signoff.csv`. Their netlists were synthesized from the lane RTL of
`3f40ba2`; the one later lane change (`3016b45`) touches only simulation code,
and the sign-off command's equivalence checks pass on it. lane_east's whole run was repeated at `dcfc644` on the current bench
(SIGNOFF PASS, figures unchanged). The top's sign-off figures come from its seventh build: synthesized from the
RTL of `2330951` with the hook that keeps the destriper's word count, built
to global routing and routed in detail by the flow of `4d8a4c4`, then
repaired by threshold-voltage swaps, finished and streamed to GDS by the eco,
finishing and GDS stages of `adeb853` (`runs/calmar_ll_seventh.rst`). Its
whole sign-off run (with `--record`) was started at `adeb853`. Rows of the
table below that name the sixth build come from that build (routed by the
flow of `8d45afe`, eco of `7e20c25`, whole run started at `7e20c25`, own
checks on that run's extraction; `runs/calmar_ll_sixth_fixes.rst`). The tree
stage committed after the seventh build's tree (clock gates lowered,
`runs/calmar_ll_gate_lowering.rst`) and the flow's reset constraint of this
commit are not in any routed build. Both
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
| scan shift through every chain | no wrong bit | the top's final netlist (sixth route after the eco of `7e20c25`) with both partitions' final netlists: 40 chains, 1,138 shifts, no wrong bit (`make scan-shift-calmar_ll`); lane_east's final netlist shifts all 6 chains, but its trace no longer matches the flow's overwritten scan report | top met; lane_east open (see below) |
| lane_east sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (whole run with `--record` at `ef9febb`) | met |
| lane_north sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (whole run with `--record` at `ef9febb`) | met |
| calmar_ll sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 passed, among them lvs, drc, levels, parasitics, port buffers and clock slew; rtl and electrical met but failed for their stale pending rows (removed since); slack -17.3 ps at setup/shift/SS on one reset path; open clocks (port skew 51.9 ps), goals (whole run with `--record` of the seventh build, started at `adeb853`). The sixth build's run at `7e20c25`: SIGNOFF OPEN, 25 passed | open |
| partition timing, extracted, func | setup and hold met at SS and FF | lane_east +108.3 ps setup, +2.1 ps hold (FF); lane_north +108.7 ps setup, +2.9 ps hold (FF) | met |
| partition clock trees | core_clk and tx_clk 400/50 ps, rx_rclk 330/80 ps | lane_east core_clk 223.8/22.6, rx_rclk 219.6/25.9, tx_clk 124.1/6.4 ps; lane_north core_clk 222.8/20.5, rx_rclk 222.9/32.5, tx_clk 119.2/5.7 ps (SS, func, own script) | met |
| core_clk insertion and skew across the top and partitions | 595 ps, 100 ps | seventh route, flat (`make clock-tree-calmar_ll` on the extraction of the whole run started at `adeb853`): 504.1 ps and 134.8 ps skew at SS func (491.8 and 102.7 ps in shift), 324.5 and 84.2 ps at FF; u_lane2 and u_lane3 arrive latest (up to 504.1 ps), the replay queue's gated registers earliest (369.2 ps); tx_clk 285.1 and 51.9 ps (sixth route: 131.9 ps skew at SS func) | insertion met; skew open at SS |
| Gray bus spread and launch to synchronizer | 150 ps, 700 ps | lane_east at most 53.7 ps and 139.2 ps; lane_north at most 54.8 ps and 141.4 ps | met in both partitions |
| SLVT share | at most 32% of cells | lane_east 5.5%, lane_north 5.5%, calmar_ll 9.9% of 54,361 (own script, final layouts; the top's seventh build) | met |
| starting utilization | 58% lanes, 52% top | lane_east 57.0%, lane_north 57.1%, top 52.1% at placement, 52.9% at the end of the seventh build (own script); channels 10.22 and 9.98 um | met |
| outline, bounding box | at most 112,500 um2 at the top, 5,000 um2 a partition | top 110,848 um2, 305.69 x 362.61 um with the set-back strip (sixth build's whole run); partitions 4,980.53 um2 | met |
| static IR drop | 3% per rail over both levels | VDD 1.50%, VSS 1.62% (top 1.36% and 1.46% in the sixth build's whole run started at `7e20c25` against its 2%, partitions 0.14% and 0.16%; own script `make ir-sum`) | met |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`, with the review of the fabric port registers
and of the set-back strip), the two Murphi models, the RTL of every unit, the
self-checking testbench with its link partner and reference model (every run
passes at RTL at ten seeds and on both partitions' netlists), coverage and
mutants in CI, the per-mode constraints at both levels, the flow of every
stage, the hand-off views (`make handoff` and `make gray-report` ran to their
end on the sixth route after the eco of `7e20c25` and on both partitions,
`doc/integration.rst`: every mode's constraints read cleanly with no
unconstrained endpoint, and the 16 Gray pointer buses of the macro are within
150 ps of spread and 700 ps from launch in both modes at SS and FF), and both partitions through GDS and whole
sign-off runs, both signed off. At the top, the seventh build's whole run
(started at `adeb853`) passes rtl (every register's next state proved or
matched on random cycles, with `u_destriper.words_q` kept), electrical (no
pin over the slew limit, the long nets from partition outputs buffered by
the router stage) and clock slew (each SRAM on a leaf buffer of its own). In
the sixth build's whole run (started at `7e20c25`): lvs and drc (the stream merge now keeps the top's own
vias apart from the partitions' vias of the same names, `flow/gds_merge.py`),
levels, slack (setup and hold met at every corner in both modes after the eco
stage's threshold swaps), parasitics (every loaded net extracted, the PHY
nets through their port buffers), port buffers, static IR drop, macros,
placement, power grid, structure, equivalence, crossings, bench, coverage,
mutants, gate-level simulation, routing, constraints and exceptions. The
replay latency is 14 core cycles (own check), scan shifts through all 40
chains of the top's final netlist with no wrong bit, and flat timing
(`make flat-timing` on that run's extraction) meets setup and hold at both
corners in both modes (hold +2.0 ps at FF), after the eco stage's threshold
swaps took the one path into a partition that the partition's timing view
reads 15 ps too kindly (`u_lane1`'s core reset) to 18 ps.

Open, each listed in `signoff/pending` with the run that gave its figure
(causes and fixes in `runs/calmar_ll_seventh.rst`,
`runs/calmar_ll_gate_lowering.rst` and `runs/calmar_ll_sixth_fixes.rst`):
- slack: -17.3 ps at SS in shift mode on one path, `core_rst_n` to
  `lane_core_srst_n_q[1]` through the reset synchronizers' bypass, which
  exists only in shift mode. The flow's constraints left that path
  unconstrained, so no stage repaired it (the sixth build met it by chance);
  they now hold it to the shift mode's 0.7 ns bound, which needs a new build.
- Flat timing on the seventh build's extraction (`make flat-timing`) misses
  setup at slow/func by 22.8 ps at `u_lane1`'s scan input from `scan_in[8]`,
  through a hold cell inside the partition, where the sign-off run, which
  times the partition by its view, passes, and at slow/shift by 17.3 ps on
  the reset path above; hold holds (+10.9 ps at SS, +2.0 ps at FF) and the
  fast corner meets setup in both modes. Not yet repaired. The sixth build
  met flat timing in both modes at both corners.
- clocks: port skew 51.9 ps at SS and 44.6 ps at TT (limit 44.4 ps) on one
  of 320 port registers, behind a copy of the striper's clock gate that
  hangs below four of the tree builder's delay buffers, which the trim step
  keeps. The tree stage still pads early sinks.
- Flat core_clk skew 134.8 ps at SS on the seventh route (131.9 ps on the
  sixth; limit 100 ps), with the far partitions' registers up to 504.1 ps and
  the replay queue's gated registers from 369.2 ps: the tree builder puts
  the partitions on its macro tree. Hanging the partitions' pins
  early by their own latency brought three of the four within 45 ps of the
  registers' median at the placement estimate, but the far one came out
  later and the fabric port registers in the far corner were last; not
  adopted.
- The clock-gate enables of the replay queue: the tree builder hung each
  gate early by its own subtree's delay, which cost the seventh build's
  placement 47 ps at global routing and left 59 endpoints for the eco's
  threshold swaps. The tree stage now lowers the gates to the leaf level
  (+0.2 ps at global routing on the same placement, run gr-e4); that build is
  not yet routed.
- The locked bench goal for the replay latency cannot be printed by the
  sign-off bench, which may not reach inside the design (tried again in the
  runs at `501c1c4`, `7e20c25` and `adeb853`); `make replay-latency` measures
  it (a 'tool:' row).
- lane_east's scan-shift trace fails its comparison with a scan report that a
  partial rebuild overwrote; its final netlist shifts every chain.
- The partitions were built before the flow changes to the lanes of
  `158c6d0` (scan chains by clock-gate branch, single-cut supply stacks, no
  double spacing on their clock trees), which a clean `make signoff` applies
  and no run has yet checked; no clean `make signoff` has been run, and its
  five-hour budget is not met on this machine today (the top's detailed
  route took 3 h 21 min on eight threads for the seventh build, 2 h 52 min
  on eleven for the sixth; iteration 0 leaves about 17,000 markers, mostly
  on M2 at the cells' pins).
- The top's eco stage repairs setup and hold by threshold-voltage swaps,
  which need no routing; it adds no cells, since routing only the touched
  nets took longer than a full pass of the router over thousands of held
  nets (`runs/calmar_ll_eco.rst`). Tree buffers are swapped for hold only
  where the paths below them keep their margins.
- The scan-shift and IR figures in the table are the sixth build's; those two
  own checks were not rerun on the seventh.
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
