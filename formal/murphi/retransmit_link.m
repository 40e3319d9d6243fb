-- SIZES

const
  SEQ_SPACE: 8;           -- 11-bit numbers scaled to 3 bits
  WINDOW: 3;              -- bursts outstanding, at most SEQ_SPACE / 2 - 1
  PACKETS: 5;             -- two bursts each, so the numbers wrap once
  BURST_WORDS: 2;         -- data words in every burst
  FORWARD_DEPTH: 3;       -- words in flight toward the receiver
  REVERSE_DEPTH: 2;       -- retransmit words in flight back
  FAULTS: 2;              -- faults of any kind in one run
  PROGRESS: false;        -- the liveness pass is affordable only at one fault
  ANSWERED: false;        -- answered field and heard, which multiply the states by about six
  EXACT_WAIT: false;      -- guard only the words that the answer time covers
  OLD_AGE: 4;             -- requests made since a word sent before the request three back

type
  seq_t: 0..SEQ_SPACE - 1;
  number_t: 0..3;
  age_t: 0..OLD_AGE;
  burst_t: 0..2 * PACKETS - 1;
  source_t: 0..2 * PACKETS;
  packet_t: 0..PACKETS - 1;
  floor_t: 0..PACKETS;

  word_kind_t: enum { CONTROL, DATA, RETRANSMIT };
  ending_t: enum { END_NONE, END_MORE, END_EOP, END_CUT };
  initiator_t: enum { INIT_IDLE, INIT_DRAINING, INIT_RAISED, INIT_LOWERED };
  stage_t: enum { STAGE_BETWEEN, STAGE_OPENED, STAGE_ABANDONED };
  words_t: 0..BURST_WORDS;
  framing_t: enum { FRAME_IDLE, FRAME_BURST, FRAME_LOST };
  record_t: enum { RECORD_CLEARED, RECORD_CURRENT, RECORD_OLDER };

  forward_word_t: record
    kind: word_kind_t;
    crc_good: boolean;      -- CONTROL, RETRANSMIT
    ending: ending_t;       -- CONTROL
    starts: boolean;        -- CONTROL
    seq: seq_t;             -- CONTROL that starts a burst
    burst: burst_t;         -- CONTROL that starts a burst, ghost identity
    restart: boolean;       -- RETRANSMIT
    restart_ack: boolean;   -- RETRANSMIT
    answered: number_t;     -- RETRANSMIT, last request number honoured
    answers: record_t;      -- RETRANSMIT, ghost, request that answered was recorded from
    unanswered_age: age_t;  -- RETRANSMIT with EXACT_WAIT, ghost, age of the oldest reverse word not yet answered
    before_current: boolean;  -- RETRANSMIT with EXACT_WAIT, ghost, sent before the far end took the last copy of the current request
    after_honour: boolean;  -- CONTROL that starts a burst, ghost, sent after the current request was honoured
    after_reset: boolean;   -- ghost, sent after the transmitter's last reset
    echoes_reset: boolean;  -- ghost, sent after the transmitter heard the receiver's last reset
  end;

  reverse_word_t: record
    ack: seq_t;
    request: boolean;
    number: number_t;       -- with request
    current: boolean;       -- with request, ghost, sent after the current request was made
    age: age_t;             -- with EXACT_WAIT, ghost, requests made since it was sent
    restart: boolean;
    restart_ack: boolean;
    after_reset: boolean;   -- ghost, sent after the receiver's last reset
    echoes_reset: boolean;  -- ghost, sent after the receiver heard the transmitter's last reset
  end;

