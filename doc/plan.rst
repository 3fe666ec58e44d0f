Plan
====

calmar-ll is the link layer of one x4 Serial RapidIO Gen3 port of a backplane
switch, built as a hard macro in ASAP7. Four lanes at 10.3125 Gbaud arrive as
32-bit words on four recovered clocks. Each lane is block-locked, descrambled,
stripped of skip sequences and deskewed, and the four lanes are merged into one
stream of 128-bit beats on core_clk (1.125 GHz). Packets are checked, held per
virtual channel (VC) and delivered to the switch fabric. In the other
direction, packets from the fabric are stored in per-VC replay queues,
arbitrated under the link partner's credit, striped over the four lanes,
scrambled and serialized on tx_clk. An APB3 register file on pclk configures
and observes the block. What is seen at the pins and registers is given in the
Interface manual.

Line rate and beat
------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - lane rate
     - 10.3125 Gbaud, 64b/67b, 32 bits per rx_rclk or tx_clk cycle (322.27 MHz)
   * - codeword rate per lane
     - 322.27 MHz x 32 / 67 = 153.9 M/s, one every 7.31 core cycles
   * - column
     - one codeword on each lane in one slot, 256 payload bits, two beats
   * - beat rate at line rate
     - one 128-bit beat every 3.65 core cycles
   * - 276-byte packet
     - 35 data codewords (276 bytes, 4 bytes of CRC-32) and one delimiter,
       9 columns, 65.8 core cycles

Packets are column-aligned and separated by a single control symbol that ends
one packet and starts the next. Every control symbol also carries one VC's
acknowledgement and one VC's credit count, so at line rate the delimiter is
the only control codeword a packet needs. A packet of n data codewords takes
ceil((n + 1) / 4) columns.

Throughput goal. The sustained workload sends 101 packets of 276 bytes in each
direction at once. At line rate 100 packets take 900 columns of 7.309 core
cycles, and one column in 1,024 is an ordered sequence, so they take
900 x 7.309 x (1 + 1/1024) = 6,584.5 core cycles. The goal is at most 6,650
core cycles for 100 packets in each direction, 1% above that, printed by the
testbench as ``rx_cycles_per_100_packets`` and ``tx_cycles_per_100_packets``.
The 65.5 cycles between them are 8.96 column times, so the goal allows at most
eight idle columns in 100 packets. A limit of 68 cycles a packet would have
allowed one idle column every 3.4 packets, which is why the goal is set this
tight.

Levels and units
----------------

