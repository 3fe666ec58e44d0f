-- sizes
const
  VC_COUNT : 2;
  ACKIDS : 4;
  WINDOW : 2;
  INDICES : 8;
  BUFFER_BEATS : 2;
  COUNTS : 8;
  MAX_BEATS : 2;
  FORWARD_SLOTS : 2;
  REVERSE_SLOTS : 1;
  DRAIN_ROUNDS : 12;

type
  vc_t : scalarset(VC_COUNT);
  index_t : 0..INDICES-1;
  ackid_t : 0..ACKIDS-1;
  count_t : 0..COUNTS-1;
  beats_t : 1..MAX_BEATS;
  slot_t : 0..WINDOW-1;
  tag_t : 0..1;

  -- The index is the packet's place in its VC's stream, modulo twice the
  -- ackID range. The line carries only index % ACKIDS; the rest is content
  -- that lets the checker see a packet taken for another with the same ackID.
  item_kind_t : enum { PACKET, LINK_REQUEST };
  item_t : record
    kind : item_kind_t;
    vc : vc_t;
    index : index_t;
    tag : tag_t;
    beats : beats_t;
  end;

  -- There is no packet-retry: a receiver without room refuses the packet
  -- like any other that fails its checks.
  ack_kind_t : enum { ACCEPTED, NOT_ACCEPTED };
  symbol_t : record
    ack_kind : ack_kind_t;
    ack_vc : vc_t;
    ack_id : ackid_t;
    ack_tag : tag_t;
    credit_vc : vc_t;
    credit_count : count_t;
  end;

  sender_t : record
    oldest : index_t;
    send : index_t;
    next : index_t;
    tag : tag_t;
    oldest_position : count_t;
    partner_count : count_t;
    beats : array [slot_t] of beats_t;
  end;

  receiver_t : record
    expected : index_t;
    refusing : boolean;
    tag : tag_t;
    freed : count_t;
    held : 0..BUFFER_BEATS;
    held_beats : array [0..BUFFER_BEATS-1] of beats_t;
    -- set when a packet with the receiver's tag is dropped, cleared when
    -- the sender rewinds; only the checker reads it
    owed : boolean;
  end;

  world_t : record
    sender : array [vc_t] of sender_t;
    receiver : array [vc_t] of receiver_t;
    forward : array [0..FORWARD_SLOTS-1] of item_t;
    forward_count : 0..FORWARD_SLOTS;
    reverse : array [0..REVERSE_SLOTS-1] of symbol_t;
    reverse_count : 0..REVERSE_SLOTS;
  end;

var
  world : world_t;

-- modular arithmetic
function distance(high : 0..63; low : 0..63; modulus : 1..64) : 0..63;
begin
  return (high + modulus - low) % modulus;
end;

function ackid(index : index_t) : ackid_t;
begin
  return index % ACKIDS;
end;

function position(var w : world_t; v : vc_t; index : index_t) : count_t;
var
  place : count_t;
  k : index_t;
begin
  place := w.sender[v].oldest_position;
  k := w.sender[v].oldest;
  while k != index do
    place := (place + w.sender[v].beats[k % WINDOW]) % COUNTS;
    k := (k + 1) % INDICES;
  end;
  return place;
end;

function occupancy(var w : world_t; v : vc_t) : 0..BUFFER_BEATS * MAX_BEATS;
var
  total : 0..BUFFER_BEATS * MAX_BEATS;
begin
  total := 0;
  for k := 0 to BUFFER_BEATS - 1 do
    if k < w.receiver[v].held then
      total := total + w.receiver[v].held_beats[k];
    end;
  end;
  return total;
end;

-- lines
procedure push_forward(var w : world_t; item : item_t);
begin
  assert w.forward_count < FORWARD_SLOTS "forward line overfilled";
  w.forward[w.forward_count] := item;
  w.forward_count := w.forward_count + 1;
end;

procedure pop_forward(var w : world_t);
begin
  for k := 0 to FORWARD_SLOTS - 1 do
    if k + 1 < w.forward_count then
      w.forward[k] := w.forward[k + 1];
    end;
  end;
  w.forward_count := w.forward_count - 1;
  undefine w.forward[w.forward_count];
