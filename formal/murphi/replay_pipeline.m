-- SIZES

const
  SEQ_SPACE: 8;
  WINDOW: 3;              -- bursts outstanding, at most SEQ_SPACE / 2 - 1
  RING: 4;                -- descriptor entries, indexed by sequence number
  BUFFER: 6;              -- replay buffer words
  WINDOW_WORDS: 4;        -- words written and not acked, below BUFFER
  LONGEST: 2;             -- data words in a burst
  SEEN_DELAY: true;       -- the transmit pointer sees a completed burst one cycle late
  CUT_OVERTAKEN: true;    -- an ack past the burst being sent cuts it
  REREAD_STALLED: true;   -- the descriptor is read again in every cycle, stalled or not
  COPY_STALLS: false;     -- the framer's copy may pause between the words of a burst

type
  seq_t: 0..SEQ_SPACE - 1;
  entry_t: 0..RING - 1;
  address_t: 0..BUFFER - 1;
  fill_t: 0..BUFFER;
  offer_t: 0..LONGEST;
  length_t: 1..LONGEST;
  index_t: 0..LONGEST - 1;
  count_t: 0..LONGEST;

  event_t: enum { EVENT_NONE, EVENT_ACK, EVENT_REQUEST };

  -- Stored words and descriptors carry the burst they were written for, so
  -- a read of the wrong or a freed location is seen.
  data_t: record
    seq: seq_t;
    index: index_t;
  end;

  descriptor_t: record
    start: address_t;
    length: length_t;
    seq: seq_t;
  end;

  state_t: record
    -- WINDOW
    base: seq_t;
    next: seq_t;            -- bursts with descriptor and first word written
    next_seen: seq_t;       -- next, one cycle later
    sent_top: seq_t;        -- one past the newest burst ever started
    hold: boolean;
    used: fill_t;

    -- MEMORIES
    ring: array [entry_t] of descriptor_t;
    buffer: array [address_t] of data_t;

    -- FRAMER WRITE
    writing: boolean;
    write_index: index_t;
    write_length: length_t;
    write_start: address_t;
    allocate: address_t;

    -- TRANSMIT POINTER
    pointer: seq_t;
    open: boolean;          -- a burst is open on the wire
    cut: boolean;
    open_seq: seq_t;
    open_start: address_t;
    open_length: length_t;
    open_sent: count_t;     -- data words already sent
    read_valid: boolean;
    read_data: data_t;      -- buffer output register
    look_seq: seq_t;        -- descriptor output register holds entry look_seq
    look: descriptor_t;

    -- FAR END, ghost
    expected: seq_t;
    taking: boolean;
    taken: count_t;
  end;

var
  s: state_t;

-- SEQUENCE ARITHMETIC

function Distance(from_seq: seq_t; to_seq: seq_t): seq_t;
begin
  return (to_seq + SEQ_SPACE - from_seq) % SEQ_SPACE;
end;

function Successor(x: seq_t): seq_t;
begin
  return (x + 1) % SEQ_SPACE;
end;

function Plus(x: seq_t; k: seq_t): seq_t;
begin
  return (x + k) % SEQ_SPACE;
end;

-- from <= x < limit, counted from from
function Between(from: seq_t; x: seq_t; limit: seq_t): boolean;
begin
  return Distance(from, x) < Distance(from, limit);
end;

function Entry(x: seq_t): entry_t;
begin
  return x % RING;
end;

function Address(start: address_t; offset: count_t): address_t;
begin
  return (start + offset) % BUFFER;
end;

function LiveWords(): 0..BUFFER + RING * LONGEST;
var total: 0..BUFFER + RING * LONGEST;
begin
  total := 0;
  for k := 0 to SEQ_SPACE - 1 do
    if k < Distance(s.base, s.next) then
      total := total + s.ring[Entry(Plus(s.base, k))].length;
    end;
  end;
  return total;
end;

-- INPUTS

