-- ============================================================================
-- rtb_pipeline.m : log, epoch, replay and egress pipeline per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  STREAMS     : 2;
  RECORDS     : 4;     -- record ring, record r in macro r mod 2
  POINTERS    : 8;     -- record pointers carry a wrap bit
  MACROS      : 2;
  BANKS       : 2;     -- flit f in bank f mod 2, row f / 2
  ROWS        : 2;
  FLITS       : 4;

  -- The progress check runs with one-flit packets, because its liveness pass
  -- re-fires every rule and takes too long at full size. So does the run in
  -- which a cycle can take a new packet and an ack message together.
  PROGRESS    : false;
  BOTH_INPUTS : false;
  MAX_LEN     : (PROGRESS | BOTH_INPUTS) ? 1 : 2;
  EPOCHS      : 2;     -- epoch entries per stream
  EPOCH_SIZE  : 2;     -- records that close an epoch
  QUEUE       : 2;     -- new-record queue
  SEQ_MOD     : 16;    -- more than twice the records of one stream

  -- The rewind compares every entry's last sequence with the first
  -- unacknowledged one, which takes in the acknowledgement of the same cycle
  -- and the one written in the cycle before.
  REWIND_BYPASS : true;

  -- The walker follows the record write pointer while its stream replays.
  WALKER_FOLLOWS : true;

  -- The walk keeps records from the start packet's sequence plus 1, because
  -- the start request sends the epoch's first packet.
  WALK_AFTER_START : true;

  -- The replay end is the record write pointer, compared in ring distance
  -- from the free pointer, and the free pointer reaching it clears it. The
  -- other form latches the stream's next sequence number instead.
  END_BY_SEQUENCE     : false;
  END_CLEARED_BY_FREE : true;

  -- Every replay end is latched, so the send engine skips the records that
  -- the replay has sent.
  END_LATCHED : true;

  -- The send engine skips a record of a stream in replay. The other form
  -- holds it at the head of the new-record queue until the replay ends, and
  -- then only the latched end keeps it from being sent again.
  NEW_SKIPS_REPLAY : true;

  -- A rewind stops its stream's packets in progress at issue.
  STOP_AT_ISSUE : true;

  -- The stop is made at issue only, and the flits issued up to the rewind's
  -- edge still leave ahead of the replay's first flit. The rule before
  -- dropped at egress a flit issued in the cycle of its stream's rewind.
  ISSUE_CHECK_ONLY : true;

  -- The first flit of a rewound stream goes ahead of every other flit.
  FIRST_FLIT_AHEAD : true;

  -- The replay ends on the acknowledgement only with no packet of its stream
  -- in progress at issue.
  END_WAITS_FOR_PACKET : true;

  -- The stream of a nack in decode does not commit in that cycle.
  COMMIT_HOLD : true;

  -- A packet of the nack's stream that commits as the nack is registered is
  -- missing from the table copy, so the lookup also looks at that packet.
  LATE_PACKET : true;

  -- An ack taken during a replay moves the walk's next sequence past the
  -- records that it covers.
  WALK_PASSES_ACKED : true;

  -- The same ack drops a kept packet that it covers while the packet's first
  -- flit is not issued, the start packet included.
  KEPT_DROP : true;

  -- A payload bank takes a write only when its buffer stays free for the
  -- write's cycle. Held at 1, a read can meet a full buffer and a write.
  WRITE_READY_FROM_BUFFER : true;

type
  stream_t : scalarset(STREAMS);
  seq_t    : 0..SEQ_MOD - 1;
  rec_t    : 0..RECORDS - 1;
  ptr_t    : 0..POINTERS - 1;
  rfill_t  : 0..RECORDS;
  flit_t   : 0..FLITS - 1;
  ffill_t  : 0..FLITS;
  bank_t   : 0..BANKS - 1;
  row_t    : 0..ROWS - 1;
  len_t    : 1..MAX_LEN;
  left_t   : 0..MAX_LEN;
  index_t  : 0..MAX_LEN - 1;
  entry_t  : 0..EPOCHS - 1;
  ecount_t : 0..EPOCHS;
  size_t   : 1..EPOCH_SIZE;
  qslot_t  : 0..QUEUE - 1;
  qfill_t  : 0..QUEUE;
  kind_t   : enum { ACK, NACK };

  -- header fields of a flit as egress sees them
  tag_t : record
    stream : stream_t;
    seq    : seq_t;
    index  : index_t;
    last   : boolean;
  end;

  log_record_t : record
    stream : stream_t;
    seq    : seq_t;
    flit   : flit_t;
    len    : len_t;
    opens  : boolean;                -- ghost, first record of its epoch
  end;

  queue_entry_t : record
    index  : ptr_t;
    stream : stream_t;
    seq    : seq_t;
    flit   : flit_t;
    len    : len_t;
  end;

  epoch_t : record
    first_rec  : ptr_t;
    first_flit : flit_t;
    first_len  : len_t;
    last       : seq_t;
    size       : size_t;
    closed     : boolean;
  end;

  tracker_t : record
    acked   : seq_t;                 -- first unacknowledged sequence
    next    : seq_t;                 -- next sequence to assign
    count   : ecount_t;
    table   : array [entry_t] of epoch_t;
  end;

  -- The packet in progress is the start packet or the kept engine's.
  replay_t : record
    active    : boolean;
    walk      : ptr_t;
    next      : seq_t;               -- next sequence that the walk keeps
    seq       : seq_t;               -- packet in progress
    flit      : flit_t;
    left      : left_t;
    head      : boolean;             -- its first flit not issued
    first     : boolean;             -- start packet, first flit not issued
    covered   : boolean;             -- ghost, an ack advanced since the rewind
    stop      : ptr_t;               -- write pointer at the rewind
    end_valid : boolean;
    end_rec   : ptr_t;
    end_seq   : seq_t;
  end;

  writer_t : record
    busy   : boolean;
    stream : stream_t;
    len    : len_t;
    index  : index_t;                -- next flit to write
    flit   : flit_t;                 -- first flit
  end;

  sender_t : record
    busy   : boolean;
    stream : stream_t;
    seq    : seq_t;
    flit   : flit_t;
    left   : left_t;
  end;

  read_t : record
    valid  : boolean;
    stream : stream_t;
    flit   : flit_t;
    replay : boolean;
    stale  : boolean;                -- its stream was rewound in the issue cycle
    start  : boolean;                -- first flit of a rewind
    expect : seq_t;                  -- ghost, sequence of the rewind's packet
  end;

  -- A nack also registers whether its stream committed a packet in the same
  -- cycle, and whether that packet opened an epoch.
  ack_t : record
    valid  : boolean;
    kind   : kind_t;
    stream : stream_t;
    seq    : seq_t;
    late   : boolean;
    opened : boolean;
  end;

  buffer_t : record
    valid : boolean;
    row   : row_t;
    tag   : tag_t;
  end;

  head_t : record
    valid : boolean;
    entry : log_record_t;
  end;

  -- ghost egress and receiver
  watch_t : record
    next     : seq_t;                -- next packet expected at egress
    open     : boolean;              -- packet under way at egress
    seq      : seq_t;
    index    : index_t;
    cut_ok   : boolean;              -- a rewind may cut it
    received : seq_t;                -- receiver's next sequence
    fresh    : seq_t;                -- first sequence never sent
  end;

  state_t : record
    writer    : writer_t;
    log       : array [rec_t] of log_record_t;
    rec_wp    : ptr_t;
    rec_fp    : ptr_t;
    rec_fill  : rfill_t;
    flit_wp   : flit_t;
    flit_fp   : flit_t;
    flit_fill : ffill_t;
    head      : head_t;
    tracker   : array [stream_t] of tracker_t;
    replay    : array [stream_t] of replay_t;
    walker_rr : stream_t;
    issue_rr  : stream_t;
    last_new  : boolean;             -- last issue was a new flit
    queue     : array [qslot_t] of queue_entry_t;
    qfill     : qfill_t;
    sender    : sender_t;
    ack       : ack_t;
    rd        : read_t;
    mem       : array [bank_t] of array [row_t] of tag_t;
    wbuf      : array [bank_t] of buffer_t;
    watch     : array [stream_t] of watch_t;
  end;

