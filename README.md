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
constraints and the flow of every level are in. lane_east has been taken to
GDS and through a whole sign-off run, in which every check but the gate-level
runs passes. lane_north and the top are routed globally but not in detail, so
neither has a GDS or a whole sign-off run yet.

## Targets and results

Bench, coverage and mutant figures come from commit `edbb73f`. lane_east's
layout and sign-off figures come from the flow at commit `5cdc357` (the lane
RTL has not changed since `3f40ba2`). The top's placement, clock tree and
global routing ran on the RTL of commit `086777a` (49,019 cells) with the flow
of `e8bc51d`. runs/README.rst lists the runs.

| target | limit | measured | state |
|---|---|---|---|
| receive throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,601 (bench run `workload`) | met |
| transmit throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,588 (bench run `workload`) | met |
| bench runs passing | 11 of 11 | 11 of 11 | met |
| coverage, all runs together | 90% of lines and branches | 99.7% of lines, 99.3% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | passes; 4 survivors listed below | met, survivors open |
| replay latency, lane input register to transmit FIFO output | 14 core cycles | 12 in the plan's derivation; pin to pin 77.94 ns in run `replay_latency` | not measured at the top's internal points |
| top synthesized cells | at most 51,000 (1.5 x 34,000) | 49,723 (CI synthesis at `e8bc51d`) | met, 2.5% margin |
| core_clk setup after detailed placement | WNS no worse than -44 ps | lane_east +182.2 ps, lane_north +182.3 ps, calmar_ll -5.9 ps (ideal clocks) | met |
| scan chains | at most 1,000 flops, one clock each | lanes 416 to 882; top 81 to 613 on 16 chains | met |
| scan shift through every chain | no wrong bit | lane_east final netlist: 6 chains pass | top not run |
| lane_east sign-off | SIGNOFF PASS | 25 checks pass, gatesim fails (listed) | open |
| partition clock trees (lane_east, routed) | core_clk and tx_clk 400/50 ps, rx_rclk 350/80 ps | core_clk 224.0/22.5, rx_rclk 219.5/25.9, tx_clk 124.1/6.4 ps (slow, own script) | met |
| core_clk insertion and skew across the top and partitions | 595 ps, 100 ps | top tree 321.1 to 667.4 ps at its sinks (placement estimates) | open |
| Gray bus spread and launch to synchronizer | 150 ps, 700 ps | lane_east at most 53.8 ps and 139.3 ps | met in lane_east |
| SLVT share | at most 32% of cells | lane_east final 5.5% (own script), top after placement 10.4% | met |
| starting utilization | 58% lanes, 52% top | lane_east 57.0% (own script), top 52.3% at floorplan | met |
| static IR drop | 3% per rail over both levels | lane_east 0.16% alone | top not run |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
tables (`doc/design_review.rst`, including the review of the three changes
made after the first review), the two Murphi models, the RTL of every unit,
the self-checking testbench with its link partner and reference model (every
run passes), coverage and mutants in CI, the per-mode constraints at both
levels, the flow of every stage, and lane_east through GDS and sign-off. A
run of `.ci/run` on a clean clone of commit `f001522`, held to six CPUs,
printed 17 passed, 0 failed in 28 minutes.

Open, each listed in `signoff/pending`:
- lane_east's gate-level runs stop at 2 ns because the RTL assertions of the
  lane and top units are judged from an all-ones start, before the first reset
  edge reaches them. The assertions need a guard; the change waits for the
  lanes' next rebuild.
- lane_north's detailed routing was stopped by the three-hour stage limit with
  6 violations left (the limit is now six hours).
- The top's detailed routing stops on DRT-0255 (no path to 43 fabric, APB and
  scan pins on the die edges). Moving the pins off the M5 strap ends did not
  cure it; the edge pins should be placed by the pin placer on its tracks.
  After global routing the top has setup WNS -68.4 ps and hold WNS -103.3 ps
  at the slow corner.
- The top misses hold by 103 ps at every partition's `phy_rx_data` pins: the
  partition times that input against its registers' mean clock arrival, so
  its own repair leaves its clock tree uncovered. The partition constraints
  must time it against the pin, which needs a lane rebuild.
- The top's core_clk tree reaches its sinks 321 to 667 ps after the port, over
  the 595 ps limit; flat insertion and skew across the levels are not measured
  yet. Setup at the clock gate `u_tx_control.u_s1_gate` (-105 ps after the
  tree) and at the fabric ports needs RTL or budget work.
- Flat timing, the summed IR drop and the top's scan shift have not run,
  because the top has no routed layout.
- Four mutants survive: an overflow-pulse reset in `pulse_sync` and a
  read-pointer decode bit used only for the elastic buffer's full flag (both
  need an elastic-buffer overflow, which a partner within 100 ppm cannot
  cause), the acknowledgement rotation of `tx_field_queue` (rotation order is
  not checked) and a start-position select in `replay_queue`. Each needs a
  better test.
- The link-request case of the third review table (a request formed after a
  rewind overtaking an old-tag packet) is fixed in tx_control but not covered
  by a run.
- RTL freeze is not declared: the top's timing still calls for RTL changes.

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

The sign-off command's figures for lane_east are recorded in
`runs/signoff.csv`, written by `signoff run signoff/lane_east.toml --record`.
`build/` holds every product and is not committed.