-- Acks and requests name a burst the far end expects, and it expects only
-- what it has accepted.
function EventValid(event: event_t; value: seq_t): boolean;
begin
  switch event
  case EVENT_NONE:
    return value = 0;
  case EVENT_ACK:
    return value != s.base & Distance(s.base, value) <= Distance(s.base, s.expected);
  case EVENT_REQUEST:
    return Distance(s.base, value) <= Distance(s.base, s.expected);
  end;
  return false;
end;

-- ONE CORE CYCLE

-- Every register is computed from the values at the start of the cycle (o),
-- and a memory read returns the contents from before this cycle's write.
procedure Cycle(ready: boolean; event: event_t; value: seq_t; offer: offer_t; damage: boolean);
var
  o: state_t;
  acked: seq_t;
  writing_seq: seq_t;
  seen: seq_t;
  x: seq_t;
  a: address_t;
  startable: boolean;
begin
  o := s;

  -- TRANSMIT POINTER
  if ready then
    if o.open & !o.cut & o.open_sent < o.open_length then
      -- data word
      assert o.read_valid "data word not read in time";
      assert !isundefined(o.read_data.seq) "data word read from a free location";
      assert o.read_data.seq = o.open_seq & o.read_data.index = o.open_sent
        "data word of another burst";
      if o.taking & damage then
        s.taking := false;
        undefine s.taken;
      elsif o.taking then
        s.taken := o.taken + 1;
      end;
      s.open_sent := o.open_sent + 1;
      if o.open_sent + 1 < o.open_length then
        s.read_data := o.buffer[Address(o.open_start, o.open_sent + 1)];
        s.read_valid := true;
      else
        undefine s.read_data;
        s.read_valid := false;
      end;
    else
      -- control word, ends the open burst and may start the next
      if o.open & !o.cut & o.taking & !damage then
        assert o.taken = o.open_length "burst accepted without all its data";
        s.expected := Successor(o.expected);
      end;
      if SEEN_DELAY then
        seen := o.next_seen;
      else
        seen := o.next;
      end;
      startable := o.pointer != seen & !(o.hold & o.pointer = o.sent_top)
                 & o.look_seq = o.pointer;
      if startable then
        assert !isundefined(o.look.seq) & o.look.seq = o.pointer "stale descriptor";
        assert Between(o.base, o.pointer, o.next) "burst outside the window";
        s.open := true;
        s.cut := false;
        s.open_seq := o.pointer;
        s.open_start := o.look.start;
        s.open_length := o.look.length;
        s.open_sent := 0;
        s.read_data := o.buffer[o.look.start];
        s.read_valid := true;
        s.pointer := Successor(o.pointer);
        if o.pointer = o.sent_top then
          s.sent_top := Successor(o.sent_top);
        end;
        s.taking := o.pointer = o.expected & !damage;
        if s.taking then
          s.taken := 0;
        else
          undefine s.taken;
        end;
      else
        s.open := false;
        s.cut := false;
        undefine s.open_seq;
        undefine s.open_start;
        undefine s.open_length;
        undefine s.open_sent;
        undefine s.read_data;
        s.read_valid := false;
        s.taking := false;
        undefine s.taken;
      end;
    end;
  end;

  -- DESCRIPTOR READ
  if ready | REREAD_STALLED then
    s.look_seq := o.pointer;
    s.look := o.ring[Entry(o.pointer)];
  end;
  s.next_seen := o.next;

  -- FRAMER WRITE
  -- A burst counts as written once its descriptor and first word are in.
  -- The rest follows one word per cycle, which the reads must never overtake.
  writing_seq := (o.next + SEQ_SPACE - 1) % SEQ_SPACE;
  if o.writing & offer > 0 then
    a := Address(o.write_start, o.write_index);
    assert isundefined(o.buffer[a].seq) "buffer word reused before its ack";
    s.buffer[a].seq := writing_seq;
    s.buffer[a].index := o.write_index;
    if o.write_index + 1 = o.write_length then
      s.writing := false;
      undefine s.write_index;
      undefine s.write_length;
      undefine s.write_start;
    else
      s.write_index := o.write_index + 1;
    end;
  elsif !o.writing & offer > 0 & Distance(o.base, o.next) < WINDOW & o.used + offer <= WINDOW_WORDS then
    assert isundefined(o.ring[Entry(o.next)].seq) "descriptor reused before its ack";
    s.ring[Entry(o.next)].start := o.allocate;
    s.ring[Entry(o.next)].length := offer;
    s.ring[Entry(o.next)].seq := o.next;
    assert isundefined(o.buffer[o.allocate].seq) "buffer word reused before its ack";
    s.buffer[o.allocate].seq := o.next;
    s.buffer[o.allocate].index := 0;
    s.allocate := Address(o.allocate, offer);
    s.used := s.used + offer;
    s.next := Successor(o.next);
    if offer > 1 then
      s.writing := true;
      s.write_index := 1;
      s.write_length := offer;
      s.write_start := o.allocate;
    end;
  end;

  -- ACKS AND REQUESTS
  acked := o.base;
  if event != EVENT_NONE then
    acked := value;
  end;
  if acked != o.base then
    assert !(o.writing & Between(o.base, writing_seq, acked)) "burst acked while its copy runs";
    s.base := acked;
    s.hold := false;
    for k := 0 to SEQ_SPACE - 1 do
      if k < Distance(o.base, acked) then
        x := Plus(o.base, k);
        s.used := s.used - o.ring[Entry(x)].length;
        for i := 0 to LONGEST - 1 do
          if i < o.ring[Entry(x)].length then
            undefine s.buffer[Address(o.ring[Entry(x)].start, i)];
          end;
        end;
        undefine s.ring[Entry(x)];
      end;
    end;
    if Between(o.base, s.pointer, acked) then
      s.pointer := acked;
    end;
    if CUT_OVERTAKEN & s.open & Between(o.base, s.open_seq, acked) then
      s.cut := true;
      undefine s.read_data;
      s.read_valid := false;
    end;
  end;
  if event = EVENT_REQUEST then
    s.pointer := value;
    if s.open then
      s.cut := true;
    end;
    undefine s.read_data;
    s.read_valid := false;
    s.hold := value != s.sent_top;
  end;
