Protocol models
===============

The link protocol and the transmit pipeline that reads and writes its state
are model-checked with rumur before rx_control, replay_queue and vc_arbiter
are written. Both models are at the smallest size at which requests collide.
``make model`` generates, compiles and runs them on two threads with a limit
of five minutes each. It fails if either model reports an error or runs out of
time. Build products are placed in ``build/model/``.

Link protocol model
-------------------

``model/link_protocol.m`` holds the messages between the sender of one port
and the receiver of its partner. The forward line carries packets (VC, ackID,
tag, beats) and link-requests, and the reverse line carries control symbols,
each with one acknowledgement (packet-accepted, or packet-not-accepted with
its tag) and one cumulative credit count. The protocol has no packet-retry. A
receiver without room refuses the packet like any other failed packet. Both
lines are in order. Each packet also carries a sequence number modulo twice
the ackID range as its content, which lets the checker tell apart two packets
that share an ackID.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - VCs
     - 2
     - 8
   * - ackID width, most unacknowledged
     - 2 bits, 2
     - 5 bits, 16
   * - receive buffer per VC
     - 2 beats
     - 128 beats
   * - packet length
     - 1 or 2 beats
     - 2 to 19 beats
   * - credit count modulus
     - 8
     - 256
   * - items in flight
     - 2 forward, 1 reverse
     - line latency

The forward line can lose an item silently. It can damage a packet after its
delimiter, which is an error of known VC, or damage a delimiter or symbol,
which is an error of unknown VC. A link error of unknown VC can occur at any
time. A symbol may carry any VC's acknowledgement and any VC's credit count.
This covers the changed-first order on even symbols, the rotation on odd ones
and the loss of any symbol. Time is not modelled. ACK_TIMEOUT may expire
whenever a VC has packets in flight, which covers every setting, also one
shorter than the round trip. Each VC is shifted after every step, so that its
oldest packet is at index 0 and bank position 0 and its receiver's tag is 0.
Also, the symmetry of the two VCs is used.

The properties checked are:

* A packet is accepted only with the content that its ackID stands for, so
  delivery follows ackID order with no duplicate and no gap.
* The receive buffer is never overrun, and the receiver's freed count always
  equals the bank position of E less the beats it holds. The credit that the
  sender holds never exceeds the buffer, and no credit count ahead of the
  sender's position ever arrives.
* E lies between O and R, R between O and N, and the window is never
  exceeded.
* No unexpected message arrives. No packet-accepted arrives outside O to R - 1
  other than the repeat of O - 1, no packet-not-accepted arrives outside O to R,
  and no packet with the receiver's tag arrives behind E.
* Bounded progress is checked from every state in which both lines and the
  receive buffers are empty, which is where any other state arrives after its
  first error-free step. The link runs without errors, with the receiver
  reporting each VC in rotation. The first round without progress must find
  every packet that was dropped while it carried the receiver's tag already
  rewound without ACK_TIMEOUT. From then on ACK_TIMEOUT expires after each
  round without progress, and within 12 rounds every stored packet must be
  delivered and the sender's credit must equal its reset value. rumur's own
  ``liveness`` check was tried and is far too slow at this size, so this
  bounded form is used instead.

Replay pipeline model
---------------------

``model/replay_pipeline.m`` advances the transmit side by one core_clk cycle
per rule. The model holds, for each VC, O, R, N and S, the credit counter
(the bank position of R), the partner's count, the table of start positions of
the packets sent, and the beats of the stored packets as their header beats
give them. It also holds the selection register that reads one beat a cycle,
the shared staging buffer with its registered fab_in_ready, and fab_in_space,
which counts a beat a cycle after it is taken because the fabric inputs reach
only their port registers. The fabric decides from its own registered copy of
fab_in_space. Every decision in a cycle reads the registers
from the start of that cycle. The stalls and bypasses are those of the
specification:

* Eligibility needs a stored packet, R - O below the window, credit for the
  packet, and a free reader.