The block is built at two levels. The lane partition is hardened once and
placed four times. A FinFET macro can't be turned by 90 degrees, so the
partition has two footprints from the same RTL and scripts: ``lane_east``
(PHY pins on its east edge, placed twice on the notch's vertical edge) and
``lane_north`` (PHY pins on its north edge, placed twice on the notch's
horizontal edge). The top, ``calmar_ll``, holds the four partitions, the 12
SRAMs and its own logic.

.. list-table:: Lane partition (estimated 22,000 cells)
   :header-rows: 1

   * - unit
     - clock
     - function
   * - rx_gearbox
     - rx_rclk
     - 32-bit words to 67-bit codewords at the offset from block_lock
   * - block_lock
     - rx_rclk
     - searches the 67 offsets, locks after 64 good headers, unlocks after
       16 bad in 64
   * - descrambler
     - rx_rclk
     - additive x^58 + x^39 + 1, loaded from seed ordered sequences
   * - elastic_buffer
     - rx_rclk to core_clk
     - BUFFER_BLOCKS codewords, Gray pointers, skip sequences dropped on write
   * - deskew_buffer
     - core_clk
     - BUFFER_BLOCKS codewords, holds the lane at a marker until the top
       releases all four
   * - tx_fifo
     - core_clk to tx_clk
     - eight codewords, Gray pointers
   * - scrambler
     - tx_clk
     - same polynomial, ordered sequences and disparity inversion
   * - tx_gearbox
     - tx_clk
     - codewords to 32-bit words, one codeword in 32 of every 67 cycles

.. list-table:: Top (estimated 17,000 cells of its own)
   :header-rows: 1

   * - unit
     - function
   * - deskew_control
     - watches the four lane heads, releases one column at a time, realigns
       on a marker mismatch or a lane out of lock
   * - destriper
     - columns to beats and control symbols, strips pad and CRC-32
   * - ctl_crc24
     - checks received and generates transmitted control-symbol CRC-24
   * - pkt_crc32
     - checks received packets and generates the CRC of transmitted ones
   * - rx_control
     - receiver side of the link protocol, decode of acknowledgements,
       credits and link-requests
   * - rx_buffer
     - four 256x128 banks, 128 beats per VC, store and forward, credit
       return as packets leave
   * - replay_queue
     - eight 256x128 banks (one per VC) behind a shared staging buffer,
       ackIDs, retire, rewind, acknowledgement timeout
   * - vc_arbiter
     - weighted round robin over eight VCs, gated by partner credit
   * - tx_control
     - delimiters, acknowledgements, credit counts and CRC-32 merged into
       the column stream
   * - striper
     - columns to the four transmit FIFOs
   * - tx_sequencer
     - tx_clk: starts the four transmitters together and decides every slot
       for all lanes at once (ordered sequence, idle or FIFO read)
   * - apb_slave, reg_file
     - APB3 on pclk, request and acknowledge handshake into core_clk where
       the registers are kept

BUFFER_BLOCKS is a package parameter, set within 12 to 24 after the first
synthesis. It is 20. The first synthesis at 16 blocks gave a lane of 14,041
cells (3,905 flops), far below the estimate of 22,000, so the depth was raised.
At 24 blocks the two receive-clock chains held 1,013 and 1,014 flops, over the
1,000-flop limit, so 20 is the deepest buffer that six chains can scan. At 20
blocks a lane synthesizes to 15,050 cells (4,463 flops), and its chains hold
416 to 882 flops. Throughput does not change with depth. The largest lane skew
that the partner may present is eight codewords, which leaves twelve blocks of
the deskew buffer for the crossing and the pop latency.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup, hold uncertainty
   * - core_clk
     - switch clock generator
     - 0.8888 ns
     - 27 ps, 10 ps
   * - rx_rclk0 to rx_rclk3
     - each lane's CDR, 322.27 MHz +100 ppm
     - 3.1026 ns
     - 90 ps, 10 ps
   * - tx_clk
     - SerDes transmit PLL
     - 3.1029 ns
     - 90 ps, 10 ps
   * - pclk
     - management subsystem
     - 10.0 ns
     - 300 ps, 10 ps

All clocks are asynchronous to each other, and core_clk is synchronous with
the fabric. Inside a partition the receive clock is named ``rx_rclk``. The
modes are ``func`` and ``shift``. In shift every clock runs at 10 ns with
scan_en and test_mode at 1.

Resets
------

Each domain has its own reset input and a reset synchronizer with asynchronous
assertion. All other flops use a synchronous reset, because ASAP7's scan flop
has no asynchronous reset. The top synchronizes the core and transmit resets
once and distributes them from flops, so that the four lanes leave reset in
the same cycle.

Each lane FIFO takes the resets of both of its clocks. Either reset,
synchronized into the other clock, clears both pointers, and the FIFO offers
nothing (no valid head, no ready) until both sides are out of reset.

The minimum lengths of the Interface manual are derived from the slowest
synchronizer that each reset must pass. core_rst_n must reach the transmit and
receive sides of every lane FIFO (two stages at 3.1 ns, plus one cycle of
margin and the lane's input register, 12.4 ns) and the APB side (two stages at
10 ns plus one cycle, 30 ns). 64 core_clk cycles (56.9 ns) covers both with
margin. rx_rstN_n and tx_rst_n must reach core_clk (under 4 ns) and flush the
lane's own pipelines (under ten cycles), so 16 of their cycles (49.6 ns) is
enough. presetn must reach core_clk to clear the core side of the APB
handshake, so 8 pclk cycles (80 ns) is enough.

A core reset alone empties all four transmit FIFOs while the transmitters keep
running. tx_sequencer sends idle codewords on all four lanes in every slot in
which any lane has too little in its FIFO, so the lanes resume reading in one
common slot and stay column-aligned.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - elastic buffer pointers
     - rx_rclk, core_clk
     - Gray pointer, two-stage synchronizer
   * - elastic buffer words
     - rx_rclk, core_clk
     - read under the synchronized write pointer
   * - transmit FIFO pointers and words
     - core_clk, tx_clk
     - as above
   * - each FIFO's resets into its other clock
     - both ways
     - two-stage synchronizer of the reset state
   * - lane status
     - rx_rclk, tx_clk to core_clk
     - synchronized levels, toggle synchronizers for pulses
   * - APB request and acknowledge
     - pclk, core_clk
     - toggle handshake, data held while the toggle crosses, the response
       error through its own two-stage synchronizer
   * - core reset state
     - core_clk to pclk
     - two-stage synchronizer
   * - tx_sequencer settings
     - core_clk to tx_clk
     - quasi-static, taken when two samples agree
   * - reset inputs
     - pins
     - reset synchronizers

Every crossing is bounded by set_max_delay of at most 0.7 ns (ignoring clock
latency) with its hold check removed. The Gray pointer buses are also held to
150 ps of bit-to-bit arrival spread and 700 ps from launch to the first
synchronizer stage, which the project's own script reports for each crossing.

For a depth B that isn't a power of two, the pointers step through the 2B codes
in the middle of the reflected Gray code of the next power of two, so that one
bit changes at the wrap too. With a plain 5-bit reflected code a 12-block
buffer would wrap from G(23) to G(0), three bits at once.

Memories
--------

All 12 SRAMs are ``fakeram_256x128`` (single port, 16.72 x 84 um, pins on one
long edge on M4, typical Liberty only), behind the wrapper ``sram_256x128``. A
write and a read can't share a bank in one cycle. In rx_buffer the fabric read
has priority and writes wait in a four-beat staging buffer. In a replay bank
the transmit read has priority and fabric writes wait in a shared staging
buffer, whose fill alone drives the registered ``fab_in_ready``. The fabric's
VC tag can't steer ready within a cycle (480 ps in, 445 ps out and 27 ps of
uncertainty exceed 888.8 ps), so per-VC flow control is by the registered
``fab_in_space`` and ``fab_out_vc_ready``. Each stored packet takes one header
beat (length and VC) before its data, at both ends, so the receive buffer
needs no descriptor table and credit can be counted by position. Timing and
power that rest on the typical-only SRAM view are estimates.

