Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported the faults that they could show. The plan was then changed. A
second reading of the plan raised six more cases, which are in the second
table, and a review of three later changes gave the third. Runs are named as
the top-level testbench (``tb/calmar_ll_tb.sv``) names them with ``+test=``.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A CRC-32 error on VC 2 with ackIDs 5 to 7 in flight: the receiver drops
       all three and returns no credit, the replay spends it again, and after
       about three errors VC 2 is never granted.
     - serious
     - Credit is judged by position, so a rewind of the VC's next packet
       restores the credit of every packet from the refused ackID to the last
       one sent in the same cycle.
     - ``crc_errors``: repeated CRC-32 errors on one VC, then every VC's
       TX_VC_STATUS credit read back at 128 and traffic going on
   * - 2
     - fab_in_ready can't depend on the beat's VC (480 + 445 + 27 ps exceed
       888.8 ps), so a full VC 3 bank stops every VC at fab_in, and fab_out has
       one ready for all VCs.
     - serious
     - Shared write staging buffer with a registered fab_in_ready; registered
       fab_in_space[7:0]; fab_out_vc_ready[7:0] input.
     - ``credit_block``: no partner credit on VC 3 and VC 3 not ready at
       fab_out while VC 0 runs at line rate
   * - 3
     - With 12 blocks the 5-bit reflected Gray pointer wraps from G(23) to
       G(0), three bits at once, and a synchronizer can read G(8). Every depth
       but 16 fails.
     - serious
     - Pointers step through the 2B codes in the middle of the reflected code
       of the next power of two.
     - ``tests/gray_pointer_tb.sv`` (``make gray-check``, in continuous
       integration): every depth from 12 to 24, one bit a step, wrap
       included; the per-crossing Gray bus report is not built yet
   * - 4
     - rx_rst2_n alone makes the write pointer jump and the core read a fill
       of 23; core_rst_n alone replays stale codewords; tx_rst_n alone leaves
       txl_ready high while the reader is in reset.
     - serious
     - Each FIFO takes both resets, either clears both pointers, valid and
       ready stay low until both sides are out of reset; minimum reset lengths
       cover both synchronizers.
     - ``resets``: each reset alone in mid-traffic and at its minimum length,
       with an access in the first cycle after it ends
   * - 5
     - A lane at 16 blocks holds about 1,750 core_clk and 1,290 rx_rclk
       flops, so single-domain chains of at most 1,000 flops need five,
       against four scan ports.
     - serious
     - Six lane chains (three core_clk, two rx_rclk, one tx_clk) on
       scan_in[5:0] and scan_out[5:0].
     - the floorplan and scan check script holds chain length and domain
       (six lane chains of 416 to 882 flops at 20 blocks); the scan shift
       simulation is not built yet
   * - 6
     - Both directions at line rate: a packet-accepted and a credit return per
       packet as separate control codewords make 37 codewords, 10 columns and
       73 cycles against 68.
     - serious
     - Every control symbol carries a delimiter, one VC's acknowledgement and
       one VC's credit count; a control column of its own only when no packet
       waits.
     - ``workload``: both directions at once, held to 6,650 core cycles for
       100 packets
   * - 7
     - A 16-byte packet puts data on lanes 0 and 1 and its delimiter on lane
       2, leaving lane 3 undefined, because the next packet must start on lane
       0.
     - serious
     - Idle codewords fill the column after a delimiter; n data codewords take
       ceil((n + 1) / 4) columns.
     - ``lengths``: every length from 1 to 35 data codewords, checked against
       the reference model
   * - 8
     - A status ordered sequence after column 4 of a 276-byte packet is
       destriped as a control column, ends the packet at 128 bytes and fails
       its CRC.
     - serious
     - Ordered sequences are whole columns that deskew_control takes as
       markers and removes, so they may fall inside a packet.
     - ``ordered_sequences``: ordered sequences at every column offset inside
       a packet, both directions
   * - 9
     - On an idle link each transmit FIFO empties in about 52 ns, and the next
       column's pointers reach the four lanes a cycle apart, so the lanes slip
       by a slot until the partner's next marker.
     - serious
     - tx_sequencer decides every slot for all four lanes at once and asks for
       idle codewords while any FIFO is low, so the lanes read in common slots;
       an underflow is reported.
     - ``idle_traffic``: idle and traffic alternating, the partner checking
       that every column stays aligned; underflow flags read back
   * - 10
     - The lower arm (164 um) less the lane (64) and port band (10) leaves 90
       um for 84 um banks, with no room for halos or the lane-side registers.
     - serious
     - Outline 286 x 342 um with a 158 um notch; lower arm 184 um, left arm
       128 um.
     - floorplan run, with the floorplan check script holding halos, channels
       and keep-outs
   * - 11
     - The 322 um outline gives 48% top utilization, not 52%.
     - minor
     - Utilization derived at 0.125 um2 a cell; the new outline gives 52.0%.
     - floorplan check script, from the first synthesis's area
   * - 12
     - 595 ps is stated at either level; a partition tree of 595 ps plus the
       top's 125 ps trunk gives 720 ps flat.
     - minor
     - A partition's core_clk and tx_clk trees are held to 400 ps and 50 ps,
       its rx_rclk tree to 330 ps.
     - clock script on the routed design, flat across both levels (not
       built yet, no clock tree exists)
   * - 13
     - A limit of 68 cycles a packet lets a design send an idle column every
       3.4 packets, 3.3% below line rate.
     - minor
     - 6,650 core cycles for 100 packets, 1% above line rate.
     - ``workload``
   * - 14
     - An APB access while core_clk is in reset waits for an acknowledgement
       that never comes.
     - minor
     - The core reset state is synchronized into pclk and such an access ends
       at once with pslverr.
     - ``apb``: accesses during core reset
   * - 15
     - With ready and write each registered twice, a full transmit FIFO still
       takes two more codewords per lane.
     - minor
     - txl_ready only while at least four entries are free.
     - assertion in the lane that no codeword is written into a full FIFO, on
       every run
   * - 16
     - The rxl\_ row gave only pop as an input; realign is an input too.
     - minor
     - Corrected.
     - none needed

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset alone empties the four transmit FIFOs while the
       transmitters run; each lane sees the first new column a tx_clk cycle
       apart, one lane underflows and sends a slot late for good.
     - serious
     - tx_sequencer decides every slot for all lanes at once, asking for idle
       codewords while any lane's FIFO holds too little for the reads already
       decided, so all lanes start reading in one slot.
     - ``resets``: core reset alone in mid-traffic, the partner checking
       alignment and CRC-32 afterwards
   * - 2
     - A single latest-acknowledgement field loses the acknowledgement of VC 0
       when VC 1 is accepted during one long packet, and VC 0 hangs.
     - serious
     - Each symbol carries one VC's cumulative acknowledgement, chosen from
       the VCs that changed on even symbols and in plain rotation on odd ones.
     - ``lengths`` and ``workload`` with packets on several VCs; the partner's
       fab_in_space of every VC comes back
   * - 3
     - Repeated packet-not-accepted symbols restart the replay before it can
       finish, and packets in flight after the refusal cause more refusals.
     - serious
     - A one-bit refusal tag per VC; the sender rewinds only on a new tag and
       sends it with every packet; the receiver drops tag-mismatched and
       duplicate packets silently.
     - ``crc_errors``: repeated refusals of one ackID while short packets
       keep flowing
   * - 4
     - A damaged last packet on a VC (its VC field hit) is never replayed,
       because no later packet exposes the gap and there is no timeout.
     - serious
     - Every error of unknown VC refuses every VC; a sender timeout sends a
       link-request that makes the receiver refuse again.
     - ``crc_errors``: a bit error in the start delimiter of the last packet
       on a VC
   * - 5
     - Idle columns fill the transmit FIFOs to the ready threshold, so a
       delimiter column waits about 7 cycles and the replay latency exceeds
       14.
     - serious
     - The top writes no idle columns and writes control columns only while
       every lane reports txl_low; tx_sequencer inserts idle codewords.
     - ``replay_latency``
   * - 6
     - fab_in_space lets a one-beat packet and then an 18-beat packet start on
       a VC with 18 free beats.
     - serious
     - fab_in_space is 1 only with 21 free beats, counting every beat taken up
       to the previous cycle, derived in the plan. With the fabric port
       registers the threshold is now 24 (fourth table, row 1).
     - ``credit_block``: a one-beat packet then at once an 18-beat packet at
       the threshold; the run failed because the RTL dropped fab_in_space at
       27 free beats, a safe but stricter threshold than specified. The run
       now drives the worst case at the threshold of 24 and passes.

