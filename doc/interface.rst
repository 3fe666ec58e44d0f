Interface
=========

calmar-ll is seen through five interfaces: the four PHY lanes, the two fabric
streams, the APB3 register port, the clocks and resets, and the scan port. This
manual gives what a user or a testbench can observe at each of them. Inner
interfaces between the lane partition and the top are given at the end, because
the partition is hardened and verified at its own pins too.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``core_clk``
     - in
     - 1.125 GHz core clock, synchronous with the fabric
   * - ``core_rst_n``
     - in
     - asynchronous core reset, active low
   * - ``rx_rclk0`` to ``rx_rclk3``
     - in
     - recovered clock of lane N, 322.27 MHz +/-100 ppm
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - in
     - asynchronous reset of lane N's receive domain, active low
   * - ``tx_clk``
     - in
     - shared transmit clock, 322.27 MHz
   * - ``tx_rst_n``
     - in
     - asynchronous transmit reset, active low
   * - ``pclk``
     - in
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - asynchronous APB reset, active low

Every reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. Each reset must be held low for at least the
length below, so that every synchronizer that carries its state into another
clock sees it and every pipeline that it clears is flushed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 64 core_clk cycles (56.9 ns)
     - Clears the link layer: every buffer, replay queue, credit count, ackID,
       register and the core side of every lane FIFO. The lanes' transmit
       FIFOs are emptied at both ends, and the transmitters send idle
       codewords until the core writes again. The lanes see the reset up to
       one tx_clk cycle apart, so the column in flight can leave with data
       on some lanes and idle codewords on others. No transmit underflow is
       reported. Packets in flight are lost, and the link partner must be
       reset with it. APB accesses end with
       ``apb_pslverr`` while it lasts. ``fab_in_ready`` and ``fab_out_valid``
       are low from the first core_clk edge of the reset until the first
       beat can be taken or given.
   * - ``rx_rstN_n``
     - 16 rx_rclkN cycles (49.6 ns)
     - Lane N loses block lock and its elastic buffer is emptied at both
       ends. The top sees the lane go out of lock, ends any packet that was
       arriving as cut, refuses every VC that is not already refusing (a
       link-wide refusal) and realigns all four lanes. Replays that the
       partner sends before the lanes are aligned again are lost as well,
       and are recovered like any loss on a refusing VC (Link protocol). No
       packet is lost or duplicated at the fabric.
   * - ``tx_rst_n``
     - 16 tx_clk cycles (49.6 ns)
     - Stops all four transmitters and empties the four transmit FIFOs at
       both ends. ``phy_txN_data`` is 0 while the transmitters are stopped.
       ``txl_ready`` is low until both sides of every FIFO are out of reset,
       so the core stalls and loses nothing. The transmitters then
       restart together with a seed ordered sequence. The partner loses
       alignment and refuses every VC, and the block replays.
   * - ``presetn``
     - 8 pclk cycles (80 ns)
     - Clears the APB side of the register handshake and the core side of
       it. Registers keep their values. An access in progress is abandoned,
       and a write abandoned this way may or may not reach its register.

After each reset ends, the first access (an APB transfer, a fabric beat) may be
made in the first cycle in which the interface's ready or handshake allows it.
The one exception is an APB access set up in the first pclk cycle after
``core_rst_n`` rises, which can still end with ``apb_pslverr``. An access set
up in the second cycle or later reaches the registers.

PHY lanes
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - clock
     - meaning
   * - ``phy_rx0_data`` to ``phy_rx3_data``
     - 32
     - rx_rclkN
     - received word of lane N, valid 1.40 ns after the rising edge
   * - ``phy_tx0_data`` to ``phy_tx3_data``
     - 32
     - tx_clk
     - transmitted word of lane N

The link partner may skew its lanes by up to eight codewords (about 53 ns)
against each other at the receiver.

Lane coding
-----------