``fab_in_space`` threshold. The fabric inputs reach only their port registers
(Port budgets), so a beat taken at the port in cycle p is in the input register
in cycle p + 1. The bank fill register takes the beat in from cycle p + 3. The
compare behind the bit adds the bank positions of the beat in the input
register and of the one that left it in the cycle before, so the compare in
cycle p + 1 counts the beat, and the bit shown from cycle p + 2 on includes it.
The bit shown in cycle t therefore counts every beat taken up to cycle t - 2.

A fabric that registers the bit offers a sop beat in cycle t from the value of
cycle t - 1, which counts the beats taken up to cycle t - 3. Beats of the same
VC can then have been taken in cycles t - 2 and t - 1. At worst each of them
is a one-beat packet, which takes two bank positions with its header beat, so
four positions arrive beyond the count. The new packet takes up to 18 data
beats and its header beat. The bank positions are counted modulo 256, and a
bank that held all 256 would read as empty, so one position must stay free.
The threshold is therefore 19 + 4 + 1 = 24 free beats, and no smaller one
holds: twelve held packets of 19 positions and a 3-beat packet bring the count
to 232, and one-beat packets in the next two cycles and an 18-beat packet in
the cycle after them leave exactly one position free. The replay queue's own
check on a sop beat refuses a packet that would leave fewer than one position
free, which a fabric that keeps to the rule never meets. The design before the
port registers counted the beat at the port as well, which by this rule needs
19 + 2 + 1 = 22. Its threshold of 21 kept no position free, because it counted
the one uncounted beat as a single position and not as a one-beat packet with
its header beat.