var
  -- TRANSMITTER END
  tx_initiator: initiator_t;
  tx_restart_ack: boolean;
  tx_next: seq_t;
  tx_base: seq_t;
  tx_pointer: seq_t;
  tx_hold: boolean;
  tx_honoured: number_t;
  tx_stage: stage_t;
  tx_cut: boolean;
  tx_open: burst_t;         -- ghost, while a burst is open
  tx_sent: words_t;         -- data words of the open burst already sent
  tx_source: source_t;
  tx_heard_reset: boolean;  -- ghost, took a word sent after the receiver's last reset
  tx_recorded_from: record_t;  -- ghost, request that tx_honoured was recorded from
  tx_answer_due: boolean;   -- ghost, took a reverse word and sent no retransmit word since
  tx_answer_age: age_t;     -- ghost, while tx_answer_due, age of the oldest word taken
  tx_answer_current: boolean;  -- ghost, while tx_answer_due, took a word of the current request

  -- RECEIVER END
  rx_initiator: initiator_t;
  rx_restart_ack: boolean;
  rx_locked: boolean;
  rx_framing: framing_t;
  rx_take: boolean;         -- while FRAME_BURST
  rx_words: words_t;        -- while FRAME_BURST
  rx_burst: burst_t;        -- while FRAME_BURST, ghost
  rx_expected: seq_t;
  rx_requesting: boolean;
  rx_number: number_t;
  rx_request_sent: boolean;  -- the current request has left in a retransmit word
  rx_heard: boolean;        -- the far end has answered the current request
  rx_last_answered: number_t;  -- answered field of the last retransmit word taken
  rx_far_known: boolean;    -- no receive error or lost lock since that word
  rx_packet_open: boolean;
  rx_packet: packet_t;      -- while a packet is open, ghost
  rx_heard_reset: boolean;  -- ghost, took a word sent after the transmitter's last reset

  -- LINKS
  forward: array [0..FORWARD_DEPTH - 1] of forward_word_t;
  forward_count: 0..FORWARD_DEPTH;
  reverse: array [0..REVERSE_DEPTH - 1] of reverse_word_t;
  reverse_count: 0..REVERSE_DEPTH;

  -- CHECKS
  delivered_floor: floor_t;
  counted: array [packet_t] of boolean;
  faults: 0..FAULTS;
  request_honoured: boolean;  -- ghost, a word sent after the current request was honoured

-- SEQUENCE ARITHMETIC

function Distance(from_seq: seq_t; to_seq: seq_t): seq_t;
begin
  return (to_seq + SEQ_SPACE - from_seq) % SEQ_SPACE;
end;