end;

procedure pop_reverse(var w : world_t);
begin
  for k := 0 to REVERSE_SLOTS - 1 do
    if k + 1 < w.reverse_count then
      w.reverse[k] := w.reverse[k + 1];
    end;
  end;
  w.reverse_count := w.reverse_count - 1;
  undefine w.reverse[w.reverse_count];
end;

-- receiver
-- A packet with the receiver's tag shows that the sender has seen the latest
-- refusal, so a refusal that it causes inverts the tag even while the flag is
-- set. An error of unknown VC leaves a refusing VC as it is.
procedure start_refusal(var w : world_t; v : vc_t; seen : boolean);
begin
  if seen | !w.receiver[v].refusing then
    w.receiver[v].refusing := true;
    w.receiver[v].tag := 1 - w.receiver[v].tag;
  end;
end;

procedure unknown_vc_error(var w : world_t);
begin
  for v : vc_t do
    start_refusal(w, v, false);
  end;
end;

procedure receive_packet(var w : world_t; item : item_t; damaged : boolean);
var
  offset : 0..63;
begin
  alias r : w.receiver[item.vc] do

    -- sent before the sender saw the latest refusal
    if item.tag != r.tag then
      return;
    end;

    offset := distance(ackid(item.index), ackid(r.expected), ACKIDS);
    if offset = 0 then
      assert item.index = r.expected "packet taken for another with its ackID";
      assert occupancy(w, item.vc) + item.beats <= BUFFER_BEATS "receive buffer overrun";
      if damaged then
        r.owed := true;
        start_refusal(w, item.vc, true);
      else
        r.held_beats[r.held] := item.beats;
        r.held := r.held + 1;
        r.expected := (r.expected + 1) % INDICES;
        r.refusing := false;
      end;
    elsif offset < WINDOW then
      r.owed := true;
      start_refusal(w, item.vc, true);
    else
      assert false "packet with the receiver's tag behind E";
    end;
  end;
end;

procedure receive_item(var w : world_t; item : item_t);
begin
  if item.kind = PACKET then
    receive_packet(w, item, false);
  else
    alias r : w.receiver[item.vc] do
      if item.tag = r.tag then
        r.refusing := true;
        r.tag := 1 - r.tag;
      end;
    end;
  end;
end;

procedure take_packet(var w : world_t; v : vc_t);
begin
  alias r : w.receiver[v] do
    r.freed := (r.freed + r.held_beats[0]) % COUNTS;
    for k := 0 to BUFFER_BEATS - 1 do
      if k + 1 < r.held then
        r.held_beats[k] := r.held_beats[k + 1];
      end;
    end;
    r.held := r.held - 1;
    undefine r.held_beats[r.held];
  end;
end;

procedure send_symbol(var w : world_t; acknowledged : vc_t; credited : vc_t);
begin
  alias symbol : w.reverse[w.reverse_count] do
    symbol.ack_vc := acknowledged;
    if w.receiver[acknowledged].refusing then
      symbol.ack_kind := NOT_ACCEPTED;
      symbol.ack_id := ackid(w.receiver[acknowledged].expected);
      symbol.ack_tag := w.receiver[acknowledged].tag;
    else
      symbol.ack_kind := ACCEPTED;
      symbol.ack_id := ackid((w.receiver[acknowledged].expected + INDICES - 1) % INDICES);
      undefine symbol.ack_tag;
    end;
    symbol.credit_vc := credited;
    symbol.credit_count := w.receiver[credited].freed;
  end;
  w.reverse_count := w.reverse_count + 1;
end;

-- sender
procedure retire(var w : world_t; v : vc_t; count : 0..WINDOW);
begin
  alias s : w.sender[v] do
    for k := 1 to WINDOW do
      if k <= count then
        s.oldest_position := (s.oldest_position + s.beats[s.oldest % WINDOW]) % COUNTS;
        undefine s.beats[s.oldest % WINDOW];
        s.oldest := (s.oldest + 1) % INDICES;
      end;
    end;
  end;
end;