The packet limit of the same bit is derived the same way. The packet count
takes in a packet in the cycle after its last beat leaves the input register,
one cycle later than the beat count, so the bit of cycle t - 1 counts the
packets that ended at the port up to cycle t - 4. Three one-beat packets can
end in cycles t - 3 to t - 1, and with the new one the table of 16 then holds
12 + 4 = 16. The limit of 12 packets was already set for this lag and is
unchanged. Twelve packets take at most 228 positions, so the beat threshold
binds only on the beats of a thirteenth packet that the packet count does not
include yet.

Credit loop and replay
----------------------

The per-VC credit update and replay selection form one register-to-register
loop of one core cycle, because a credit spent now must block the next grant.
The loop runs from the credit positions through the arbiter's eligibility and
grant to the replay-selection registers and back. The partner's credit is
judged by position: a VC may start packet R while the bank position of R plus
its beats, less the partner's freed count, is at most 128 modulo 256. A rewind
moves R back, which restores in the same cycle the credit of every packet from
the refused ackID to the last one sent, as the receiver returns credit only for
packets that it delivers. The loop is placed as one cluster beside the hub, and
the selection fans out to the banks through one register stage beside each
bank.

Replay latency is counted from the core_clk edge at which the top's lane input
register takes the packet-not-accepted codeword to the edge at which a
partition's input register takes the first replayed data codeword, with no
contention. deskew_control releases a column only when its last codeword has
arrived. The four lanes cross into core_clk from their own recovered clocks,
so that codeword can come d cycles after the refusal's own. With the column
sent in one slot on all four lanes, d is 1 to 3 for the lane clock phases of
the testbench. When the refusal's lane leads, its codeword waits at the top
for the other lanes' codewords of its column, which come a codeword time
(about 7.3 cycles) later, and one more for each skip sequence that those
lanes delete just ahead of it. The limit of 14 therefore holds without lane
skew and whenever the refusal's lane trails, and is missed once the refusal's
lane leads by a codeword or more (31 cycles at eight codewords, in
Verification).

