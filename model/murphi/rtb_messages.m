-- ============================================================================
-- rtb_messages.m : replay, fence and restart messages over a lossy link
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  STREAMS    : 2;
  LAST_SEQ   : 2;      -- data packets per stream between core resets
  EPOCHS     : 2;      -- epochs not yet retired, per stream
  EPOCH_SIZE : 2;      -- packets that close an epoch
  LOG_SIZE   : 4;      -- records in the shared log
  DOWN_DEPTH : 2;      -- packets in flight
  UP_DEPTH   : 1;      -- ack messages in flight
  RESETS     : 1;      -- core resets after power-up

  -- The restart packet carries a restart tag that differs from the one before
  -- the last core reset, and a restart ack is taken only with the current
  -- tag. Without it an ack that answers an older restart packet is taken.
  RESTART_TAG : true;

  -- The link layer discards the ack messages in flight at a core reset. This
  -- earlier rule does not stop a stale restart ack, and the tag replaces it.
  DISCARD_AT_RESET : false;

  -- An epoch also closes once every packet assigned to it is acknowledged.
  -- Like the close at EPOCH_SIZE it waits while every entry is in use.
  IMPLICIT_CLOSE : true;

  -- The restart packet is an epoch of its own, and nothing else is sent
  -- until its restart ack arrives.
  RESTART_ALONE : true;

  -- A replay ends once every packet of its stream is acknowledged, and the
  -- acknowledged packets it has not yet sent again are left out.
  END_ON_ACK : true;

  -- An ack taken during a replay leaves out every packet that it covers,
  -- not only those of a fully acknowledged stream.
  ACK_LEAVES_OUT : true;

type
  stream_t : scalarset(STREAMS);
  seq_t    : 0..LAST_SEQ;            -- 0 is the restart packet
  next_t   : 0..LAST_SEQ + 1;
  life_t   : 0..RESETS;
  entry_t  : 0..EPOCHS - 1;
  count_t  : 0..EPOCHS;
  slot_t   : 0..LOG_SIZE - 1;
  fill_t   : 0..LOG_SIZE;
  down_t   : 0..DOWN_DEPTH - 1;
  up_t     : 0..UP_DEPTH - 1;
  depth_t  : 0..DOWN_DEPTH + UP_DEPTH;
  kind_t   : enum { ACK, NACK, RESTART_ACK };

  -- life is the restart tag of a restart packet, and a ghost on data packets
  packet_t : record
    stream : stream_t;
    seq    : seq_t;
    life   : life_t;
  end;

  ack_t : record
    kind   : kind_t;
    stream : stream_t;
    seq    : next_t;
    tag    : life_t;
  end;

  epoch_entry_t : record
    first  : seq_t;
    last   : seq_t;
    closed : boolean;
  end;

  sender_t : record
    waiting : boolean;               -- restart ack still due
    assign  : next_t;                -- next sequence to assign
    unacked : next_t;                -- first unacknowledged sequence
    send    : next_t;                -- next sequence to send
    entries : count_t;
    table   : array [entry_t] of epoch_entry_t;
  end;

  record_t : record
    stream : stream_t;
    seq    : seq_t;
  end;

  receiver_t : record
    expect : next_t;
    life   : life_t;                 -- ghost, life of the last restart taken
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- block
  life     : life_t;
  tx       : array [stream_t] of sender_t;
  log      : array [slot_t] of record_t;
  log_head : slot_t;
  log_fill : fill_t;

  -- transmit engine
  credit   : fill_t;

  -- link
  down      : array [down_t] of packet_t;
  down_fill : depth_t;
  up        : array [up_t] of ack_t;
  up_fill   : depth_t;

  -- receiver
  rx : array [stream_t] of receiver_t;

  -- ghost, packets of each life taken in order, the restart packet included
  done : array [life_t] of array [stream_t] of next_t;

-- ----------------------------------------------------------------------------
-- Link queues
-- ----------------------------------------------------------------------------

procedure down_pop();
begin
  for i : down_t do
    if i < down_fill - 1 then
      down[i] := down[i + 1];
    end;
  end;
  undefine down[down_fill - 1];
  down_fill := down_fill - 1;
end;

procedure up_pop();
begin
  for i : up_t do
    if i < up_fill - 1 then
      up[i] := up[i + 1];
    end;
  end;
  undefine up[up_fill - 1];
  up_fill := up_fill - 1;
end;

-- A full ack queue loses the message, as the link may.
procedure up_push(kind : kind_t; s : stream_t; seq : next_t; tag : life_t);
begin
  if up_fill < UP_DEPTH then
    up[up_fill].kind := kind;
    up[up_fill].stream := s;
    up[up_fill].seq := seq;
    if kind = RESTART_ACK & RESTART_TAG then
      up[up_fill].tag := tag;
    end;
    up_fill := up_fill + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block