* A rewind on a new-tag packet-not-accepted restores the credit in the same
  cycle, and a packet-accepted retires packets.
* A VC that rewinds is not granted in that cycle.
* A credit count that arrives in the cycle of a grant is used from the next
  cycle.
* A staging write waits while its bank is being read.

The link partner runs asynchronously with the receiver rules below. It can
damage a packet or see a link error, and its fabric takes each packet on
acceptance.

Sizes are 2 VCs, 2-bit ackIDs, a window of 2, a bank of 5 beats, a receive
buffer of 2 beats, packets of 1 or 2 beats, a fab_in_space threshold of 4
beats (the largest packet plus 2), 2 staging entries and 2 packets on the
line. The bank must exceed the receive buffer plus the largest packet,
because the credit check works modulo the bank ring. With a 4-beat ring the
check reported credit beyond the buffer. The design's 256 exceeds 128 + 19.

The checks are: the credit counter always equals the bank position of R, the
table always matches the bank, the credit held never exceeds the buffer, the
receive buffer is never overrun, the replay bank is never overrun, every
packet that leaves with the current tag is the next one in order, and the same
bounded progress as in the link model (40 cycles, no new fabric traffic) to an
idle pipeline with the credit at its reset value.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time on 2 threads
     - result
   * - link protocol, final rules
     - 4,555,323
     - 34,854,896
     - 235 s
     - no error
   * - link protocol, refusal rule as first issued
     - 3,628
     - 11,285
     - 1 s
     - stall left for ACK_TIMEOUT
   * - link protocol, refusal rule as first issued, safety only
     - 5,140,952
     - not recorded
     - 237 s
     - no error
   * - replay pipeline
     - 999,741
     - 4,767,941
     - 117 s
     - no error
   * - replay pipeline, threshold largest packet + 1
     - 2,466
     - 6,420
     - below 1 s
     - replay bank overrun
   * - replay pipeline, fabric deciding from a second register
     - 3,661
     - 9,425
     - 1 s
     - replay bank overrun
   * - replay pipeline, two-cycle credit loop
     - 29,225
     - 87,203
     - 3 s
     - receive buffer credit exceeded
   * - replay pipeline, rewind without credit restore
     - 40
     - 92
     - below 1 s
     - does not drain

The first and fourth rows are ``make model``. The second and third rows ran
the link model with the refusal rule as first issued, the third at the same
sizes but before the progress check was added. The last four rows ran the
pipeline model with one rule changed, to show that each of these checks can
fail.

Counterexamples and rules
-------------------------

**Refusal while refusing.** In the rules as first issued, a refusal left the
tag unchanged while the VC's refusal flag was set. In the counterexample, a
link error refuses every VC while VC 1 is idle, and the sender takes the new
tag. Its first packet then arrives with a CRC-32 error. The flag is still set,
so the tag stays, every packet-not-accepted carries the sender's own tag, and
the VC waits for ACK_TIMEOUT. The same happens when a replayed packet is
damaged again. The rule was changed so that a refusal caused by a packet with
the receiver's current tag always inverts the tag. Such a packet shows that
the sender has seen the current refusal. Only an error of unknown VC leaves a
refusing VC as it is.

**fab_in_space threshold.** With a threshold of the largest packet plus one
beat, the fabric decides on the next packet in the cycle in which the last
beat of the previous one moves. It decides from its registered copy of
fab_in_space, which the block computed before the input register had passed
on the last two beats, so they are not yet counted, and the bank overruns.
Largest packet plus two holds. In the design each of those two beats can be a
one-beat packet with its header beat, and one position stays free, so the
threshold there is 24 beats (derived in the plan). A fabric that decides from
a second register of the bit overruns the bank at the model's threshold, so
the Interface manual allows the bit of the cycle before and no older one.

**Credit loop and restore.** A grant that sees the credit counter one cycle
late lets back-to-back single-beat packets overrun the receive buffer, so the
loop must close in one cycle. A rewind that does not move the credit counter
back to the refused packet's start leaks the credit of every dropped packet,
so the VC never returns to its reset credit.