.. list-table::
   :header-rows: 1

   * - register that takes the refusal or the replay
     - core cycle
   * - lane input register, refusal codeword
     - 0
   * - lane input register, last codeword of the column
     - d
   * - destriper column register (deskew release)
     - d + 1
   * - rx_control acknowledgement register (CRC-24 checked)
     - d + 2
   * - replay_queue pointers (rewind of the VC's read pointer)
     - d + 3
   * - selection registers (arbiter grant)
     - d + 4
   * - bank address register
     - d + 5
   * - SRAM read
     - d + 6
   * - VC read mux register, first beat
     - d + 7
   * - VC read mux register, second beat of the first column
     - d + 8
   * - tx_control column register (ackID insertion, delimiter merge)
     - d + 9
   * - striper write register (symbol CRC-24)
     - d + 10
   * - partition's transmit FIFO input register
     - d + 11

The latency is d + 11 core cycles, at most 14, and a packet of one beat needs
no second beat and takes d + 10. Four choices give it:

- rx_control takes the acknowledgement and credit fields of a column's first
  symbol into its output registers in the cycle after the destriper's column
  register, with the symbol's CRC-24 result. The destriper checks the CRC-24
  of every lane ahead of that register, so that framing uses only checked
  symbols. The sender decodes them in the next cycle and has no entry
  register of its own.
- A grant of the refused VC may be made in the cycle of its rewind, because
  the selection in the next cycle reads the rewound pointers. A refusal whose
  tag the sender already holds repeats one that has been applied, and neither
  rewinds nor holds back a grant, so the repeats in the later symbols of a
  column cost nothing.
- The CRC-24 of transmitted symbols, about eight levels of XOR, is computed
  between tx_control's column register and the striper's write register,
  without a register stage of its own.
- The column that holds a packet's CRC-32 takes it from the generator's next
  state when the packet's last beat arrives in the same cycle and no other
  packet waits, instead of waiting a cycle for the generator's register. Under
  load it still waits, because the cycle lets its end delimiter carry the next
  packet's start, and without that the sustained workload took 6,951 core
  cycles for 100 packets instead of 6,588.

The table holds only when the transmit FIFOs have room for a delimiter column
and a data column at once. The top never writes idle columns, because
tx_sequencer inserts them in the lanes itself. It writes a filler control
column (four symbols, sent only when no packet is waiting) only while every
lane reports ``txl_low`` and at least nine cycles after it formed its previous
column. A column formed in cycle t is written into the lanes in cycle t + 3 and
shows in ``txl_low`` at the top's entry register in cycle t + 6, so the next
filler column sees it. Each FIFO therefore holds at most two codewords when a
refusal arrives on an idle link, and the replay's delimiter column and first
data column are written without waiting. A packet's own delimiter column,
which is all control symbols and idle codewords when the packet has a multiple
of four data codewords, waits only for ``txl_ready``. The control column that
the top sends 64 cycles after its last control symbol does not wait for
``txl_low``, because the FIFOs have drained by then while the transmitters
run.

Transmit FIFO loop
------------------

Each lane's transmit FIFO holds eight codewords. The top writes whole columns
into the four FIFOs on core_clk, and tx_sequencer decides on tx_clk, for all
four lanes at once, whether the next slot reads them. The refill loop runs
through these registers, where codeword k is the first one that the read of
codeword k - 5 in slot j lets the top write, and e is the core_clk edge at
which that read is first sampled. Slot j falls in tx_clk cycle s(j) at
tx_sequencer, which decides in it what the lanes send in slot j + 1. The lanes
act one cycle later, so they read for slot j in cycle s(j) + 1.

.. list-table::
   :header-rows: 1

   * - step
     - register
     - edge
   * - read of codeword k - 5 (tx_clk cycle s(j) + 1)
     - read pointer
     - tx_clk s(j) + 2
   * - synchronizer, two stages
     - ``u_read_pointer_sync``
     - core_clk e, e + 1
   * - decode
     - read index register
     - core_clk e + 2
   * - ``txl_ready``
     - lane output register
     - core_clk e + 3
   * - top entry
     - striper ready register
     - core_clk e + 4
   * - write of codeword k
     - striper write register
     - core_clk e + 5
   * - lane entry
     - lane input register
     - core_clk e + 6
   * - write pointer
     - ``u_write_pointer``
     - core_clk e + 7
   * - synchronizer, two stages
     - ``u_write_pointer_sync``
     - tx_clk s(j) + 5, s(j) + 6
   * - ``txs_avail``
     - lane output register
     - tx_clk s(j) + 7
   * - tx_sequencer entry
     - level register
     - tx_clk s(j) + 8

Thresholds. The lane computes both flags on core_clk from the writes that its
input register has passed on and the reads that its synchronizer has decoded.
``txl_ready`` is 1 while at least four of the eight entries are free, the
write of the current cycle counted, and ``txl_low`` while at most one codeword
is held, not counting it. Both are registered at the lane's output and again
at the top's entry.

Timing. Take the tx_clk edge s(j) + 2, at which the read pointer moves, as
time zero. The first core_clk stage samples the pointer no later than the
crossing's 0.7 ns plus one core_clk period, at 1.59 ns. The write pointer then
moves seven core_clk cycles later, between 6.22 ns and 7.81 ns, and reaches the
tx_clk synchronizer by 8.51 ns. The tx_clk edges on either side of that window
are at 6.21 ns and 9.31 ns, so the first tx_clk stage samples the write at
edge s(j) + 5 in every phase of the two clocks, with 0.80 ns to spare in the
worst one. tx_sequencer sees codeword k from cycle s(j) + 8.

Refill. ``txl_ready`` asks for four free entries, so the top writes codeword k
only once the read of codeword k - 5 has been seen. While the top has columns
waiting, each FIFO swings between four and eight codewords and is refilled four
at a time, one write per core_clk cycle. Codeword k is read in slot j + 5,
which is decided at s(j + 4). The reads of k - 2 and k - 1 are in flight then,
so ``txs_avail`` must already show three codewords, k included. Slots are two
or three tx_clk cycles apart (29 of two and 3 of three in every 67 cycles), so
s(j + 4) - s(j) is 8 or 9. The slack is 0 tx_clk cycles at the slowest slot
(four slots of two cycles) and 1 where a three-cycle slot falls in between.
Codewords k + 1 to k + 3, written a core_clk cycle apart, have at least one
cycle each. No idle column is needed while the top keeps up. One more core_clk
register anywhere on the loop (0.89 ns against the 0.80 ns to spare) would cost
an idle column at refills in some phases of the two clocks, and two more in
many, so the registers of the table must not grow. Twelve entries with the same
threshold would give four slots of lead more, at 264 core_clk flops a lane.

Reads in flight. A read in slot j (cycle s(j) + 1) moves the read pointer at
s(j) + 2 and reaches ``txs_avail`` at s(j) + 3 and tx_sequencer's level
register at s(j) + 4. The decision taken in slot j + 1, at most three cycles
after s(j), cannot see it, and the one taken in slot j + 2, at least four
cycles after, always does. At every decision exactly the reads of the current
and the previous slot are in flight, at most two, and tx_sequencer counts them
from its own two previous decisions. A level that saturates at 3 is therefore
enough.

Underflow and overflow. A read is decided only while every lane holds more
codewords than the reads in flight, and until the read the level can only grow
by writes, so no lane finds its FIFO empty while the core side runs. During a
core reset alone the read sides are cleared and report nothing. A
``txl_ready`` computed in core_clk cycle c counts the writes up to c. The
writes of cycles c + 1 to c + 3 were allowed by earlier values and the one
that it allows comes in c + 4, so at most eight codewords are ever held, and a
full FIFO is never written. ``txl_low`` gates only filler control columns.

Workload. The workload run measured 6,588 core cycles for 100 packets at the
``phy_tx`` pins. At the testbench's tx_clk of 3.1029 ns a column takes 7.3095
core cycles, so that is 901.3 column times: the 900 packet columns and one
ordered-sequence column, which falls in 900 of every 1,024 such windows, to
within the measurement's granularity of one tx_clk cycle (0.48 column). This
agrees with the derivation, which needs no idle column. An RTL simulation has
no crossing delay, but its writes are sampled at the same tx_clk edge
(s(j) + 5) as in the worst phase, so the run has the same slack.

Acknowledgement timeout
-----------------------

The acknowledgement timer must outlast the longest fault-free acknowledgement,
or it sends link-requests that cost replays. The partner reports a VC's new
state in one of its next 16 symbols that carry an acknowledgement. With
276-byte packets on every VC in both directions, symbols come one a packet, so
16 of them take 16 x 65.8 = 1,053 core cycles. The packet itself takes 66
more, and each direction's path from the selection registers through the
transmit FIFO, the line, the receiver's lane buffers and its rx_control takes
at most about 100. An acknowledgement can therefore take about 1,300 core
cycles. The reset value of ``ACK_TIMEOUT``, 2,048, covers it. The lower limit
of 256 is kept for links that carry only short packets, where acknowledgements
come sooner.

Floorplan
---------

The outline is an L: the bounding box less its upper-right corner, where the
SerDes quad sits. The first estimate is 286 um wide and 342 um tall with a
158 um square notch, which gives 72,848 um2 of core with the notch at 25.5% of
the box. The top's utilization is all instance area (its standard cells, the 12
SRAMs and the four partitions) over the L-shaped core; a partition's is its
standard cells over its core. At 0.125 um2 a cell, the top's 17,000 cells take
2,120 um2, the SRAMs 16,852 um2 and the partitions 18,944 um2, which gives
52.0%.

