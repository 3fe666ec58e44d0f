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

![calmar_ll after routing: the top's own wiring, SRAMs and partitions as outlines](runs/calmar_ll_routed.png)

The design is **not signed off**. The RTL, testbench, protocol models,
constraints, hand-off scripts and the flow of every level are in. The RTL
has the receive, arbitration, acknowledgement-order and crossing mends: a
single bad header no longer realigns the lanes, a control symbol with a bad
CRC-24 frames nothing, a VC past its weight yields once another is eligible,
the acknowledgement and credit rotations keep parities of their own, the APB
capture takes the response error through a synchronizer, and the lanes'
pulse synchronizers cross a registered copy of the receive reset. The flow
takes the SRAMs' 10% derate from the constraints, as sign-off does. Both
partitions were laid out again from an empty build folder on that RTL and
are signed off (SIGNOFF PASS, 27 checks each). The top's fifteenth build,
on the same RTL and partitions, is routed clean and streamed to GDS. Its
global-route stage repairs wires before detailed routing: repeaters on long
wires into the partitions' pins (again after the stage's timing repair,
which removes buffers), clock repeaters on the partitions' tx_clk wires, and
a clock buffer of its own for each register whose clock pin is slow; after
the clock repeaters it balances the tx_clk arrivals again. Its
whole sign-off run gives SIGNOFF OPEN with 28 checks passed: open only
the replay-latency goal. The flat clock trees over both levels meet their
limits (skew at SS: core_clk 95.0 ps, tx_clk 82.3 ps). Flat timing meets
hold at SS and FF and setup in shift mode, and misses setup at SS in the
functional mode by 2.6 ps on one scan input path into a partition. The replay
latency misses its limit of 14 core cycles once the partner skews its lanes
with the refusal's lane leading (31 cycles worst over 680 rounds); it holds
without lane skew and with that lane trailing. "Closed and open" lists what
remains and why.

## Targets and results

