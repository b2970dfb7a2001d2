-- ============================================================================
-- link_messages.m
-- Replay, Ack/Nak and credit return messages
-- ============================================================================
--
-- The sender is the port's transmit side with its replay store, and the
-- receiver is the partner's receive side, whose flits back are idle flits
-- carrying ack_seq and nak. The store holds 4 flits and sequence numbers
-- count modulo 8. The store size must be a power of two, because it is
-- indexed by seq mod size, and 4 is the smallest at which a Nak can restart
-- a full-store replay at a flit strictly inside it. Modulo 8 is the smallest
-- space in which the duplicate window (E-4 to E-1) and the ahead window (E+1
-- to E+3) do not alias, and a full store then straddles the wrap at every
-- second fill. Ordinals count modulo 16, so a flit taken for one 8 away is
-- caught.
--
-- Left out: the partner's sequenced flits and replay (so the ack and nak in
-- the port's own flits), the credit pool that the partner grants the port
-- (the same rule with the roles swapped), slot formats, SKP ordered sets and
-- resets. A flit lost in a lane reset is a channel loss. The pool is 1 credit
-- and the reverse channel holds 1 flit to stay within the run time.

const
  STORE_SIZE:     4;
  SEQ_SIZE:       8;
  ORDINAL_SIZE:   16;
  FORWARD_DEPTH:  2;
  REVERSE_DEPTH:  1;
  CREDIT_POOL:    1;

type
  seq_t:          0 .. SEQ_SIZE - 1;
  count_t:        0 .. SEQ_SIZE;
  ordinal_t:      0 .. ORDINAL_SIZE - 1;
  credit_t:       0 .. CREDIT_POOL;
  slot_t:         0 .. STORE_SIZE - 1;
  forward_depth_t:    0 .. FORWARD_DEPTH;
  forward_position_t: 0 .. FORWARD_DEPTH - 1;
  reverse_depth_t:    0 .. REVERSE_DEPTH;
  reverse_position_t: 0 .. REVERSE_DEPTH - 1;

  flit_kind_t:    enum { idle_flit, sequenced_flit };

  -- ordinal is the flit's place in the payload stream since reset
  stored_flit_t: record
    ordinal:      ordinal_t;
    credits:      credit_t;
  end;

  flit_t: record
    kind:         flit_kind_t;
    seq:          seq_t;
    ordinal:      ordinal_t;
    credits:      credit_t;
  end;

  link_slot_t: record
    ack_seq:      seq_t;
    nak:          boolean;
  end;

  outcome_t:      enum { received_good, received_bad, lost };

var
  -- sender
  next_seq:       seq_t;
  acked_seq:      seq_t;
  next_ordinal:   ordinal_t;
  store:          array [slot_t] of stored_flit_t;
  replay_request: boolean;
  replay_active:  boolean;
  replay_pointer: seq_t;
  credits_owed:   credit_t;

  -- receiver
  expected_seq:     seq_t;
  expected_ordinal: ordinal_t;
  nak_state:        boolean;
  nak_pending:      boolean;
  credits_held:     credit_t;

  -- channels
  forward:        array [forward_position_t] of flit_t;
  forward_count:  forward_depth_t;
  reverse:        array [reverse_position_t] of link_slot_t;
  reverse_count:  reverse_depth_t;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function seq_add(s: seq_t; n: count_t): seq_t;
begin
  return (s + n) % SEQ_SIZE;
end;

function seq_distance(first: seq_t; last: seq_t): count_t;
begin
  return (last + SEQ_SIZE - first) % SEQ_SIZE;
end;

function ordinal_back(o: ordinal_t; n: count_t): ordinal_t;
begin
  return (o + ORDINAL_SIZE - n) % ORDINAL_SIZE;
end;

function outstanding(): count_t;
begin
  return seq_distance(acked_seq, next_seq) - 1;
end;

function in_window(s: seq_t; first: seq_t; length: count_t): boolean;
begin
  return seq_distance(first, s) < length;
end;

function ordinal_of(s: seq_t): ordinal_t;
begin
  return ordinal_back(next_ordinal, seq_distance(s, next_seq));
end;

-- stored flits from E to N-1, not yet accepted
function credits_in_flight(): 0 .. STORE_SIZE * CREDIT_POOL;
var
  total: 0 .. STORE_SIZE * CREDIT_POOL;
  s: seq_t;
