Verification
============

calmar-ll is verified at its top-level pins by a self-checking testbench that
was written from the interface specification alone. The bench drives the four
PHY lanes with a behavioural link partner, offers and takes packets on the two
fabric streams, and reads and writes the registers over APB. Every packet is
checked end to end against a reference model, and every lane word that the
block sends is decoded and checked for legal coding, column alignment and
protocol. The bench uses no DPI, writes no files and reaches into no internal
signal of the design. The one measurement that needs internal points, the
replay latency in core cycles, is made by a separate probe that reads the
ports of the four lane partitions (Replay latency below).

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/calmar_model.sv``
     - package ``calmar_model``: packet, codeword and control-symbol types,
       CRC-32, CRC-24, the scrambler, codeword encoding and decoding, the
       data codewords of a packet and their decoding, and the fabric beats
       that a packet must appear as
   * - ``tb/partner_model.sv``
     - package ``partner_model``: class ``link_partner``, the link partner
       on the PHY side
   * - ``tb/calmar_ll_tb.sv``
     - module ``calmar_ll_tb``: clocks, resets, the design as ``dut``, the
       fabric source and sink, the APB master, the scoreboards and the runs

The files are compiled in that order. The bench is built by Verilator with
``--binary --timing`` and a time scale of 1ns/1ps.

Clocks and resets
~~~~~~~~~~~~~~~~~

Every run applies the specified periods: ``core_clk`` from the ``+period_ns``
argument (0.8888 ns), ``tx_clk`` 3.1029 ns and ``pclk`` 10.0 ns. The four
``rx_rclk`` clocks come from one partner oscillator, with phases of 0, 0.71,
1.63 and 2.42 ns. Their period is that of tx_clk shortened by 100 ppm
(3.10259 ns), lengthened by 100 ppm (3.10321 ns) or equal, depending on the
run. Clock edges are
computed from the real-valued period, so no rounding error builds up.

Every reset falls at time zero, so that the reset synchronizers see an edge
whatever the start state, and each is released at its minimum length plus up
to 4 ns, which varies their order from run to run. Every later reset is also
applied at its minimum length: 64 core_clk cycles, 16 rx_rclk or tx_clk cycles
and 8 pclk cycles.

Link partner
------------

The link partner is a transmitter and a receiver with the link protocol
between them, all as one class. The bench calls its transmitter at every
rising edge of each ``rx_rclk`` and drives the returned word onto that lane's
``phy_rx`` pins, and calls its receiver at every rising edge of ``tx_clk``
with the four ``phy_tx`` words.

Transmitter
~~~~~~~~~~~

Codewords are produced one column at a time, when the first lane needs one.
Each lane has its own scrambler state and takes a fresh random seed at about
every fourth seed ordered sequence. The inversion bit is random. Lanes are
delayed against each other by a run-specific number of bits: 0, 212, 385 and
137 bits on lanes 0 to 3 in most runs, up to 528 bits in ``lock_skew`` (with
the 0.71 ns clock phase of lane 1, 535 bits or 7.99 codewords, the most that
the specification allows), and none at the start of ``replay_latency``,
which later delays single lanes by whole codewords (below). An
ordered-sequence column (seed, status and skip in turn) is sent every
``os_interval`` columns, wherever it falls, and the first column after a start
or a link reset is a seed column.

Packets are striped as the specification states: the start delimiter in a
control symbol, data from lane 0 of the next column, and the end delimiter in
the first slot after the data. The end delimiter carries the start of the next
packet whenever one may be sent. Free slots carry control symbols or idle
codewords at random, and a packet that starts from idle has its start
delimiter on a random lane. Every control symbol carries an acknowledgement
and a credit count, chosen by changed VC on even symbols and by rotation on
odd ones.

Faults are put in on request: a flipped bit in a data byte or in the CRC-32 of
a packet (CRC-32 error), a flipped bit in a start or end delimiter or in a
plain symbol (CRC-24 error), a flipped type bit (bad codeword), a 36th data
codeword, a pad field that gives a negative length, an idle codeword instead
of the end delimiter, a run of bad headers on a lane, a bit slip on a lane,
and a status column with a wrong lane number. A fault is applied to one
transmission of a packet, so the replay is clean.