Each lane carries 67-bit codewords, 32 bits per ``rx_rclk`` or ``tx_clk``
cycle. A 32-bit word is sent with bit 31 first, and a codeword with bit 66
first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 66
     - inversion: bits 63:0 are sent inverted
   * - 65:64
     - type: ``01`` data, ``10`` control; ``00`` and ``11`` are bad headers
   * - 63:0
     - payload

Block lock searches the 67 bit offsets for valid type bits. It locks after 64
consecutive good headers at one offset, and unlocks when 16 of the last 64
headers are bad.

The transmitter keeps the running disparity of what it has sent (ones less
zeros of the line bits) and inverts a codeword whose weight (ones less zeros
of its 67 line bits, the inversion bit clear) has the sign of a non-zero
running disparity, so that the line stays DC balanced. At a disparity of
zero either choice is allowed. The receiver only undoes the inversion, so any
choice of inversion is valid input.

Control payloads have a kind in bits 63:60, which is never scrambled.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload bits 59:0
     - scrambled
   * - ``9``
     - control symbol
     - fields, then CRC-24 (below)
     - yes
   * - ``3``
     - idle
     - zero
     - yes
   * - ``A``
     - seed ordered sequence
     - bits 57:0: the scrambler state for the next scrambled codeword
     - no
   * - ``C``
     - status ordered sequence
     - bits 57:56: lane number; the rest zero
     - no
   * - ``6``
     - skip ordered sequence
     - zero
     - no

Any other kind is a bad codeword, and so is a codeword with a bad header.

Scrambling is additive with the polynomial x^58 + x^39 + 1. The state is 58
bits, s[57:0]. Each step computes k = s[57] XOR s[38], uses k as the next
keystream bit and shifts it in as the new s[0]. A scrambled codeword takes 64
steps; keystream bit i (i = 0 first) is XORed into payload bit 63 - i. In a
control codeword the first four keystream bits are discarded, so that the kind
stays clear. Ordered sequences are sent in clear and do not advance the
scrambler. A bad codeword advances the descrambler like a data codeword. The
descrambler loads its state from every seed ordered sequence, and delivers
nothing from the lane until it has loaded one.

Scrambling is applied before the inversion on transmit, and undone after it on
receive.

Columns and packets
-------------------

A column is one codeword on each lane in the same slot, lanes 0 to 3. Ordered
sequences are always whole columns. tx_sequencer sends one ordered-sequence
column every ``OS_INTERVAL`` columns (1,024 after reset), in turn a seed, a
status and a skip column, inside a packet too. The first column after the
transmitters start is a seed column. The receiver removes skip columns in its
elastic buffers and uses seed and status columns as deskew markers, so none of
them reaches the packet layer. A link partner must send ordered-sequence
columns by the same rule, at least 16 columns apart and in turn a seed, a
status and a skip column.

An ordered sequence that does not fill its column is a realignment, found at
once for a seed or status sequence and at the next marker for a skip sequence.
The lanes are realigned only for a marker mismatch or a lane out of lock.

A packet of L bytes (1 to 276) is sent as n = ceil((L + 4) / 8) data
codewords. Byte 0 is payload bits 63:56 of the first data codeword. The data
bytes come first, then p = 8n - 4 - L zero bytes, then the CRC-32 in the last
four bytes of the last codeword (bits 31:0, most significant byte first).

The CRC-32 has polynomial 0x04C11DB7, starts at all ones, is computed most
significant bit first without reflection, and is sent inverted. It covers the
packet as ceil(L / 16) beats of 128 bits, with the unused bytes of the last
beat taken as zero. Beat j holds bytes 16j to 16j + 15, byte 0 in bits
127:120. The ackID is not part of the packet: it travels in the start
delimiter under the CRC-24, so a replayed packet keeps its CRC-32.

A control symbol with the start flag (``sop``) is followed by the packet's
first data codeword on lane 0 of the next column. A start delimiter may stand
on any lane, after idle codewords or control symbols without ``sop``. The
packet's data codewords follow in column order. The first codeword after them
is a control symbol with the end flag (``eop``). It may also carry ``sop`` for
the next packet. The codewords after it up to the end of its column are idle
codewords or control symbols without ``sop``. So a packet of n data codewords
takes ceil((n + 1) / 4) columns when packets follow each other. When nothing is
waiting, the transmitter sends control columns (four control symbols) to carry
acknowledgements and credits (Link protocol), and otherwise idle columns.