begin
  total := 0;
  s := expected_seq;
  while s != next_seq do
    total := total + store[s % STORE_SIZE].credits;
    s := seq_add(s, 1);
  end;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

procedure forward_push(f: flit_t);
begin
  forward[forward_count] := f;
  forward_count := forward_count + 1;
end;

procedure forward_pop();
begin
  for i: forward_position_t do
    if i < FORWARD_DEPTH - 1 then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure reverse_push(l: link_slot_t);
begin
  reverse[reverse_count] := l;
  reverse_count := reverse_count + 1;
end;

procedure reverse_pop();
begin
  for i: reverse_position_t do
    if i < REVERSE_DEPTH - 1 then
      reverse[i] := reverse[i + 1];
    end;
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[reverse_count];
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

procedure send_stored(s: seq_t);
var f: flit_t;
begin
  f.kind := sequenced_flit;
  f.seq := s;
  f.ordinal := store[s % STORE_SIZE].ordinal;
  f.credits := store[s % STORE_SIZE].credits;
  forward_push(f);
end;

procedure end_replay();
begin
  replay_active := false;
  undefine replay_pointer;
end;

-- A request with nothing outstanding at the boundary is dropped, because
-- an ack that arrived after the Nak may have covered every flit.
rule "boundary: replay request with nothing outstanding"
  replay_request & outstanding() = 0
==>
begin
  replay_request := false;
  end_replay();
end;

rule "boundary: start or restart replay"
  replay_request & outstanding() > 0 & forward_count < FORWARD_DEPTH
==>
begin
  replay_request := false;
  replay_active := true;
  replay_pointer := seq_add(acked_seq, 1);
  send_stored(replay_pointer);
  replay_pointer := seq_add(replay_pointer, 1);
  if replay_pointer = next_seq then
    end_replay();
  end;
end;

rule "boundary: next replayed flit"
  !replay_request & replay_active & forward_count < FORWARD_DEPTH
==>
begin
  send_stored(replay_pointer);
  replay_pointer := seq_add(replay_pointer, 1);
  if replay_pointer = next_seq then
    end_replay();
  end;
end;

-- scripted or credit-only flit
ruleset withhold: boolean; force_replay: boolean do
  rule "boundary: new sequenced flit"
    !replay_request & !replay_active & outstanding() < STORE_SIZE
    & forward_count < FORWARD_DEPTH
  ==>
  var slot: slot_t;
  begin
    slot := next_seq % STORE_SIZE;
    store[slot].ordinal := next_ordinal;
    if withhold then
      store[slot].credits := 0;
    else
      store[slot].credits := credits_owed;
      credits_owed := 0;
    end;

    send_stored(next_seq);
    next_seq := seq_add(next_seq, 1);
    next_ordinal := (next_ordinal + 1) % ORDINAL_SIZE;

    if force_replay then
      replay_request := true;
    end;
  end;
end;

-- owed credits go out in a credit-only flit unless the store is full
rule "boundary: idle flit"
  !replay_request & !replay_active & forward_count < FORWARD_DEPTH
  & (credits_owed = 0 | outstanding() = STORE_SIZE)
==>
var f: flit_t;
begin
  f.kind := idle_flit;
  f.seq := 0;
  f.ordinal := 0;
  f.credits := 0;
  forward_push(f);
end;

rule "replay timer expires"
  outstanding() > 0 & !replay_request
==>
begin
  replay_request := true;
end;

ruleset outcome: outcome_t do
  rule "sender takes reverse flit"
    reverse_count > 0
  ==>
  var l: link_slot_t;
  begin
    l := reverse[0];
    reverse_pop();

    switch outcome
    case lost:
    case received_bad:
    case received_good:
      -- the channel keeps order, so an ack never falls behind A
      if seq_distance(acked_seq, l.ack_seq) > outstanding() then
        error "ack_seq outside A to N-1";
      end;

      while acked_seq != l.ack_seq do
        acked_seq := seq_add(acked_seq, 1);
        undefine store[acked_seq % STORE_SIZE];
      end;

      if replay_active then
        if !in_window(replay_pointer, seq_add(acked_seq, 1), outstanding()) then
          if outstanding() = 0 then
            end_replay();
          else
            replay_pointer := seq_add(acked_seq, 1);
          end;
        end;
      end;

      if l.nak & outstanding() > 0 then
        replay_request := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

procedure request_nak();
begin
  if !nak_state then
    nak_pending := true;
    nak_state := true;
  end;