Every figure below is of the current RTL unless a row says otherwise. Bench,
coverage and mutant figures of the top come from `make bench-calmar_ll` and
`make bench-seeds` on the RTL and bench of `3796615`, and agree with the
top's whole sign-off run. The partitions' figures
come from their build from an empty build folder by the committed lane flow
(`runs/calmar_ll_tenth.rst`): whole sign-off runs with `--record` started at
`13aa76b` (their rows of `runs/signoff.csv`; the runs at `2f060f2` before
the shift mode's receive-reset bound also passed) and the own checks on the
extractions of the runs at `2f060f2`, of the same layouts. The top's figures
come from its fifteenth build on the same RTL and partitions, made through
make from an empty build folder by the flow of `53f5cbc`
(`runs/calmar_ll_fifteenth.rst`): its whole sign-off run with `--record`
started at `53f5cbc`, the own checks on that run's extraction, and `make
handoff` and `make gray-report` on that build at `118e7f8`. The partitions were remade in
the same build and their whole runs wrote the same figures. Earlier builds of
the top are recorded in `runs/calmar_ll_seventh.rst` to
`runs/calmar_ll_tenth.rst`, the eleventh to fourteenth in
`runs/calmar_ll_eleventh.rst`, and `runs/README.rst` lists every run.

| target | limit | measured | state |
|---|---|---|---|
| receive throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,601 (bench run `workload`) | met |
| transmit throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,588 (bench run `workload`) | met |
| bench runs passing | 12 of 12 | 12 of 12 in the sign-off bench, 120 of 120 at ten seeds (`make bench-seeds`); the partitions' gate-level runs in their whole runs | met |
| coverage, all runs together | 90% of lines and branches | 99.9% of lines (1,949 of 1,951), 99.5% of branches (748 of 752) | met |
| mutants caught | 26 of 30, 14 of 20 in control | top's bench 29 of 30 and 19 of 20; lane_east and lane_north 29 of 30 and 18 of 20 each | met, survivors listed below |
| replay latency, refusal from a partition to the first replayed codeword into a transmit FIFO | 14 core cycles | 31, worst of 680 rounds over ten seeds with the partner's lanes skewed by 0 to 8 codewords, 124 rounds over 14, all with the refusal's lane leading (`make replay-latency`); 14 without lane skew, 13 with the refusal's lane trailing; the sign-off bench cannot measure it | not met while the refusal's lane leads |
| top synthesized cells | at most 51,000 (1.5 x 34,000) | 48,236 (tenth to fifteenth builds, the same synthesis) | met, 5.4% margin |
| scan chains | at most 1,000 flops, one clock each | lanes 417 to 882; top on 16 chains | met |
| scan shift through every chain | no wrong bit | both partitions: 6 chains each, 1,138 shifts, no wrong bit, traces agree with the flow's scan reports; the top's final netlist with both partitions': 40 chains, 1,138 shifts, no wrong bit (`make scan-shift-calmar_ll`) | met |
| lane_east sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met |
| lane_north sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met |
| calmar_ll sign-off | SIGNOFF PASS | whole run with `--record` started at `53f5cbc`: SIGNOFF OPEN, 28 passed, among them slack (setup and hold at every corner in both modes), clocks, electrical, port buffers, port skew, crossings, drc, lvs, rtl, equivalence, IR, levels, bench, coverage, mutants and gate-level simulation; open only the replay-latency goal | not met (goal open) | |
| partition timing, extracted, func | setup and hold met at SS and FF | lane_east +96.2 ps setup, +4.3 ps hold (FF); lane_north +113.9 ps setup, +3.3 ps hold (FF) (flow's final reports; sign-off's slack check passes on both) | met |
| partition clock trees | core_clk and tx_clk 400/50 ps, rx_rclk 330/80 ps | lane_east core_clk 226.7/24.1, rx_rclk 225.3/31.7, tx_clk 124.4/4.7 ps; lane_north core_clk 227.9/24.9, rx_rclk 224.1/32.6, tx_clk 121.2/5.7 ps (SS, func, own script) | met |
| core_clk insertion and skew across the top and partitions | 595 ps, 100 ps | core_clk 462.1 ps and 95.0 ps of skew at SS func (432.6 and 59.8 ps in shift; FF 293.8 and 71.1 ps); tx_clk 330.1 ps and 82.3 ps at SS in both modes (u_lane0 latest, the top's tx reset synchronizer earliest; FF 205.8 and 59.0 ps); rx_rclk within 350/80 ps (`make clock-tree-calmar_ll`) | met |
| setup and hold across the top and partitions, flat | met at SS and FF in both modes | setup -2.6 ps at SS func on one path (the port `scan_in[19]` into u_lane3's `scan_in[1]`; the fourteenth build had +2.8 ps), +264.4 ps in shift; hold +5.0 ps at SS, +1.7 ps at FF (`make flat-timing`) | setup open at SS func by 2.6 ps; hold and shift met |
| Gray bus spread and launch to synchronizer | 150 ps, 700 ps | lane_east at most 49.8 ps and 152.7 ps; lane_north at most 52.8 ps and 141.9 ps | met in both partitions |
| SLVT share | at most 32% of cells | lane_east 6.8%, lane_north 7.0%; calmar_ll 9.3% of 54,628 cells (own script, final layout) | met |
| starting utilization | 58% lanes, 52% top | lane_east and lane_north 57.4% at placement (61.9% at the end); top 51.9% at placement and 52.9% at the end (own script); channels 10.22 and 9.98 um | met |
| outline, bounding box | at most 112,500 um2 at the top, 5,000 um2 a partition | top 110,848 um2, 305.69 x 362.61 um with the set-back strip; partitions 4,980.53 um2 | met |
| static IR drop | 3% per rail over both levels | VDD 1.486%, VSS 1.636% (top 1.248% and 1.437% in its whole run, partitions 0.238% and 0.199%; `make ir-sum`) | met |
| protocol models | no error | both pass (`make model`, on the protocol as specified; the mends change no rule of it) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`), the two Murphi models, the RTL of every
unit with the mends above, the self-checking testbench with its link partner
and reference model (every run passes at ten seeds, with cases for each mend
that failed on the RTL before it), the crossing checks of the APB capture
and the pulse synchronizers (`make pulse-sync-check`, `make
apb-capture-check`, each seen to fail on the design before its mend by `make
crossing-checks-bad`), coverage and mutants in CI, the per-mode constraints
at both levels, the flow of every stage, and both partitions through GDS and
whole sign-off runs, both signed off. At the top, the fifteenth build is
routed clean (58 minutes of detailed routing from 18,172 markers), repaired
by the eco stage's threshold swaps to +5.4 ps of setup and +2.1 ps of hold at
FF, and passes every sign-off check but the replay-latency goal
(whole run: SIGNOFF OPEN, 28 passed); the flat clock trees over both levels
meet their insertion and skew limits at SS and FF in both modes, flat timing
meets hold everywhere and setup in shift mode, and its final netlist shifts
every scan chain.

