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

![calmar_ll after placement: SRAMs and the four partitions outlined, registers coloured by unit](runs/calmar_ll_placed.png)

The design is **not signed off**. This is the first full-size pass: the RTL,
testbench, protocol models, constraints and the flow through detailed
placement of every level are in; routing, the clock trees and the whole sign-off run are
not yet.

## Targets and results

Bench figures come from commit `620b051` and placement figures from the flow
at commit `3f40ba2`; the RTL is the same in both.
runs/README.rst lists the runs that made them.

| target | limit | measured | state |
|---|---|---|---|
| receive throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,577 (bench run `workload`) | met |
| transmit throughput, 100 packets of 276 bytes | 6,650 core cycles | 6,588 (bench run `workload`) | met |
| bench runs passing | 11 of 11 | 10 of 11; `credit_block` fails | open |
| replay latency, lane input register to transmit FIFO output | 14 core cycles | 12 in the transmit unit's own bench; pin-to-pin 81.05 ns in run `replay_latency` | not measured at the top |
| core_clk setup after detailed placement | WNS no worse than -44 ps | lane_east +182.2 ps, lane_north +182.3 ps, calmar_ll +0.3 ps (ideal clocks) | met |
| starting utilization | 58% lanes, 52% top | 57.5% lanes (65.88 x 75.60 um), 52.0% top (311.09 x 368.01 um L, 161.20 um notch) | met |
| lane cells | about 22,000 | 15,050 synthesized at 20 blocks | below plan |
| top synthesized cells | at most 51,000 (1.5 x 34,000) | 64,154 | open |
| scan chains | at most 1,000 flops, one clock each | lanes 415 to 882 flops; top core_clk chains about 1,589 flops | open at the top |
| core_clk insertion, skew; lane clocks; tx_clk | 595/100, 350/80, 595/100 ps | no clock tree yet | open |
| Gray bus spread and launch-to-synchronizer | 150 ps, 700 ps | not measured yet | open |
| SLVT share | at most 32% of cells | lanes 6.3% after placement, top 22.6% after synthesis | met before the tree |
| static IR drop | 3% per rail (1% lane, 2% top) | no power grid analysis yet | open |
| protocol models | no error | both pass (`make model`) | met |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the two Murphi models, the RTL of every unit,
the self-checking testbench with its link partner and reference model, the
per-mode constraints at both levels, synthesis at every level, and the lane
flow through placement.

Open, each listed in `signoff/pending` where a check judges it:
- `credit_block`: with VC 3 blocked, VC 0 into the fabric runs at 69.6 core
  cycles a packet, because credit returns reach the partner too seldom, and
  `fab_in_space` falls at 27 free beats where the specification allows 21.
- The top synthesizes to 64,154 cells, well over its estimate of 17,000 own
  cells and over the 1.5 x 34,000 size bar; the replay queue (20,700 cells) and
  the transmit control (11,300) are the largest units.
- The top's 9,533 core_clk flops need about 1,589 a chain on its six core_clk
  chains, over the 1,000-flop limit; the flow warns and goes on. Cutting the
  top's registers, or more chains, is needed.
- The top's worst placed path is fab_out_ready (480 ps of input delay) fanning
  out to rx_buffer's output registers, at +0.3 ps with ideal clocks; it will
  fail once clocks are propagated unless that input is registered first.
- The outlines are derived from the synthesized area and are larger than the
  plan's first estimate (lanes 65.88 x 75.60 um, top 311.09 x 368.01 um).
- Three changes made after the plan's review have not had a review of their
  own: the refusal rule that the link model corrected, whole idle columns
  inside packets, and the two-bit transmit FIFO level that tx_sequencer reads.
- Not built yet: the scan shift simulation, the four-state reset simulation
  script, flat timing, the Gray bus report, the clock, SLVT, utilization and IR
  scripts on final layouts, coverage and mutants in CI.
- No clock tree, routing, GDS, power grid analysis or whole sign-off run yet,
  and so no figures for the clock, Gray bus, IR and timing targets.

## Running

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and design checks at every level, early sign-off checks, the flow through global placement of lane_east, and the floorplan and scan check |
| `make model` | the two protocol models (outside CI) |
| `make place` | synthesis to detailed placement at every level |
| `make signoff` | every level through sign-off (not yet complete) |

`build/` holds every product and is not committed.