Receiver
~~~~~~~~

The receiver searches each lane for block lock as the block does, but it
buffers the bits, so that it decodes from the first of the 64 good headers.
It therefore catches the seed column that the block sends first after its
transmitters start. It unlocks when 16 of the last 64 headers are bad and
then searches again from the first bad header of that window, so that the
seed with which the block restarts its transmitters is not lost. It
descrambles from every seed and aligns the lanes on their latest markers.
From block lock on, it keeps each lane's running disparity (ones less zeros
of the line bits, inversion bit and header included) at every codeword
boundary. It finds each restart of a transmitter (the first one after at
least 128 zero bits) and, from there on, checks that no codeword has the sign
of weight of a non-zero running disparity and that the disparity stays within
65. Where no restart was seen, the disparity must stay within a span of 130
bits until the lane next loses lock. After alignment it checks every column:

* the four codewords of a column arrive within 6 ns of each other;
* an ordered sequence fills a whole column, status sequences carry the lane
  number, and sequences come in turn (a seed may restart the turn);
* the spacing of ordered sequences equals ``OS_INTERVAL`` where a run states
  it, with one change allowed at the sequence after a write;
* every header is good and every control kind legal, idle codewords carry a
  zero payload, and control symbols pass CRC-24 and have zero in every field
  that their flags do not enable;
* packets have their start delimiter, data from lane 0, an end delimiter,
  1 to 35 data codewords, zero pad bytes and a good CRC-32;
* on one VC and one tag, packets carry consecutive ackIDs, so a replay that
  restarts without a new refusal is caught;
* no packet arrives beyond the credit that the partner has given;
* acknowledgements fall inside the window of packets sent, and credit counts
  never go back;
* the acknowledgement VC and the credit VC of each control symbol follow the
  block's order, plain rotation on odd symbols and a changed VC or the
  rotation's turn on even ones, each rotation under one of its two possible
  parities, the acknowledgement rotation counting only the symbols that carry
  an acknowledgement and the credit rotation every symbol, from the partner's
  lock on and from 200 ns after each core reset.

The receiver follows the receiving rules of the link protocol: a packet with
a stale tag is dropped silently, a packet under the receiver's tag that
fails a check or carries an unexpected ackID starts a refusal that inverts
the tag even while the VC is already refusing, an error of unknown VC starts
a refusal of every VC that is not refusing, and a link-request with the
receiver's tag inverts the tag. It can also be told to refuse, or to lose without
a refusal, the next packet of a VC, to treat the next start delimiter of a VC
as corrupted, and to hold delivery on a VC. It can hold back the
acknowledgements of a VC, which then repeat the state that the VC had, and
sends the VC's state at once when they are let go. Accepted packets go to the
partner's own fabric, where they free credit.

Every link-request of the block is judged at the next start delimiter of its
VC, which must carry the request's tag. A link-request may carry a tag other
than the sender's only ahead of a packet selected before a rewind, and such a
packet carries that tag. The two tags may differ only when the partner sent a
refusal of the VC with the packet's tag after the request can have been formed
and before the packet can have been selected. That is from 1,000 ns before the
request arrived, or before the partner last lost alignment if it aligned again
within that time, to 30 ns before the packet arrived. The bounds are far wider
than the link's delays (about 70 ns from a refusal's forming to the block's
rewind), so a correct block never fails the check. It also counts while faults
are expected, and it is dropped at an error of unknown VC, because a start
delimiter may have been lost.

Sender
~~~~~~

The partner stores packets with ackIDs in order, keeps at most 16
unacknowledged on a VC, sends only within the block's credit, retires on
packet-accepted, rewinds on packet-not-accepted with a new tag, and sends a
link-request when a VC makes no progress for 1.5 us.

Fabric and APB
--------------