A column of four idle codewords may stand anywhere, inside a packet too.
tx_sequencer inserts one in every slot in which some lane's transmit FIFO
cannot cover a read (Lane partition pins). While a packet is sent this happens
only when the top has fallen behind the line, as at the start of a packet sent
after the FIFOs ran empty. The receiver drops whole idle columns and
ordered-sequence columns before framing. After that, a packet ends at the
first codeword after its data that is not a data codeword. It is complete when
that codeword is a control symbol with ``eop`` and a good CRC-24 and the length
is legal. It is cut when that codeword is anything else (an idle codeword, a
bad codeword, or a symbol without ``eop`` or with a bad CRC-24), or when the
lanes are realigned before its end. A cut packet is judged like one whose
CRC-32 fails. A data codeword outside a packet is a bad codeword.

Control symbols
---------------

A control symbol is the payload of a control codeword of kind ``9``. Its
CRC-24 has polynomial 0x864CFB, starts at 0xB704CE, and is computed most
significant bit first over bits 63:24. A symbol with a bad CRC-24 is discarded
and counts as an error of unknown VC. None of its fields acts, so its ``sop``
starts no packet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - kind
     - ``9``
   * - 59
     - sop
     - a packet starts in the next column
   * - 58
     - eop
     - the packet before this symbol ends here
   * - 57:55
     - pad
     - with eop: p, the zero bytes before the CRC-32
   * - 54:52
     - sop_vc
     - with sop: the packet's VC
   * - 51:47
     - sop_ackid
     - with sop: the packet's ackID on its VC
   * - 46
     - sop_tag
     - with sop: the sender's replay tag on that VC
   * - 45:44
     - ack_kind
     - ``00`` none, ``01`` packet-accepted, ``10`` packet-not-accepted,
       ``11`` link-request
   * - 43:41
     - ack_vc
     - the VC that the acknowledgement is for
   * - 40:36
     - ack_ackid
     - accepted: the last ackID accepted; not-accepted: the ackID expected
   * - 35
     - ack_tag
     - not-accepted: the refusal's tag; link-request: the sender's tag;
       accepted: the receiver's current tag
   * - 34:32
     - credit_vc
     - the VC that the credit count is for
   * - 31:24
     - credit_count
     - beats freed on that VC since reset, modulo 256
   * - 23:0
     - crc24
     - CRC-24 of bits 63:24

Fields that the flags do not enable are zero.

Link protocol
-------------

Each of the eight VCs has its own ackIDs, five bits wide, assigned in order as
packets are stored. At most 16 packets of one VC are unacknowledged at once.
The receiver keeps, for each VC, the next expected ackID E, a refusal flag and
a one-bit tag; the sender keeps the oldest unacknowledged ackID O, the next
ackID to send R, the next ackID to store N and its own tag S.

Receiving a packet on VC v, whose start delimiter passed its CRC-24:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ackID = E, tag = the receiver's tag, CRC-32 good, length legal, room
       in the receive buffer
     - accepted: E advances, the refusal flag clears
   * - tag differs from the receiver's tag (sent before the sender saw the
       latest refusal)
     - dropped silently
   * - ackID = E and tag matches, but the CRC-32 fails, the length is
       illegal, the packet is cut, or there is no room
     - dropped; a refusal of v is started
   * - ackID differs from E, tag matches (a packet was lost)
     - dropped; a refusal of v is started

A control symbol with a bad CRC-24, a bad codeword, a realignment, or a lane
out of lock is an error of unknown VC, and starts a refusal of every VC that is
not already refusing (a link-wide refusal). These errors count only while the
lanes are aligned, so the first alignment after ``core_rst_n`` refuses nothing
and sets no flag.