var
  st : state_t;

-- ----------------------------------------------------------------------------
-- Ring and serial arithmetic
-- ----------------------------------------------------------------------------

function seq_add(a : seq_t; n : 0..SEQ_MOD) : seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_sub(a : seq_t; n : 0..SEQ_MOD) : seq_t;
begin
  return (a + SEQ_MOD - n) % SEQ_MOD;
end;

-- a before b, in serial arithmetic
function before(a : seq_t; b : seq_t) : boolean;
var d : seq_t;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d > 0 & d < SEQ_MOD / 2;
end;

function ptr_add(a : ptr_t; n : 0..POINTERS) : ptr_t;
begin
  return (a + n) % POINTERS;
end;

function ptr_dist(a : ptr_t; base : ptr_t) : ptr_t;
begin
  return (a + POINTERS - base) % POINTERS;
end;

function slot(a : ptr_t) : rec_t;
begin
  return a % RECORDS;
end;

function flit_add(a : flit_t; n : 0..FLITS) : flit_t;
begin
  return (a + n) % FLITS;
end;

function bank_of(f : flit_t) : bank_t;
begin
  return f % BANKS;
end;

function row_of(f : flit_t) : row_t;
begin
  return f / BANKS;
end;

function macro_of(r : ptr_t) : 0..MACROS - 1;
begin
  return r % MACROS;
end;

-- ----------------------------------------------------------------------------
-- Write side checks on the current state
-- ----------------------------------------------------------------------------

-- A packet opens a new epoch when the newest is closed, or full while an
-- entry is free. Otherwise it joins the newest, even one that its
-- acknowledgements cover, and that close waits a cycle.
function opens_epoch(s : stream_t) : boolean;
var n : ecount_t;
begin
  n := st.tracker[s].count;
  if n = 0 then
    return true;
  end;
  return st.tracker[s].table[n - 1].closed |
         (n < EPOCHS & st.tracker[s].table[n - 1].size = EPOCH_SIZE);
end;

function record_ready(s : stream_t) : boolean;
begin
  return st.qfill < QUEUE &
         (!opens_epoch(s) | st.tracker[s].count < EPOCHS);
end;

-- The bank's write ready is its buffer's next state, registered in the
-- cycle before the write. The model decides and writes in one cycle, so the
-- ready is the buffer flag at the start of that cycle.
function write_ready(f : flit_t) : boolean;
begin
  return !WRITE_READY_FROM_BUFFER | !st.wbuf[bank_of(f)].valid;
end;

-- The nack in decode is the rewind candidate, and its stream's commit waits.
function held(s : stream_t) : boolean;
begin
  return COMMIT_HOLD & st.ack.valid & st.ack.kind = NACK & st.ack.stream = s;
end;

function can_start(s : stream_t; len : len_t) : boolean;
begin
  return !st.writer.busy &
         st.rec_fill < RECORDS &
         st.flit_fill + len <= FLITS &
         write_ready(st.flit_wp) &
         (len > 1 | (record_ready(s) & !held(s)));
end;

-- Contents of a flit, from its bank's write buffer or from the array
function flit_tag(f : flit_t) : tag_t;
var b : bank_t;
begin
  b := bank_of(f);
  if st.wbuf[b].valid & st.wbuf[b].row = row_of(f) then
    return st.wbuf[b].tag;
  end;
  return st.mem[b][row_of(f)];
end;

-- Ghost rewind point: the first record of the epoch that holds sequence fu,
-- found from the records themselves. RECORDS when no record holds fu.
function true_rewind(s : stream_t; fu : seq_t) : 0..POINTERS;
var r : ptr_t;
var start : 0..POINTERS;
begin
  start := POINTERS;
  for i : 0..RECORDS - 1 do
    if i < st.rec_fill then
      r := ptr_add(st.rec_fp, i);
      if st.log[slot(r)].stream = s then
        if st.log[slot(r)].opens then
          start := r;
        end;
        if st.log[slot(r)].seq = fu then
          return start;
        end;
      end;
    end;
  end;
  return POINTERS;