-- ----------------------------------------------------------------------------

function log_slot(i : fill_t) : slot_t;
begin
  return (log_head + i) % LOG_SIZE;
end;

-- A fence or a closed newest epoch needs a new entry. A full newest epoch
-- takes one only while an entry is free, and keeps the packet otherwise.
function opens_epoch(s : stream_t; fence : boolean) : boolean;
var n : count_t;
begin
  n := tx[s].entries;
  if fence | n = 0 then
    return true;
  end;
  return tx[s].table[n - 1].closed |
         (n < EPOCHS &
          tx[s].table[n - 1].last - tx[s].table[n - 1].first + 1 >= EPOCH_SIZE);
end;

-- Back to the first packet of the epoch that holds the first unacknowledged
-- sequence. With no such epoch everything sent is acknowledged.
procedure rewind(s : stream_t);
begin
  for e : entry_t do
    if e < tx[s].entries then
      if tx[s].table[e].first <= tx[s].unacked &
         tx[s].unacked <= tx[s].table[e].last then
        tx[s].send := tx[s].table[e].first;
      end;
    end;
  end;
end;

procedure end_on_ack(s : stream_t);
begin
  if END_ON_ACK & tx[s].unacked = tx[s].assign then
    tx[s].send := tx[s].assign;
  end;
end;

procedure close_covered(s : stream_t);
var n : count_t;
begin
  n := tx[s].entries;
  if IMPLICIT_CLOSE & n > 0 & n < EPOCHS then
    if tx[s].table[n - 1].last < tx[s].unacked then
      tx[s].table[n - 1].closed := true;
    end;
  end;
end;

-- Retirement and freeing run at once after every step, so space comes back
-- at the earliest moment that the rules allow.
procedure settle();
var more : boolean;
var r : record_t;
begin
  for s : stream_t do
    while tx[s].entries > 0 & tx[s].table[0].closed &
          tx[s].table[0].last < tx[s].unacked do
      for e : entry_t do
        if e < EPOCHS - 1 then
          tx[s].table[e] := tx[s].table[e + 1];
        end;
      end;
      undefine tx[s].table[EPOCHS - 1];
      tx[s].entries := tx[s].entries - 1;
      close_covered(s);
    end;
  end;

  -- oldest record once its epoch has retired and the replay has passed it
  more := true;
  while more & log_fill > 0 do
    r := log[log_head];
    if (tx[r.stream].entries = 0 | r.seq < tx[r.stream].table[0].first) &
       r.seq < tx[r.stream].send then
      assert done[life][r.stream] > r.seq "record freed before the receiver took it";
      undefine log[log_head];
      log_head := (log_head + 1) % LOG_SIZE;
      log_fill := log_fill - 1;
      credit := credit + 1;
    else
      more := false;
    end;
  end;
end;

-- Every stream logs its restart packet in an epoch of its own. The absolute
-- credit message is taken at once.
procedure restart_block();
begin
  undefine tx;
  undefine log;
  log_head := 0;
  log_fill := 0;
  for s : stream_t do
    tx[s].waiting := true;
    tx[s].assign := 1;
    tx[s].unacked := 0;
    tx[s].send := 0;
    tx[s].entries := 1;
    tx[s].table[0].first := 0;
    tx[s].table[0].last := 0;
    tx[s].table[0].closed := RESTART_ALONE;
    log[log_fill].stream := s;
    log[log_fill].seq := 0;
    log_fill := log_fill + 1;
  end;
  credit := LOG_SIZE - log_fill;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  life := 0;
  restart_block();
  undefine down;
  down_fill := 0;
  undefine up;
  up_fill := 0;
  undefine rx;
  for l : life_t do
    for s : stream_t do
      done[l][s] := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmit engine and ingress
-- ----------------------------------------------------------------------------

ruleset s : stream_t; fence : boolean do
  rule "request"
    credit > 0 & tx[s].assign <= LAST_SEQ &
    (!opens_epoch(s, fence) | tx[s].entries < EPOCHS)
  ==>
  var n : count_t;
  begin
    assert log_fill < LOG_SIZE "credit beyond free space";
    credit := credit - 1;

    n := tx[s].entries;
    if opens_epoch(s, fence) then
      if n > 0 then
        tx[s].table[n - 1].closed := true;
      end;
      tx[s].table[n].first := tx[s].assign;
      tx[s].table[n].last := tx[s].assign;
      tx[s].table[n].closed := false;
      tx[s].entries := n + 1;
    else
      tx[s].table[n - 1].last := tx[s].assign;
    end;

    log[log_slot(log_fill)].stream := s;
    log[log_slot(log_fill)].seq := tx[s].assign;
    log_fill := log_fill + 1;
    tx[s].assign := tx[s].assign + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress and timeout
-- ----------------------------------------------------------------------------