The fabric source offers one beat per cycle, or leaves random gaps. It starts
a packet on VC v only when ``fab_in_space[v]`` was 1 in the cycle before, as a
registered fabric does, except for the first packet after a core reset, which
it offers in the very cycle in which ``fab_in_space`` rises. That first beat
must move in the first cycle in which ``fab_in_ready`` is 1, and
``fab_in_space`` must then be 1 on every VC. The source keeps each VC's packets
in order, and fills unused
bytes of the last beat with a pattern that the block must not pass on. It can
also offer malformed packets: longer than 276 bytes, a VC that changes, a beat
without sop and a second sop inside a packet.

The fabric sink drives ``fab_out_ready`` and ``fab_out_vc_ready`` at random or
as a run sets them, and takes every beat offered, for a ready latency of one.
It checks that a beat is offered only after a cycle in which
``fab_out_ready`` was 1, that a packet starts only on a VC whose ready bit
allowed it by the rule of the Interface manual (three cycles before, or
earlier while ``fab_out_ready`` was held at 0), that a started packet leaves
a beat in every cycle after one with ``fab_out_ready`` at 1, that packets do
not interleave, and that every beat, sop, eop, empty
and unused byte is as the reference model gives.

The APB master makes transfers with one setup cycle, and every read whose
value is checked must also show at least one wait state. ``apb_pready`` must
stay 0 from the first pclk edge of an APB reset to its end.

Scoreboards
~~~~~~~~~~~

Every packet that the block takes at ``fab_in`` must reach the partner's
fabric exactly once, in order on its VC, with the same bytes. Every packet
that the partner is given must leave at ``fab_out`` exactly once, in order on
its VC. At the end of each run all packets must have arrived, and the bench
compares ``TX_VC_STATUS`` (credit 128, and R, O and N equal to the packets
stored) and ``RX_VC_STATUS`` (E, tag and beats freed) of every VC with its own
counts. A core reset, which loses packets in flight, empties both scoreboards.

Runs
----

Each run is selected by ``+test=NAME``. A run passes when its last line is
``BENCH PASS``. A run stops at its tenth failure, and a
watchdog ends it at 150 us of simulated time. The runs last from 10 to 95 us
of simulated time.