end;

-- ----------------------------------------------------------------------------
-- Sequence rotation
-- ----------------------------------------------------------------------------

-- Every sequence of a stream is moved so that its acknowledged sequence is 0.
-- All compares are serial, so the rotated state behaves the same.
procedure rotate(s : stream_t);
var k : seq_t;
begin
  k := st.tracker[s].acked;
  if k != 0 then
    st.tracker[s].acked := 0;
    st.tracker[s].next := seq_sub(st.tracker[s].next, k);
    for e : entry_t do
      if e < st.tracker[s].count then
        st.tracker[s].table[e].last := seq_sub(st.tracker[s].table[e].last, k);
      end;
    end;
    for r : rec_t do
      if !isundefined(st.log[r].stream) then
        if st.log[r].stream = s then
          st.log[r].seq := seq_sub(st.log[r].seq, k);
        end;
      end;
    end;
    if st.head.valid then
      if st.head.entry.stream = s then
        st.head.entry.seq := seq_sub(st.head.entry.seq, k);
      end;
    end;
    for i : qslot_t do
      if i < st.qfill then
        if st.queue[i].stream = s then
          st.queue[i].seq := seq_sub(st.queue[i].seq, k);
        end;
      end;
    end;
    if st.sender.busy then
      if st.sender.stream = s then
        st.sender.seq := seq_sub(st.sender.seq, k);
      end;
    end;
    if st.ack.valid then
      if st.ack.stream = s then
        st.ack.seq := seq_sub(st.ack.seq, k);
      end;
    end;
    for b : bank_t do
      for w : row_t do
        if !isundefined(st.mem[b][w].stream) then
          if st.mem[b][w].stream = s then
            st.mem[b][w].seq := seq_sub(st.mem[b][w].seq, k);
          end;
        end;
      end;
      if st.wbuf[b].valid then
        if st.wbuf[b].tag.stream = s then
          st.wbuf[b].tag.seq := seq_sub(st.wbuf[b].tag.seq, k);
        end;
      end;
    end;
    if st.replay[s].active then
      st.replay[s].next := seq_sub(st.replay[s].next, k);
      if st.replay[s].left > 0 then
        st.replay[s].seq := seq_sub(st.replay[s].seq, k);
      end;
    end;
    if st.replay[s].end_valid & END_BY_SEQUENCE then
      st.replay[s].end_seq := seq_sub(st.replay[s].end_seq, k);
    end;
    if st.rd.valid then
      if st.rd.stream = s & st.rd.start then
        st.rd.expect := seq_sub(st.rd.expect, k);
      end;
    end;
    st.watch[s].next := seq_sub(st.watch[s].next, k);
    st.watch[s].received := seq_sub(st.watch[s].received, k);
    st.watch[s].fresh := seq_sub(st.watch[s].fresh, k);
    if st.watch[s].open then
      st.watch[s].seq := seq_sub(st.watch[s].seq, k);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ring rotation
-- ----------------------------------------------------------------------------

-- Both rings are turned by whole rows so that each free pointer is 0 or 1.
-- A record keeps its macro and a flit its bank, so the turned state behaves
-- the same.
function ptr_back(r : ptr_t; k : ptr_t) : ptr_t;
begin
  return (r + POINTERS - k) % POINTERS;
end;

function flit_back(f : flit_t; k : flit_t) : flit_t;
begin
  return (f + FLITS - k) % FLITS;
end;

procedure rotate_rings();
var kr : ptr_t;
var kf : flit_t;
var log_copy : array [rec_t] of log_record_t;
var mem_copy : array [bank_t] of array [row_t] of tag_t;
begin
  kr := st.rec_fp - st.rec_fp % MACROS;
  kf := st.flit_fp - st.flit_fp % BANKS;

  if kr != 0 then
    log_copy := st.log;
    for r : rec_t do
      st.log[r] := log_copy[(r + kr) % RECORDS];
    end;
    st.rec_wp := ptr_back(st.rec_wp, kr);
    st.rec_fp := ptr_back(st.rec_fp, kr);
    for i : qslot_t do
      if i < st.qfill & !END_BY_SEQUENCE then
        st.queue[i].index := ptr_back(st.queue[i].index, kr);
      end;
    end;
    for s : stream_t do
      for e : entry_t do
        if e < st.tracker[s].count then
          st.tracker[s].table[e].first_rec := ptr_back(st.tracker[s].table[e].first_rec, kr);
        end;
      end;
      if st.replay[s].active then
        st.replay[s].walk := ptr_back(st.replay[s].walk, kr);
        if !WALKER_FOLLOWS then
          st.replay[s].stop := ptr_back(st.replay[s].stop, kr);
        end;
      end;
      if st.replay[s].end_valid & !END_BY_SEQUENCE then
        st.replay[s].end_rec := ptr_back(st.replay[s].end_rec, kr);
      end;
    end;
  end;

  if kf != 0 then
    mem_copy := st.mem;
    for b : bank_t do
      for w : row_t do
        st.mem[b][w] := mem_copy[b][(w + kf / BANKS) % ROWS];
      end;
      if st.wbuf[b].valid then
        st.wbuf[b].row := (st.wbuf[b].row + ROWS - kf / BANKS) % ROWS;
      end;
    end;
    st.flit_wp := flit_back(st.flit_wp, kf);
    st.flit_fp := flit_back(st.flit_fp, kf);
    for r : rec_t do
      if !isundefined(st.log[r].flit) then
        st.log[r].flit := flit_back(st.log[r].flit, kf);
      end;
    end;
    if st.head.valid then
      st.head.entry.flit := flit_back(st.head.entry.flit, kf);
    end;
    for i : qslot_t do
      if i < st.qfill then
        st.queue[i].flit := flit_back(st.queue[i].flit, kf);
      end;
    end;
    if st.sender.busy then
      st.sender.flit := flit_back(st.sender.flit, kf);
    end;
    if st.writer.busy then
      st.writer.flit := flit_back(st.writer.flit, kf);
    end;
    if st.rd.valid then
      st.rd.flit := flit_back(st.rd.flit, kf);
    end;
    for s : stream_t do
      for e : entry_t do
        if e < st.tracker[s].count then
          st.tracker[s].table[e].first_flit := flit_back(st.tracker[s].table[e].first_flit, kf);
        end;
      end;
      if st.replay[s].active then
        if st.replay[s].left > 0 then
          st.replay[s].flit := flit_back(st.replay[s].flit, kf);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine st;
  st.writer.busy := false;
  st.rec_wp := 0;
  st.rec_fp := 0;
  st.rec_fill := 0;
  st.flit_wp := 0;
  st.flit_fp := 0;
  st.flit_fill := 0;
  st.head.valid := false;
  for s : stream_t do
    st.tracker[s].acked := 0;
    st.tracker[s].next := 0;
    st.tracker[s].count := 0;
    st.replay[s].active := false;
    st.replay[s].end_valid := false;
    st.watch[s].next := 0;
    st.watch[s].open := false;
    st.watch[s].received := 0;
    st.watch[s].fresh := 0;
    st.walker_rr := s;
    st.issue_rr := s;
  end;
  st.last_new := false;
  st.qfill := 0;
  st.sender.busy := false;
  st.ack.valid := false;
  st.rd.valid := false;
  for b : bank_t do
    st.wbuf[b].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rewind
