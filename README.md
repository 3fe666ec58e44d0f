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
runs, both modes). The top's fifth route is clean and written to GDS; its
second whole sign-off run left rtl, parasitics, slack, clocks and electrical
open. Since then the RTL gained fabric port registers and a replay latency of
14 cycles, and the flow sets the partitions back behind a strip of PHY port
buffers and splits wide clock gates by place; a top built with both has
reached global routing but is not routed in detail (see below).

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
(SIGNOFF PASS, figures unchanged). The top was placed by the flow of `938fda9` on the RTL of `3016b45`; its
fourth clock tree and global route come from the flow of `48a1b95`. The top's fifth route took that tree's global-route
database and was routed, finished and written to GDS by the flow of `be666aa`
(routing) and `876383d` (eco and finishing); its whole sign-off run is at
`dfc9959`. The sixth top build (RTL of `2330951`, flow of `8d45afe`) reached
global routing and is recorded in `runs/calmar_ll_gr6.rst`; the own checks'
figures on the fifth route were read again with the constraints of `6daeca2`
where a row says so. runs/README.rst lists the runs.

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
| scan shift through every chain | no wrong bit | the top's fifth-route netlist with both partitions' final netlists: 40 chains, no wrong bit; lane_east's final netlist shifts all 6 chains, but its trace no longer matches the flow's overwritten scan report | top met; lane_east open (see below) |
| lane_east sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (whole run with `--record`) | met |
| lane_north sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (whole run with `--record`) | met |
| calmar_ll sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 passed; lvs, ir, macros, drc and routing failed only on stale pending rows (removed since); rtl, parasitics, slack, clocks and electrical open (second whole run with `--record`, fifth route, at `dfc9959`) | open |
| partition timing, extracted, func | setup and hold met at SS and FF | lane_east +108.3 ps setup, +2.1 ps hold (FF); lane_north +108.7 ps setup, +2.9 ps hold (FF) | met |
| partition clock trees | core_clk and tx_clk 400/50 ps, rx_rclk 330/80 ps | lane_east core_clk 223.8/22.6, rx_rclk 219.6/25.9, tx_clk 124.1/6.4 ps; lane_north core_clk 222.8/20.5, rx_rclk 222.9/32.5, tx_clk 119.2/5.7 ps (SS, func, own script) | met |
| core_clk insertion and skew across the top and partitions | 595 ps, 100 ps | fifth route, flat (own script, sign-off extraction): 551.9 ps and 119.3 ps skew at SS func (539.5 and 107.0 ps in shift), 337.6 and 71.4 ps at FF; tx_clk 401.7 and 85.1 ps | insertion met; skew open at SS |
| Gray bus spread and launch to synchronizer | 150 ps, 700 ps | lane_east at most 53.7 ps and 139.2 ps; lane_north at most 54.8 ps and 141.4 ps | met in both partitions |
| SLVT share | at most 32% of cells | lane_east 5.5%, lane_north 5.5%, calmar_ll 9.9% of 56,024 (own script, final layouts; the top's fifth route) | met |
| starting utilization | 58% lanes, 52% top | lane_east 57.0%, lane_north 57.1%, top 51.7% at placement, 52.7% at the end of the fifth route (own script); channels 10.22 and 10.08 um | met |
| outline, bounding box | at most 112,500 um2 at the top, 5,000 um2 a partition | top 111,588 um2 (fifth route, second whole run), 110,848 um2 with the set-back strip (sixth build's floorplan, 305.69 x 362.61 um); partitions 4,980.53 um2 | met |
| static IR drop | 3% per rail over both levels | VDD 1.13%, VSS 1.29% (top 0.99% and 1.13% in its second whole run against its 2%, partitions 0.14% and 0.16%; own script `make ir-sum`) | met |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`, now with the review of the fabric port
registers and of the set-back strip), the two Murphi models, the RTL of every
unit, the self-checking testbench with its link partner and reference model
(every run passes at RTL at ten seeds and on both partitions' netlists),
coverage and mutants in CI, the per-mode constraints at both levels, the flow
of every stage, the hand-off views (`make handoff` and `make gray-report`
ran to their end on the fifth route and both partitions with the constraints
of `6daeca2`: every SDC read cleanly with no unconstrained endpoint, and all 16
Gray pointer buses are within 150 ps and 700 ps at SS and FF in both modes,
worst 54.8 ps and 141.4 ps; `doc/integration.rst`), and both partitions through GDS and whole sign-off
runs, both signed off. At the top: routing, LVS, DRC, static IR drop (top and
summed), macro placement, structure, constraints and port skew on the fifth
route. The replay latency is 14 core cycles (own check), and the shift-mode
reset constraints of both levels agree (flat shift setup met).

Open, each listed in `signoff/pending` with the run that gave its figure:
- The top's fifth route (RTL of `3016b45`) left rtl, parasitics, slack,
  clocks and electrical open in its second whole sign-off run. Its causes are
  fixed in the RTL and flow since: every fabric port meets one register at the
  bottom edge (the setup miss), the partitions stand behind a strip with a
  buffer on each PHY data port and receive reset (parasitics, port buffers),
  the register-keeping synthesis hook (rtl), wide clock gates cloned by place
  and a tree with buffers at most 40 um apart (clocks). A top built with all
  of them (`runs/calmar_ll_gr6.rst`) has reached global routing, not detailed
  routing, so none of these rows is closed yet.
- The top's eco stage still repairs no timing, because a reroute on the
  routed top costs passes of the router over the whole die.
- Flat timing holds hold misses of up to 23.9 ps at scan inputs fed from flop
  outputs (fifth route); the chains now take one clock-gate branch at a time,
  not yet in a routed layout.
- The locked bench goal for the replay latency cannot be printed by the
  sign-off bench, which may not reach inside the design; `make
  replay-latency` measures it (a 'tool:' row).
- lane_east's scan-shift trace fails its comparison with a scan report that a
  partial rebuild overwrote; its final netlist shifts every chain.
- The partitions were built before today's flow changes to the lanes (scan
  chains by clock-gate branch, single-cut supply stacks, no double spacing on
  their clock trees), which a clean `make signoff` applies and no run has yet
  checked.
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