.. list-table::
   :header-rows: 1

   * - run
     - rx_rclk
     - what it does and checks
   * - ``workload``
     - +100 ppm
     - 101 packets of 276 bytes in each direction at once, on random VCs,
       with ordered sequences every 1,024 columns at both ends; both figures
       at most 6,650 core cycles
   * - ``lengths``
     - 0
     - every length from 1 to 276 bytes in each direction in random order,
       with the VCs chosen so that every count of data codewords from 1 to 35
       reaches the far end on each of the eight VCs (checked at the end),
       with random weights, fabric gaps, ``fab_out_ready`` and
       ``fab_out_vc_ready`` backpressure; malformed fab_in packets dropped
       and ``ERROR_FLAGS.FAB_IN`` set; weighted round robin (weights 3, 0,
       1, 2 on VCs 0 to 3) never sends more than a VC's weight in a row
       while another VC waits
   * - ``ordered_sequences``
     - 0
     - 276-byte packets back to back with ordered sequences every 17
       columns at both ends, so that they fall at each of the nine column
       offsets inside a packet in both directions; traffic starts once the
       written interval has taken effect, at the sequence after the first;
       then a new ``OS_INTERVAL`` of 23
   * - ``idle_traffic``
     - 0
     - ten rounds of idle time (200 to 1,100 ns) and short bursts, with
       every column checked for alignment; no flag in ``ERROR_FLAGS``, in
       particular no ``TX_UNDERFLOW``
   * - ``crc_errors``
     - +100 ppm
     - four CRC-32 errors on VC 2, each with packets in flight behind it,
       each refused exactly once and counted in ``ERROR_COUNT``; CRC-24
       errors in a start delimiter, an end delimiter and a plain symbol,
       counted; a control codeword of a bad kind (``BAD_CODEWORD``), a bad
       header, a cut packet and illegal lengths; four refusals of the
       block's packets on VC 2; a corrupted start delimiter from the block;
       damaged last packets in both directions (recovered by a link-wide
       refusal or by the block's link-request after ``ACK_TIMEOUT``);
       link-requests with the receiver's tag and with a stale one; a
       damaged packet on a VC that is still refusing after an error of
       unknown VC, and one packet damaged in three transmissions, each of
       which must renew the refusal within 3 us (``ACK_TIMEOUT`` and the
       partner's link-request timer are set far beyond that);
       acknowledgements of VCs 0, 2, 3 and 4 sent together while the block
       sends a 276-byte packet, after which ``fab_in_space[0]`` must rise
       again; then, with the partner's ordered sequences 400 columns apart: a
       bad header on one control codeword of lane 3, which must leave the
       lanes aligned (``BAD_CODEWORD`` and a link-wide refusal, no
       ``REALIGN``); two symbols of a column with ``sop`` flipped on (two
       CRC-24 errors only); a start delimiter on lane 3 behind such a symbol,
       on a VC that is refusing under the sender's tag, which must be
       accepted; a start delimiter with a bad CRC-24 ahead of data with a bad
       CRC-32 (no CRC-32 error); an end delimiter with a bad CRC-24 (cut and
       sent again); and two packets with a bad header behind the second
       one's end delimiter, both accepted before the link-wide refusal
   * - ``credit_block``
     - -100 ppm
     - VC 3 without partner credit and with ``fab_out_vc_ready[3]`` low,
       while 40 packets of 276 bytes on VC 0 in each direction keep line
       rate (at most 67.5 core cycles a packet); then VC 3's bank filled
       with 12 packets of 19 beats, where ``fab_in_space[3]`` must still be
       1 (the packet limit binds before the 24-beat threshold), and a 13th,
       after which it must be 0; VC 5 at the beat threshold with nothing
       retired: twelve 19-beat packets and a 3-beat packet (232 positions),
       then one-beat packets and an 18-beat packet as soon as
       ``fab_in_space[5]`` allows, which must start two, three and four cycles
       after the 3-beat packet ends and all be taken, with the bit falling
       exactly two cycles after the first one-beat packet; the same with a
       source that ignores the bit and sends a third one-beat packet first,
       whose 18-beat packet must be refused with ``ERROR_FLAGS.FAB_IN``; six
       276-byte packets held in the receive buffer by ``fab_out_vc_ready[6]``
       and then released, each of which must leave fab_out in 18
       consecutive cycles; then VC 7 at weight 1 and VC 2 at weight 0, every
       other VC at 15, each alone eligible for a while and the other VCs
       regaining credit one at a time, where the lone VC may start at most one
       packet after another VC's credit has arrived (400 ns allowed); then
       ``ACK_TIMEOUT`` 256 with VC 7 never acknowledged, so that its
       link-requests fall among the symbols, and partner traffic on every VC
       but 6, where every VC's acknowledgement must come within any 16
       symbols in a row that carry one, and its credit count within any 16
       symbols
   * - ``lock_skew``
     - -100 ppm
     - lanes skewed by up to 8 codewords, then a bit slip on lane 2, 24
       bad headers on lane 1, a bit slip on lane 1 and a status column that
       gives lane 3 the number of lane 1, all during traffic; the wrong lane
       number must set ``ERROR_FLAGS.REALIGN``, and the link must recover
       without loss; on every lane 15 bad headers, 64 good ones and 15 bad
       again must keep block lock, and 16 bad headers one in four must lose
       it on every lane
   * - ``resets``
     - +100 ppm
     - each ``rx_rstN_n`` twice and ``tx_rst_n`` four times at minimum
       length in mid-traffic, with the assertion stepped across core_clk and
       tx_clk cycles; no packet lost or duplicated, a refusal after every
       lane reset, and the partner realigned after every transmit reset
   * - ``resets_core``
     - -100 ppm
     - ``core_rst_n`` four times at minimum length, stepped across a column;
       an APB write during the reset ends with pslverr and takes no effect;
       registers return to their reset values and the partner is reset too;
       ``presetn`` alone, once the link has settled, keeps the registers and
       causes no refusal, and an access right after it works; a write
       abandoned by ``presetn``; all resets together twice, each followed
       by a packet from the partner on every VC, which ends the link-wide
       refusal that the first columns after the reset start (only ``REWIND``
       and ``REFUSAL_SENT`` may be set by then);
       no partner fault after any reset (lanes not offset, good CRCs); after
       every core reset a fab_in beat in the first cycle that allows one
   * - ``apb``
     - 0
     - every register's reset value, read and write with field masks and
       lower limits, writes to read-only registers, byte addresses,
       unmapped addresses, a write of ones and a read at every address one
       index bit away from a writable register (writable registers, flags
       and counts unchanged), accesses during a core reset; a core reset and
       an APB reset asserted in 24 steps of 3.7 ns across a read and across
       a write (for the APB reset, with either value of the request toggle),
       so that each meets every pclk cycle of the transfer and of
       the handshake into core_clk (a transfer met by a core reset must end,
       read the register or 0 with ``pslverr``, and leave no write behind;
       the first transfer after an APB reset, started 0 to 3 cycles after
       the release, must not see the abandoned one); RW1C flags, the
       error counter cleared by a write, clears that meet a stream of CRC-24
       errors, ``RX_INVERT`` on lanes 0 and 2, and ``TX_ENABLE`` off and on
       four times at varied points
   * - ``replay_latency``
     - 0
     - single packets, each refused once by the partner on an idle link,
       on VCs 1, 4, 7, 2, 5, 0, 3 and 6 in turn, 276, 1, 64, 200, 17 and
       120 bytes in turn, with the refusal in one symbol and in eight
       symbols by turns; each must be replayed exactly once. Before each
       refusal the partner's clocks run fast for 32 cycles, which moves
       them three eighths of a transmit slot against tx_clk, and the rounds
       go on from 32 to at most 64 until refusals have arrived in all eight
       phases of the slot. A second phase then checks the tag of the block's
       link-requests after a rewind, with the lanes still unskewed:
       fourteen rounds with ``ACK_TIMEOUT`` at 1,024, each on two VCs; the
       transmitters are stopped (``TX_ENABLE`` 0), 4 to 6 packets of 1 to
       12 bytes are queued, and the partner holds back the refusals that its
       loss of lock starts; 300 ns later it lets the lower VC's refusal go,
       so that the block rewinds that VC while packets selected before the
       rewind wait, and the transmitters start again 1,600 ns after the
       packets were queued; the block's link-request of that VC must then
       carry the old tag of the packet behind it (judged as above); a round
       reaches the window when that request arrives with a tag other than
       the refusal's, ahead of a packet with its own tag, and the refusal
       went out at least 400 ns before the request can have been formed
       (``ACK_TIMEOUT`` after the packets were queued); the run fails unless
       some round reaches it and some round reaches it ahead of the packet
       that the partner expects next (11 and 3 of the 14 do);
       both VCs then carry three more packets, which a VC that took an
       old-tag packet under a turned-back tag would never deliver. Between
       the two phases, twelve rounds in each of three skews: lane 3 leading
       the other lanes by eight codewords, lane 0 trailing them by eight, and
       a skew of 1 to 7 codewords that the seed picks; the partner makes a
       skew by skip sequences on single lanes, which the elastic buffers
       delete, and every other pair of rounds has a skip column just ahead
       of the refusal
   * - ``overflow``
     - partner clock 1.2 ns
     - four rounds in which the partner's clock runs at 2.6 times its rate
       for 800 ns, far outside its tolerance, so that every elastic buffer
       overflows and ``RX_OVERFLOW`` is set on all four lanes; after the
       flags are cleared, a reset of all four receive domains together must
       not report an overflow; the link then drains as in every run

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``rx_cycles_per_100_packets``
     - workload
     - core cycles at ``fab_out`` from the first beat of packet 1 to the
       first beat of packet 101
   * - ``tx_cycles_per_100_packets``
     - workload
     - time at the ``phy_tx`` pins from the first data codeword of packet 1
       to that of packet 101, in core cycles
   * - ``replay_latency_pin_ns``
     - replay_latency
     - the largest time over the refusal rounds from the rx_rclk edge at
       which the block captures the last bit of the first
       packet-not-accepted to the tx_clk edge after which the last bit of
       the first replayed data codeword is at the ``phy_tx`` pins
   * - ``replay_latency_cycles``
     - replay_latency, with the probe (``make replay-latency``)
     - the largest count of core cycles over the refusal rounds, measured at
       the top's lane ports as described below

The pin figure adds the lane receive path, the transmit FIFO crossing, the
gearbox and the wait for a column slot to the latency inside the block, so it
is printed and not judged against 14.

Replay latency
~~~~~~~~~~~~~~

The specification's limit of 14 core cycles is measured at the top's lane
ports. The count starts at the core_clk edge at which the top's lane input
register takes the first codeword of the packet-not-accepted from a
partition's ``rxl_block``, and ends at the edge at which a partition's input
register takes, with ``txl_write``, the first data codeword of the replayed
packet from ``txl_block``. That codeword must be on lane 0 and equal the first
data codeword of the refused packet. The sign-off command does not let the
bench reach inside the design, so the bench keeps to the pins and gives the
state of each round in variables of its own. The probe
``tests/replay_latency_probe.sv`` is bound into the bench by
``make replay-latency``, reads the ports of ``u_lane0`` to ``u_lane3``, and
prints ``FIGURE replay_latency_cycles``. It also takes the cycles of the
column's release by ``u_deskew_control`` and of the rewind in
``u_replay_queue``, counted from the refusal's entry, and classes each round by
the refusal's lane: leading the last lane or trailing the first by d
codewords, from the lane delays that the partner has set when the refusal
enters. The transmit slot of a round is the position of the refusal's last bit
at the ``phy_rx`` pins within the codeword slot of lane 0 at the ``phy_tx``
pins, in eighths. ``make replay-latency`` fails on any round over 14 cycles,
on a skew that no round measured, and on no skew or eight codewords of skew
without a round in every phase of the slot.

.. list-table::
   :header-rows: 1

   * - refusal's lane
     - rounds over seeds 1 to 10
     - core cycles
     - rounds over 14
     - column release, latest
   * - no lane skew
     - 320
     - 12 to 14
     - 0
     - 4
   * - leading by 1 to 7 codewords
     - 72
     - 13 to 25
     - 42
     - 15
   * - leading by 8 codewords
     - 144
     - 13 to 31
     - 82
     - 21
   * - trailing by 1 to 8 codewords
     - 144
     - 10 to 13
     - 0
     - 3

The limit holds without lane skew and whenever the refusal's lane trails, and
is missed once it leads by a codeword or more: 124 of the 680 rounds are over
14, worst 31. After the column's release the latency is fixed: in every round
the rewind comes two cycles after the release and the replayed codeword eight
cycles after the rewind (seven for a one-beat packet), whatever the phase of
the transmit slot. The excess is the wait for the column's last codeword. A
leading lane's codeword enters the top while the other lanes' codewords of
its column are still a codeword time (7 to 10.5 cycles) away, plus 7.3 cycles
for each skip sequence that they delete just ahead of it. The worst rounds
have a skip column of their own just ahead of the refusal next to one of the
partner's ordered-sequence cadence. Skews of 1 to 7 codewords have 5 to 17
rounds each and do not meet every phase, so their worst cases are lower
bounds; without a skip column ahead of the refusal the leading worst cases
are 14 to 18 at 1 to 7 codewords and 24 at eight.

Before the replay path was shortened, the same runs measured 15 to 17 cycles
for a refusal in one symbol and 18 to 20 for one in eight symbols. The sender
then had an entry register of its own for acknowledgements, every refusal of a
VC held back its grant for a cycle even when it repeated one already applied,
the transmit CRC-24 had a register stage of its own, and a packet's last
column waited a cycle for the CRC-32 register. With the first three of those
changes the worst case was 15, in the rounds with a 17-byte packet, whose CRC-32
falls in the first data column.

Running
-------

The bench needs behavioural models of the SRAM macro and of the clock-gate
cell, which are not part of the repository: a ``fakeram_256x128`` that
writes rather than ORs into the old word, and an ``ICGx1_ASAP7_75t_R`` with a
latch on the low phase of the clock. With those in ``MODELS``, from the
repository root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
        --top-module calmar_ll_tb -o calmar_ll_tb \
        rtl/calmar_pkg.sv rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv $MODELS \
        tb/calmar_model.sv tb/partner_model.sv tb/calmar_ll_tb.sv
    obj_dir/calmar_ll_tb +test=workload +period_ns=0.8888

``+seed=N`` changes the random choices of a run, and seed 1 is the default.
``signoff run signoff/calmar_ll.toml --only bench`` builds the bench with the
tool's own models and runs every run at seed 1. The project's own targets use
``tests/cases/fakeram_256x128.sv`` and ``tests/cases/ICGx1_ASAP7_75t_R.sv``
as the two models:

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make bench-seeds``
     - every run of the design's bench list at seeds 1 to 10
       (``BENCH_SEEDS``), four at a time (``BENCH_JOBS``); fails if any run
       fails at any seed, and lists every verdict in
       ``build/sim_checks/bench_seeds/bench_seeds.txt``
   * - ``make replay-latency``
     - ``replay_latency`` with the probe at the same seeds; prints a table
       of the rounds by skew, and fails on any round over 14 core cycles
       (it fails on this design, Replay latency above)
   * - ``make pulse-sync-check``
     - the lanes' pulse synchronizer in Icarus under receive resets at
       random phases, with its own model of the synchronizer that gives each
       bit of the crossing its own delay of up to 2.8 ns; the crossed reset
       must change at least one source cycle before any toggle change that it
       causes, and no destination pulse may come without a source pulse
   * - ``make apb-capture-check``
     - APB reads across core resets in Icarus, with the APB side turned into
       single-bit flops by Yosys, each taking its input through its own
       delay of up to 9 ns; every read must return the register with
       ``pslverr`` 0 or 0 with ``pslverr`` 1
   * - ``make crossing-checks-bad``
     - both checks above on the designs before their mends, kept under
       ``tests/cases``; both must fail
   * - ``make lane-elastic-check``
     - the lane alone in Icarus (Lane elastic buffer check below)

Every run draws random values, from ``+seed`` through the bench and the link
partner, so each is run at ten seeds. The sign-off command's bench list holds
at most twelve runs, and the design's bench has twelve, so the seeds are run
by ``make bench-seeds`` and not by the command.

All 120 runs pass at seeds 1 to 10. Before the resets together in
``resets_core`` were followed by a packet on every VC, seed 10 of that run
failed on ``REFUSAL_SENT``. VC 1 still refused after the flags were cleared,
because the random traffic carried no packet of VC 1 from the partner after
the second reset, and by the Link protocol a refusal flag clears only when a
packet is accepted. That was a fault of the bench, not of the design. The
twelve runs at seed 1 take 17.6 s on one thread (make's build of the bench,
with the probe), 5.5 s of them in ``replay_latency`` and 3.6 s in ``apb``.

What the bench does not check
-----------------------------

* The exact cycle in which a register clear meets an event. The sweep in
  ``apb`` lands clears among a dense stream of CRC-24 errors and checks the
  count against bounds taken from the pins, but the pins cannot show which
  cycle the clear and the event shared.
* Scan. Scan inputs are held at zero.
* Weighted round robin when a VC lacks credit; the check in ``lengths``
  judges only packets sent while another VC had at least four stored
  packets.
* The point at which an elastic buffer reports itself full, at the top's
  pins. The top drains the lanes faster than they fill, so only ``overflow``
  fills them, and only by rate. ``make lane-elastic-check`` tests the point
  at the lane's own pins.
* Four-state behaviour: Verilator is a two-state simulator.
* A random start state in RTL. The runs start from zeros in the design's
  flops and memories. From random contents (``+verilator+rand+reset+2``) the
  lanes' registered transmit reset is random for the first tx_clk edges, and
  the transmit gearbox's assertion stops the run at 2 ns in most seeds, so
  random starts are left to the gate-level runs of the sign-off command.
* Control symbols on an idle link at least once in 64 core cycles, and the
  latency of credit counts. The partner only sees their effect on its
  sending.
* A link-request of the block that no packet of its VC follows, and one that
  carries an old tag where the sender's tag is due. The partner judges a
  request only at the next start delimiter of its VC. A request with a stale
  tag is ignored by the receiver, so it would show only as a lost packet that
  is never recovered (``crc_errors`` recovers one by ``ACK_TIMEOUT``).
* The window while the transmitters run. The second phase of
  ``replay_latency`` reaches it with the transmitters stopped, and only when the stopped transmit path holds all
  but one of the queued packets, so that the block can select a packet again
  after the rewind. In this design that takes five short packets. Rounds with
  four and six packets are kept, so that the run still reaches the window if
  that depth changes by one, and the run fails if no round does.
* A packet whose pad bytes are not zero. The CRC-32 does not cover them and
  the specification's outcome rules do not look at them, so the partner
  never flips a bit there when it puts in a CRC-32 error.

Lane elastic buffer check
-------------------------

``make lane-elastic-check`` runs ``tests/lane_elastic_tb.sv`` on the lane
alone in Icarus, at the specified clock periods. The bench sends random data
codewords until the lane holds block lock, then a seed sequence and status
sequences, with skip sequences in every other slot, and holds ``rxl_pop`` and
``rxl_realign`` low. It takes four rounds, each from a receive reset, in which
it pops the head 0 to 3 times, so that the stalled read pointer ends at four
different codes. In every round the lane must report no overflow with 43
codewords held and its head valid, exactly one overflow for the 44th, and one
more for the 45th sent after a skip sequence, which is not counted. It runs in
under two seconds. With bit 1 of the elastic buffer's decoded read pointer
held at 0 (a survivor of the sign-off command's draw, below) it found
overflows that the specification does not allow in two of the four rounds,
and failed.

Surviving mutants
-----------------

The sign-off command draws its mutants over the design's bench only. Two
mutants of the top's draw survive it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - bit 1 of ``u_read_pointer_decode.binary`` in lane 0's elastic buffer
       stuck at 0
     - the write side then sees the buffer two codewords fuller whenever that
       bit of the read pointer is 1, and reports full at 18 held codewords.
       The top's runs never hold a lane long enough to reach that point
       (Lane elastic buffer check), which catches it.
   * - in ``replay_queue``, the select ``in_sop_q ? taken_end_q[in_vc_q] :
       stream_start_q`` held at its first input
     - both inputs are equal whenever the select is used, as shown below.
       It changes no output, but the command's proof gives up on it.

``take_start`` is loaded only where a beat is pushed: into
``stream_start_q`` with every pushed beat, and into the packet table and the
header queue with a pushed beat that carries eop (a commit). A beat without
sop is pushed only while ``stream_in_packet_q`` is set and its VC equals
``stream_vc_q``. That flag is set only by a pushed sop beat without eop, and
it is cleared by a reset, by every pushed eop and by every error. So the beat
continues a packet whose sop beat was pushed on the same VC, and that beat
loaded ``stream_start_q`` with ``taken_end_q`` of the VC. ``taken_end_q`` of a
VC changes only at a commit of that VC, and every beat pushed since the sop
beat belongs to the same packet and carries no eop, so no commit has come
between. Each continuing beat loads ``stream_start_q`` with its own value
again. The equality is an invariant of the stream registers over the cycles
of a packet, which is why a proof from a start of zeros within a bounded time
does not settle it. The mutant stays listed as surviving.

Gray pointer check
------------------

``make gray-check`` runs ``tests/gray_pointer_tb.sv`` on the lane's
``gray_pointer`` at depths 8 and 12 to 24, six laps each. Every step must
change exactly one bit, the wrap included, no code may repeat within a lap,
the pointer must wrap after 2B steps, and its decode and storage address must
agree with its index. It runs in continuous integration. With the pointer's
Gray encoding removed (a plain binary count) it reported 1,446 errors and
failed, which shows that it can fail.