-- ----------------------------------------------------------------------------

-- The replay end latches the record write pointer, or the stream's next
-- sequence in the other form.
procedure end_replay(var nx : state_t; s : stream_t);
begin
  undefine nx.replay[s];
  nx.replay[s].active := false;
  nx.replay[s].end_valid := END_LATCHED;
  if END_LATCHED & END_BY_SEQUENCE then
    nx.replay[s].end_seq := st.tracker[s].next;
  elsif END_LATCHED then
    nx.replay[s].end_rec := st.rec_wp;
  end;
end;

-- The lookup searches the table as it stood before the nack's register edge,
-- and picks the oldest entry whose last sequence is not below the first
-- unacknowledged one. A packet of the stream that committed at that edge is
-- not in that copy. When no copied entry covers the sequence and that packet
-- does, the answer is the newest entry, which the packet joined or opened.
-- The rewind takes effect at the end of its cycle.
--
-- The model decodes a message in one cycle, which stands for the block's
-- cycles 1 and 2. The block copies the table at the end of cycle 1, so the
-- nack's register edge here stands for the block's copy edge.
procedure take_rewind(var nx : state_t; s : stream_t; fu : seq_t);
var n      : ecount_t;
var copied : ecount_t;
var last   : seq_t;
var e      : ecount_t;
var r      : ptr_t;
var truth  : 0..POINTERS;
begin
  n := st.tracker[s].count;
  copied := n;
  if st.ack.late & st.ack.opened then
    copied := n - 1;
  end;

  -- search of the copy
  e := EPOCHS;
  for i : entry_t do
    if i < copied & e = EPOCHS then
      last := st.tracker[s].table[i].last;
      if st.ack.late & !st.ack.opened & i = n - 1 then
        last := seq_sub(last, 1);
      end;
      if !REWIND_BYPASS | !before(last, fu) then
        e := i;
      end;
    end;
  end;

  -- late packet
  if e = EPOCHS & st.ack.late & LATE_PACKET then
    if !before(seq_sub(st.tracker[s].next, 1), fu) then
      e := n - 1;
    end;
  end;

  truth := true_rewind(s, fu);

  if e = EPOCHS then
    -- nothing to send again
    assert truth = POINTERS "rewind found no epoch for an unacknowledged packet";
    assert nx.tracker[s].next = fu "rewind lookup missed a committed packet";
    end_replay(nx, s);
  else
    r := st.tracker[s].table[e].first_rec;
    assert truth = r
      "rewind to another epoch than the one of the first unacknowledged packet";
    undefine nx.replay[s];
    nx.replay[s].active := true;
    nx.replay[s].end_valid := false;
    nx.replay[s].walk := ptr_add(r, WALK_AFTER_START ? 1 : 0);
    nx.replay[s].seq := st.log[slot(r)].seq;
    nx.replay[s].next := seq_add(st.log[slot(r)].seq, WALK_AFTER_START ? 1 : 0);
    nx.replay[s].flit := st.tracker[s].table[e].first_flit;
    nx.replay[s].left := st.tracker[s].table[e].first_len;
    nx.replay[s].head := true;
    nx.replay[s].first := true;
    nx.replay[s].covered := false;
    if !WALKER_FOLLOWS then
      nx.replay[s].stop := st.rec_wp;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a new packet on the write side (len 0 for none) and
-- one message on the ack port (kind 0 none, 1 ack, 2 nack), its sequence
-- given as a distance back from the receiver's next sequence.
procedure cycle(ws : stream_t; wlen : 0..MAX_LEN;
                as : stream_t; akind : 0..2; aback : 0..RECORDS);
