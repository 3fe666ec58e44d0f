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

Bench, coverage and mutant figures come from the clean-clone CI run at commit
`ad94e07` (12 runs). The partitions' layouts were built up to the clock tree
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
`dfc9959`. runs/README.rst lists the runs.

| target | limit | measured | state |
|---|---|---|---|
| receive throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,601 (bench run `workload`) | met |
| transmit throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,588 (bench run `workload`) | met |
| bench runs passing | 12 of 12 | 12 of 12, and on both partitions' netlists from random and all-ones starts | met |
| coverage, all runs together | 90% of lines and branches | 99.7% of lines, 99.3% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | top's bench 29 of 30 and 19 of 20; lane_east and lane_north 29 of 30 and 18 of 20 each | met, survivors listed below |
| replay latency, lane input register to transmit FIFO output | 14 core cycles | 12 in the plan's derivation; pin to pin 77.94 ns in run `replay_latency` | not measured at the top's internal points |
| top synthesized cells | at most 51,000 (1.5 x 34,000) | 49,723 | met, 2.5% margin |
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
| static IR drop | 3% per rail over both levels | VDD 1.13%, VSS 1.29% (top 0.99% and 1.13% in its second whole run against its 2%, partitions 0.14% and 0.16%; own script `make ir-sum`) | met |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`), the two Murphi models, the RTL of every unit,
the self-checking testbench with its link partner and reference model (every
run passes at RTL and on both partitions' netlists), coverage and mutants in
CI, the per-mode constraints at both levels, the flow of every stage, and both
partitions through GDS and whole sign-off runs, both signed off. At the top:
routing, LVS, DRC, static IR drop (top and summed), macro placement,
structure, constraints and port skew. A run of `.ci/run` on a clean clone of
commit `cefdd42` printed 17 passed, 0 failed in 24 minutes on 13 cores (and at
`c99fdea` in about an hour on two cores, while the top was routing).

Open, each listed in `signoff/pending`:
- The top's fifth route (fourth clock tree, tie cells for every constant pin,
  slew repaired to 80% before routing) routed clean in 3 h 17 min and was
  written to GDS (`runs/calmar_ll_route.rst`). Its second whole sign-off run
  (`signoff run signoff/calmar_ll.toml -j 14 --record`) left open: rtl (3,192
  next states unproved, since synthesis widened five replay_queue arrays,
  recoded one state and merged equal registers, so that one flop drives all
  four lanes' reset and write strobes), parasitics (the 264 PHY nets, whose
  ports lie on the partitions' own pins, carry no wire, and a stub along the
  shared shape stops OpenRCX; 81 APB nets had partial parasitics from a second
  port shape that the eco stage drew and no longer draws), slack (setup
  -34.3 ps from a fabric input, hold -28.3 ps at scan inputs fed straight from
  ports and flop outputs), clocks (clock slew 94.9 ps at TT on 11 pins against
  60 ps) and electrical (5 pins at up to 0.377 ns of slew; port buffers as a
  tool row, tried again with the same result). lvs, ir, macros, drc, routing,
  structure, constrained, sdc, exceptions and port skew pass.
- The fixes for the next top build are in the flow but not in this layout: a
  synthesis hook that keeps register arrays, vectors and equal registers with
  their RTL flops and names (`flow/tcl/synth_registers.tcl`; every
  non-constant RTL register had a flop of its name in a scratch synthesis,
  49,777 cells), far partitions rounded inside the die, tie cells split at
  placement, M8 and M9 at 12.5 um in the grid stage, slew repair with a margin
  at global routing, and a hold buffer in front of each pin that
  repair_timing leaves failing. A build with all of them reached global
  routing (setup -44.6 ps, one hold endpoint at -17.9 ps, which the new
  routing step mended in a scratch session), not yet routed in detail. The
  PHY nets still need the partitions set back from the notch edge.
- The eco stage's reroute is two full passes of the router (an hour on
  lane_north with four threads, longer at the top), because the router reads
  the untouched nets back with spacing markers that it does not mend (575 on
  lane_north, none of them in sign-off's deck), so the top's timing is not
  repaired after routing.
- The own checks on the fifth route: the flat clock tree has core_clk skew
  119.3 ps at slow/func and 107.0 ps at slow/shift against 100 ps (insertion
  551.9 ps within 595); flat timing, which now applies each partition's own
  exceptions, fails setup at -54.5 ps (a fabric input) and hold at -23.9 ps
  (fast, scan inputs fed from flop outputs), and in shift mode at -4.6 ns,
  where the top's shift constraints give the receive resets half the period
  as input delay against the partitions' 0.7 ns synchronizer bounds.
- lane_east's build folder lost its early stages (synthesis, floorplan, power
  grid and scan report were rebuilt by a make target's prerequisites, and the
  rebuild was stopped before placement). Its final layout, views and GDS are
  untouched, but its scan-shift trace now fails its comparison with the
  rewritten scan report, although the final netlist shifts every chain.
- Mutants that survive: in the top's bench a read-pointer decode bit of the
  elastic buffer (it makes the buffer report full two entries early, which
  the specification does not define) and a start-position select in
  `replay_queue` whose two inputs are equal whenever it is used; in the
  partitions' draw a gearbox select bit that is never reached, a change that
  delays a filler column by one codeword on a signal seen only inside the
  block, and an entry enable that matters only in an overflow. The bench's
  `overflow` run drives the partner's clock at 2.6 times its rate, outside the
  specification's tolerance, to reach `RX_OVERFLOW` at all.
- The link-request case of the third review table is now covered by the
  second phase of `replay_latency`, but only with the transmitters stopped
  while packets wait (11 of 14 rounds reach the window); the check that every
  link-request carries the tag of the packet behind it is one-sided, and no
  run now sends a packet with non-zero pad bytes (`doc/verification.rst`).

RTL freeze is declared at commit `3016b45`, the last RTL change: the misses of
the top's routed layout come from its clock tree, constraints and floorplan,
not from the RTL. A later RTL change needs a reason from a report, a review
or a failing test.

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
| `make signoff` | every level to GDS, the sign-off command on each, then the floorplan, clock tree, Gray bus, flat timing, SLVT, utilization, IR, reset and scan shift checks |

The sign-off command's figures for every level are recorded in
`runs/signoff.csv`, written by `signoff run signoff/LEVEL.toml --record`.
`build/` holds every product and is not committed.