-- A packet may be lost on the link as it is sent.
ruleset s : stream_t; lost : boolean do
  rule "send"
    down_fill < DOWN_DEPTH & tx[s].send < tx[s].assign &
    (!tx[s].waiting | tx[s].send = 0 | !RESTART_ALONE)
  ==>
  var found : boolean;
  begin
    found := false;
    for i : slot_t do
      if i < log_fill then
        if log[log_slot(i)].stream = s & log[log_slot(i)].seq = tx[s].send then
          found := true;
        end;
      end;
    end;
    assert found "packet read after its record was freed";

    if !lost then
      down[down_fill].stream := s;
      down[down_fill].seq := tx[s].send;
      down[down_fill].life := life;
      down_fill := down_fill + 1;
    end;
    tx[s].send := tx[s].send + 1;
    settle();
  end;
end;

ruleset s : stream_t do
  rule "timeout"
    tx[s].unacked < tx[s].send
  ==>
  begin
    rewind(s);
  end;
end;

rule "core reset"
  life < RESETS
==>
begin
  life := life + 1;
  restart_block();
  if DISCARD_AT_RESET then
    undefine up;
    up_fill := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ack port
-- ----------------------------------------------------------------------------

rule "ack arrives"
  up_fill > 0
==>
var s : stream_t;
var q : next_t;
begin
  s := up[0].stream;
  q := up[0].seq;
  switch up[0].kind
  case RESTART_ACK:
    -- a duplicate, or one from before a core reset, is dropped
    if tx[s].waiting & (!RESTART_TAG | up[0].tag = life) then
      tx[s].waiting := false;
      tx[s].unacked := 1;
      close_covered(s);
    end;

  case ACK:
    if tx[s].waiting then
      -- from before the core reset, dropped
    elsif q >= tx[s].assign then
      error "ack beyond the last assigned sequence";
    elsif q >= tx[s].unacked then
      tx[s].unacked := q + 1;
      close_covered(s);
      if ACK_LEAVES_OUT then
        if tx[s].send < tx[s].unacked then
          tx[s].send := tx[s].unacked;
        end;
      else
        end_on_ack(s);
      end;
      assert tx[s].send >= tx[s].unacked "packet left to send again after an ack that covers it";
    end;

  case NACK:
    if tx[s].waiting then
      -- from before the core reset, dropped
    elsif q > tx[s].assign then
      error "nack beyond the last assigned sequence";
    else
      if q > tx[s].unacked then
        tx[s].unacked := q;
        close_covered(s);
      end;
      rewind(s);
      end_on_ack(s);
    end;
  end;
  up_pop();
  settle();
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

-- A corrupted packet or a fragment is discarded and nacked. The answer may be
-- lost on the link.
ruleset corrupt : boolean; lost : boolean do
  rule "packet arrives"
    down_fill > 0
  ==>
  var s : stream_t;
  var p : packet_t;
  begin
    p := down[0];
    s := p.stream;
    down_pop();

    if corrupt then
      if !isundefined(rx[s].expect) & !lost then
        up_push(NACK, s, rx[s].expect, 0);
      end;

    elsif p.seq = 0 then
      if !isundefined(rx[s].life) then
        assert p.life >= rx[s].life "restart packet of an older life";
      end;
      rx[s].expect := 1;
      rx[s].life := p.life;
      if done[p.life][s] = 0 then
        done[p.life][s] := 1;
      end;
      if !lost then
        up_push(RESTART_ACK, s, 0, p.life);
      end;

    elsif isundefined(rx[s].expect) then
      error "data packet before any restart packet";

    elsif p.seq = rx[s].expect then
      assert p.life = rx[s].life "packet of another life executed";
      assert done[p.life][s] = p.seq "packet executed twice or out of order";
      done[p.life][s] := p.seq + 1;
      rx[s].expect := rx[s].expect + 1;
      if !lost then
        up_push(ACK, s, p.seq, 0);
      end;

    elsif p.seq < rx[s].expect then
      if !lost then
        up_push(ACK, s, rx[s].expect - 1, 0);
      end;

    else
      if !lost then
        up_push(NACK, s, rx[s].expect, 0);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits match free space"
  credit + log_fill = LOG_SIZE;

invariant "acknowledged only what the receiver took"
  forall s : stream_t do
    !tx[s].waiting -> tx[s].unacked <= done[life][s]
  end;

-- Once everything logged is delivered, acknowledged and freed, nothing is
-- left to do. Any other state without an enabled rule is a deadlock.
function quiet() : boolean;
begin
  return log_fill = 0 &
         forall s : stream_t do
           !tx[s].waiting & tx[s].unacked = tx[s].assign
         end;
end;

rule "quiet"
  quiet()
==>
begin
end;

-- Every state can still reach one in which all is delivered.
liveness "all delivered"
  quiet();