procedure receive_symbol(var w : world_t; symbol : symbol_t);
var
  offset : 0..63;
  unacknowledged : 0..63;
begin
  alias s : w.sender[symbol.ack_vc] do
    offset := distance(symbol.ack_id, ackid(s.oldest), ACKIDS);
    unacknowledged := distance(s.send, s.oldest, INDICES);
    if symbol.ack_kind = ACCEPTED then
      if offset < unacknowledged then
        retire(w, symbol.ack_vc, offset + 1);
      else
        assert offset = ACKIDS - 1 "unexpected packet-accepted";
      end;
    else
      assert offset <= unacknowledged "unexpected packet-not-accepted";
      retire(w, symbol.ack_vc, offset);
      if symbol.ack_tag != s.tag then
        s.tag := symbol.ack_tag;
        s.send := s.oldest;
        w.receiver[symbol.ack_vc].owed := false;
      end;
    end;
  end;

  alias s : w.sender[symbol.credit_vc] do
    assert distance(position(w, symbol.credit_vc, s.send), symbol.credit_count, COUNTS) <= BUFFER_BEATS
      "credit count ahead of the sender's position";
    s.partner_count := symbol.credit_count;
  end;
end;

procedure store(var w : world_t; v : vc_t; beats : beats_t);
begin
  w.sender[v].beats[w.sender[v].next % WINDOW] := beats;
  w.sender[v].next := (w.sender[v].next + 1) % INDICES;
end;

function may_store(var w : world_t; v : vc_t) : boolean;
begin
  return distance(w.sender[v].next, w.sender[v].oldest, INDICES) < WINDOW;
end;

function may_send(var w : world_t; v : vc_t) : boolean;
begin
  alias s : w.sender[v] do
    return s.send != s.next
      & w.forward_count < FORWARD_SLOTS
      & distance((position(w, v, s.send) + s.beats[s.send % WINDOW]) % COUNTS,
                 s.partner_count, COUNTS) <= BUFFER_BEATS;
  end;
end;

procedure send(var w : world_t; v : vc_t);
var
  item : item_t;
begin
  item.kind := PACKET;
  item.vc := v;
  item.index := w.sender[v].send;
  item.tag := w.sender[v].tag;
  item.beats := w.sender[v].beats[w.sender[v].send % WINDOW];
  push_forward(w, item);
  w.sender[v].send := (w.sender[v].send + 1) % INDICES;
end;

procedure request_link(var w : world_t; v : vc_t);
var
  item : item_t;
begin
  undefine item;
  item.kind := LINK_REQUEST;
  item.vc := v;
  item.tag := w.sender[v].tag;
  push_forward(w, item);
end;

-- Every rule that can move the oldest packet or a receiver's tag ends by
-- shifting each VC's indices so that its oldest packet is index 0 at position
-- 0, and by inverting its tags so that the receiver's tag is 0. The protocol
-- compares indices and positions only modulo their range, and tags only for
-- equality, so the shifted state behaves like the original one.
procedure normalize(var w : world_t; v : vc_t);
var
  shift : index_t;
  place : count_t;
  flip : boolean;
  beats : array [slot_t] of beats_t;
begin
  shift := w.sender[v].oldest;
  place := w.sender[v].oldest_position;
  flip := w.receiver[v].tag = 1;
  if shift = 0 & place = 0 & !flip then
    return;
  end;
  alias s : w.sender[v] do
    s.oldest := 0;
    s.send := distance(s.send, shift, INDICES);
    s.next := distance(s.next, shift, INDICES);
    s.oldest_position := 0;
    s.partner_count := distance(s.partner_count, place, COUNTS);
    if flip then
      s.tag := 1 - s.tag;
    end;
    for k : slot_t do
      if isundefined(s.beats[(k + shift) % WINDOW]) then
        undefine beats[k];
      else
        beats[k] := s.beats[(k + shift) % WINDOW];
      end;
    end;
    s.beats := beats;
  end;
  alias r : w.receiver[v] do
    r.expected := distance(r.expected, shift, INDICES);
    r.freed := distance(r.freed, place, COUNTS);
    r.tag := 0;
  end;
  for k := 0 to FORWARD_SLOTS - 1 do
    if k < w.forward_count then
      if w.forward[k].vc = v then
        if w.forward[k].kind = PACKET then
          w.forward[k].index := distance(w.forward[k].index, shift, INDICES);
        end;
        if flip then
          w.forward[k].tag := 1 - w.forward[k].tag;
        end;
      end;
    end;
  end;
  for k := 0 to REVERSE_SLOTS - 1 do
    if k < w.reverse_count then
      if w.reverse[k].ack_vc = v then
        w.reverse[k].ack_id := distance(w.reverse[k].ack_id, shift % ACKIDS, ACKIDS);
        if flip & w.reverse[k].ack_kind = NOT_ACCEPTED then
          w.reverse[k].ack_tag := 1 - w.reverse[k].ack_tag;
        end;
      end;
      if w.reverse[k].credit_vc = v then
        w.reverse[k].credit_count := distance(w.reverse[k].credit_count, place, COUNTS);
      end;
    end;
  end;