**Rewind and grant in one cycle.** Besides the specified order (the rewind
wins), the model also passes when the grant is made and the rewind then
overrides its writes to R, the position and S. The packet granted this way
carries the old tag and is dropped by the receiver. A grant computed before
the rewind must never write R or the position after it.

The model gives a packet its tag when it enters the line, so a link-request
formed after a rewind can never overtake a packet selected before it. The
design's selection comes a few cycles ahead of the start delimiter, and that
overtaking case (a deadlock, found by reading the RTL) is outside what the
model checks; the third table of the design review records it and its fix.

The receiver rules, as checked, are:

.. list-table::
   :header-rows: 1

   * - packet on VC v with ackID a and tag t
     - outcome
   * - t differs from the receiver's tag
     - dropped silently
   * - t matches, a = E, every check passes
     - accepted, E advances, the refusal flag clears
   * - t matches, a = E, a check fails
     - dropped, flag set, tag inverted even if the flag was set
   * - t matches, a differs from E
     - dropped, flag set, tag inverted even if the flag was set

With the receiver's tag, no packet behind E ever arrived. Every ackID other
than E therefore marks a gap. An error of unknown VC sets the flag and inverts
the tag of every VC whose flag is clear. A link-request whose tag matches the
receiver's tag sets the flag and inverts the tag. The sender rules are those
of the specification. ACK_TIMEOUT is safe at every setting. It is needed only
after the silent loss of the last packets of a VC and after an error of
unknown VC that hits a refusing VC.

Directed tests
--------------

Each counterexample becomes a run of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - test
     - scenario and expected outcome
   * - ``refusal_repeated_crc32``
     - Corrupt the CRC-32 of a packet on VC 2, and then of its first replay.
       Both replays start within the replay latency limit, no link-request is
       sent, and the VC's credit returns to its reset value.
   * - ``refusal_after_link_error``
     - Insert a bad codeword while VC 5 is idle, then corrupt the CRC-32 of
       the first packet on VC 5. VC 5 is replayed without ACK_TIMEOUT, and
       the other VCs carry on.
   * - ``fab_in_space_back_to_back``
     - Fill VC 1's bank with 276-byte packets back to back while its link
       partner grants no credit, from a fabric that decides from fab_in_space
       one cycle late and starts each packet right after the previous eop.
       The bank never holds more than 255 beats, and fab_in_space falls when
       fewer than 24 beats are free.
   * - ``credit_loop_back_to_back``
     - Give VC 0 exactly enough partner credit for one more 16-byte packet,
       with several such packets stored and weight 8. Exactly one is sent
       until the next credit count arrives.
   * - ``rewind_credit_restore``
     - Corrupt the CRC-32 of packets on VC 2 while three packets of it are in
       flight, repeatedly. After each recovery the partner credit in
       TX_VC_STATUS equals 128 once traffic stops, and the VC is still
       granted.
   * - ``rewind_during_grant``
     - Deliver a packet-not-accepted with a new tag for VC 3 in the cycle in
       which VC 3 would be granted. The next packet sent on VC 3 is the
       refused one, with the new tag.

What the models leave out
-------------------------

Both models leave out the following: more than two VCs, the full ackID and
buffer widths, the weighted order of the arbiter (any eligible VC may be
granted), ordered sequences, lane events other than as an error of unknown
VC, and the traffic of the other direction, whose acknowledgements share the
control symbols with link-requests. The link model keeps at most two items
in flight forward and one symbol backward. The pipeline model collapses the
stages after the selection register (bank address, SRAM read, VC mux, ackID
insertion, striper) into one read of a beat per cycle, because their latency
does not change the tables. It names the same VC in a symbol's
acknowledgement and credit count, and it has no silent loss and no
link-request, which the link model covers. The packet-count condition that
fab_in_space would need if the table were filled at store time is not
modelled. The pipeline enforces the window in the arbiter instead.
