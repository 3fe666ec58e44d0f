-- sizes
const
  VC_COUNT : 2;
  ACKIDS : 4;
  WINDOW : 2;
  INDICES : 8;
  BANK_BEATS : 5;
  BUFFER_BEATS : 2;
  MAX_BEATS : 2;
  SPACE_BEATS : 4;
  STAGING_BEATS : 2;
  LINE_SLOTS : 2;
  DRAIN_CYCLES : 40;

type
  vc_t : scalarset(VC_COUNT);
  index_t : 0..INDICES-1;
  ackid_t : 0..ACKIDS-1;
  position_t : 0..BANK_BEATS-1;
  beats_t : 1..MAX_BEATS;
  slot_t : 0..WINDOW-1;
  stored_t : 0..BANK_BEATS-1;
  tag_t : 0..1;

  -- Per VC: the ackIDs O (oldest), R (send) and N (next), the tag S, the
  -- credit counter (bank position of R) and the partner's count. Table entry
  -- k holds the start position of sent packet O + k, and stored[k] the beats
  -- of stored packet O + k, as the header beat in the bank gives them.
  transmit_t : record
    oldest : index_t;
    send : index_t;
    next : index_t;
    tag : tag_t;
    oldest_position : position_t;
    send_position : position_t;
    partner_count : position_t;
    start : array [slot_t] of position_t;
    stored : array [stored_t] of beats_t;
    taken : 0..BANK_BEATS;
    space : boolean;
  end;

  reader_t : record
    active : boolean;
    vc : vc_t;
    index : index_t;
    tag : tag_t;
    beats : beats_t;
    done : 0..MAX_BEATS;
  end;

  staging_t : record
    vc : vc_t;
    beats : beats_t;
    last : boolean;
  end;

  fabric_t : record
    active : boolean;
    vc : vc_t;
    beats : beats_t;
    remaining : 0..MAX_BEATS;
  end;

  packet_t : record
    vc : vc_t;
    index : index_t;
    tag : tag_t;
    beats : beats_t;
  end;

  ack_kind_t : enum { ACCEPTED, NOT_ACCEPTED };
  control_t : record
    valid : boolean;
    ack_kind : ack_kind_t;
    ack_vc : vc_t;
    ack_id : ackid_t;
    ack_tag : tag_t;
    credit_vc : vc_t;
    credit_count : position_t;
  end;

  receive_t : record
    expected : index_t;
    refusing : boolean;
    tag : tag_t;
    freed : position_t;
    reported : position_t;
    next_out : index_t;
  end;

  world_t : record
    transmit : array [vc_t] of transmit_t;
    reader : reader_t;
    staging : array [0..STAGING_BEATS-1] of staging_t;
    staging_count : 0..STAGING_BEATS;
    ready : boolean;
    fabric : fabric_t;
    control : control_t;
    line : array [0..LINE_SLOTS-1] of packet_t;
    line_count : 0..LINE_SLOTS;
    receive : array [vc_t] of receive_t;
  end;

var
  world : world_t;

function distance(high : 0..63; low : 0..63; modulus : 1..64) : 0..63;
begin
  return (high + modulus - low) % modulus;
end;

function ackid(index : index_t) : ackid_t;
begin
  return index % ACKIDS;
end;

-- bank position of stored packet O + k
function position(var w : world_t; v : vc_t; k : 0..BANK_BEATS) : position_t;
var
  place : position_t;
begin
  place := 0;
  for j := 0 to BANK_BEATS - 1 do
    if j < k then
      place := (place + w.transmit[v].stored[j]) % BANK_BEATS;
    end;
  end;
  return place;
end;

function stored_beats(var w : world_t; v : vc_t) : 0..BANK_BEATS * MAX_BEATS;
var
  total : 0..BANK_BEATS * MAX_BEATS;
begin
  total := 0;
  for j := 0 to BANK_BEATS - 1 do
    if j < distance(w.transmit[v].next, w.transmit[v].oldest, INDICES) then
      total := total + w.transmit[v].stored[j];
    end;
  end;
  return total;
end;

-- the link partner, with the receiver rules
procedure start_refusal(var w : world_t; v : vc_t; seen : boolean);
begin
  if seen | !w.receive[v].refusing then
    w.receive[v].refusing := true;
    w.receive[v].tag := 1 - w.receive[v].tag;
  end;
end;