end;

procedure normalize_all(var w : world_t);
begin
  for v : vc_t do
    normalize(w, v);
  end;
end;

-- bounded progress
function idle(var w : world_t) : boolean;
begin
  return w.forward_count = 0
    & forall v : vc_t do
        w.sender[v].oldest = w.sender[v].next
        & w.receiver[v].held = 0
        & w.sender[v].partner_count = position(w, v, w.sender[v].send)
      end;
end;

-- From the given state, run the link without errors: the line delivers
-- everything, the fabric takes every packet, the receiver sends one symbol per
-- VC in rotation, and the sender sends what its credit allows. The first round
-- without progress must find every packet that the receiver dropped while it
-- carried the receiver's tag already replayed. From then on ACK_TIMEOUT
-- expires after each round without progress on every VC with packets in
-- flight, and the link must drain.
function drains(start : world_t) : boolean;
var
  w : world_t;
  moved : boolean;
  timed : boolean;
  item : item_t;
  symbol : symbol_t;
  before : sender_t;
begin
  w := start;
  timed := false;
  for round := 1 to DRAIN_ROUNDS do
    if idle(w) then
      return true;
    end;
    moved := false;

    -- forward line and fabric output
    while w.forward_count > 0 do
      item := w.forward[0];
      pop_forward(w);
      receive_item(w, item);
      moved := true;
    end;
    for v : vc_t do
      while w.receiver[v].held > 0 do
        take_packet(w, v);
        moved := true;
      end;
    end;

    -- reverse line
    while w.reverse_count > 0 do
      symbol := w.reverse[0];
      pop_reverse(w);
      receive_symbol(w, symbol);
    end;
    for v : vc_t do
      before := w.sender[v];
      send_symbol(w, v, v);
      symbol := w.reverse[0];
      pop_reverse(w);
      receive_symbol(w, symbol);
      alias s : w.sender[v] do
        if s.oldest != before.oldest | s.send != before.send
           | s.tag != before.tag | s.partner_count != before.partner_count then
          moved := true;
        end;
      end;
    end;

    -- sender
    for v : vc_t do
      while may_send(w, v) do
        send(w, v);
        moved := true;
      end;
    end;

    -- ACK_TIMEOUT
    if !moved then
      if !timed then
        for v : vc_t do
          assert !w.receiver[v].owed "refused packet left for ACK_TIMEOUT";
        end;
        timed := true;
      end;
      for v : vc_t do
        if w.sender[v].send != w.sender[v].oldest & w.forward_count < FORWARD_SLOTS then
          request_link(w, v);
        end;
      end;
    end;
  end;
  return idle(w);
end;

startstate
begin
  for v : vc_t do
    world.sender[v].oldest := 0;
    world.sender[v].send := 0;
    world.sender[v].next := 0;
    world.sender[v].tag := 0;
    world.sender[v].oldest_position := 0;
    world.sender[v].partner_count := 0;
    undefine world.sender[v].beats;
    world.receiver[v].expected := 0;
    world.receiver[v].refusing := false;
    world.receiver[v].tag := 0;
    world.receiver[v].freed := 0;
    world.receiver[v].held := 0;
    undefine world.receiver[v].held_beats;
    world.receiver[v].owed := false;
  end;
  undefine world.forward;
  world.forward_count := 0;
  undefine world.reverse;
  world.reverse_count := 0;