function Successor(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

function Outstanding(): seq_t;
begin
  return Distance(tx_base, tx_next);
end;

function InWindow(s: seq_t): boolean;
begin
  return Distance(tx_base, s) <= Outstanding();
end;

function BurstOf(s: seq_t): burst_t;
begin
  return tx_source - Distance(s, tx_next);
end;

function TxResumed(): boolean;
begin
  return tx_initiator = INIT_IDLE & !tx_restart_ack;
end;

function RxResumed(): boolean;
begin
  return rx_initiator = INIT_IDLE & !rx_restart_ack;
end;

-- Every word still to come from the far end was sent after it heard from
-- this end after its reset. The drain timer in the RTL must cover this.
function TxDrained(): boolean;
begin
  return rx_heard_reset
       & forall i: 0..REVERSE_DEPTH - 1 do
           i < reverse_count -> reverse[i].echoes_reset
         end;
end;

function RxDrained(): boolean;
begin
  return tx_heard_reset
       & forall i: 0..FORWARD_DEPTH - 1 do
           i < forward_count -> forward[i].echoes_reset
         end;
end;

procedure MarkTransmitterReset();
begin
  for i := 0 to FORWARD_DEPTH - 1 do
    if i < forward_count then
      forward[i].after_reset := false;
    end;
  end;
  for i := 0 to REVERSE_DEPTH - 1 do
    if i < reverse_count then
      reverse[i].echoes_reset := false;
    end;
  end;
  rx_heard_reset := false;
end;

procedure MarkReceiverReset();
begin
  for i := 0 to REVERSE_DEPTH - 1 do
    if i < reverse_count then
      reverse[i].after_reset := false;
    end;
  end;
  for i := 0 to FORWARD_DEPTH - 1 do
    if i < forward_count then
      forward[i].echoes_reset := false;
    end;
  end;
  tx_heard_reset := false;
end;

-- LINK QUEUES

procedure PushForward(w: forward_word_t);
begin
  forward[forward_count] := w;
  forward[forward_count].after_reset := true;
  forward[forward_count].echoes_reset := tx_heard_reset;
  if ANSWERED & w.kind = CONTROL & w.starts then
    forward[forward_count].after_honour := request_honoured;
  end;
  if ANSWERED & w.kind = RETRANSMIT then
    forward[forward_count].answers := tx_recorded_from;
  end;
  if EXACT_WAIT & w.kind = RETRANSMIT then
    forward[forward_count].unanswered_age := 0;
    if tx_answer_due then
      forward[forward_count].unanswered_age := tx_answer_age;
    end;
    if reverse_count > 0 & reverse[0].age > forward[forward_count].unanswered_age then
      forward[forward_count].unanswered_age := reverse[0].age;
    end;
    forward[forward_count].before_current :=
      tx_answer_current
      | exists i: 0..REVERSE_DEPTH - 1 do
          i < reverse_count & reverse[i].request & reverse[i].age = 0
        end;
    tx_answer_due := false;
    tx_answer_age := 0;
    tx_answer_current := false;
  end;
  forward_count := forward_count + 1;
end;

procedure PopForward();
begin
  for i := 0 to FORWARD_DEPTH - 2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure PushReverse(w: reverse_word_t);
begin
  reverse[reverse_count] := w;
  reverse[reverse_count].after_reset := true;
  reverse[reverse_count].echoes_reset := rx_heard_reset;
  if ANSWERED & w.request then
    reverse[reverse_count].current := true;
  end;
  if EXACT_WAIT then
    reverse[reverse_count].age := 0;
  end;
  if EXACT_WAIT & w.request then
    for i := 0 to FORWARD_DEPTH - 1 do
      if i < forward_count & forward[i].kind = RETRANSMIT then
        forward[i].before_current := true;
      end;
    end;
  end;
  reverse_count := reverse_count + 1;
end;

procedure RemoveReverse(index: 0..REVERSE_DEPTH - 1);
begin
  for i := 0 to REVERSE_DEPTH - 2 do
    if i >= index then
      reverse[i] := reverse[i + 1];
    end;
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

-- LOSS ACCOUNTING

-- Counts below the delivered floor can no longer matter and are kept clear.
procedure Count(p: packet_t);
begin
  if p >= delivered_floor then
    counted[p] := true;
  end;
end;

-- TRANSMITTER

function CanStart(): boolean;
begin
  return TxResumed()
       & (tx_pointer != tx_next
          | (!tx_hold & Outstanding() < WINDOW & tx_source < 2 * PACKETS));
end;

-- The window is counted lost per packet, which may count a packet that
-- the receiver still delivers from words already in flight.
procedure ClearTransmitter();
begin
  for k := 1 to WINDOW do
    if k <= Outstanding() then
      Count((tx_source - k) / 2);
    end;
  end;
  tx_next := 0;
  tx_base := 0;
  tx_pointer := 0;
  tx_hold := false;
  tx_honoured := 0;
  tx_recorded_from := RECORD_CLEARED;
end;

procedure Honour(n: seq_t);
begin
  if tx_stage = STAGE_OPENED then
    tx_cut := true;
  end;
  tx_pointer := n;
  tx_hold := n != tx_next;
end;

procedure TakeReverse(w: reverse_word_t);
begin
  -- responder
  if w.restart & !tx_restart_ack then
    ClearTransmitter();
    if tx_stage = STAGE_OPENED then
      tx_cut := true;
    end;
    tx_restart_ack := true;
  elsif !w.restart & tx_restart_ack then
    tx_restart_ack := false;
  end;

  -- initiator
  if tx_initiator = INIT_RAISED & w.restart_ack then
    tx_initiator := INIT_LOWERED;
  elsif tx_initiator = INIT_LOWERED & !w.restart_ack then
    tx_initiator := INIT_IDLE;
  end;

  -- ack and request
  if TxResumed() & !w.restart & !w.restart_ack then
    assert InWindow(w.ack) "ack or request outside the window";
    if w.ack != tx_base then
      tx_base := w.ack;
      tx_hold := false;
      if !InWindow(tx_pointer) then
        tx_pointer := tx_base;
      end;
    end;
    if w.request & w.number != tx_honoured then
      tx_honoured := w.number;
      Honour(w.ack);
      if ANSWERED & w.current then
        request_honoured := true;
        tx_recorded_from := RECORD_CURRENT;
      elsif ANSWERED then
        tx_recorded_from := RECORD_OLDER;
      end;
    end;
  end;
end;

ruleset go: boolean do
  rule "transmitter control word"
    forward_count < FORWARD_DEPTH
    & (tx_stage = STAGE_ABANDONED
       | (tx_stage = STAGE_OPENED & (tx_cut | tx_sent = BURST_WORDS))
       | (tx_stage = STAGE_BETWEEN & go))
    & (go -> CanStart())
    -- a pending replay always starts in the control word that ends a burst
    & (!go & tx_stage != STAGE_BETWEEN -> !(TxResumed() & tx_pointer != tx_next))
  ==>
  var w: forward_word_t;
  begin
    undefine w;
    w.kind := CONTROL;
    w.crc_good := true;
    if tx_stage = STAGE_BETWEEN | tx_stage = STAGE_ABANDONED then
      w.ending := END_NONE;
    elsif tx_cut then
      w.ending := END_CUT;
    elsif tx_open % 2 = 1 then
      w.ending := END_EOP;
    else
      w.ending := END_MORE;
    end;
    tx_cut := false;
    w.starts := go;
    if go then
      if tx_pointer = tx_next then
        w.burst := tx_source;
        tx_source := tx_source + 1;
        tx_next := Successor(tx_next);
      else
        w.burst := BurstOf(tx_pointer);
      end;
      w.seq := tx_pointer;
      tx_pointer := Successor(tx_pointer);
      tx_open := w.burst;
      tx_sent := 0;
      tx_stage := STAGE_OPENED;
    else
      undefine tx_open;
      undefine tx_sent;
      tx_stage := STAGE_BETWEEN;
    end;
    PushForward(w);
  end;
end;

rule "transmitter data word"
  forward_count < FORWARD_DEPTH & tx_stage = STAGE_OPENED & !tx_cut
  & tx_sent < BURST_WORDS
==>
var w: forward_word_t;
begin
  undefine w;
  w.kind := DATA;
  tx_sent := tx_sent + 1;
  PushForward(w);
end;

function TxRetransmitWord(): forward_word_t;
var w: forward_word_t;
begin
  undefine w;
  w.kind := RETRANSMIT;
  w.crc_good := true;
  w.restart := tx_initiator = INIT_RAISED | tx_initiator = INIT_DRAINING;
  w.restart_ack := tx_restart_ack;
  if ANSWERED then
    w.answered := tx_honoured;
  else
    w.answered := 0;
  end;
  return w;
end;

-- A copy of the word just queued and not yet taken adds nothing, so it is
-- not sent.
function RepeatsLastForward(w: forward_word_t): boolean;
begin
  return forward_count > 0
       & forward[forward_count - 1].kind = RETRANSMIT
       & forward[forward_count - 1].crc_good
       & forward[forward_count - 1].restart = w.restart
       & forward[forward_count - 1].restart_ack = w.restart_ack
       & forward[forward_count - 1].answered = w.answered;
end;

rule "transmitter retransmit word"
  forward_count < FORWARD_DEPTH & tx_stage = STAGE_BETWEEN
  & !RepeatsLastForward(TxRetransmitWord())
==>
begin
  PushForward(TxRetransmitWord());
end;

rule "transmitter takes retransmit word"
  reverse_count > 0
==>
var w: reverse_word_t;
begin
  w := reverse[0];
  RemoveReverse(0);
  if w.after_reset then
    tx_heard_reset := true;
  end;
  if EXACT_WAIT & !tx_answer_due then
    tx_answer_due := true;
    tx_answer_age := w.age;
  end;
  if EXACT_WAIT & w.request & w.age = 0 then
    tx_answer_current := true;
  end;
  TakeReverse(w);
end;

-- A reset loses the framer state, so the first word after it is an idle
-- control word that ends no burst.
rule "transmitter reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  ClearTransmitter();
  tx_stage := STAGE_ABANDONED;
  tx_cut := false;
  undefine tx_open;
  undefine tx_sent;
  tx_initiator := INIT_DRAINING;
  tx_restart_ack := false;
  MarkTransmitterReset();
end;

rule "transmitter drain ends"
  tx_initiator = INIT_DRAINING & TxDrained()
==>
begin
  tx_initiator := INIT_RAISED;
end;

-- An uncorrectable descriptor restarts the sequence without a reset, so the
-- handshake state is kept and no drain is needed.
rule "transmitter forced restart"
  faults < FAULTS & TxResumed()
==>
begin
  faults := faults + 1;
  ClearTransmitter();
  if tx_stage = STAGE_OPENED then
    tx_cut := true;
  end;
  tx_initiator := INIT_RAISED;
end;

-- RECEIVER

-- Words already sent belong to the request before.
procedure ForgetRequest();
begin
  request_honoured := false;
  for i := 0 to REVERSE_DEPTH - 1 do
    if i < reverse_count & reverse[i].request then
      reverse[i].current := false;
    end;
  end;
  for i := 0 to FORWARD_DEPTH - 1 do
    if i < forward_count & forward[i].kind = CONTROL & forward[i].starts then
      forward[i].after_honour := false;
    end;
    if i < forward_count & forward[i].kind = RETRANSMIT
       & forward[i].answers = RECORD_CURRENT then
      forward[i].answers := RECORD_OLDER;
    end;
  end;
  if tx_recorded_from = RECORD_CURRENT then
    tx_recorded_from := RECORD_OLDER;
  end;
end;

procedure AgeWords();
begin
  for i := 0 to REVERSE_DEPTH - 1 do
    if i < reverse_count & reverse[i].age < OLD_AGE then
      reverse[i].age := reverse[i].age + 1;
    end;
  end;
  for i := 0 to FORWARD_DEPTH - 1 do
    if i < forward_count & forward[i].kind = RETRANSMIT then
      if forward[i].unanswered_age < OLD_AGE then
        forward[i].unanswered_age := forward[i].unanswered_age + 1;
      end;
      forward[i].before_current := false;
    end;
  end;
  if tx_answer_due & tx_answer_age < OLD_AGE then
    tx_answer_age := tx_answer_age + 1;
  end;
  tx_answer_current := false;
end;

procedure Request();
begin
  rx_requesting := true;
  rx_number := (rx_number + 1) % 4;
  rx_request_sent := false;
  rx_heard := false;
  if ANSWERED then
    ForgetRequest();
  end;
  if EXACT_WAIT then
    AgeWords();
  end;
end;

procedure ReceiveError();
begin
  if ANSWERED then
    rx_far_known := false;
  end;
  if RxResumed() & !rx_requesting then
    Request();
  end;
end;

procedure CloseBurst();
begin
  undefine rx_take;
  undefine rx_words;
  undefine rx_burst;
end;

procedure ClearReceiver();
begin
  rx_expected := 0;
  rx_requesting := false;
  rx_request_sent := false;
  rx_number := 0;
  rx_heard := false;
  rx_last_answered := 0;
  rx_far_known := true;
  if ANSWERED then
    ForgetRequest();
  end;
  if rx_packet_open then
    Count(rx_packet);
    rx_packet_open := false;
    undefine rx_packet;
  end;
  if rx_framing = FRAME_BURST then
    rx_take := false;
  end;
end;

procedure Deliver(p: packet_t);
begin
  assert p >= delivered_floor "packet delivered twice or out of order";
  for q: packet_t do
    if q >= delivered_floor & q < p then
      assert counted[q] "packet lost without a count";
    end;
  end;
  delivered_floor := p + 1;
  for q: packet_t do
    if q < delivered_floor then
      counted[q] := false;
    end;
  end;
end;

procedure Accept();
var p: packet_t;
begin
  rx_expected := Successor(rx_expected);
  rx_requesting := false;
  rx_request_sent := false;
  p := rx_burst / 2;
  if rx_burst % 2 = 0 then
    assert !rx_packet_open "packet start while a packet is open";
    rx_packet_open := true;
    rx_packet := p;
  elsif !rx_packet_open then
    Count(p);
  else
    assert rx_packet = p "spliced packet";
    Deliver(p);
    rx_packet_open := false;
    undefine rx_packet;
  end;
end;

procedure OpenBurst(w: forward_word_t);
var d: seq_t;
begin
  rx_framing := FRAME_BURST;
  rx_burst := w.burst;
  rx_words := 0;
  rx_take := false;
  if RxResumed() then
    d := Distance(rx_expected, w.seq);
    if d = 0 then
      rx_take := true;
    elsif d < SEQ_SPACE / 2 then
      ReceiveError();
    elsif d = SEQ_SPACE / 2 then
      error "burst number half the sequence space from the expected one";
    end;
  end;
end;

procedure TakeControl(w: forward_word_t);
begin
  if !w.crc_good then
    rx_framing := FRAME_LOST;
    CloseBurst();
    ReceiveError();
    return;
  end;

  -- end of the previous burst
  if rx_framing = FRAME_BURST then
    -- END_NONE has the no-EOP code on the wire, and its CRC24 covers the
    -- control word alone, so it fails unless the burst is empty.
    if w.ending = END_NONE | rx_words = 0 then
      if w.ending != END_CUT then
        ReceiveError();
      end;
    elsif w.ending != END_CUT then
      assert (w.ending = END_EOP) = (rx_burst % 2 = 1) "end code does not match the burst";
      if rx_take then
        assert rx_words = BURST_WORDS "burst accepted without all its data";
        Accept();
      end;
    end;
  elsif rx_framing = FRAME_IDLE then
    assert w.ending = END_NONE "burst end outside a burst";
  end;

  -- start of the next one
  if w.starts then
    OpenBurst(w);
  else
    rx_framing := FRAME_IDLE;
    CloseBurst();
  end;
end;

-- Every retransmit word that carries a number recorded from a request word
-- counts as an answer to that word, also one sent long after the honour. The
-- timer covers only those sent before the far end could hear a later request,
-- and EXACT_WAIT counts only those. That wide guard hides the case that
-- rx_far_known closes, which EXACT_WAIT shows.
function OlderAnswer(w: forward_word_t): boolean;
begin
  return w.kind = RETRANSMIT & w.answers = RECORD_OLDER & w.answered = rx_number
       & (EXACT_WAIT -> w.unanswered_age = OLD_AGE);
end;

-- The line card takes no answer as heard until the answer time has passed
-- since it made the request three back. The model has no time and uses the
-- bound that this wait gives instead: no request word of an older request
-- with the current number, which is at least four requests old, and no
-- answer to one is still on a link.
function AnswerTimePassed(w: forward_word_t): boolean;
begin
  return !OlderAnswer(w)
       & forall i: 0..FORWARD_DEPTH - 1 do
           i < forward_count -> !OlderAnswer(forward[i])
         end
       & forall i: 0..REVERSE_DEPTH - 1 do
           i < reverse_count & reverse[i].request
           -> reverse[i].current | reverse[i].number != rx_number
         end;
end;

-- After three lost renewals the far end's answered number equals the
-- current one although it never heard this request, so only a change to the
-- current number counts. The kept field is a baseline only if no word was
-- missed since it was taken.
procedure TakeAnswered(w: forward_word_t);
begin
  if rx_far_known & w.answered = rx_number & rx_last_answered != rx_number then
    if AnswerTimePassed(w) then
      rx_heard := true;
    end;
  end;
  rx_last_answered := w.answered;
  rx_far_known := true;
end;

procedure TakeHandshake(w: forward_word_t);
var resumed: boolean;
begin
  resumed := RxResumed();

  -- responder
  if w.restart & !rx_restart_ack then
    ClearReceiver();
    rx_restart_ack := true;
  elsif !w.restart & rx_restart_ack then
    rx_restart_ack := false;
  end;

  -- initiator
  if rx_initiator = INIT_RAISED & w.restart_ack then
    rx_initiator := INIT_LOWERED;
  elsif rx_initiator = INIT_LOWERED & !w.restart_ack then
    rx_initiator := INIT_IDLE;
  end;

  -- Bursts sent while this end was still in the handshake were dropped, so
  -- ask for a replay from burst 0 at once.
  if !resumed & RxResumed() then
    Request();
  end;
end;

rule "receiver drops word while unlocked"
  forward_count > 0 & !rx_locked
==>
begin
  if forward[0].after_reset then
    rx_heard_reset := true;
  end;
  PopForward();
end;

rule "receiver takes word"
  forward_count > 0 & rx_locked
==>
var w: forward_word_t;
begin
  w := forward[0];
  PopForward();
  if w.after_reset then
    rx_heard_reset := true;
  end;
  switch w.kind
  case CONTROL:
    TakeControl(w);
  case DATA:
    if rx_framing = FRAME_BURST then
      assert rx_words < BURST_WORDS "data word past the end of a burst";
      rx_words := rx_words + 1;
    elsif rx_framing = FRAME_IDLE then
      error "data word outside a burst";
    end;
  case RETRANSMIT:
    if !w.crc_good then
      rx_framing := FRAME_LOST;
      CloseBurst();
      ReceiveError();
    else
      assert rx_framing != FRAME_BURST "retransmit word inside a burst";
      rx_framing := FRAME_IDLE;
      if ANSWERED & RxResumed() & !w.restart & !w.restart_ack then
        TakeAnswered(w);
      end;
      TakeHandshake(w);
    end;
  end;
end;

function RxRetransmitWord(): reverse_word_t;
var w: reverse_word_t;
begin
  undefine w;
  w.ack := rx_expected;
  w.request := rx_requesting;
  if rx_requesting then
    w.number := rx_number;
  end;
  w.restart := rx_initiator = INIT_RAISED | rx_initiator = INIT_DRAINING;
  w.restart_ack := rx_restart_ack;
  return w;
end;

function RepeatsLastReverse(w: reverse_word_t): boolean;
var last: reverse_word_t;
begin
  if reverse_count = 0 then
    return false;
  end;
  last := reverse[reverse_count - 1];
  return last.ack = w.ack & last.request = w.request
       & (w.request -> last.number = w.number)
       & last.restart = w.restart & last.restart_ack = w.restart_ack;
end;

rule "receiver retransmit word"
  reverse_count < REVERSE_DEPTH & !RepeatsLastReverse(RxRetransmitWord())
==>
begin
  PushReverse(RxRetransmitWord());
  if rx_requesting then
    rx_request_sent := true;
  end;
end;

-- The time-out is at least one round trip, so it runs only once every copy
-- of the request already sent has reached the transmitter or been lost, and
-- with EXACT_WAIT once every answer sent before that has arrived too.
rule "receiver request time-out"
  rx_requesting & RxResumed() & rx_request_sent
  & forall i: 0..REVERSE_DEPTH - 1 do
      i < reverse_count -> !(reverse[i].request & reverse[i].number = rx_number)
    end
  & (EXACT_WAIT
     -> forall i: 0..FORWARD_DEPTH - 1 do
          i < forward_count & forward[i].kind = RETRANSMIT -> !forward[i].before_current
        end)
==>
begin
  Request();
end;

rule "receiver loses lock"
  rx_locked & faults < FAULTS
==>
begin
  faults := faults + 1;
  rx_locked := false;
  ReceiveError();
end;

rule "receiver regains lock"
  !rx_locked
==>
begin
  rx_locked := true;
  if ANSWERED then
    rx_far_known := false;
  end;
  rx_framing := FRAME_LOST;
  CloseBurst();
  if RxResumed() then
    Request();
  end;
end;

rule "receiver reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  ClearReceiver();
  rx_framing := FRAME_LOST;
  CloseBurst();
  rx_initiator := INIT_DRAINING;
  rx_restart_ack := false;
  MarkReceiverReset();
end;

rule "receiver drain ends"
  rx_initiator = INIT_DRAINING & RxDrained()
==>
begin
  rx_initiator := INIT_RAISED;
end;

-- FAULTS ON THE WIRE

ruleset i: 0..FORWARD_DEPTH - 1 do
  rule "forward word corrupted"
    faults < FAULTS & i < forward_count & forward[i].kind != DATA & forward[i].crc_good
  ==>
  begin
    faults := faults + 1;
    forward[i].crc_good := false;
  end;
end;

ruleset i: 0..REVERSE_DEPTH - 1 do
  rule "reverse word lost"
    faults < FAULTS & i < reverse_count
  ==>
  begin
    faults := faults + 1;
    RemoveReverse(i);
  end;
end;

rule "faults stop"
  faults < FAULTS
==>
begin
  faults := FAULTS;
end;

-- POWER-UP

startstate "both ends out of reset"
begin
  tx_initiator := INIT_RAISED;
  tx_restart_ack := false;
  tx_heard_reset := true;
  tx_next := 0;
  tx_base := 0;
  tx_pointer := 0;
  tx_hold := false;
  tx_honoured := 0;
  tx_stage := STAGE_BETWEEN;
  tx_cut := false;
  undefine tx_open;
  undefine tx_sent;
  tx_source := 0;
  tx_recorded_from := RECORD_CLEARED;
  tx_answer_due := false;
  tx_answer_age := 0;
  tx_answer_current := false;

  rx_initiator := INIT_RAISED;
  rx_restart_ack := false;
  rx_heard_reset := true;
  rx_locked := true;
  rx_framing := FRAME_IDLE;
  CloseBurst();
  rx_expected := 0;
  rx_requesting := false;
  rx_request_sent := false;
  rx_number := 0;
  rx_heard := false;
  rx_last_answered := 0;
  rx_far_known := true;
  rx_packet_open := false;
  undefine rx_packet;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;

  delivered_floor := 0;
  for p: packet_t do
    counted[p] := false;
  end;
  faults := 0;
  request_honoured := false;
end;

-- PROPERTIES

invariant "window within its limit"
  Outstanding() <= WINDOW;

invariant "transmit pointer inside the window"
  InWindow(tx_pointer);

invariant "heard only after a word of the current request was honoured"
  rx_heard -> request_honoured;

-- The forward link keeps its order, so every word sent before the answer
-- has arrived or been lost once the answer is taken.
invariant "no burst sent before the honour arrives after heard"
  rx_heard
  -> forall i: 0..FORWARD_DEPTH - 1 do
       i < forward_count & forward[i].kind = CONTROL & forward[i].starts
       -> forward[i].after_honour
     end;

liveness "traffic completes once faults stop"
  !PROGRESS
  | tx_source = 2 * PACKETS & tx_base = tx_next & TxResumed() & RxResumed()
  & !rx_packet_open
  & forall p: packet_t do p >= delivered_floor -> counted[p] end;