procedure receive_packet(var w : world_t; packet : packet_t; damaged : boolean);
var
  offset : 0..63;
begin
  alias r : w.receive[packet.vc] do
    if packet.tag != r.tag then
      return;
    end;
    offset := distance(ackid(packet.index), ackid(r.expected), ACKIDS);
    if offset = 0 then
      assert packet.index = r.expected "packet taken for another with its ackID";
      assert distance((r.freed + packet.beats) % BANK_BEATS, r.reported, BANK_BEATS) <= BUFFER_BEATS
        "receive buffer overrun";
      if damaged then
        start_refusal(w, packet.vc, true);
      else
        r.freed := (r.freed + packet.beats) % BANK_BEATS;
        r.expected := (r.expected + 1) % INDICES;
        r.refusing := false;
      end;
    else
      assert offset < WINDOW "packet with the receiver's tag behind E";
      start_refusal(w, packet.vc, true);
    end;
  end;
end;

procedure pop_line(var w : world_t);
begin
  for k := 0 to LINE_SLOTS - 1 do
    if k + 1 < w.line_count then
      w.line[k] := w.line[k + 1];
    end;
  end;
  w.line_count := w.line_count - 1;
  undefine w.line[w.line_count];
end;

procedure present_symbol(var w : world_t; acknowledged : vc_t; credited : vc_t);
begin
  alias c : w.control do
    c.valid := true;
    c.ack_vc := acknowledged;
    if w.receive[acknowledged].refusing then
      c.ack_kind := NOT_ACCEPTED;
      c.ack_id := ackid(w.receive[acknowledged].expected);
      c.ack_tag := w.receive[acknowledged].tag;
    else
      c.ack_kind := ACCEPTED;
      c.ack_id := ackid((w.receive[acknowledged].expected + INDICES - 1) % INDICES);
      undefine c.ack_tag;
    end;
    c.credit_vc := credited;
    c.credit_count := w.receive[credited].freed;
    w.receive[credited].reported := w.receive[credited].freed;
  end;
end;

-- transmit pipeline
function eligible(var w : world_t; v : vc_t; rewound : boolean; rewound_vc : vc_t) : boolean;
var
  reader_free : boolean;
begin
  alias t : w.transmit[v] do
    reader_free := !w.reader.active | w.reader.done + 1 = w.reader.beats;
    return reader_free
      & t.send != t.next
      & distance(t.send, t.oldest, INDICES) < WINDOW
      & distance((t.send_position + t.stored[distance(t.send, t.oldest, INDICES)]) % BANK_BEATS,
                 t.partner_count, BANK_BEATS) <= BUFFER_BEATS
      & !(rewound & rewound_vc = v);
  end;
end;

procedure retire(var w : world_t; v : vc_t; count : 0..WINDOW);
begin
  alias t : w.transmit[v] do
    for n := 1 to WINDOW do
      if n <= count then
        t.taken := t.taken - t.stored[0];
        t.oldest_position := (t.oldest_position + t.stored[0]) % BANK_BEATS;
        for k := 0 to BANK_BEATS - 1 do
          if k + 1 < BANK_BEATS then
            if isundefined(t.stored[k + 1]) then
              undefine t.stored[k];
            else
              t.stored[k] := t.stored[k + 1];
            end;
          else
            undefine t.stored[k];
          end;
        end;
        for k := 0 to WINDOW - 1 do
          if k + 1 < WINDOW then
            if isundefined(t.start[k + 1]) then
              undefine t.start[k];
            else
              t.start[k] := t.start[k + 1];
            end;
          else
            undefine t.start[k];
          end;
        end;
        t.oldest := (t.oldest + 1) % INDICES;
      end;
    end;
  end;
end;

-- One core_clk cycle. Every decision reads the registers as they were at
-- the start of the cycle: the grant sees the credit count before this cycle's
-- update and the pointers before this cycle's rewind or retire.
procedure cycle(var w : world_t; preferred : vc_t; start : boolean; start_vc : vc_t; start_beats : beats_t);
var
  grant : vc_t;
  control : control_t;
  rewound : boolean;
  rewound_vc : vc_t;
  rewind_to : index_t;
  rewind_tag : tag_t;
  retired : 0..WINDOW;
  granted : boolean;
  reading : boolean;
  read_vc : vc_t;
  offset : 0..63;
  unacknowledged : 0..63;
  emit : boolean;
  emitted : packet_t;
  entry : staging_t;
  moved : boolean;
  moved_vc : vc_t;
