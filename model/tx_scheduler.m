-- ============================================================================
-- tx_scheduler.m
-- Transmit scheduler, replay store and pipeline by cycle
-- ============================================================================
--
-- One rule firing is one core cycle. The store holds 4 flits of 8 beats and
-- sequence numbers count modulo 8, as in the message model. A SKP ordered set
-- is due after every 2 flit times instead of 64, so that one meets every
-- kind of boundary. Receive verdicts may come in any cycle, with an ack of
-- any flit whose last beat has been issued.
--
-- Left out: payload and CRC values (a stored beat holds the flit's ordinal in
-- the payload stream), the bad-verdict path to nak insertion, the lanes, and
-- the credit values inside the link slot. Credits are counted only as far as
-- they steer the scheduler.

const
  STORE_SIZE:          4;
  SEQ_SIZE:            8;
  ORDINAL_SIZE:        16;
  BEATS:               8;
  SKP_WORDS:           2;
  SKP_INTERVAL:        2;
  CREDIT_POOL:         1;
  OWED_LIMIT:          1;

  -- edges from the boundary cycle to the pins: store, read register, ack
  -- insertion, CRC 2, FEC 2, striping, lane output
  TAIL_STAGES:         9;

  -- 0 writes the packer's beat into the store in the scheduler cycle
  STORE_WRITE_DELAY:   0;

  -- 0 lets the boundary see a replay request raised in the same cycle
  REQUEST_DELAY:       0;

type
  seq_t:          0 .. SEQ_SIZE - 1;
  count_t:        0 .. SEQ_SIZE;
  ordinal_t:      0 .. ORDINAL_SIZE - 1;
  entry_t:        0 .. STORE_SIZE - 1;
  beat_t:         0 .. BEATS - 1;
  advance_t:      0 .. STORE_SIZE;
  stage_t:        1 .. TAIL_STAGES;
  age_t:          0 .. 3 * BEATS;

  slot_kind_t:    enum { skp_slot, replay_slot, new_slot, idle_slot };
  offer_t:        enum { no_action, payload_flit, almp_flit, replay_after_flit };
  event_t:        enum { quiet, verdict, nak_verdict, credit_returned,
                         credit_owed, replay_timeout };
  token_t:        enum { gap, idle_beat, flit_beat, first_replayed_beat,
                         measured_replayed_beat };

var
  -- link_ctrl
  next_seq:        seq_t;
  acked_seq:       seq_t;
  next_ordinal:    ordinal_t;
  replay_request:  boolean;
  credits_held:    0 .. CREDIT_POOL;
  credits_owed:    0 .. OWED_LIMIT;

  -- scheduler
  slot_kind:       slot_kind_t;
  slot_beat:       beat_t;
  slot_seq:        seq_t;
  slot_replay_after: boolean;
  previous_kind:   slot_kind_t;
  replay_active:   boolean;
  replay_pointer:  seq_t;
  replay_first:    boolean;
  skp_due_count:   0 .. SKP_INTERVAL;

  -- replay store and its write port
  store:           array [entry_t] of array [beat_t] of ordinal_t;
  write_pending:   boolean;
  write_entry:     entry_t;
  write_beat:      beat_t;
  write_ordinal:   ordinal_t;

  -- stages after the store
  tail:            array [stage_t] of token_t;

  -- Nak latency measurement
  measuring:       boolean;
  nak_age:         age_t;
  boundary_seen:   boolean;
  wait_cycles:     age_t;
  replay_issued:   boolean;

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
  return (next_ordinal + ORDINAL_SIZE - seq_distance(s, next_seq)) % ORDINAL_SIZE;
end;

function slot_length(k: slot_kind_t): 1 .. BEATS;
begin
  if k = skp_slot then
    return SKP_WORDS;
  else
    return BEATS;
  end;
end;

-- the flit in progress counts only once its last beat is issued
function ackable(): count_t;
begin
  if slot_kind = new_slot & slot_beat < BEATS - 1 then
    return outstanding() - 1;
  else
    return outstanding();
  end;
end;

-- ----------------------------------------------------------------------------
-- Replay store port
-- ----------------------------------------------------------------------------