end;

-- While a copy runs, offer 1 is its next word and offer 0 a pause.
ruleset ready: boolean; event: event_t; value: seq_t; offer: offer_t; damage: boolean do
  rule "core cycle"
    EventValid(event, value) & (damage -> ready)
    & (s.writing -> offer = 1 | COPY_STALLS & offer = 0)
  ==>
  begin
    Cycle(ready, event, value, offer, damage);
  end;
end;

-- RESET

startstate "out of reset"
begin
  undefine s;
  s.base := 0;
  s.next := 0;
  s.next_seen := 0;
  s.sent_top := 0;
  s.hold := false;
  s.used := 0;
  s.writing := false;
  s.allocate := 0;
  s.pointer := 0;
  s.open := false;
  s.cut := false;
  s.read_valid := false;
  s.look_seq := 0;
  s.expected := 0;
  s.taking := false;
end;

-- PROPERTIES

invariant "bursts outstanding within the limit"
  Distance(s.base, s.next) <= WINDOW;

invariant "words outstanding within the window"
  s.used <= WINDOW_WORDS;

invariant "transmit pointer inside the window"
  Distance(s.base, s.pointer) <= Distance(s.base, s.next);

invariant "far end never ahead of what was sent"
  Distance(s.base, s.expected) <= Distance(s.base, s.sent_top)
  & Distance(s.base, s.sent_top) <= Distance(s.base, s.next);

invariant "buffer fill matches the live bursts"
  s.used = LiveWords();

liveness "window drains"
  s.base = s.next & !s.writing & !s.open & s.used = 0;