The lower arm is 184 um tall: a 10 um port band, a 10 um halo, the 84 um banks,
a 10 um halo, 6 um of rows for the top's lane-side registers and the 64 um
partitions. The left arm is 128 um wide: a 64 um column of mirrored SRAM pairs
(63.4 um with halos) and the 64 um partitions.

.. list-table::
   :header-rows: 1

   * - region
     - place, first estimate
   * - lane_east u_lane0, u_lane1
     - 64 x 74 um each, against the notch's vertical edge, u_lane1 nearer the
       inner corner
   * - lane_north u_lane2, u_lane3
     - 74 x 64 um each, against the notch's horizontal edge, u_lane2 nearer
       the inner corner
   * - hub
     - the square diagonal to the notch corner, bordered by u_lane1 and
       u_lane2: deskew_control, destriper, striper, tx_sequencer, CRC-24
   * - rx_buffer banks
     - the two right-hand mirrored pairs of the lower arm's bank row, under
       u_lane2 and u_lane3, near the fab_out pins
   * - replay banks
     - the left column's three mirrored pairs and the lower arm's left-hand
       pair; vc_arbiter at their centroid, beside the hub
   * - APB
     - pins on the left arm's short top edge, with the APB slave; reg_file
       beside the hub
   * - fabric ports
     - bottom edge, fab_in on the left half and fab_out on the right half