procedure store_write(e: entry_t; b: beat_t; o: ordinal_t);
var old: ordinal_t;
begin
  if !isundefined(store[e][b]) then
    old := store[e][b];
    if in_window(old % SEQ_SIZE, seq_add(acked_seq, 1), outstanding()) then
      error "stored beat of an outstanding flit overwritten";
    end;
  end;
  store[e][b] := o;
end;

procedure store_read(s: seq_t; b: beat_t);
var e: entry_t;
begin
  e := s % STORE_SIZE;
  if isundefined(store[e][b]) then
    error "replay read of a beat never written";
  end;
  if store[e][b] != ordinal_of(s) then
    error "replayed beat differs from the stored flit";
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- credits come with verdicts, here in verdicts of their own
ruleset
  event: event_t;
  ack_advance: advance_t;
  offer: offer_t
do
  rule "core clock"
    (ack_advance = 0 | event = verdict | event = nak_verdict)
    & ack_advance <= ackable()
    & (event != replay_timeout | outstanding() > 0)
    & (event != credit_returned | credits_held < CREDIT_POOL)
    & (event != credit_owed | credits_owed < OWED_LIMIT)
    & (offer = no_action | slot_beat = slot_length(slot_kind) - 1)
  ==>
  var
    request_seen: boolean;
    boundary: boolean;
    store_full: boolean;
    writing: boolean;
    issued: token_t;
  begin
    -- verdict and timer
    request_seen := replay_request;

    acked_seq := seq_add(acked_seq, ack_advance);
    if event = credit_returned then
      credits_held := credits_held + 1;
    elsif event = credit_owed then
      credits_owed := credits_owed + 1;
    end;

    if event = nak_verdict & outstanding() > 0 then
      replay_request := true;
      if !measuring then
        measuring := true;
        nak_age := 0;
        boundary_seen := false;
        replay_issued := false;
      end;
    end;
    if event = replay_timeout then
      replay_request := true;
    end;

    if REQUEST_DELAY = 0 then
      request_seen := replay_request;
    end;

    -- replay skips flits acknowledged while it runs
    if replay_active then
      if outstanding() = 0 then
        replay_active := false;
        undefine replay_pointer;
      elsif !in_window(replay_pointer, seq_add(acked_seq, 1), outstanding()) then
        replay_pointer := seq_add(acked_seq, 1);
      end;
    end;

    -- store write from the cycle before
    writing := write_pending;
    if write_pending then
      store_write(write_entry, write_beat, write_ordinal);
      write_pending := false;
      undefine write_entry;
      undefine write_beat;
      undefine write_ordinal;
    end;

    -- flit boundary
    boundary := slot_beat = slot_length(slot_kind) - 1;
    if boundary then
      if measuring & !boundary_seen then
        boundary_seen := true;
        wait_cycles := nak_age;
        if skp_due_count = SKP_INTERVAL then
          wait_cycles := nak_age + SKP_WORDS;
        end;
      end;

      if request_seen & outstanding() = 0 then
        replay_request := false;
        if measuring & !replay_issued then
          measuring := false;
        end;
      end;

      previous_kind := slot_kind;
      undefine slot_seq;
      slot_replay_after := false;
      slot_beat := 0;
      store_full := outstanding() >= STORE_SIZE;

      if skp_due_count = SKP_INTERVAL then
        slot_kind := skp_slot;
        skp_due_count := 0;
      else
        skp_due_count := skp_due_count + 1;

        if request_seen & replay_request then
          replay_request := false;
          replay_active := true;
          replay_pointer := seq_add(acked_seq, 1);
          replay_first := true;
        end;

        if replay_active then
          slot_kind := replay_slot;
          slot_seq := replay_pointer;
          replay_pointer := seq_add(replay_pointer, 1);
          if replay_pointer = next_seq then
            replay_active := false;
            undefine replay_pointer;
          end;
        elsif offer != no_action & !store_full
              & (offer != payload_flit | credits_held > 0) then
          slot_kind := new_slot;
          if offer = payload_flit then
            credits_held := credits_held - 1;
          end;
          slot_replay_after := offer = replay_after_flit;
        elsif credits_owed > 0 & !store_full then
          slot_kind := new_slot;
        else
          slot_kind := idle_slot;
        end;

        if slot_kind = new_slot then
          credits_owed := 0;
          slot_seq := next_seq;
          next_seq := seq_add(next_seq, 1);
          next_ordinal := (next_ordinal + 1) % ORDINAL_SIZE;
        end;
      end;
    else
      slot_beat := slot_beat + 1;
    end;

    -- store port for the beat issued now
    issued := gap;
    switch slot_kind
    case skp_slot:
      issued := gap;
    case idle_slot:
      issued := idle_beat;
    case new_slot:
      issued := flit_beat;
      if STORE_WRITE_DELAY = 0 then
        writing := true;
        store_write(slot_seq % STORE_SIZE, slot_beat, ordinal_of(slot_seq));
      else
        write_pending := true;
        write_entry := slot_seq % STORE_SIZE;
        write_beat := slot_beat;
        write_ordinal := ordinal_of(slot_seq);
      end;
    case replay_slot:
      issued := flit_beat;
      if replay_first & slot_beat = 0 then
        issued := first_replayed_beat;
        replay_first := false;
      end;
      if writing then
        error "store read and write in one cycle";
      end;
      store_read(slot_seq, slot_beat);
    end;

    -- forced replay follows the flit
    if slot_kind = new_slot & slot_beat = BEATS - 1 & slot_replay_after then
      replay_request := true;
    end;

    -- first replayed beat issued
    if measuring & !replay_issued & issued = first_replayed_beat then
      if !boundary_seen | nak_age != wait_cycles then
        error "replay missed the first boundary after the Nak";
      end;
      issued := measured_replayed_beat;
      replay_issued := true;
    end;

    -- stages after the store
    if tail[TAIL_STAGES] = measured_replayed_beat & measuring then
      if nak_age != wait_cycles + TAIL_STAGES then
        error "fixed part of the Nak latency changed";
      end;
      measuring := false;
    end;
    for i: stage_t do
      if i < TAIL_STAGES then
        tail[TAIL_STAGES - i + 1] := tail[TAIL_STAGES - i];
      end;
    end;
    tail[1] := issued;

    if measuring then
      nak_age := nak_age + 1;
    else
      undefine nak_age;
      undefine boundary_seen;
      undefine wait_cycles;
      undefine replay_issued;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and properties