The receiver applies what it receives in the order of the column stream, after
whole idle columns and ordered-sequence columns have been removed. A packet is
judged when its end arrives, against the E, tag and flag that everything before
it has left, the link-requests and errors of its start column included. In the
column that holds a packet's end, that packet is judged first, and then the
column's link-requests and errors are applied in lane order, so a link-request
in the end delimiter itself comes after the packet.

A refusal of v caused by a packet of v that carries the receiver's current tag
sets the refusal flag and inverts the tag, even when the flag is already set.
Such a packet shows that the sender has already seen the current refusal, so
the new tag asks for a new rewind. An error of unknown VC sets the flag and
inverts the tag only on VCs whose flag is clear. The receiver cannot tell
whether the sender has answered a refusal, and a tag inverted twice before the
answer would be back at the sender's own tag, so a refusing VC is left as it
is. The flag clears only when a packet is accepted, so on a VC without traffic
it stays set after the sender has answered. A packet of such a VC that is lost
with an error of unknown VC is recovered by the VC's next packet, whose ackID
shows the gap, or by the sender's link-request after ``ACK_TIMEOUT``.

While the flag is set, every acknowledgement that the receiver sends for v is
packet-not-accepted (v, E, tag); otherwise it is packet-accepted (v, E - 1,
tag). A link-request (v, S) with S equal to the receiver's tag sets the flag
and inverts the tag, even when the flag is set. A link-request whose S differs
is ignored, because a refusal that the sender has not yet seen is pending.

Acknowledgements are sent in every control symbol that does not carry a
link-request, and for acknowledgements only these symbols are numbered, even
and odd in turn. Even-numbered ones carry the lowest-numbered VC, after the
last one sent, whose state has changed since it was last sent. Odd-numbered
ones, and even ones when nothing has changed, carry the next VC in plain
rotation, which keeps its own pointer. A VC's state is therefore repeated at
least once in every 16 symbols that carry an acknowledgement, and a lost
acknowledgement is made good by a later one.

Control symbols are sent often enough for this reporting. A packet carries
one at each end. When no packet is waiting, the block sends a control column
(four control symbols) whenever an acknowledgement or a credit count has
changed and every transmit FIFO holds at most one codeword, and in any case
once it has formed no control symbol for 64 core cycles. A link partner must
send control symbols at least as often, because the sender waits for its
acknowledgements and credit in them.

At the sender:

.. list-table::
   :header-rows: 1

   * - message
     - outcome
   * - packet-accepted (v, a), a between O and R - 1
     - packets O to a are retired and their bank space freed; O = a + 1;
       the tag is not used
   * - packet-not-accepted (v, e, t), e between O and R
     - packets O to e - 1 are retired; if t differs from S, then S = t and
       the VC rewinds: R = e, and the credit of every packet from e to the
       last one sent is restored in the same cycle
   * - either, outside those ranges
     - ignored
   * - link-request
     - handled by the receiver side, as above

A packet takes its ackID and tag when it is selected, in the cycle after its
grant. A grant of v in the cycle in which a rewind of v arrives therefore
selects the first rewound packet with the new tag. A packet-not-accepted whose
tag already equals S repeats a refusal that has been applied: it retires as
above, and neither rewinds nor holds back a grant. A packet selected before a
rewind of its VC is still sent, with the ackID and tag that it took, and the
receiver drops it because its tag is old. The rewound packets follow with the
new tag. So that the receiver never sees
the new tag ahead of such a packet, a link-request of v that is sent before or
in the start delimiter of such a packet carries that packet's old tag instead
of S. The receiver ignores it, because its own tag is already the new one.

The acknowledgement timer of a VC stays at zero while the VC has no packet
sent and unacknowledged (R = O). It counts core cycles otherwise, and restarts
from zero after a retire that moves O and after a rewind. When it reaches
``ACK_TIMEOUT``, the sender sends link-request (v, S) in its next control
symbol, after any link-requests of lower-numbered VCs that are waiting, and
the timer starts again. A timer already at or past a newly written
``ACK_TIMEOUT`` expires at once. A setting below the longest acknowledgement
delay (about 1,300 core cycles with 276-byte packets on every VC, derived in
the plan) is safe, but it sends link-requests in fault-free traffic, and each
of them makes the VC replay its unacknowledged packets.