end;

ruleset outcome: outcome_t do
  rule "receiver takes forward flit"
    forward_count > 0
  ==>
  var
    f: flit_t;
    true_distance: 0 .. ORDINAL_SIZE - 1;
  begin
    f := forward[0];
    forward_pop();

    switch outcome
    case lost:
    case received_bad:
      request_nak();
    case received_good:
      switch f.kind
      case idle_flit:
      case sequenced_flit:
        true_distance := (f.ordinal + ORDINAL_SIZE - expected_ordinal) % ORDINAL_SIZE;
        if f.seq = expected_seq then
          if f.ordinal != expected_ordinal then
            error "accepted flit is not the next in the payload stream";
          end;
          expected_seq := seq_add(expected_seq, 1);
          expected_ordinal := (expected_ordinal + 1) % ORDINAL_SIZE;
          nak_state := false;
          credits_held := credits_held + f.credits;
        elsif in_window(f.seq, seq_add(expected_seq, SEQ_SIZE / 2), SEQ_SIZE / 2) then
          if true_distance < ORDINAL_SIZE - SEQ_SIZE / 2 then
            error "flit dropped as duplicate was never accepted";
          end;
        elsif in_window(f.seq, seq_add(expected_seq, 1), SEQ_SIZE / 2 - 1) then
          if true_distance = 0 | true_distance >= SEQ_SIZE / 2 then
            error "flit taken as ahead is not ahead";
          end;
          request_nak();
        else
          error "sequence number outside every window";
        end;
      else
        error "flit of unknown kind";
      end;
    end;
  end;
end;

ruleset forced_nak: boolean do
  rule "receiver sends flit"
    reverse_count < REVERSE_DEPTH
  ==>
  var l: link_slot_t;
  begin
    l.ack_seq := seq_add(expected_seq, SEQ_SIZE - 1);
    l.nak := nak_pending | forced_nak;
    nak_pending := false;
    reverse_push(l);
  end;
end;

-- stands for a partner payload flit that the port accepts
rule "partner spends credit"
  credits_held > 0
==>
begin
  credits_held := credits_held - 1;
  credits_owed := credits_owed + 1;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  next_seq := 0;
  acked_seq := SEQ_SIZE - 1;
  next_ordinal := 0;
  undefine store;
  replay_request := false;
  replay_active := false;
  undefine replay_pointer;
  credits_owed := 0;

  expected_seq := 0;
  expected_ordinal := 0;
  nak_state := false;
  nak_pending := false;
  credits_held := CREDIT_POOL;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
end;

invariant "store never holds more than its size"
  outstanding() <= STORE_SIZE;

invariant "receiver between A+1 and N"
  seq_distance(acked_seq, expected_seq) >= 1
  & seq_distance(acked_seq, expected_seq) <= outstanding() + 1;

invariant "every outstanding flit stored as sent"
  forall i: 1 .. STORE_SIZE do
    i > outstanding()
    | (!isundefined(store[seq_add(acked_seq, i) % STORE_SIZE].ordinal)
       & store[seq_add(acked_seq, i) % STORE_SIZE].ordinal
         = ordinal_of(seq_add(acked_seq, i)))
  end;

invariant "receiver stream follows sender stream"
  expected_ordinal = ordinal_of(expected_seq);

-- owed credits were spent by the partner and not yet put in a flit
invariant "held + in flight + returned = pool"
  credits_held + credits_owed + credits_in_flight() = CREDIT_POOL;

invariant "replay pointer within outstanding flits"
  !replay_active
  | in_window(replay_pointer, seq_add(acked_seq, 1), outstanding());

liveness "link drains with every credit returned"
  outstanding() = 0 & !replay_request & !replay_active
  & !nak_state & !nak_pending
  & credits_held = CREDIT_POOL
  & forward_count = 0 & reverse_count = 0;

-- the collisions the sizes are chosen for
cover "Nak during replay with the store full across the wrap"
  replay_active & replay_request & outstanding() = STORE_SIZE
  & seq_add(acked_seq, 1) > seq_add(acked_seq, STORE_SIZE);

cover "credit-carrying flit replayed after acceptance"
  replay_active & store[replay_pointer % STORE_SIZE].credits > 0
  & !in_window(replay_pointer, expected_seq, seq_distance(expected_seq, next_seq));

cover "receiver in Nak state with nothing outstanding"
  nak_state & outstanding() = 0 & forward_count = 0;