begin
  control := w.control;
  undefine w.control;
  w.control.valid := false;
  rewound := false;
  retired := 0;
  moved := false;

  -- acknowledgement decode
  if control.valid then
    alias t : w.transmit[control.ack_vc] do
      offset := distance(control.ack_id, ackid(t.oldest), ACKIDS);
      unacknowledged := distance(t.send, t.oldest, INDICES);
      if control.ack_kind = ACCEPTED then
        if offset < unacknowledged then
          retired := offset + 1;
        else
          assert offset = ACKIDS - 1 "unexpected packet-accepted";
        end;
      else
        assert offset <= unacknowledged "unexpected packet-not-accepted";
        retired := offset;
        if control.ack_tag != t.tag then
          rewound := true;
          rewound_vc := control.ack_vc;
          rewind_to := (t.oldest + offset) % INDICES;
          rewind_tag := control.ack_tag;
        end;
      end;
    end;
  end;

  -- arbiter and selection registers
  granted := eligible(w, preferred, rewound, rewound_vc);
  grant := preferred;
  for v : vc_t do
    if !granted & eligible(w, v, rewound, rewound_vc) then
      granted := true;
      grant := v;
    end;
  end;
  reading := w.reader.active;
  if reading then
    read_vc := w.reader.vc;
  end;

  -- transmit read, one beat a cycle
  emit := false;
  if reading then
    w.reader.done := w.reader.done + 1;
    if w.reader.done = w.reader.beats then
      emit := true;
      emitted.vc := w.reader.vc;
      emitted.index := w.reader.index;
      emitted.tag := w.reader.tag;
      emitted.beats := w.reader.beats;
      undefine w.reader;
      w.reader.active := false;
    end;
  end;

  if granted then
    alias t : w.transmit[grant] do
      offset := distance(t.send, t.oldest, INDICES);
      t.start[offset] := t.send_position;
      w.reader.active := true;
      w.reader.vc := grant;
      w.reader.index := t.send;
      w.reader.tag := t.tag;
      w.reader.beats := t.stored[offset];
      w.reader.done := 0;
      t.send_position := (t.send_position + t.stored[offset]) % BANK_BEATS;
      t.send := (t.send + 1) % INDICES;
    end;
  end;

  -- rewind restores the credit in the same cycle
  if rewound then
    alias t : w.transmit[rewound_vc] do
      if rewind_to != t.send then
        t.send_position := t.start[distance(rewind_to, t.oldest, INDICES)];
      end;
      t.send := rewind_to;
      t.tag := rewind_tag;
      w.receive[rewound_vc].next_out := rewind_to;
    end;
  end;

  -- credit update after the grant
  if control.valid then
    alias t : w.transmit[control.credit_vc] do
      t.partner_count := control.credit_count;
    end;
  end;

  -- fabric writes wait for a cycle in which their bank is not read
  if w.staging_count > 0 then
    entry := w.staging[0];
    if !(reading & read_vc = entry.vc) then
      if entry.last then
        alias t : w.transmit[entry.vc] do
          t.stored[distance(t.next, t.oldest, INDICES)] := entry.beats;
          t.next := (t.next + 1) % INDICES;
        end;
      end;
      for k := 0 to STAGING_BEATS - 1 do
        if k + 1 < w.staging_count then
          w.staging[k] := w.staging[k + 1];
        end;
      end;
      w.staging_count := w.staging_count - 1;
      undefine w.staging[w.staging_count];
    end;
  end;

  -- fab_in beat
  if w.fabric.active & w.ready then
    alias t : w.transmit[w.fabric.vc] do
      assert t.taken < BANK_BEATS "replay bank overrun";
      t.taken := t.taken + 1;
    end;
    moved := true;
    moved_vc := w.fabric.vc;
    entry.vc := w.fabric.vc;
    entry.beats := w.fabric.beats;
    entry.last := w.fabric.remaining = 1;
    w.staging[w.staging_count] := entry;
    w.staging_count := w.staging_count + 1;
    w.fabric.remaining := w.fabric.remaining - 1;
    if w.fabric.remaining = 0 then
      undefine w.fabric;
      w.fabric.active := false;
    end;
  end;
  if start then
    w.fabric.active := true;
    w.fabric.vc := start_vc;
    w.fabric.beats := start_beats;
    w.fabric.remaining := start_beats;
  end;

  -- retire last, so that the table offsets above refer to the old O
  if retired > 0 then
    retire(w, control.ack_vc, retired);
  end;

  -- Registered flow control. fab_in_space counts the beats up to the one in
  -- the input register, so the beat taken in this cycle is not counted yet.
  w.ready := w.staging_count < STAGING_BEATS;
  for v : vc_t do
    w.transmit[v].space := BANK_BEATS - w.transmit[v].taken >= SPACE_BEATS;
    if moved then
      if moved_vc = v then
        w.transmit[v].space := BANK_BEATS - w.transmit[v].taken + 1 >= SPACE_BEATS;
      end;
    end;
  end;

  -- transmit line
  if emit then
    alias r : w.receive[emitted.vc] do
      if emitted.tag = w.transmit[emitted.vc].tag then
        assert emitted.index = r.next_out "packet sent out of order";
        r.next_out := (r.next_out + 1) % INDICES;
      end;
    end;
    w.line[w.line_count] := emitted;
    w.line_count := w.line_count + 1;
  end;
