Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported the faults that they could show. The plan was then changed. A
second reading of the plan raised six more cases, which are in the second
table. Runs are named as the top-level testbench (``tb/calmar_ll_tb.sv``) names
them with ``+test=``.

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
       3.3 packets, 3.4% below line rate.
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
       to the previous cycle, derived in the plan.
     - ``credit_block``: a one-beat packet then at once an 18-beat packet at
       the threshold; the run fails because the RTL drops fab_in_space at 27
       free beats, a safe but stricter threshold than specified