The lane floorplan script derives the lane outline from the synthesized cell
area at 58%, keeping the 74 to 64 ratio of the sides. At 20 blocks that gives
65.88 x 75.60 um for lane_east and 75.60 x 65.88 um for lane_north, a little
larger than the first estimate.

The top floorplan script derives the outline from the synthesized netlist in
the same way. Both arms hold their fixed parts (the SRAM column or bank row with
its halos, the 6 um of lane-side rows in the lower arm, a partition and the
1.08 um port buffer strip), and a logic band of the same width is added to both
arms until all instance area fills 52% of the L-shaped core. The band is
rounded up to 1.08 um, and the arms to the site and row grid. The notch is two
partitions and a 10 um channel, 161.20 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - as built, synthesized netlist with fabric port registers
   * - left arm
     - 63.44 (SRAM pairs and halos) + 14.04 (band) + 65.88 + 1.08 = 144.45 um
   * - lower arm
     - 10 + 10 + 84 + 10 + 6 + 14.04 (band) + 65.88 + 1.08 = 201.15 um
   * - outline
     - 305.69 x 362.61 um, 110,848 um2 of bounding box
   * - L-shaped core
     - 84,862 um2
   * - instance area
     - 44,039 um2 as synthesized, 44,441 um2 with taps and end caps (cells
       7,665 um2, SRAMs and partitions 36,776 um2)
   * - utilization
     - 52.4% with taps and end caps, at the floorplan

The outline frozen with the RTL allows 112,500 um2 of bounding box, so one more
step of the band (about 720 um2) still fits.

The partitions stand back from the notch edges by a strip of 1.08 um (20 sites,
four rows). The top's PHY ports lie on the notch edges, each in line with its
partition's PHY pin, and every PHY data port and receive reset crosses the
strip through a port buffer of the top (BUFx2, 0.27 um wide), so that each PHY
net has a wire and a driver of its own at the top. The east strip takes two
buffers in each of its short rows, the north strip two rows along both north
partitions, and a pair of M5 straps down the east strip and of M6 straps along
the north strip feeds them. Each rx_rclk crosses the strip as a wire of about
1 um, far inside its 20 ps. The strip adds 1.08 um to both arms, and the logic
band that brings the top to 52% came out one step (1.08 um) narrower. A lane's core-side pins are on
the face opposite its PHY pins. Channels
between partitions are at most 12 um. SRAMs and partitions take only R0, MX, MY
and R180. Partitions route on M1 to M5 and bring their supplies out as M5
straps. The top routes on M1 to M7, and M8 and M9 carry its power mesh, fed from
the switch's bump array (each rail's bumps 50 um apart, staggered, modelled as
source points on the M9 straps under each 16 um pad). Static drop is shared out
as 1.0% inside a partition and 2.0% at the top, because the drops of the two
levels add. Each SRAM is taken at 3.5 mW.