end;

-- Each rule that can move O or a receiver tag ends by shifting the VC so
-- that O is index 0 at bank position 0 and the receiver's tag is 0. Only
-- differences of indices and positions and equality of tags matter, so the
-- shifted state behaves like the original.
procedure normalize(var w : world_t; v : vc_t);
var
  shift : index_t;
  place : position_t;
  flip : boolean;
begin
  shift := w.transmit[v].oldest;
  place := w.transmit[v].oldest_position;
  flip := w.receive[v].tag = 1;
  if shift = 0 & place = 0 & !flip then
    return;
  end;
  alias t : w.transmit[v] do
    t.oldest := 0;
    t.send := distance(t.send, shift, INDICES);
    t.next := distance(t.next, shift, INDICES);
    t.oldest_position := 0;
    t.send_position := distance(t.send_position, place, BANK_BEATS);
    t.partner_count := distance(t.partner_count, place, BANK_BEATS);
    for k : slot_t do
      if !isundefined(t.start[k]) then
        t.start[k] := distance(t.start[k], place, BANK_BEATS);
      end;
    end;
    if flip then
      t.tag := 1 - t.tag;
    end;
  end;
  alias r : w.receive[v] do
    r.expected := distance(r.expected, shift, INDICES);
    r.next_out := distance(r.next_out, shift, INDICES);
    r.freed := distance(r.freed, place, BANK_BEATS);
    r.reported := distance(r.reported, place, BANK_BEATS);
    r.tag := 0;
  end;
  if w.reader.active then
    if w.reader.vc = v then
      w.reader.index := distance(w.reader.index, shift, INDICES);
      if flip then
        w.reader.tag := 1 - w.reader.tag;
      end;
    end;
  end;
  for k := 0 to LINE_SLOTS - 1 do
    if k < w.line_count then
      if w.line[k].vc = v then
        w.line[k].index := distance(w.line[k].index, shift, INDICES);
        if flip then
          w.line[k].tag := 1 - w.line[k].tag;
        end;
      end;
    end;
  end;
  if w.control.valid then
    if w.control.ack_vc = v then
      w.control.ack_id := distance(w.control.ack_id, shift % ACKIDS, ACKIDS);
      if flip & w.control.ack_kind = NOT_ACCEPTED then
        w.control.ack_tag := 1 - w.control.ack_tag;
      end;
    end;
    if w.control.credit_vc = v then
      w.control.credit_count := distance(w.control.credit_count, place, BANK_BEATS);
    end;
  end;
end;

procedure normalize_all(var w : world_t);
begin
  for v : vc_t do
    normalize(w, v);
  end;
end;

function idle(var w : world_t) : boolean;
begin
  return !w.reader.active
    & w.line_count = 0
    & w.staging_count = 0
    & !w.fabric.active
    & forall v : vc_t do
        w.transmit[v].oldest = w.transmit[v].next
        & w.transmit[v].partner_count = w.transmit[v].send_position
      end;
end;

-- From the given state, run the pipeline with a partner that makes no error:
-- the line delivers at once, a symbol is presented for each VC in turn and
-- the fabric stores nothing more. Within DRAIN_CYCLES every stored packet must
-- be delivered and the credit restored.
function drains(var start : world_t) : boolean;
var
  w : world_t;
  packet : packet_t;