-- ----------------------------------------------------------------------------

-- the first slot after reset is a SKP ordered set
startstate
begin
  next_seq := 0;
  acked_seq := SEQ_SIZE - 1;
  next_ordinal := 0;
  replay_request := false;
  credits_held := CREDIT_POOL;
  credits_owed := 0;

  slot_kind := skp_slot;
  slot_beat := 0;
  undefine slot_seq;
  slot_replay_after := false;
  previous_kind := skp_slot;
  replay_active := false;
  undefine replay_pointer;
  replay_first := false;
  skp_due_count := 0;

  undefine store;
  write_pending := false;
  undefine write_entry;
  undefine write_beat;
  undefine write_ordinal;

  for i: stage_t do
    tail[i] := gap;
  end;

  measuring := false;
  undefine nak_age;
  undefine boundary_seen;
  undefine wait_cycles;
  undefine replay_issued;
end;

invariant "store never holds more than its size"
  outstanding() <= STORE_SIZE;

invariant "replay pointer within outstanding flits"
  !replay_active
  | in_window(replay_pointer, seq_add(acked_seq, 1), outstanding());

invariant "no new flit while a replay runs"
  !(replay_active & slot_kind = new_slot);

invariant "wait within one flit and one SKP"
  !measuring | isundefined(wait_cycles) | wait_cycles <= BEATS - 1 + SKP_WORDS;

cover "Nak during a replay with the store full"
  replay_active & replay_request & outstanding() = STORE_SIZE;

cover "SKP in the wait before a replay"
  measuring & boundary_seen & slot_kind = skp_slot;

cover "replay across the sequence wrap"
  replay_active & seq_add(acked_seq, 1) > seq_add(acked_seq, outstanding());

cover "Nak verdict in a boundary cycle"
  measuring & replay_issued & wait_cycles = 0;

cover "longest wait, a whole flit and a SKP"
  measuring & replay_issued & wait_cycles = BEATS - 1 + SKP_WORDS;

cover "replay right after a new flit"
  slot_kind = replay_slot & slot_beat = 0 & previous_kind = new_slot;

liveness "store drains"
  outstanding() = 0 & !replay_active & !replay_request;