Clock trees
-----------

core_clk enters on the fabric edge below the hub. One tree drives the top's
registers, the SRAMs and the four partitions' core_clk pins, balanced against
the partitions' internal latency. Insertion is at most 595 ps from the block
pin to any register at either level, and skew at most 100 ps across all of
them. The top's trunk to the farthest partition is about 250 um (about 125 ps),
so a partition's own core_clk and tx_clk trees are held to 400 ps of insertion
and 50 ps of skew, and its rx_rclk tree to 330 ps. tx_clk enters at the notch's
inner corner and drives the four partitions and tx_sequencer, within 595 ps and
100 ps flat. Each rx_rclk enters on its partition's PHY edge, within 350 ps and
80 ps, of which the top's stub takes at most 20 ps.

Port budgets
------------

A signal that crosses the lane boundary is registered on both sides. The lane's
constraints give the outside 55% of the period and keep 45% for the lane, so a
core_clk input or output of the lane has 488.8 ps of external delay and 400 ps
inside. Flat timing across both levels then holds the whole path. The lane's
PHY ports keep the top's budgets plus 30 ps for the top's wire: 1.43 ns of input
delay on phy_rx_data after rx_rclk and 1.27 ns of output delay on phy_tx_data
to tx_clk.

The PHY launches phy_rx_data with rx_rclk, and both reach the partition's pins
side by side, so the lane times that input against the rx_rclk pin itself and
not against its registers' mean clock arrival. The lane's hold repair then
covers its own receive tree (about 100 ps at the fast corner). The top sees a
partition only through its timing view, where the tree is part of the hold
arc. At the top each PHY data port has its buffer and about 1 um of wire in
the strip, which the 30 ps for the top's wire covers.

Fabric ports. With core_clk at 888.8 ps, the fabric's 480 ps input delay and
the 27 ps setup uncertainty leave an input about 380 ps inside the block,
enough for a register beside its pin and little else. Every ``fab_`` input
therefore goes into exactly one register and every ``fab_`` output comes from
one, and these port registers are placed in the rows along the bottom edge.
The only gates in front of them are two ANDs: ``fab_in_valid`` with the
registered ``fab_in_ready``, and ``fab_out_ready`` with the offer of the next
beat, which comes from registers. fab_in keeps its valid/ready handshake,
because its ready and its input register were already in place, so no beat
is added in flight and the staging buffer's ready threshold is unchanged.
What changes there is a cycle of lag in ``fab_in_space``, which its threshold
covers (Memories). fab_out gets a ready latency of one, because
``fab_out_ready`` can no longer hold a beat that the port register already
offers. The rx_buffer's three-entry skid buffer keeps the beats behind the
port, and its pointers learn from ``fab_out_valid``, a cycle later, that a
beat has left. A beat read from a bank in cycle r arrives in cycle r + 1 and
is offered at the port in cycle r + 2, and the read side counts it as gone in
its ``fab_out_valid`` cycle. While ``fab_out_ready`` stays 1, a packet
therefore holds two entries and leaves one beat a cycle. The read side learns
that ``fab_out_ready`` has fallen only from the missing ``fab_out_valid`` a
cycle later, and by then a third beat has been read, which the third entry
takes.

Scan
----

Chains never mix clock domains and hold at most 1,000 flops. A lane at 16
blocks was planned at about 1,750 core_clk and 1,290 rx_rclk flops, so a lane
has six chains (three on core_clk, two on rx_rclk, one on tx_clk). The RTL as
built holds more receive-clock flops than planned, and six chains reach only
20 blocks, not 24. At the top each lane chain has its own scan port pair,
beside the top's 16 chains (14 on core_clk, one on tx_clk, one on pclk), 40 in
all. The first placed top held 9,538 core_clk flops, which six chains could not
take (1,589 a chain), so the top has 14 core_clk chains with room for 14,000
flops.