Credits
-------

Each VC has 128 beats of receive buffer at the partner. A packet of L bytes
takes ceil(L / 16) + 1 beats there and in the replay bank (one header beat).
Both ends count beats by position: the sender's position is the bank position
of the next packet to send, and the receiver reports in ``credit_count`` how
many beats it has freed, as packets leave at its fabric output (a packet's
beats and its header beat, when its last beat leaves). The sender starts
packet R only while its position plus the packet's beats, less the partner's
count, is at most 128 (modulo 256). A rewind restores credit because R moves
back. Credit counts are sent in every control symbol, and for them every
symbol is numbered even and odd in turn. They are chosen like
acknowledgements, by changed VC on even symbols and by a rotation with its own
pointer on odd ones, except that an even symbol takes a VC whose count has
changed at least twice since it was last sent ahead of one whose count has
changed once. Within each group the order is the same, the lowest-numbered VC
after the last one sent. A VC that is being drained therefore gets its count
in about every second symbol, although a packet carries only one symbol and
several VCs may be waiting.

Fabric streams
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``fab_in_valid``
     - 1
     - in
     - a beat is offered
   * - ``fab_in_ready``
     - 1
     - out
     - the block takes a beat in this cycle if valid is 1
   * - ``fab_in_data``
     - 128
     - in
     - beat, byte 0 in bits 127:120
   * - ``fab_in_vc``
     - 3
     - in
     - VC of the packet, constant within it
   * - ``fab_in_sop``, ``fab_in_eop``
     - 1, 1
     - in
     - first and last beat of a packet
   * - ``fab_in_empty``
     - 4
     - in
     - with eop: unused bytes at the end of the beat
   * - ``fab_in_space``
     - 8
     - out
     - bit v: VC v can take a packet of 18 beats
   * - ``fab_out_valid``
     - 1
     - out
     - a beat moves in this cycle
   * - ``fab_out_ready``
     - 1
     - in
     - the fabric takes a beat in the next cycle
   * - ``fab_out_data``, ``fab_out_vc``, ``fab_out_sop``, ``fab_out_eop``, ``fab_out_empty``
     - 128, 3, 1, 1, 4
     - out
     - as for fab_in; unused bytes of the last beat are zero
   * - ``fab_out_vc_ready``
     - 8
     - in
     - bit v: the fabric takes packets of VC v

Every fabric input goes into exactly one register of the block and every
fabric output comes from one, so the fabric sees registers on both sides of
each port. Packets of different VCs never interleave on one stream.

fab_in is a valid/ready stream. A beat moves in a cycle in which
``fab_in_valid`` and ``fab_in_ready`` are both 1, and the fabric holds valid
and the beat until it moves. ``fab_in_ready`` depends only on the fill of the
shared staging buffer.

``fab_in_space[v]`` is 1 while VC v's replay bank has at least 24 free beats
and holds at most 12 packets. In cycle t it counts the beats taken up to cycle
t - 2 and the packets whose last beat was taken up to cycle t - 3, so a beat
taken in cycle p is counted from cycle p + 2 on and a packet that ends in
cycle p from cycle p + 3 on. The fabric
may start a packet on VC v (offer its sop beat) in cycle t only if
``fab_in_space[v]`` was 1 in cycle t - 1 or in cycle t, so a fabric that
registers the bit can use it as it is. The 24 beats cover the packet's 18 data
beats and its header beat, two one-beat packets taken in cycles t - 2 and
t - 1 with their header beats, and one position that keeps the bank from
filling completely. The 12 packets leave room in the VC's table of 16 for the
three packets that can end in cycles t - 3 to t - 1 and the new one.

A fab_in packet longer than 276 bytes, one whose VC changes, or a beat with
sop inside a packet (the packet that it begins is dropped too) or without sop
outside one, is dropped whole and sets ``ERROR_FLAGS.FAB_IN``.