Three changes made after these readings were reviewed in the same way: the
per-VC refusal tag with link-wide refusal and link-requests after
``ACK_TIMEOUT``, whole idle columns anywhere in the column stream, and the
two-bit transmit FIFO level ``txs_avail`` with the reads in flight counted in
tx_sequencer. The reviewers had only the requirements, the plan and the
interface manual. They recomputed the budgets and worked cases through by hand,
taking the fewest registers that the documents required. Each finding was then
worked through the RTL cycle by cycle. Where the RTL already behaved correctly,
the documents were changed to state what it does, and where it did not, the
row names the change. The review also corrected two budget figures: 100
packets at line rate take 6,584.5 core cycles, not the rounded 6,586, and a
limit of 68 cycles a packet allows an idle column every 3.4 packets, not 3.3.

.. list-table:: Review of the refusal tag, idle columns and transmit FIFO level
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A link-request in the end delimiter of a packet of the same VC, or an
       error of unknown VC inside a packet that survives an idle column,
       inverts the receiver's tag between the packet's start and its
       acceptance. The flag then clears with the receiver's tag unlike the
       sender's, and the VC deadlocks.
     - serious
     - None in the RTL. rx_control judges a packet at its end against the tag
       that every earlier column has left, and applies the link-requests and
       errors of the packet's end column after the packet. Any codeword other
       than data before the end delimiter cuts the packet, so a damaged idle
       column inside a packet refuses it. The interface now states this order
       and defines a cut packet.
     - ``crc_errors`` covers a packet cut by an idle codeword. A link-request
       in an end delimiter and a bad codeword in an idle column inside a
       packet are not covered yet.
   * - 2
     - A packet granted just before a rewind gets its start delimiter after
       it, with the old ackID and the new tag, so the receiver refuses again
       and the rewinds can repeat.
     - serious
     - The case as given cannot occur, because replay_queue takes a packet's
       ackID and tag together at its selection, so such a packet keeps the old
       tag and is dropped. Worked through the RTL, the window has a fault of
       its own: a link-request of the same VC formed after the rewind takes
       the sender's new tag and can reach the receiver ahead of the old-tag
       packet, inverting the receiver's tag back. If that packet's ackID is
       E, it is accepted and the flag clears under a tag unlike the sender's,
       the deadlock of row 1. The interface now states the binding at
       selection and that a link-request sent before or in the start
       delimiter of such a packet carries its old tag. tx_control now gives
       such a link-request the tag of the oldest selected packet of its VC
       whose start delimiter is not yet formed.
     - ``replay_latency``, in its second phase: the transmitters are
       stopped while packets wait, a refusal is let go and ``ACK_TIMEOUT``
       expires after the rewind; 11 of 14 rounds form the link-request in
       the window, 3 of them ahead of the packet that the receiver expects
       next, and every link-request of the bench's runs must carry the tag
       of the packet behind it. With the tx_control before the change, the
       run finds a link-request with the sender's new tag ahead of an
       old-tag packet in 10 rounds, and the VC deadlocks in 2 of them.
   * - 3
     - Eight FIFO entries with ``txl_ready`` at four free give a lead of five
       slots against a loop of nine of the ten tx_clk cycles available, so
       one more register inserts idle columns at several times the goal's
       allowance.
     - serious
     - No RTL change. The plan now derives the loop from the RTL's registers:
       a refill codeword reaches tx_sequencer seven tx_clk cycles after the
       read that allows it, in every phase of the two clocks and with 0.80 ns
       to spare, which leaves 0 or 1 tx_clk cycle of slack and needs no idle
       column. The plan fixes the loop's registers and names twelve entries
       as the remedy if one is ever added.
     - ``workload``: 6,588 core cycles for 100 packets, 900 packet columns and
       one ordered-sequence column
   * - 4
     - Read literally, an idle codeword only when ``txs_avail`` "does not
       cover" the reads in flight lets an empty FIFO with no read in flight
       be read, so every idle slot underflows.
     - serious
     - No RTL change: tx_sequencer reads only when every lane's level is
       greater than the reads in flight. The interface now says so.
     - ``idle_traffic``: idle rounds with every column checked for alignment
       and ``TX_UNDERFLOW`` clear; most other runs also end with
       ``TX_UNDERFLOW`` clear
   * - 5
     - Reads in flight are counted in slots while the loop's latency is not
       stated. With seven cycles, three reads are in flight, one lane
       underflows and the lanes stay a codeword apart for good.
     - serious
     - No RTL change. A read reaches tx_sequencer three tx_clk cycles after it
       is made, never within one slot and always within two, so the two reads
       that tx_sequencer subtracts are exact at every slot and a level
       saturating at 3 is enough. The interface gives the latencies at the
       lane pins and the plan derives them. An underflow cannot occur while
       the core side runs, so no recovery is defined.
     - ``workload`` and ``idle_traffic``: the partner checks that the four
       codewords of every column arrive within 6 ns, and ``TX_UNDERFLOW``
       stays clear
   * - 6
     - ``txl_ready`` and ``txl_low`` have no stated latency. Filler control
       columns overshoot to six entries and hold up a replay (about 29 cycles
       against 14), and data writes back to back reach nine of eight entries.
     - serious
     - No RTL change. The top writes only two cycles after ``txl_ready`` was
       1, and ``txl_ready`` counts the write of its own cycle, so four free
       entries cover the writes on their way and at most eight are held.
       Filler control columns wait for ``txl_low`` and for nine cycles after
       the previous column, by when its write is counted, so at most two
       codewords are held when a refusal arrives on an idle link. The
       interface now states what each flag counts and when.
     - Overflow: every run, because a write into a full FIFO would drop a
       codeword on one lane and fail the partner's column and CRC-32 checks
       (``workload`` writes data columns back to back). The two-codeword
       bound under filler columns is not covered yet: ``replay_latency``
       prints the pin latency on an idle link but does not judge it.
   * - 7
     - No minimum rate of control symbols. A partner may send only idle
       columns, so acknowledgements and credit never come and the block
       stalls after 128 beats on a VC.
     - serious
     - No RTL change: when no packet is waiting, tx_control sends a control
       column 64 core cycles after its last control symbol, and every packet
       carries a symbol at each end. The interface now makes this a rule of
       the link, binding on the partner too.
     - not covered yet
   * - 8
     - The floor of ``ACK_TIMEOUT`` (256) is below the 1,053 cycles that 16
       symbols of 276-byte packets take, and the timer's start is not
       defined, so fault-free traffic gets link-requests and rewinds.
     - serious
     - No RTL change. The timer stays at zero while the VC has nothing
       unacknowledged and restarts after every retire that moves O and every
       rewind. The floor stays: the plan derives the longest acknowledgement
       (about 1,300 core cycles), which the reset value of 2,048 covers, and
       the interface says that a lower setting is safe but costs replays.
     - ``workload``: the reset value with 276-byte packets on every VC in
       both directions, and ``ERROR_FLAGS`` must stay clear, which a
       link-request's rewind would break. The timer's start after an idle
       period longer than ``ACK_TIMEOUT`` is not covered yet.
   * - 9
     - A link-wide refusal skips VCs whose refusal was answered long ago, so
       a lost packet on an idle, refusing VC waits for ``ACK_TIMEOUT``, and
       after a lane reset the replays sent into the dead lane get no new
       refusal. The stated reason for the rule is wrong.
     - minor
     - No RTL change. Inverting a refusing VC again could bring its one-bit
       tag back to the sender's before the sender answers, so the rule stays.
       The interface now gives that reason and the recovery (the VC's next
       packet, or the sender's link-request), also after a lane reset.
     - ``resets``: every lane reset in mid-traffic, no loss or duplicate and
       a refusal after each. A lost packet on an idle, refusing VC is not
       covered yet.
   * - 10
     - A core reset alone: reads decided before it reach lanes whose FIFO is
       being cleared, giving a mixed column and ``sts_underflow``, against
       the statement that the design never underflows.
     - minor
     - No RTL change. The lanes may send one mixed column as they enter reset
       up to a tx_clk cycle apart. The partner sees a cut packet, and it must
       be reset with the block anyway. No underflow is reported while a read
       side is in reset. The interface now says both.
     - ``resets_core``: four core resets alone, stepped across a column, with
       no partner fault afterwards. That ``TX_UNDERFLOW`` stays clear is not
       covered yet, because the run clears ``ERROR_FLAGS`` before it reads
       them.
   * - 11
     - "Control column" is not defined for a packet's all-control delimiter
       column. If that column waited for ``txl_low``, packets of a multiple of
       four data codewords would lose about a third of line rate.
     - minor
     - No RTL change: only filler columns wait for ``txl_low``, and a packet's
       delimiter column waits only for ``txl_ready``. The plan now says so.
     - ``lengths`` sends every length, these included, and checks their
       content but not their rate, which is not covered yet.

Two changes after the first full pass of the layout were reviewed in the same
way, each by one reviewer who had only the requirements and the changed plan:
every fabric port meeting exactly one port register at the bottom edge, and
the partitions set back from the notch edges by a strip of PHY port buffers.
Each finding was then worked through the RTL or the floorplan script.

.. list-table:: Fourth review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan's text let the fill count a beat only once it left the input
       register. Read so, a fabric that registers fab_in_space misses three
       cycles of one-beat packets, and 24 free beats would let an 18-beat
       packet overrun the bank by one position.
     - minor
     - No RTL change. The compare behind the bit adds the beat in the input
       register and the one that left it a cycle before, so the bit in cycle
       t counts every beat up to t - 2. The plan and the interface now say
       when a beat and a packet are counted, and derive 24 from that.
     - ``credit_block``: the worst case at the threshold, with all start
       packets taken at once and none refused, and a source that ignores
       the bit, whose last two packets are refused. A threshold of 23 and
       the compare without the input-register term were both caught.
   * - 2
     - fab_out has a ready latency of one. A sink built for a ready latency
       of zero loses the beat offered in the cycle in which it lowers ready.
     - serious
     - No change. fab_out_ready arrives 480 ps into the 888.8 ps cycle and
       cannot steer the output register's 130 enables, and every fabric
       input must meet exactly one register. The interface states the ready
       latency with a cycle table, and the integration notes repeat it.
     - The bench's sink and an RTL assertion check in every run that valid
       is 1 only after ready was 1 in the cycle before.
   * - 3
     - The three-entry skid buffer behind fab_out might not sustain one beat
       per core cycle in a burst, which the requirements ask for; the
       workload at line rate would not show it.
     - serious
     - No RTL change. The read side subtracts the current fab_out_valid, so
       an entry is busy for two cycles and a beat leaves every cycle. The
       plan gives the derivation.
     - ``credit_block``: six 276-byte packets held back and released leave
       in 18 consecutive cycles each; every run checks that a started
       packet sends a beat in every cycle after ready was 1.
   * - 4
     - The plan said 21 free beats had been used before. By its own rule the
       earlier design needed 22.
     - minor
     - The sentence is corrected.
     - none needed
   * - 5
     - The plan still gave the first estimate of the outline (72,848 um2 of
       core), on which the re-derived partitions, the strip and the measured
       cell area give 53 to 55% and do not fit the left arm (130.4 against
       128 um).
     - serious
     - The floorplan script derives both arms from the synthesized netlist
       at 52%, with the strip in both arms, and the plan now gives the
       figures as built: left arm 144.45 um, lower arm 201.15 um, 305.69 x
       362.61 um, 52.4% with taps, within the frozen 112,500 um2.
     - The floorplan log of every top build, and the floorplan and
       utilization checks.
   * - 6
     - The transmit output budget of 1.24 ns at the block pin leaves out the
       top's tx_clk insertion to a partition, up to 195 ps.
     - minor
     - No change. The top's constraints time phy_tx against tx_clk with the
       propagated tree, so the insertion is in every path that sign-off
       times at the top.
     - Sign-off's port and slack checks at the top, and flat timing.
   * - 7
     - phy_rx_data has one input delay and no minimum, so hold at the
       partition could be judged with 1.43 ns of margin.
     - minor
     - No change. The constraints give -min 0 at both levels.
     - Sign-off's hold check at both levels.
   * - 8
     - A strip of exactly 1.08 um from the arms' edges holds three whole rows
       and 19 whole sites, with slivers.
     - minor
     - The arms are snapped to the site and row grid, the partitions to
       their 48 nm pin grid, and the strips' rows start four sites clear of
       the partitions: 16 sites in each east row (two buffers after end
       caps) and two rows along the north pair.
     - The floorplan log (598 east rows, 2 north rows) and the placement,
       where all 260 port buffers lie within 1 um of their ports.
   * - 9
     - The core_clk trunk to u_lane0 is 300 to 370 um, not about 250 um.
     - minor
     - No change to the plan's limits. Insertion is measured flat on every
       routed top.
     - The flat clock-tree check.
   * - 10
     - The north strip's M6 strap pair would put via stacks on the tracks that
       the PHY nets use to cross the strip.
     - minor
     - The north strip's rows are cut from the hub's rows around the
       partitions, so they need a feed of their own. The pair reaches them
       only through the M5 pieces of the core grid, and the pieces beside a
       PHY pin are removed.
     - The grid stage's connectivity check and sign-off's grid and IR
       checks.