begin
  w := start;
  for c := 1 to DRAIN_CYCLES do
    if idle(w) then
      return true;
    end;
    for v : vc_t do
      while w.line_count > 0 do
        packet := w.line[0];
        pop_line(w);
        receive_packet(w, packet, false);
      end;
      if !w.control.valid then
        present_symbol(w, v, v);
      end;
      cycle(w, v, false, v, 1);
    end;
  end;
  return idle(w);
end;

startstate
begin
  undefine world;
  for v : vc_t do
    alias t : world.transmit[v] do
      t.oldest := 0;
      t.send := 0;
      t.next := 0;
      t.tag := 0;
      t.oldest_position := 0;
      t.send_position := 0;
      t.partner_count := 0;
      t.taken := 0;
      t.space := true;
    end;
    alias r : world.receive[v] do
      r.expected := 0;
      r.refusing := false;
      r.tag := 0;
      r.freed := 0;
      r.reported := 0;
      r.next_out := 0;
    end;
  end;
  world.reader.active := false;
  world.staging_count := 0;
  world.ready := true;
  world.fabric.active := false;
  world.control.valid := false;
  world.line_count := 0;
end;

-- core clock
ruleset preferred : vc_t do
  rule "core_clk cycle"
    world.line_count < LINE_SLOTS
  ==>
  begin
    cycle(world, preferred, false, preferred, 1);
    normalize_all(world);
  end;
end;

-- The fabric decides on the next packet in the cycle in which the last beat
-- of the current one moves, or later, from fab_in_space of that cycle, and
-- offers its first beat in the next cycle, as a fabric that registers the
-- bit does.
ruleset preferred : vc_t; start_vc : vc_t; start_beats : beats_t do
  rule "core_clk cycle, fabric starts a packet"
    world.line_count < LINE_SLOTS
    & (!world.fabric.active | (world.fabric.remaining = 1 & world.ready))
    & world.transmit[start_vc].space
  ==>
  begin
    cycle(world, preferred, true, start_vc, start_beats);
    normalize_all(world);
  end;
end;

-- link partner, asynchronous to core_clk
rule "partner receives a packet"
  world.line_count > 0
==>
var
  packet : packet_t;
begin
  packet := world.line[0];
  pop_line(world);
  receive_packet(world, packet, false);
  normalize_all(world);
end;

rule "packet damaged on the line"
  world.line_count > 0
==>
var
  packet : packet_t;
begin
  packet := world.line[0];
  pop_line(world);
  receive_packet(world, packet, true);
  normalize_all(world);
end;

rule "link error"
  true
==>
begin
  for v : vc_t do
    start_refusal(world, v, false);
  end;
  normalize_all(world);
end;

-- To keep the state space small, a symbol's acknowledgement and credit count
-- name the same VC here; the link model lets them differ.
ruleset acknowledged : vc_t do
  rule "rx_control presents a control symbol"
    !world.control.valid
  ==>
  begin
    present_symbol(world, acknowledged, acknowledged);
  end;
end;

-- properties
function consistent(var w : world_t) : boolean;
var
  sent : 0..63;
begin
  for v : vc_t do
    alias t : w.transmit[v] do
      sent := distance(t.send, t.oldest, INDICES);
      assert distance(w.receive[v].expected, t.oldest, INDICES) <= sent
        & sent <= distance(t.next, t.oldest, INDICES)
        & sent <= WINDOW
        "pointer order";
      assert t.send_position = (t.oldest_position + position(w, v, sent)) % BANK_BEATS
        "credit counter differs from the bank position of R";
      for k := 0 to WINDOW - 1 do
        if k < sent then
          assert t.start[k] = (t.oldest_position + position(w, v, k)) % BANK_BEATS
            "table start position differs from the bank";
        end;
      end;
      assert w.receive[v].freed
        = (t.oldest_position + position(w, v, distance(w.receive[v].expected, t.oldest, INDICES)))
          % BANK_BEATS
        "freed count differs from the sender's positions";
      assert distance(t.send_position, t.partner_count, BANK_BEATS) <= BUFFER_BEATS
        "credit beyond the receive buffer";
      assert t.taken >= stored_beats(w, v) "beats taken less than beats stored";
    end;
  end;
  return true;
end;

invariant "pointers, table and credit"
  consistent(world);

-- Checked only where the line is empty, which is where the drain from any
-- other state arrives after its first step.
invariant "pipeline drains once errors stop"
  world.line_count = 0 -> drains(world);