fab_out has a ready latency of one. The block asserts ``fab_out_valid`` in
cycle t only if ``fab_out_ready`` was 1 in cycle t - 1, and a beat moves in
every cycle in which ``fab_out_valid`` is 1. The fabric therefore cannot hold
a beat back once it is offered, and a fabric that must stop has to lower
``fab_out_ready`` one cycle ahead. A sink built for a ready latency of zero,
which lowers ready in the cycle of a beat that it cannot take, loses that
beat. ``fab_out_ready`` held at 1 lets the block send a beat in every cycle,
and once a packet has started its beats follow in every cycle after one with
``fab_out_ready`` at 1. ``fab_out_ready`` being 1 does not oblige the block to
start a packet. In the example below the fabric lowers ready for cycles 4 and
5 in the middle of packet A.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``fab_out_ready``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1
   * - ``fab_out_valid``
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
   * - beat that moves
     -
     - A0 (sop)
     - A1
     - A2
     -
     -
     - A3
     - A4

The block starts a packet on fab_out only on a VC whose
``fab_out_vc_ready`` bit was 1 when the packet was chosen. The sop beat of a
packet on VC v may be offered in cycle t only if ``fab_out_vc_ready[v]`` was 1
in some cycle c no later than t - 3, and ``fab_out_ready`` was 0 in every
cycle from c + 2 to t - 2. A fabric that clears bit v in cycle t therefore
gets no new packet of VC v after cycle t + 2, provided ``fab_out_ready`` is 1
in cycle t + 1. Once started, a packet's beats follow as ``fab_out_ready``
allows. The block chooses among VCs with complete packets in round-robin
order, and keeps each VC's packets in order. The next packet can be chosen
while the one before is still leaving or while ``fab_out_ready`` is 0, among
the packets complete at that moment. Only packets whose CRC-32 passed reach
fab_out.

The transmit side chooses among VCs by weighted round robin: a VC with weight
w (``VC_WEIGHT``) may send up to w packets in a row while it has credit and a
stored packet, before the next eligible VC is served. A VC that has sent its w
packets and is granted again, because no other VC is eligible, starts a new
turn of w packets.

APB registers
-------------

APB3 on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, and ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. ``apb_paddr`` is a byte address; bits 1:0 are ignored.
Every transfer has at least one wait state, while the request crosses into
core_clk and back. An access to an unmapped address, or any access while
core_clk is in reset, ends with ``apb_pslverr`` = 1, reads 0 and changes
nothing. Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43414C4C
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - [0] TX_ENABLE: the transmitters run, and at 0 they are stopped with
       ``phy_txN_data`` at 0; [7:4] RX_INVERT: lane N's received words are
       inverted
   * - 0x008
     - OS_INTERVAL
     - RW
     - 1024
     - [10:0] columns between ordered-sequence columns; values below 16 are
       written as 16
   * - 0x00C
     - VC_WEIGHT
     - RW
     - 0x11111111
     - [4v+3:4v] weight of VC v; 0 is taken as 1
   * - 0x010
     - ACK_TIMEOUT
     - RW
     - 2048
     - [15:0] core cycles; values below 256 are written as 256
   * - 0x014
     - LINK_STATUS
     - RO
     - 0
     - [3:0] lane N locked; [7:4] lane N descrambler seeded; [8] lanes aligned
   * - 0x018
     - ERROR_FLAGS
     - RW1C
     - 0
     - [0] CRC24; [1] CRC32: a complete packet of legal length whose start
       delimiter passed its CRC-24 failed its CRC-32, whatever its ackID and
       tag (cut and illegal-length packets do not set it); [2] REALIGN;
       [3] BAD_CODEWORD; [7:4] TX_UNDERFLOW of lane N; [11:8] RX_OVERFLOW of
       lane N; [12] FAB_IN; [13] REWIND; [14] REFUSAL_SENT: a
       packet-not-accepted was sent
   * - 0x01C
     - ERROR_COUNT
     - RO, cleared by a write
     - 0
     - [15:0] CRC-32 errors, one for each packet that sets CRC32;
       [31:16] CRC-24 errors; both saturate
   * - 0x020 + 4v
     - TX_VC_STATUS
     - RO
     - 0x00000080
     - [7:0] partner credit in beats; [12:8] R; [17:13] O; [22:18] N
   * - 0x040 + 4v
     - RX_VC_STATUS
     - RO
     - 0
     - [4:0] E; [5] refusing; [6] tag; [15:8] beats freed modulo 256, as
       sent in ``credit_count``