var nx       : state_t;
var s        : stream_t;
var f        : flit_t;
var b        : bank_t;
var r        : ptr_t;
var tag      : tag_t;
var wr_valid : boolean;
var wr_flit  : flit_t;
var wr_tag   : tag_t;
var rec_used : array [0..MACROS - 1] of boolean;
var stall    : boolean;
var last     : boolean;
var fu       : seq_t;
var q        : seq_t;
var pick     : 0..2;                 -- 0 none, 1 replay, 2 new
var pick_s   : stream_t;
var popped   : boolean;
var entry    : queue_entry_t;
var skip     : boolean;
var n        : ecount_t;
var fresh    : boolean;
var wait_r   : boolean;
var wait_n   : boolean;
var served   : boolean;
var idle_end : boolean;
var advanced : boolean;
var late     : boolean;
var opened   : boolean;
var acked    : boolean;
var reading  : boolean;
var writing  : boolean;
var rewound  : array [stream_t] of boolean;
var ended    : array [stream_t] of boolean;
var new_s    : stream_t;
var new_flit : flit_t;
var joined   : array [stream_t] of boolean;
begin
  nx := st;
  for m : 0..MACROS - 1 do
    rec_used[m] := false;
  end;
  for t : stream_t do
    rewound[t] := false;
    ended[t] := false;
    joined[t] := false;
  end;

  -- --------------------------------------------------------------------------
  -- Bank read, egress and ghost receiver
  -- --------------------------------------------------------------------------

  -- The flit goes to egress in the cycle of its read. A flit issued in its
  -- stream's rewind cycle leaves ahead of the replay's first flit, which may
  -- then cut its packet.
  if st.rd.valid then
    s := st.rd.stream;
    if !ISSUE_CHECK_ONLY & st.rd.stale then
      assert !st.rd.start "first replayed flit dropped, so its nack waits beyond the bound";
    else
      tag := flit_tag(st.rd.flit);
      assert !isundefined(tag.stream) "flit read from freed or unwritten space";
      assert tag.stream = s "flit of another stream read";
      if st.rd.start then
        assert tag.index = 0 & tag.seq = st.rd.expect
          "replay starts at another packet than the first of its epoch";
      end;
      if tag.index = 0 then
        if !st.rd.replay then
          assert !before(tag.seq, st.watch[s].fresh) "packet sent again as new";
        end;
        assert !st.watch[s].open | st.watch[s].cut_ok "packet of a stream interleaved";
        if !st.rd.start then
          -- in order, or past packets that are all acknowledged
          assert !before(tag.seq, st.watch[s].next) "packet sent again without a rewind";
          assert tag.seq = st.watch[s].next | !before(st.tracker[s].acked, tag.seq)
            "packet leaves out of sequence order";
        end;
        if !before(tag.seq, st.watch[s].fresh) then
          nx.watch[s].fresh := seq_add(tag.seq, 1);
        end;
        nx.watch[s].open := true;
        nx.watch[s].seq := tag.seq;
        nx.watch[s].index := 0;
        nx.watch[s].cut_ok := false;
      else
        assert st.watch[s].open & !st.watch[s].cut_ok "flit without its packet start";
        assert tag.seq = st.watch[s].seq & tag.index = st.watch[s].index + 1
          "flit out of order within its packet";
        nx.watch[s].index := tag.index;
      end;
      if tag.last then
        nx.watch[s].open := false;
        undefine nx.watch[s].seq;
        undefine nx.watch[s].index;
        nx.watch[s].next := seq_add(tag.seq, 1);
        if tag.seq = st.watch[s].received then
          nx.watch[s].received := seq_add(tag.seq, 1);
        end;
      end;
    end;
    if st.rd.stale then
      nx.watch[s].cut_ok := nx.watch[s].open;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Write side: flits, record, epoch table
  -- --------------------------------------------------------------------------

  wr_valid := false;
  late := false;
  opened := false;
  if st.writer.busy | wlen > 0 then
    if st.writer.busy then
      s := st.writer.stream;
      f := flit_add(st.writer.flit, st.writer.index);
      last := st.writer.index + 1 = st.writer.len;
      stall := !write_ready(f) | (last & (!record_ready(s) | held(s)));
    else
      -- can_start holds for the input
      s := ws;
      f := st.flit_wp;
      last := wlen = 1;
      stall := false;
      nx.writer.busy := true;
      nx.writer.stream := ws;
      nx.writer.len := wlen;
      nx.writer.index := 0;
      nx.writer.flit := st.flit_wp;
      nx.flit_wp := flit_add(st.flit_wp, wlen);
      nx.flit_fill := st.flit_fill + wlen;
    end;

    if !stall then
      wr_valid := true;
      wr_flit := f;
      wr_tag.stream := s;
      wr_tag.seq := st.tracker[s].next;
      wr_tag.index := nx.writer.index;
      wr_tag.last := last;

      if last then
        -- record, queue and epoch table
        assert isundefined(st.log[slot(st.rec_wp)].stream) "live record overwritten";
        rec_used[macro_of(st.rec_wp)] := true;
        nx.log[slot(st.rec_wp)].stream := s;
        nx.log[slot(st.rec_wp)].seq := st.tracker[s].next;
        nx.log[slot(st.rec_wp)].flit := nx.writer.flit;
        nx.log[slot(st.rec_wp)].len := nx.writer.len;
        nx.log[slot(st.rec_wp)].opens := opens_epoch(s);

        if !END_BY_SEQUENCE then
          nx.queue[st.qfill].index := st.rec_wp;
        end;
        nx.queue[st.qfill].stream := s;
        nx.queue[st.qfill].seq := st.tracker[s].next;
        nx.queue[st.qfill].flit := nx.writer.flit;
        nx.queue[st.qfill].len := nx.writer.len;
        nx.qfill := st.qfill + 1;

        nx.rec_wp := ptr_add(st.rec_wp, 1);
        nx.rec_fill := st.rec_fill + 1;
        nx.tracker[s].next := seq_add(st.tracker[s].next, 1);

        -- a nack of the stream registered at this edge sees the packet late
        late := akind = 2 & as = s;
        opened := opens_epoch(s);

        n := st.tracker[s].count;
        if opens_epoch(s) then
          if n > 0 then
            nx.tracker[s].table[n - 1].closed := true;
          end;
          nx.tracker[s].table[n].first_rec := st.rec_wp;
          nx.tracker[s].table[n].first_flit := nx.writer.flit;
          nx.tracker[s].table[n].first_len := nx.writer.len;
          nx.tracker[s].table[n].last := st.tracker[s].next;
          nx.tracker[s].table[n].size := 1;
          nx.tracker[s].table[n].closed := false;
          nx.tracker[s].count := n + 1;
        else
          joined[s] := true;
          nx.tracker[s].table[n - 1].last := st.tracker[s].next;
          if st.tracker[s].table[n - 1].size < EPOCH_SIZE then
            nx.tracker[s].table[n - 1].size := st.tracker[s].table[n - 1].size + 1;
          end;
        end;

        undefine nx.writer;
        nx.writer.busy := false;
      else
        nx.writer.index := nx.writer.index + 1;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Ack port, stage 0 register and stage 1 decode
  -- --------------------------------------------------------------------------

  undefine nx.ack;
  nx.ack.valid := false;
  if akind = 1 then
    nx.ack.valid := true;
    nx.ack.kind := ACK;
    nx.ack.stream := as;
    nx.ack.seq := seq_sub(st.watch[as].received, aback + 1);
  elsif akind = 2 then
    nx.ack.valid := true;
    nx.ack.kind := NACK;
    nx.ack.stream := as;
    nx.ack.seq := seq_sub(st.watch[as].received, aback);
    nx.ack.late := late;
    nx.ack.opened := late & opened;
  end;

  advanced := false;
  if st.ack.valid then
    s := st.ack.stream;
    q := st.ack.seq;
    if st.ack.kind = ACK then
      q := seq_add(q, 1);
    end;
    fu := st.tracker[s].acked;
    if before(fu, q) then
      fu := q;
      advanced := true;
    end;
    nx.tracker[s].acked := fu;

    if st.ack.kind = NACK then
      take_rewind(nx, s, fu);
      rewound[s] := true;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Replay ends
  -- --------------------------------------------------------------------------

  -- A replay ends at the write pointer with its last packet issued, or once
  -- every packet is acknowledged and none is in progress.
  for t : stream_t do
    if st.replay[t].active & !rewound[t] then
      acked := st.tracker[t].next = st.tracker[t].acked;
      if (st.replay[t].left = 0 &
          ((WALKER_FOLLOWS & st.replay[t].walk = st.rec_wp) |
           (!WALKER_FOLLOWS & st.replay[t].walk = st.replay[t].stop))) |
         (acked & (st.replay[t].left = 0 | !END_WAITS_FOR_PACKET)) then
        end_replay(nx, t);
        ended[t] := true;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Retirement loop and implicit close, one register stage
  -- --------------------------------------------------------------------------

  for t : stream_t do
    n := st.tracker[t].count;
    if n > 0 then
      if !st.tracker[t].table[n - 1].closed & n < EPOCHS & !joined[t] &
         before(st.tracker[t].table[n - 1].last, st.tracker[t].acked) then
        nx.tracker[t].table[n - 1].closed := true;
      end;
      if st.tracker[t].table[0].closed &
         before(st.tracker[t].table[0].last, st.tracker[t].acked) then
        for i : entry_t do
          if i < EPOCHS - 1 then
            nx.tracker[t].table[i] := nx.tracker[t].table[i + 1];
          end;
        end;
        undefine nx.tracker[t].table[EPOCHS - 1];
        nx.tracker[t].count := nx.tracker[t].count - 1;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Record free: read the oldest record, then free it
  -- --------------------------------------------------------------------------

  if st.head.valid then
    s := st.head.entry.stream;
    skip := st.tracker[s].count > 0 & st.tracker[s].table[0].first_rec = st.rec_fp;

    -- every walker reads other streams' records too, to pass over them
    for t : stream_t do
      if st.replay[t].active then
        if st.replay[t].walk = st.rec_fp |
           (st.replay[t].left > 0 &
            ptr_add(st.replay[t].walk, POINTERS - 1) = st.rec_fp) then
          skip := true;
        end;
      end;
    end;
    if !skip then
      assert before(st.head.entry.seq, st.tracker[s].acked)
        "record freed before it was acknowledged";
      undefine nx.log[slot(st.rec_fp)];
      nx.rec_fp := ptr_add(st.rec_fp, 1);
      nx.rec_fill := nx.rec_fill - 1;
      nx.flit_fp := flit_add(st.flit_fp, st.head.entry.len);
      nx.flit_fill := nx.flit_fill - st.head.entry.len;
      undefine nx.head;
      nx.head.valid := false;
    end;
  elsif st.rec_fill > 0 & !rec_used[macro_of(st.rec_fp)] then
    -- the record write goes first on a shared macro
    rec_used[macro_of(st.rec_fp)] := true;
    nx.head.valid := true;
    nx.head.entry := st.log[slot(st.rec_fp)];
  end;

  -- --------------------------------------------------------------------------
  -- Record walker
  -- --------------------------------------------------------------------------

  -- One walker, taken in turn by the streams that wait for a record. A walk
  -- keeps its stream's record with the next sequence and passes the others.
  served := false;
  for k : 0..1 do
    for t : stream_t do
      if (k = 0 & t != st.walker_rr) | (k = 1 & t = st.walker_rr) then
        if !served & st.replay[t].active & !rewound[t] & !ended[t] then
          if st.replay[t].left = 0 &
             ((WALKER_FOLLOWS & st.replay[t].walk != st.rec_wp) |
              (!WALKER_FOLLOWS & st.replay[t].walk != st.replay[t].stop)) &
             !rec_used[macro_of(st.replay[t].walk)] then
            served := true;
            rec_used[macro_of(st.replay[t].walk)] := true;
            nx.walker_rr := t;
            r := st.replay[t].walk;
            assert !isundefined(st.log[slot(r)].stream) "walker read a freed record";
            if st.log[slot(r)].stream = t then
              assert !before(st.replay[t].next, st.log[slot(r)].seq)
                "walk passed a packet that it needs";
              if st.log[slot(r)].seq = st.replay[t].next then
                nx.replay[t].next := seq_add(st.replay[t].next, 1);
                nx.replay[t].seq := st.log[slot(r)].seq;
                nx.replay[t].flit := st.log[slot(r)].flit;
                nx.replay[t].left := st.log[slot(r)].len;
                nx.replay[t].head := true;
              end;
            end;
            nx.replay[t].walk := ptr_add(r, 1);
          end;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Send engine: pop the new-record queue
  -- --------------------------------------------------------------------------

  popped := false;
  skip := true;
  if st.sender.busy then
    if rewound[st.sender.stream] & STOP_AT_ISSUE then
      -- a rewind drops the rest of the packet
      undefine nx.sender;
      nx.sender.busy := false;
    end;
  elsif st.qfill > 0 &
        (NEW_SKIPS_REPLAY | !(st.replay[st.queue[0].stream].active | rewound[st.queue[0].stream])) then
    entry := st.queue[0];
    s := entry.stream;
    skip := st.replay[s].active | rewound[s];
    if !END_BY_SEQUENCE & !skip then
      -- a record that a replay sent may be freed before it is popped
      skip := ptr_dist(entry.index, st.rec_fp) >= st.rec_fill;
    end;
    if st.replay[s].end_valid & !skip then
      if END_BY_SEQUENCE then
        skip := before(entry.seq, st.replay[s].end_seq);
      else
        skip := ptr_dist(entry.index, st.rec_fp) < ptr_dist(st.replay[s].end_rec, st.rec_fp);
      end;
      if !skip then
        nx.replay[s].end_valid := false;
        undefine nx.replay[s].end_rec;
        undefine nx.replay[s].end_seq;
      end;
    end;
    popped := true;
    for i : qslot_t do
      if i < QUEUE - 1 then
        nx.queue[i] := nx.queue[i + 1];
      end;
    end;
    undefine nx.queue[nx.qfill - 1];
    nx.qfill := nx.qfill - 1;
    if !skip then
      nx.sender.busy := true;
      nx.sender.stream := s;
      nx.sender.seq := entry.seq;
      nx.sender.flit := entry.flit;
      nx.sender.left := entry.len;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Read issue: rewound stream first, then replay and new flits in turn
  -- --------------------------------------------------------------------------

  -- Issue works from the registers of the cycle. A flit of a stream rewound
  -- in the same cycle still reads its bank and leaves.
  pick := 0;
  fresh := false;
  wait_r := false;
  for k : 0..3 do
    for t : stream_t do
      if ((k = 0 | k = 2) & t != st.issue_rr) | ((k = 1 | k = 3) & t = st.issue_rr) then
        if !wait_r & st.replay[t].active then
          if st.replay[t].left > 0 & (k >= 2 | (FIRST_FLIT_AHEAD & st.replay[t].first)) then
            wait_r := true;
            fresh := FIRST_FLIT_AHEAD & st.replay[t].first;
            pick_s := t;
          end;
        end;
      end;
    end;
  end;

  wait_n := false;
  if st.sender.busy then
    wait_n := true;
    new_s := st.sender.stream;
    new_flit := st.sender.flit;
  elsif popped & !skip then
    wait_n := true;
    new_s := entry.stream;
    new_flit := entry.flit;
  end;

  if wait_r & (fresh | !wait_n | st.last_new) then
    pick := 1;
  elsif wait_n then
    pick := 2;
  end;

  undefine nx.rd;
  nx.rd.valid := false;
  if pick = 1 then
    assert !ended[pick_s] "replay flit issued after its replay ended";
    nx.rd.valid := true;
    nx.rd.stream := pick_s;
    nx.rd.flit := st.replay[pick_s].flit;
    nx.rd.replay := true;
    nx.rd.stale := rewound[pick_s];
    nx.rd.start := st.replay[pick_s].first;
    if st.replay[pick_s].first then
      r := ptr_add(st.replay[pick_s].walk, WALK_AFTER_START ? POINTERS - 1 : 0);
      assert !isundefined(st.log[slot(r)].stream) "start packet read from a freed record";
      nx.rd.expect := st.log[slot(r)].seq;
    end;

    -- Once an ack taken after the rewind is applied, no packet that it
    -- covers starts to issue.
    if st.replay[pick_s].head & st.replay[pick_s].covered then
      tag := flit_tag(st.replay[pick_s].flit);
      if !isundefined(tag.stream) then
        assert !before(tag.seq, st.tracker[pick_s].acked)
          "packet sent again after an ack that covers it";
      end;
    end;

    if !rewound[pick_s] & !ended[pick_s] then
      nx.replay[pick_s].left := st.replay[pick_s].left - 1;
      nx.replay[pick_s].head := false;
      nx.replay[pick_s].first := false;
      if nx.replay[pick_s].left = 0 then
        undefine nx.replay[pick_s].flit;
        undefine nx.replay[pick_s].seq;
      else
        nx.replay[pick_s].flit := flit_add(st.replay[pick_s].flit, 1);
      end;
    end;
    nx.issue_rr := pick_s;
    nx.last_new := false;
  elsif pick = 2 then
    nx.rd.valid := true;
    nx.rd.stream := new_s;
    nx.rd.flit := new_flit;
    nx.rd.replay := false;
    nx.rd.stale := rewound[new_s];
    nx.rd.start := false;
    if nx.sender.busy then
      nx.sender.flit := flit_add(nx.sender.flit, 1);
      nx.sender.left := nx.sender.left - 1;
      if nx.sender.left = 0 then
        undefine nx.sender;
        nx.sender.busy := false;
      end;
    end;
    nx.last_new := true;
  end;

  -- The start request is issued in the cycle after the decode, the block's
  -- cycle 3, so its flit enters the egress FIFO 8 cycles after the nack.
  for t : stream_t do
    if st.replay[t].active & st.replay[t].first & !ended[t] & !(pick = 1 & pick_s = t) then
      error "first replayed flit later than 8 cycles after its nack";
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Acknowledgement during a replay
  -- --------------------------------------------------------------------------

  -- An ack acts at the end of its decode cycle, the block's cycle 2. The
  -- walk's next sequence moves past the packets that it covers, and a packet
  -- in progress that it covers is dropped unless its first flit has been
  -- issued by then. A rewind's own nack moves nothing, so the acknowledged
  -- packets of the rewound epoch are still sent.
  if advanced & st.ack.kind = ACK then
    s := st.ack.stream;
    if nx.replay[s].active then
      nx.replay[s].covered := true;
      if WALK_PASSES_ACKED & before(nx.replay[s].next, fu) then
        nx.replay[s].next := fu;
      end;
      if KEPT_DROP & nx.replay[s].left > 0 then
        if nx.replay[s].head & before(nx.replay[s].seq, fu) then
          nx.replay[s].left := 0;
          nx.replay[s].head := false;
          nx.replay[s].first := false;
          undefine nx.replay[s].flit;
          undefine nx.replay[s].seq;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Payload banks: read first, write buffer, drain when idle
  -- --------------------------------------------------------------------------

  for k : bank_t do
    reading := st.rd.valid & bank_of(st.rd.flit) = k;
    writing := wr_valid & bank_of(wr_flit) = k;
    if reading then
      if writing then
        assert !st.wbuf[k].valid "read meets a full write buffer and a write";
        nx.wbuf[k].valid := true;
        nx.wbuf[k].row := row_of(wr_flit);
        nx.wbuf[k].tag := wr_tag;
      end;
    elsif st.wbuf[k].valid then
      nx.mem[k][st.wbuf[k].row] := st.wbuf[k].tag;
      if writing then
        nx.wbuf[k].row := row_of(wr_flit);
        nx.wbuf[k].tag := wr_tag;
      else
        undefine nx.wbuf[k];
        nx.wbuf[k].valid := false;
      end;
    elsif writing then
      nx.mem[k][row_of(wr_flit)] := wr_tag;
    end;
  end;

  -- flits outside the log hold nothing
  for k : bank_t do
    for w : row_t do
      if (w * BANKS + k + FLITS - nx.flit_fp) % FLITS >= nx.flit_fill then
        undefine nx.mem[k][w];
      end;
    end;
  end;

  -- A replay end that the free pointer has reached is of no further use.
  -- Nor is one with no queued record of its stream before it, since every
  -- later record lies at or past it. The block keeps that one until the
  -- free pointer or the send engine clears it, and the model drops it at
  -- once to keep the state count down.
  if END_CLEARED_BY_FREE & !END_BY_SEQUENCE then
    for t : stream_t do
      if nx.replay[t].end_valid then
        idle_end := nx.replay[t].end_rec = nx.rec_fp;
        if !idle_end then
          idle_end := true;
          for i : qslot_t do
            if i < nx.qfill then
              if nx.queue[i].stream = t &
                 ptr_dist(nx.queue[i].index, nx.rec_fp) <
                 ptr_dist(nx.replay[t].end_rec, nx.rec_fp) then
                idle_end := false;
              end;
            end;
          end;
        end;
        if idle_end then
          nx.replay[t].end_valid := false;
          undefine nx.replay[t].end_rec;
        end;
      end;
    end;
  end;

  -- The ghost egress takes a rewind after the last flit issued before it. A
  -- flit of the stream issued in the rewind cycle carries it to egress.
  for t : stream_t do
    if rewound[t] & !(nx.rd.valid & nx.rd.stream = t) then
      nx.watch[t].cut_ok := nx.watch[t].open;
    end;
  end;

  st := nx;
  for t : stream_t do
    rotate(t);
  end;
  rotate_rings();
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- The receiver acknowledges all it has taken, or nacks at its next sequence.
-- A timeout acts as a nack at the first unacknowledged sequence. Older values
-- come from the same messages sent earlier.
function ack_ok(as : stream_t; akind : 1..2; aback : 0..RECORDS) : boolean;
var span : 0..SEQ_MOD - 1;
begin
  span := (st.watch[as].received + SEQ_MOD - st.tracker[as].acked) % SEQ_MOD;
  return (akind = 1 & aback = 0 & span > 0) |
         (akind = 2 & (aback = 0 | aback = span));
