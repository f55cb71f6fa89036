// ============================================================================
// rtb_egress_arbiter.sv : send engines, read issue and flit tagging
// ============================================================================

module rtb_egress_arbiter
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           branch_reset,
  input  logic                           leaf_reset,
  input  logic                           scheduler_active,
  output logic                           branch_open,
  input  logic                           link_held,
  input  logic                           release_hold,

  // New records
  input  logic                           written_valid,
  input  logic [4:0]                     written_stream,
  input  logic                           written_restart,
  input  logic [FLIT_BITS-1:0]           written_flit,
  input  logic [2:0]                     written_length,
  input  logic [RECORD_BITS:0]           written_index,
  output logic                           queue_almost_full,
  input  logic [RECORD_BITS:0]           free_pointer,
  output logic                           arbiter_hold,

  // Replay state per stream
  input  logic [STREAMS*GEN_BITS-1:0]    generation,
  input  logic [STREAMS-1:0]             in_replay,
  input  logic [STREAMS-1:0]             waiting_restart,
  input  logic [STREAMS-1:0]             stream_failed,
  input  logic [STREAMS-1:0]             end_valid,
  input  logic [STREAMS*(RECORD_BITS+1)-1:0] end_index,
  output logic                           end_clear,
  output logic [4:0]                     end_clear_stream,

  // Replay work
  input  logic                           start_valid,
  input  logic [4:0]                     start_stream,
  input  logic [FLIT_BITS-1:0]           start_flit,
  input  logic [2:0]                     start_length,
  input  logic [RECORD_BITS-1:0]         start_record,
  input  logic [GEN_BITS-1:0]            start_generation,
  input  logic [STREAMS-1:0]             start_acked,
  input  logic                           kept_valid,
  output logic                           kept_pop,
  input  logic [4:0]                     kept_stream,
  input  logic [FLIT_BITS-1:0]           kept_flit,
  input  logic [2:0]                     kept_length,
  input  logic [RECORD_BITS-1:0]         kept_record,
  input  logic [GEN_BITS-1:0]            kept_generation,
  input  logic                           kept_acked,
  output logic [STREAMS-1:0]             replay_busy,

  // Payload read path
  output logic                           read_issue,
  output logic [FLIT_BITS-1:0]           read_flit,
  input  logic                           read_valid,
  input  logic [255:0]                   read_data,

  // Egress FIFO write side
  output logic                           fifo_write_arrive,
  output logic                           fifo_write_valid,
  output logic [263:0]                   fifo_write_entry,
  input  logic [4:0]                     fifo_write_free
);

  localparam int QUEUE_DEPTH = 16;

  // ==========================================================================
  // Stream state lookups
  // ==========================================================================

  function automatic logic [GEN_BITS-1:0] gen_of(input logic [4:0] stream);
    gen_of = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == 5'(s)) begin
        gen_of = generation[s*GEN_BITS +: GEN_BITS];
      end
    end
  endfunction

  function automatic logic bit_of(input logic [STREAMS-1:0] vector, input logic [4:0] stream);
    bit_of = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == 5'(s)) begin
        bit_of = vector[s];
      end
    end
  endfunction

  // Record indices carry the ring's wrap bit, and every index compared here lies within
  // one turn of the free pointer, so the sign of a difference orders two of them
  function automatic logic record_before(input logic [RECORD_BITS:0] a, input logic [RECORD_BITS:0] b);
    logic [RECORD_BITS:0] difference;
    difference    = a - b;
    record_before = difference[RECORD_BITS];
  endfunction

  // ==========================================================================
  // New-record queue
  // ==========================================================================

  logic [4:0]             new_stream  [QUEUE_DEPTH];
  logic                   new_restart [QUEUE_DEPTH];
  logic [FLIT_BITS-1:0]   new_flit    [QUEUE_DEPTH];
  logic [2:0]             new_length  [QUEUE_DEPTH];
  logic [RECORD_BITS:0]   new_index   [QUEUE_DEPTH];
  logic [3:0]             new_head;
  logic [3:0]             new_tail;
  logic [4:0]             new_count;
  logic                   new_pop;

  // ==========================================================================
  // Branch gates
  // ==========================================================================

  // A1 holds the queue entries, A2 everything else. The activity flag is loaded
  // from the present state and the enable's other terms.
  logic arbiter_active;
  logic queue_branch_enable;
  logic queue_branch_clk;
  logic branch_terms;
  logic branch_work;
  logic branch_enable;
  logic branch_clk;

  assign queue_branch_enable = written_valid || branch_reset;
  assign branch_terms        = written_valid || start_valid || scheduler_active || link_held;
  assign branch_enable       = arbiter_active || branch_terms || branch_reset;
  assign branch_open         = queue_branch_enable || branch_enable;

  always_ff @(posedge clk) begin
    arbiter_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_a1 (
    .clk       (clk),
    .enable    (queue_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_branch_clk)
  );

  rtb_clock_gate u_branch_a2 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  // One gate per queue entry, so an entry's flip-flops need no load enable
  logic [QUEUE_DEPTH-1:0] queue_enable;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue_entry
    logic                 entry_clk;
    logic [4:0]           entry_stream;
    logic                 entry_restart;
    logic [FLIT_BITS-1:0] entry_flit;
    logic [2:0]           entry_length;
    logic [RECORD_BITS:0] entry_index;

    assign queue_enable[q] = written_valid && (new_tail == 4'(q));

    rtb_clock_gate u_gate (
      .clk       (queue_branch_clk),
      .enable    (queue_enable[q]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stream  <= written_stream;
      entry_restart <= written_restart;
      entry_flit    <= written_flit;
      entry_length  <= written_length;
      entry_index   <= written_index;
    end

    assign new_stream[q]  = entry_stream;
    assign new_restart[q] = entry_restart;
    assign new_flit[q]    = entry_flit;
    assign new_length[q]  = entry_length;
    assign new_index[q]   = entry_index;
  end

  // Two commits can be on their way to the queue
  assign queue_almost_full = (new_count >= 5'(QUEUE_DEPTH - 3));

  // ==========================================================================
  // New send engine
  // ==========================================================================

  logic [4:0]             head_stream;
  logic [RECORD_BITS:0]   head_index;
  logic [RECORD_BITS:0]   head_end;
  logic                   head_before_end;
  logic                   head_skip;
  logic                   head_end_valid;

  assign head_stream = new_stream[new_head];
  assign head_index  = new_index[new_head];

  always_comb begin
    head_end = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (head_stream == 5'(s)) begin
        head_end = end_index[s*(RECORD_BITS+1) +: RECORD_BITS+1];
      end
    end
  end

  assign head_end_valid  = bit_of(end_valid, head_stream);
  assign head_before_end = head_end_valid && record_before(head_index, head_end);

  // A record is sent by the replay when its stream replays, waits or has replayed past it
  assign head_skip = bit_of(stream_failed, head_stream) ||
                     (bit_of(waiting_restart, head_stream) && !new_restart[new_head]) ||
                     bit_of(in_replay, head_stream) ||
                     head_before_end ||
                     record_before(head_index, free_pointer);

  // Prefetch register: the queue head with its skip decision and its stream's generation
  logic                 prefetch_valid;
  logic                 prefetch_skip;
  logic [4:0]           prefetch_stream;
  logic [FLIT_BITS-1:0] prefetch_flit;
  logic [2:0]           prefetch_length;
  logic [GEN_BITS-1:0]  prefetch_gen;
  logic                 prefetch_take;
  logic                 prefetch_load;

  logic                 new_valid;
  logic [4:0]           new_cur_stream;
  logic [FLIT_BITS-1:0] new_cur_flit;
  logic [2:0]           new_cur_left;
  logic                 new_cur_first;
  logic [GEN_BITS-1:0]  new_cur_gen;
  logic                 new_live;
  logic                 new_issue;
  logic                 new_done;
  logic                 new_load;

  assign new_live      = new_valid && (new_cur_gen == gen_of(new_cur_stream));
  assign new_done      = !new_valid || !new_live || (new_issue && new_cur_left == '0);
  assign prefetch_take = prefetch_valid && (prefetch_skip || new_done) && !link_held;
  assign new_load      = prefetch_take && !prefetch_skip;
  assign prefetch_load = (!prefetch_valid || prefetch_take) && !link_held && !release_hold;
  assign new_pop       = (new_count != '0) && prefetch_load;

  assign end_clear        = new_pop && !head_skip && head_end_valid;
  assign end_clear_stream = head_stream;

  logic prefetch_clk;

  rtb_clock_gate u_prefetch_gate (
    .clk       (branch_clk),
    .enable    (new_pop),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_skip   <= head_skip;
    prefetch_stream <= head_stream;
    prefetch_flit   <= new_flit[new_head];
    prefetch_length <= new_length[new_head];
    prefetch_gen    <= gen_of(head_stream);
  end

  logic new_clk;

  rtb_clock_gate u_new_gate (
    .clk       (branch_clk),
    .enable    (new_load || new_issue),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    if (new_load) begin
      new_cur_stream <= prefetch_stream;
      new_cur_flit   <= prefetch_flit;
      new_cur_left   <= prefetch_length;
      new_cur_first  <= 1'b1;
      new_cur_gen    <= prefetch_gen;
    end else if (new_issue) begin
      new_cur_flit  <= new_cur_flit + 1'b1;
      new_cur_left  <= new_cur_left - 1'b1;
      new_cur_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Rewind start packets, one register set per stream
  // ==========================================================================

  logic [STREAMS-1:0]     start_pending;
  logic [STREAMS-1:0]     start_first;
  logic [FLIT_BITS-1:0]   start_ptr   [STREAMS];
  logic [2:0]             start_left  [STREAMS];
  logic [RECORD_BITS-1:0] start_rec   [STREAMS];
  logic [GEN_BITS-1:0]    start_gen   [STREAMS];
  logic [STREAMS-1:0]     start_live;
  logic                   incoming_live;

  assign incoming_live = start_valid && (start_generation == gen_of(start_stream)) && !bit_of(stream_failed, start_stream) &&
                         !link_held;

  // Acknowledged start dropped before its first flit
  for (genvar s = 0; s < STREAMS; s++) begin : g_start_live
    assign start_live[s] = start_pending[s] && (start_gen[s] == generation[s*GEN_BITS +: GEN_BITS]) && !stream_failed[s] &&
                           !(start_first[s] && start_acked[s]);
  end

  // First flit candidates: the arriving start, then any waiting start
  logic               first_any;
  logic [4:0]         first_stream;
  logic               continue_any;
  logic [4:0]         continue_stream;

  always_comb begin
    first_any       = 1'b0;
    first_stream    = '0;
    continue_any    = 1'b0;
    continue_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (start_live[s] && start_first[s]) begin
        first_any    = 1'b1;
        first_stream = 5'(s);
      end
      if (start_live[s] && !start_first[s]) begin
        continue_any    = 1'b1;
        continue_stream = 5'(s);
      end
    end
  end

  // ==========================================================================
  // Kept record engine
  // ==========================================================================

  logic                   kept_cur_valid;
  logic [4:0]             kept_cur_stream;
  logic [FLIT_BITS-1:0]   kept_cur_flit;
  logic [2:0]             kept_cur_left;
  logic                   kept_cur_first;
  logic [RECORD_BITS-1:0] kept_cur_record;
  logic [GEN_BITS-1:0]    kept_cur_gen;
  logic                   kept_live;
  logic                   kept_issue;
  logic                   kept_done;
  logic                   kept_load;
  logic                   kept_stale;

  // Acknowledged packet dropped before its first flit
  assign kept_live  = kept_cur_valid && (kept_cur_gen == gen_of(kept_cur_stream)) && !(kept_cur_first && kept_acked);
  assign kept_done  = !kept_cur_valid || !kept_live || (kept_issue && kept_cur_left == '0);
  assign kept_stale = (kept_generation != gen_of(kept_stream)) || bit_of(stream_failed, kept_stream);
  assign kept_pop   = kept_valid && kept_done && !link_held;
  assign kept_load  = kept_pop && !kept_stale;

  logic kept_clk;

  rtb_clock_gate u_kept_gate (
    .clk       (branch_clk),
    .enable    (kept_load || kept_issue),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (kept_load) begin
      kept_cur_stream <= kept_stream;
      kept_cur_flit   <= kept_flit;
      kept_cur_left   <= kept_length;
      kept_cur_first  <= 1'b1;
      kept_cur_record <= kept_record;
      kept_cur_gen    <= kept_generation;
    end else if (kept_issue) begin
      kept_cur_flit  <= kept_cur_flit + 1'b1;
      kept_cur_left  <= kept_cur_left - 1'b1;
      kept_cur_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [4:0]           outstanding;
  logic                 credit;
  logic                 replay_turn;
  logic                 issue_incoming;
  logic                 issue_first;
  logic                 issue_continue;
  logic                 want_replay;
  logic                 want_new;
  logic                 pick_replay;

  // The free count is registered once more to keep the synchronizer path short
  logic [4:0] write_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_free_q <= '0;
    end else begin
      write_free_q <= fifo_write_free;
    end
  end

  assign credit      = (outstanding < write_free_q) && !link_held;
  assign want_replay = continue_any || kept_live;
  assign want_new    = new_live;
  assign pick_replay = want_replay && (!want_new || replay_turn);

  // Source chosen without the credit, which only enables the issue
  logic select_incoming;
  logic select_first;
  logic select_continue;
  logic select_kept;
  logic select_new;

  always_comb begin
    select_incoming = 1'b0;
    select_first    = 1'b0;
    select_continue = 1'b0;
    select_kept     = 1'b0;
    select_new      = 1'b0;
    if (incoming_live) begin
      select_incoming = 1'b1;
    end else if (first_any) begin
      select_first = 1'b1;
    end else if (pick_replay) begin
      if (continue_any) begin
        select_continue = 1'b1;
      end else begin
        select_kept = 1'b1;
      end
    end else if (want_new) begin
      select_new = 1'b1;
    end
    issue_incoming = credit && select_incoming;
    issue_first    = credit && select_first;
    issue_continue = credit && select_continue;
    kept_issue     = credit && select_kept;
    new_issue      = credit && select_new;
  end

  // Issue mux
  logic [4:0]           issue_stream;
  logic [FLIT_BITS-1:0] issue_flit;
  logic                 issue_sop;
  logic                 issue_eop;
  logic                 issue_replay;
  logic [4:0]           start_pick;

  assign start_pick = select_first ? first_stream : continue_stream;

  always_comb begin
    issue_stream = new_cur_stream;
    issue_flit   = new_cur_flit;
    issue_sop    = new_cur_first;
    issue_eop    = (new_cur_left == '0);
    issue_replay = 1'b0;
    if (select_incoming) begin
      issue_stream = start_stream;
      issue_flit   = start_flit;
      issue_sop    = 1'b1;
      issue_eop    = (start_length == '0);
      issue_replay = 1'b1;
    end else if (select_first || select_continue) begin
      issue_stream = start_pick;
      issue_flit   = '0;
      issue_eop    = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (start_pick == 5'(s)) begin
          issue_flit = start_ptr[s];
          issue_eop  = (start_left[s] == '0);
        end
      end
      issue_sop    = select_first;
      issue_replay = 1'b1;
    end else if (select_kept) begin
      issue_stream = kept_cur_stream;
      issue_flit   = kept_cur_flit;
      issue_sop    = kept_cur_first;
      issue_eop    = (kept_cur_left == '0);
      issue_replay = 1'b1;
    end
  end

  // Issue register, so the way across the macro field to the bank address registers
  // has a cycle of its own
  logic issue_any;

  assign issue_any = issue_incoming || issue_first || issue_continue || kept_issue || new_issue;

  // Start registers
  logic start_clk;
  logic start_enable;

  assign start_enable = leaf_reset || start_valid || (start_pending != '0);

  rtb_clock_gate u_start_gate (
    .clk       (branch_clk),
    .enable    (start_enable),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_pending <= '0;
      start_first   <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (link_held) begin
          start_pending[s] <= 1'b0;
        end else if (start_valid && start_stream == 5'(s)) begin
          start_pending[s] <= !(issue_incoming && start_length == '0);
          start_first[s]   <= !issue_incoming;
          start_ptr[s]     <= issue_incoming ? start_flit + 1'b1 : start_flit;
          start_left[s]    <= issue_incoming ? start_length - 1'b1 : start_length;
          start_rec[s]     <= start_record;
          start_gen[s]     <= start_generation;
        end else if ((issue_first || issue_continue) && start_pick == 5'(s)) begin
          start_pending[s] <= (start_left[s] != '0);
          start_first[s]   <= 1'b0;
          start_ptr[s]     <= start_ptr[s] + 1'b1;
          start_left[s]    <= start_left[s] - 1'b1;
        end else if (start_pending[s] && !start_live[s]) begin
          start_pending[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Tags alongside the read path
  // ==========================================================================

  localparam int TAG_STAGES = 5;

  logic [TAG_STAGES-1:0] tag_valid;
  logic [4:0]            tag_stream [TAG_STAGES];
  logic                  tag_sop    [TAG_STAGES];
  logic                  tag_eop    [TAG_STAGES];
  logic                  tag_replay [TAG_STAGES];
  logic                  tag_write;
  logic                  tag_clk;

  logic tag_enable;

  assign tag_enable = issue_any || (tag_valid[TAG_STAGES-2:0] != '0);

  rtb_clock_gate u_tag_gate (
    .clk       (branch_clk),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_stream[0] <= issue_stream;
    tag_sop[0]    <= issue_sop;
    tag_eop[0]    <= issue_eop;
    tag_replay[0] <= issue_replay;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_stream[i] <= tag_stream[i-1];
      tag_sop[i]    <= tag_sop[i-1];
      tag_eop[i]    <= tag_eop[i-1];
      tag_replay[i] <= tag_replay[i-1];
    end
  end

  // A rewind kills its stream's old contexts at issue and lets the flits already
  // issued through, so the first flit of a rewind still on its way when another
  // rewind of the stream follows leaves within the replay latency. Only a failed
  // stream's flits are dropped here.
  logic arrive;

  assign arrive    = tag_valid[TAG_STAGES-1];
  assign tag_write = arrive && read_valid && !bit_of(stream_failed, tag_stream[TAG_STAGES-1]);

  assign fifo_write_arrive = arrive;
  assign fifo_write_valid  = tag_write;
  assign fifo_write_entry = {tag_replay[TAG_STAGES-1], tag_stream[TAG_STAGES-1], tag_eop[TAG_STAGES-1], tag_sop[TAG_STAGES-1], read_data};

  // A flit stays counted until the registered free count has seen its write
  logic arrived_q;

  // ==========================================================================
  // Control registers behind A2
  // ==========================================================================

  logic [3:0]            new_head_next;
  logic [3:0]            new_tail_next;
  logic [4:0]            new_count_next;
  logic                  prefetch_valid_next;
  logic                  new_valid_next;
  logic                  kept_cur_valid_next;
  logic                  read_issue_next;
  logic [FLIT_BITS-1:0]  read_flit_next;
  logic                  replay_turn_next;
  logic [TAG_STAGES-1:0] tag_valid_next;
  logic [4:0]            outstanding_next;
  logic                  arrived_next;

  always_comb begin
    new_head_next       = new_head;
    new_tail_next       = new_tail;
    new_count_next      = new_count;
    prefetch_valid_next = prefetch_valid;
    new_valid_next      = new_valid;
    kept_cur_valid_next = kept_cur_valid;
    read_issue_next     = issue_any;
    read_flit_next      = issue_any ? issue_flit : read_flit;
    replay_turn_next    = replay_turn;
    tag_valid_next      = {tag_valid[TAG_STAGES-2:0], issue_any};
    outstanding_next    = outstanding + 5'(issue_any) - 5'(arrived_q);
    arrived_next        = tag_valid[TAG_STAGES-1];

    if (written_valid) begin
      new_tail_next = new_tail + 1'b1;
    end
    if (new_pop) begin
      new_head_next = new_head + 1'b1;
    end
    new_count_next = new_count + 5'(written_valid) - 5'(new_pop);

    if (prefetch_load) begin
      prefetch_valid_next = (new_count != '0);
    end else if (prefetch_take) begin
      prefetch_valid_next = 1'b0;
    end

    if (new_load) begin
      new_valid_next = 1'b1;
    end else if (new_done) begin
      new_valid_next = 1'b0;
    end

    if (kept_load) begin
      kept_cur_valid_next = 1'b1;
    end else if (kept_done) begin
      kept_cur_valid_next = 1'b0;
    end

    if (want_replay && want_new && credit && !incoming_live && !first_any) begin
      replay_turn_next = !pick_replay;
    end

    if (link_held) begin
      prefetch_valid_next = 1'b0;
      new_valid_next      = 1'b0;
      kept_cur_valid_next = 1'b0;
      read_issue_next     = 1'b0;
      tag_valid_next      = '0;
      outstanding_next    = '0;
      arrived_next        = 1'b0;
    end

    if (!rst_n) begin
      new_head_next       = '0;
      new_tail_next       = '0;
      new_count_next      = '0;
      prefetch_valid_next = 1'b0;
      new_valid_next      = 1'b0;
      kept_cur_valid_next = 1'b0;
      read_issue_next     = 1'b0;
      replay_turn_next    = 1'b0;
      tag_valid_next      = '0;
      outstanding_next    = '0;
      arrived_next        = 1'b0;
    end
  end

  always_ff @(posedge branch_clk) begin
    new_head       <= new_head_next;
    new_tail       <= new_tail_next;
    new_count      <= new_count_next;
    prefetch_valid <= prefetch_valid_next;
    new_valid      <= new_valid_next;
    kept_cur_valid <= kept_cur_valid_next;
    read_issue     <= read_issue_next;
    read_flit      <= read_flit_next;
    replay_turn    <= replay_turn_next;
    tag_valid      <= tag_valid_next;
    outstanding    <= outstanding_next;
    arrived_q      <= arrived_next;
  end

  assign branch_work = (new_count != '0) || prefetch_valid || new_valid || kept_cur_valid || (start_pending != '0) ||
                       read_issue || (tag_valid != '0) || (outstanding != '0) || arrived_q;

  // Closed branches change nothing below them
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      if (!queue_branch_enable) begin
        assert (queue_enable == '0);
      end
      if (!branch_enable) begin
        assert (!new_pop && !(new_load || new_issue) && !(kept_load || kept_issue) && !start_enable && !tag_enable);
        assert ({new_head_next, new_tail_next, new_count_next, prefetch_valid_next, new_valid_next, kept_cur_valid_next,
                 read_issue_next, read_flit_next, replay_turn_next, tag_valid_next, outstanding_next, arrived_next} ===
                {new_head, new_tail, new_count, prefetch_valid, new_valid, kept_cur_valid,
                 read_issue, read_flit, replay_turn, tag_valid, outstanding, arrived_q});
      end
    end
  end

  // ==========================================================================
  // Replay work per stream and records the free pointer must not pass
  // ==========================================================================

  always_comb begin
    arbiter_hold = (kept_cur_valid && kept_cur_record == free_pointer[RECORD_BITS-1:0]) ||
                   (start_valid && start_record == free_pointer[RECORD_BITS-1:0]);
    for (int s = 0; s < STREAMS; s++) begin
      replay_busy[s] = start_pending[s] || (kept_cur_valid && kept_cur_stream == 5'(s)) ||
                       (start_valid && start_stream == 5'(s));
      if (start_pending[s] && start_rec[s] == free_pointer[RECORD_BITS-1:0]) begin
        arbiter_hold = 1'b1;
      end
    end
  end

endmodule