end;

-- fabric and sender
ruleset v : vc_t; b : beats_t do
  rule "fabric stores a packet"
    may_store(world, v)
  ==>
  begin
    store(world, v, b);
  end;
end;

ruleset v : vc_t do
  rule "sender starts a packet"
    may_send(world, v)
  ==>
  begin
    send(world, v);
  end;

  -- Time is not modelled: ACK_TIMEOUT may expire whenever the VC has packets
  -- in flight, which covers every setting, also one below the round trip.
  rule "ACK_TIMEOUT sends a link-request"
    world.sender[v].send != world.sender[v].oldest
    & world.forward_count < FORWARD_SLOTS
  ==>
  begin
    request_link(world, v);
  end;
end;

-- forward line
rule "forward line delivers"
  world.forward_count > 0
==>
var
  item : item_t;
begin
  item := world.forward[0];
  pop_forward(world);
  receive_item(world, item);
  normalize_all(world);
end;

rule "packet damaged after its delimiter"
  world.forward_count > 0 & world.forward[0].kind = PACKET
==>
var
  item : item_t;
begin
  item := world.forward[0];
  pop_forward(world);
  receive_packet(world, item, true);
  normalize_all(world);
end;

rule "delimiter or symbol damaged"
  world.forward_count > 0
==>
begin
  pop_forward(world);
  unknown_vc_error(world);
  normalize_all(world);
end;

rule "forward item lost"
  world.forward_count > 0
==>
begin
  pop_forward(world);
end;

-- a bad codeword, a realignment or a lane out of lock
rule "link error"
  true
==>
begin
  unknown_vc_error(world);
  normalize_all(world);
end;

-- receiver
ruleset v : vc_t do
  rule "fabric takes a packet"
    world.receiver[v].held > 0
  ==>
  begin
    take_packet(world, v);
  end;
end;

-- Each symbol carries one VC's acknowledgement and one VC's credit count.
-- Any choice of VCs is allowed, which covers the changed-first and rotation
-- order. A lost symbol is one that was never sent, because sending changes
-- nothing at the receiver, so the reverse line needs no loss rule.
ruleset acknowledged : vc_t; credited : vc_t do
  rule "receiver sends a control symbol"
    world.reverse_count < REVERSE_SLOTS
  ==>
  begin
    send_symbol(world, acknowledged, credited);
  end;
end;

-- reverse line
rule "reverse line delivers"
  world.reverse_count > 0
==>
var
  symbol : symbol_t;
begin
  symbol := world.reverse[0];
  pop_reverse(world);
  receive_symbol(world, symbol);
  normalize_all(world);
end;

-- properties
function consistent(var w : world_t) : boolean;
var
  unacknowledged : 0..63;
  expected_position : count_t;
  send_position : count_t;
begin
  for v : vc_t do
    alias s : w.sender[v] do
      unacknowledged := distance(s.send, s.oldest, INDICES);
      assert distance(w.receiver[v].expected, s.oldest, INDICES) <= unacknowledged
        & unacknowledged <= distance(s.next, s.oldest, INDICES)
        & distance(s.next, s.oldest, INDICES) <= WINDOW
        "window order";
      expected_position := position(w, v, w.receiver[v].expected);
      send_position := position(w, v, s.send);
      assert w.receiver[v].freed = distance(expected_position, occupancy(w, v), COUNTS)
        "freed count differs from the sender's positions";
      assert distance(send_position, s.partner_count, COUNTS) <= BUFFER_BEATS
        "credit beyond the receive buffer";
    end;
  end;
  return true;
end;

invariant "window, positions and credit"
  consistent(world);

-- Checked only where both lines and the receive buffers are empty, which is
-- where the drain from any other state arrives after its first step.
invariant "link drains once errors stop"
  (world.forward_count = 0
   & world.reverse_count = 0
   & forall v : vc_t do world.receiver[v].held = 0 end)
  -> drains(world);