end;

rule "idle"
  true
==>
begin
  cycle(st.walker_rr, 0, st.walker_rr, 0, 0);
end;

ruleset ws : stream_t; wlen : len_t do
  rule "packet"
    can_start(ws, wlen)
  ==>
  begin
    cycle(ws, wlen, ws, 0, 0);
  end;
end;

ruleset as : stream_t; akind : 1..2; aback : 0..RECORDS do
  rule "ack"
    ack_ok(as, akind, aback)
  ==>
  begin
    cycle(as, 0, as, akind, aback);
  end;
end;

ruleset ws : stream_t; wlen : len_t; as : stream_t; akind : 1..2; aback : 0..RECORDS do
  rule "packet and ack"
    BOTH_INPUTS & can_start(ws, wlen) & ack_ok(as, akind, aback)
  ==>
  begin
    cycle(ws, wlen, as, akind, aback);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "sequence window within half the range"
  forall s : stream_t do
    (st.tracker[s].next + SEQ_MOD - st.tracker[s].acked) % SEQ_MOD <= RECORDS
  end;

-- Every flit of a logged record holds that record's data, in the array or
-- in its bank's write buffer.
function flits_intact() : boolean;
var r : rec_t;
var f : flit_t;
var b : bank_t;
var held : tag_t;
begin
  for i : 0..RECORDS - 1 do
    if i < st.rec_fill then
      r := slot(ptr_add(st.rec_fp, i));
      for j : 0..MAX_LEN - 1 do
        if j < st.log[r].len then
          f := flit_add(st.log[r].flit, j);
          b := bank_of(f);
          if st.wbuf[b].valid & st.wbuf[b].row = row_of(f) then
            held := st.wbuf[b].tag;
          else
            held := st.mem[b][row_of(f)];
          end;
          if isundefined(held.stream) then
            return false;
          end;
          if held.stream != st.log[r].stream | held.seq != st.log[r].seq |
             held.index != j then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "logged flits intact"
  flits_intact();

function quiet() : boolean;
begin
  return st.rec_fill = 0 & !st.writer.busy & st.qfill = 0 & !st.sender.busy &
         !st.rd.valid & !st.ack.valid &
         forall s : stream_t do !st.replay[s].active end;
end;

-- Every state can still reach one with the log empty and nothing under way.
liveness "log drains"
  !PROGRESS | quiet();