Where events meet on one register in one cycle: a flag that is set by the
design and cleared by a write in the same cycle stays set; an error counter
that is cleared and incremented in the same cycle reads 1. A write to
OS_INTERVAL takes effect at the next ordered-sequence column, so the gap in
progress keeps the old spacing. A write to VC_WEIGHT takes effect at the next
turn that the VC starts, and a turn in progress keeps its count.

Where requests meet inside the block
------------------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a transmit read and a fabric write to one replay bank
     - the read goes first; the write waits in the staging buffer
   * - a fabric read and a link write to one receive bank
     - the read goes first; the write waits in the four-beat staging buffer
   * - a rewind and a grant of the same VC
     - both take effect; the packet is selected in the next cycle from the
       rewound state
   * - a rewind of a VC in the cycle after its grant, or later before the
       packet is sent
     - the packet is sent with the ackID and tag that it took at its
       selection and is dropped by the receiver
   * - the end of a packet and a link-request or an error of unknown VC in
       the same column
     - the packet is judged first, then the link-request or error is applied
   * - a packet-accepted and a rewind of the same VC in one symbol
     - cannot meet: one symbol carries one acknowledgement
   * - a credit count and a grant of the same VC
     - the grant is judged on the count before the update
   * - a retire and a fabric write to one replay bank
     - independent: the retire moves O, the write the store pointer

Scan and test
-------------

``scan_en``, ``test_mode``, ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains
never mix clocks and hold at most 1,000 flops. Chains 0 to 23 are the lanes',
six per lane in lane order (three core_clk, two rx_rclk, one tx_clk). Chains
24 to 37 are the top's core_clk chains, 38 its tx_clk chain and 39 its pclk
chain. In shift every clock runs at 100 MHz with scan_en and test_mode at 1.
test_mode bypasses the reset synchronizers and forces clock gates on.

Lane partition pins
-------------------

The lane partition (``lane_east`` and ``lane_north``) has these pins.
Every output is registered at the boundary and every input is registered
right behind its pin.

.. list-table::
   :header-rows: 1

   * - pin
     - width
     - clock
     - meaning
   * - ``core_clk``, ``tx_clk``, ``rx_rclk``
     - 1
     -
     - clocks
   * - ``core_srst_n``, ``tx_srst_n``
     - 1
     - own
     - synchronous resets, released by the top in the same cycle for all lanes
   * - ``rx_rst_n``
     - 1
     - async
     - the lane's receive reset, synchronized inside the lane
   * - ``phy_rx_data``, ``phy_tx_data``
     - 32, 32
     - rx_rclk, tx_clk
     - PHY words
   * - ``rxl_block``
     - 67
     - core_clk
     - head of the deskew buffer: [66] valid, [65:64] type, [63:0] payload,
       descrambled
   * - ``rxl_marker``
     - 1
     - core_clk
     - the head is a seed or status ordered sequence
   * - ``rxl_pop``
     - 1
     - core_clk
     - remove the head
   * - ``rxl_realign``
     - 1
     - core_clk
     - discard codewords until a marker is at the head
   * - ``txl_block``
     - 67
     - core_clk
     - codeword to send: [65:64] type, [63:0] payload in clear; bit 66 unused
   * - ``txl_write``
     - 1
     - core_clk
     - write txl_block into the transmit FIFO
   * - ``txl_ready``
     - 1
     - core_clk
     - at least four of the eight FIFO entries were free in the cycle before,
       counting the write of that cycle
   * - ``txl_low``
     - 1
     - core_clk
     - the FIFO held at most one codeword in the cycle before
   * - ``txs_start``
     - 1
     - tx_clk
     - the transmitter runs; when low it is held at its start state
   * - ``txs_os_insert``, ``txs_os_kind``
     - 1, 2
     - tx_clk
     - send a local codeword in the next slot instead of reading the FIFO:
       0 idle, 1 seed, 2 status, 3 skip
   * - ``txs_avail``
     - 2
     - tx_clk
     - codewords that the FIFO held in the cycle before, as seen from
       tx_clk, saturating at 3
   * - ``cfg_lane_id``, ``cfg_rx_invert``
     - 2, 1
     - static
     - lane number for status sequences; received-word inversion
   * - ``sts_locked``, ``sts_seeded``
     - 1, 1
     - core_clk
     - block lock and descrambler state, synchronized
   * - ``sts_underflow``, ``sts_overflow``, ``sts_bad_header``
     - 1, 1, 1
     - core_clk
     - one-cycle pulses; the top leaves ``sts_bad_header`` unread, since a
       bad header reaches it as a bad codeword
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 6, 6
     - shift
     - scan