Open, each listed in `signoff/pending` where the sign-off command or an own
check judges it:
- Flat setup at SS in the functional mode: -2.6 ps on one path, from the
  port `scan_in[19]` over two wires of about 180 and 200 um to u_lane3's
  `scan_in[1]`, and inside the partition through a hold cell that takes
  183.8 ps with the slew of that wire. The partition's timing view takes its
  pin's setup at a characterisation slew, so the flow's own timing reads
  26.5 ps there, and sign-off's slack check, which times the partitions by
  their views, passes. The global-route stage's first wire repair had put
  two repeaters on the last wire; its setup repair took them out, and the
  second wire repair (pins over 150 ps or 200 um) did not take it. Every top
  cell on the path is already SLVT, and a later capture clock for u_lane3 would cost flat hold where it is least (+1.7 ps at FF, into the same partition). The fourteenth build, on the same tree, met flat setup
  (+2.8 ps) but missed the flat skew limits (core_clk 100.3 ps, tx_clk
  101.6 ps); the fifteenth is the layout of record because the committed
  flow makes it. No repair of this miss was tried.
- The wire eco stage (`flow/tcl/eco_wires_top.tcl`, outside the make flow
  and CI) is kept in the tree; the layout no longer uses it. Its three runs
  on the tenth build, with the script of `75c05a8`, never ended
  (`runs/calmar_ll_tenth.rst`); at `1f1b706` it was moved onto the
  procedures that the global-route stage shares, and it has not been run
  since.
- Replay latency: 31 core cycles against 14 with the partner's lanes skewed
  and the refusal's lane leading (`make replay-latency` fails; 124 of 680
  rounds over 14). A refusal on a leading lane enters the top while the other
  lanes' codewords of its column are up to a codeword time away (and one
  more for each skip sequence that they delete), and from the column's
  release to the replayed codeword the pipeline is a fixed 10 cycles. 14
  holds without lane skew and whenever the refusal's lane trails. Meeting it
  at eight codewords of skew would need the refusal to act before its column
  is complete, against the Interface's rule that the receiver applies what it
  receives in column order; that is not done. The locked goal also cannot
  be printed by the sign-off bench, which may not reach inside the design
  (a 'tool:' part of the same pending row; tried again in the fifteenth
  build's whole run).
- The partitions' `sts_bad_header` outputs are no longer read by the top;
  their pulse synchronizers stay in the laid-out partitions.
- Mutants that survive: in the top's bench a start-position select in
  `replay_queue` whose two inputs are equal whenever it is used (the argument
  is in `doc/verification.rst`) and a read-pointer decode bit of the elastic
  buffer, caught by `make lane-elastic-check` but not by the sign-off bench;
  in the partitions' draw a gearbox select bit that is never reached, a
  change that delays a filler column by one codeword on a signal seen only
  inside the block, and an entry enable that matters only in an overflow.
  The bench's `overflow` run drives the partner's clock at 2.6 times its
  rate, outside the specification's tolerance, to reach `RX_OVERFLOW` at all.
- The two protocol models pass `make model` (160 s and 107 s on two cores);
  on a single core the link-protocol model hits its 300 s limit.
- No clean `make signoff` from an empty checkout has been run in one piece.
  The fifteenth build came through make from an empty build folder, stage
  target by stage target (the partitions in about 30 minutes each side by
  side, the top to GDS in about 2 h 10 min, with the global-route stage run
  twice), then the whole sign-off runs and the own checks one by one.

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
| `make bench-seeds`, `make replay-latency`, `make lane-elastic-check` | every bench run at ten seeds; the replay latency in core cycles at the lane ports with the partner's lanes skewed by 0 to 8 codewords (fails today: 31 against 14, see above); the elastic buffer's full point at a lane's pins |
| `make pulse-sync-check`, `make apb-capture-check`, `make crossing-checks-bad` | the lanes' pulse synchronizers and the APB capture, each across its reset or response crossing in simulation; the same checks on the designs before their mends, which must fail |
| `make flat-timing`, `make clock-tree-calmar_ll`, `make ir-sum`, `make scan-shift-calmar_ll` | flat timing and clock trees over both levels in both modes at SS and FF; static drop summed over the levels; scan shift of the top's final netlist with the partitions' |

The sign-off command's figures for every level are recorded in
`runs/signoff.csv`, written by `signoff run signoff/LEVEL.toml --record`.
`build/` holds every product and is not committed.