After ``rxl_pop`` is asserted for one cycle at the top's register, the next
head appears at the top's input register three cycles later. The top pops
again only after that. ``rxl_realign`` is a one-cycle pulse, after which the
lane discards codewords until its head is a marker, and then holds it.

The elastic buffer holds ``BUFFER_BLOCKS`` codewords (20). Its write side
counts a codeword as held until the read that removes it has passed the
two-stage synchronizer of the read pointer into rx_rclk. A codeword from the
descrambler that arrives while 20 are held in this count is lost, and
``sts_overflow`` pulses once for it (``RX_OVERFLOW`` of the lane). A skip
sequence is never written, so it is not lost and reports nothing. Behind the
elastic buffer the lane holds one codeword in the buffer's read register, 20 in
the deskew buffer, one in the deskew buffer's next register and the head. So
while ``rxl_pop`` and ``rxl_realign`` stay low, the lane holds exactly
2 x ``BUFFER_BLOCKS`` + 3 codewords (43) from the descrambler, counted from the
head, and every further codeword other than a skip sequence is lost and
reported. The top pops at most one column every four core cycles, faster than a
lane delivers within the clock tolerance, and holds a marker for at most
(``BUFFER_BLOCKS`` - 2) x 7 core cycles while it aligns, so in normal operation
the buffers do not fill.

The transmit FIFO counts a write when the lane's input register passes it on,
and a read as soon as it is made on its own side. On the other side, a count
waits for the two-stage synchronizer of the pointer and, on the core_clk side,
for a decode register. So a write at ``txl_write`` in cycle c counts in
``txl_ready`` from cycle c + 2 and in ``txl_low`` from cycle c + 3, and a read
counts in both three core_clk cycles after the first synchronizer stage has
sampled it. A read in tx_clk cycle r counts in ``txs_avail`` from cycle r + 2,
and a write two tx_clk cycles after the first synchronizer stage has sampled
it. The top may assert ``txl_write`` in cycle c only if ``txl_ready`` was 1 in
cycle c - 2. Four free entries then cover the writes on their way, and the FIFO
is never written while full.

tx_sequencer makes every transmit decision for all four lanes at once, so the
lanes stay column-aligned. It registers ``txs_avail`` on entry, and in each
slot it decides what every lane sends in the next slot: an ordered sequence
when one is due, otherwise a read of every FIFO if each lane's registered
``txs_avail`` is greater than the number of reads already decided for the
current and the previous slot, and otherwise an idle codeword on every lane.
A read reaches the decision three tx_clk cycles after it is made, which is
after the decision of the next slot and no later than that of the slot after,
so those two reads are exactly the ones that ``txs_avail`` does not yet show.
A lane that finds its FIFO empty at a read sends an idle codeword and pulses
``sts_underflow``. The rule above prevents this, and the pulse is not raised
while the FIFO's read side is in reset.
