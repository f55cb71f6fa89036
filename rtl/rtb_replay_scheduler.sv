// ============================================================================
// rtb_replay_scheduler.sv : ack decode, timers, rewinds and record walker
// ============================================================================

module rtb_replay_scheduler
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           branch_reset,
  input  logic                           leaf_reset,
  output logic                           scheduler_active,
  output logic                           decide_active,
  output logic                           walker_active,
  output logic                           fail_event,
  output logic                           branch_open,
  output logic                           unacked_any,

  // Ack port
  input  logic                           ack_valid,
  output logic                           ack_ready,
  input  logic [63:0]                    ack_data,

  // Configuration and status
  input  logic [7:0]                     prescale,
  input  logic [15:0]                    timeout,
  input  logic [3:0]                     retry_limit,
  input  logic                           timer_written,
  input  logic [15:0]                    restart_tag,
  output logic                           dropped_ack,
  output logic [STREAMS-1:0]             stream_failed,
  output logic                           link_held,
  output logic                           release_hold,
  input  logic                           link_rst_n,

  // Epoch tracker
  input  logic [STREAMS*SEQ_BITS-1:0]    last_assigned,
  input  logic [STREAMS*SEQ_BITS-1:0]    acknowledged,
  output logic                           ack_update_valid,
  output logic [4:0]                     ack_update_stream,
  output logic [SEQ_BITS-1:0]            ack_update_sequence,
  output logic                           lookup_copy,
  output logic [STREAMS-1:0]             lookup_select,
  output logic [STREAMS-1:0]             commit_hold,
  output logic                           lookup_valid,
  output logic [SEQ_BITS-1:0]            lookup_sequence,
  input  logic                           rewind_found,
  input  logic [FLIT_BITS-1:0]           rewind_flit,
  input  logic [2:0]                     rewind_length,
  input  logic [RECORD_BITS-1:0]         rewind_record,
  input  logic [SEQ_BITS-1:0]            rewind_before,

  // Record log
  input  logic [RECORD_BITS:0]           committed_pointer,
  input  logic [RECORD_BITS:0]           free_pointer,
  output logic                           walker_request,
  output logic [RECORD_BITS-1:0]         walker_index,
  input  logic                           walker_grant,
  input  logic                           walker_valid,
  input  record_t                        walker_record,
  output logic                           scheduler_hold,

  // Replay state per stream
  output logic [STREAMS*GEN_BITS-1:0]    generation,
  output logic [STREAMS-1:0]             in_replay,
  output logic [STREAMS-1:0]             waiting_restart,
  output logic [STREAMS-1:0]             end_valid,
  output logic [STREAMS*(RECORD_BITS+1)-1:0] end_index,
  input  logic                           end_clear,
  input  logic [4:0]                     end_clear_stream,

  // Replay work for the egress arbiter
  output logic                           start_valid,
  output logic [4:0]                     start_stream,
  output logic [FLIT_BITS-1:0]           start_flit,
  output logic [2:0]                     start_length,
  output logic [RECORD_BITS-1:0]         start_record,
  output logic [GEN_BITS-1:0]            start_generation,
  output logic [STREAMS-1:0]             start_acked,
  output logic                           kept_valid,
  input  logic                           kept_pop,
  output logic [4:0]                     kept_stream,
  output logic [FLIT_BITS-1:0]           kept_flit,
  output logic [2:0]                     kept_length,
  output logic [RECORD_BITS-1:0]         kept_record,
  output logic [GEN_BITS-1:0]            kept_generation,
  output logic                           kept_acked,
  input  logic [STREAMS-1:0]             replay_busy
);

  localparam int QUEUE_DEPTH = 4;

  // Clocks of branches S1 and S2
  logic branch_clk;
  logic context_branch_clk;

  // ==========================================================================
  // Ack port registers
  // ==========================================================================

  logic                ack_ready_q;
  logic                message_valid;
  logic [1:0]          message_kind;
  logic [4:0]          message_stream;
  logic [SEQ_BITS-1:0] message_sequence;
  logic [STREAMS-1:0]  message_select;
  logic                message_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready_q       <= 1'b0;
      message_valid     <= 1'b0;
      message_candidate <= 1'b0;
    end else begin
      ack_ready_q       <= 1'b1;
      message_valid     <= ack_valid && ack_ready;
      message_candidate <= ack_valid && ack_ready && (ack_data[52:48] < 5'(STREAMS)) &&
                           (ack_data[63:62] == ACK_KIND_NACK || ack_data[63:62] == ACK_KIND_RESTART);
    end
  end

  // Reserved fields are not checked
  logic unused_reserved;

  assign unused_reserved = ^{ack_data[61:53], ack_data[47:16], walker_record.restart, walker_record.opcode, walker_record.epoch};

  always_ff @(posedge clk) begin
    message_kind     <= ack_data[63:62];
    message_stream   <= ack_data[52:48];
    for (int s = 0; s < STREAMS; s++) begin
      message_select[s] <= (ack_data[52:48] == 5'(s));
    end
    message_sequence <= ack_data[15:0];
  end

  assign ack_ready = ack_ready_q && rst_n;

  // ==========================================================================
  // Stream state
  // ==========================================================================

  logic [GEN_BITS-1:0]    gen           [STREAMS];
  logic [SEQ_BITS-1:0]    next_sequence [STREAMS];
  logic [STREAMS-1:0]     walk;
  logic [STREAMS-1:0]     pending;
  logic [STREAMS-1:0]     failed;
  logic [STREAMS-1:0]     unacked;
  logic [STREAMS-1:0]     advance;

  // A walk can trail far behind its stream's acknowledgement when other replays
  // hold the kept queue, so a stream whose last assigned packet is acknowledged
  // ends its replay there. The compare is taken from the same registers as the
  // committed pointer, so a record committed in the cycle before is never
  // counted as acknowledged.
  logic [STREAMS-1:0] all_acked;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      all_acked[s] = (last_assigned[s*SEQ_BITS +: SEQ_BITS] == acknowledged[s*SEQ_BITS +: SEQ_BITS]);
    end
  end

  // Whether a stream has unacknowledged packets is registered. One cycle late is safe,
  // because a packet committed in the cycle before has not been sent yet, and a pending
  // rewind that finds every packet acknowledged ends with a replay end.
  // A failed stream keeps unacknowledged packets for good and needs no clock, so
  // the branch term takes only the streams that have not failed
  logic [STREAMS-1:0] unacked_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      unacked_next[s] = rst_n && seq_greater(last_assigned[s*SEQ_BITS +: SEQ_BITS], acknowledged[s*SEQ_BITS +: SEQ_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    unacked     <= unacked_next;
    unacked_any <= (unacked_next & ~failed) != '0;
  end

  // ==========================================================================
  // Cycle 1: stream state of the message, rewind candidate
  // ==========================================================================

  logic               stream_in_range;
  logic [SEQ_BITS-1:0] select_last;
  logic               select_waiting;
  logic               select_failed;

  // Decision of the message ahead, forwarded into this one
  logic                ack_advance;
  logic [SEQ_BITS-1:0] ack_value;
  logic                restart_answer;
  logic [4:0]          decide_stream;
  logic [STREAMS-1:0]  decide_select;

  assign stream_in_range = (message_stream < 5'(STREAMS));

  // Compares run against both the table and the forwarded acknowledged sequence, so the
  // late forwarding condition only picks a result
  logic                same_stream;
  logic                forward_ack;
  logic [SEQ_BITS-1:0] table_acked;

  assign same_stream = (decide_select & message_select) != '0;
  assign forward_ack = ack_advance && same_stream;

  always_comb begin
    select_last    = '0;
    table_acked    = '0;
    select_waiting = 1'b0;
    select_failed  = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      select_last    = select_last    | ({SEQ_BITS{message_select[s]}} & last_assigned[s*SEQ_BITS +: SEQ_BITS]);
      table_acked    = table_acked    | ({SEQ_BITS{message_select[s]}} & acknowledged[s*SEQ_BITS +: SEQ_BITS]);
      select_waiting = select_waiting | (message_select[s] & waiting_restart[s]);
      select_failed  = select_failed  | (message_select[s] & failed[s]);
    end
    if (restart_answer && same_stream) begin
      select_waiting = 1'b0;
    end
  end


  // The serial comparisons are made here, so the decision in cycle 2 is short
  logic [SEQ_BITS-1:0] table_difference;
  logic [SEQ_BITS-1:0] forward_difference;
  logic                table_newer;
  logic                forward_newer;
  logic                table_newer_before;
  logic                forward_newer_before;
  logic                select_beyond;
  logic                select_newer;
  logic                select_newer_before;

  assign table_difference     = message_sequence - table_acked;
  assign forward_difference   = message_sequence - ack_value;
  assign table_newer          = (table_difference != '0) && !table_difference[SEQ_BITS-1];
  assign forward_newer        = (forward_difference != '0) && !forward_difference[SEQ_BITS-1];
  assign table_newer_before   = (table_difference != 16'd1) && table_newer;
  assign forward_newer_before = (forward_difference != 16'd1) && forward_newer;
  assign select_beyond        = seq_greater(message_sequence, select_last);
  assign select_newer         = forward_ack ? forward_newer : table_newer;
  assign select_newer_before  = forward_ack ? forward_newer_before : table_newer_before;

  // A queued timeout or link rewind is the candidate unless the message may rewind
  logic [STREAMS-1:0] pending_ready;
  logic               pending_any;
  logic [4:0]         pending_stream;

  assign pending_ready = pending & unacked & ~failed;

  // The pending pick is registered. A pick that is no longer pending is dropped in cycle 2.
  logic [STREAMS-1:0] pending_select;

  logic               pending_any_next;
  logic [STREAMS-1:0] pending_select_next;
  logic [4:0]         pending_stream_next;

  always_comb begin
    logic picked;
    picked              = 1'b0;
    pending_any_next    = rst_n && (pending_ready != '0);
    pending_stream_next = '0;
    for (int s = 0; s < STREAMS; s++) begin
      pending_select_next[s] = pending_ready[s] && !picked;
      if (pending_ready[s] && !picked) begin
        pending_stream_next = 5'(s);
      end
      picked = picked || pending_ready[s];
    end
  end

  logic                decide_valid;
  logic [1:0]          decide_kind;
  logic [SEQ_BITS-1:0] decide_sequence;
  logic                decide_in_range;
  logic [SEQ_BITS-1:0] decide_sequence_before;
  logic                decide_last_zero;
  logic                decide_beyond;
  logic                decide_newer;
  logic                decide_newer_before;
  logic                decide_tag_match;
  logic                decide_waiting;
  logic                decide_failed;
  logic                candidate_valid;
  logic                candidate_message;
  logic [4:0]          candidate_stream;
  logic [STREAMS-1:0]  candidate_select;
  logic [SEQ_BITS-1:0] candidate_first;
  logic [SEQ_BITS-1:0] pending_first;
  logic [SEQ_BITS-1:0] message_first_next;

  // First unacknowledged sequence of a rewind by this message: a nack that advances the
  // acknowledgement rewinds at its own sequence, a restart ack at 1
  logic [SEQ_BITS-1:0] table_first_next;
  logic [SEQ_BITS-1:0] forward_first_next;

  always_comb begin
    table_first_next   = table_newer_before ? message_sequence : table_acked + 1'b1;
    forward_first_next = forward_newer_before ? message_sequence : ack_value + 1'b1;
    if (message_kind == ACK_KIND_RESTART) begin
      message_first_next = 16'd1;
    end else if (forward_ack) begin
      message_first_next = forward_first_next;
    end else begin
      message_first_next = table_first_next;
    end
  end

  // First unacknowledged sequence of the pending candidate, with the decision ahead forwarded
  logic [SEQ_BITS-1:0] pending_table_acked;

  always_comb begin
    pending_table_acked = '0;
    for (int s = 0; s < STREAMS; s++) begin
      pending_table_acked = pending_table_acked | ({SEQ_BITS{pending_select[s]}} & acknowledged[s*SEQ_BITS +: SEQ_BITS]);
    end
    pending_first = (ack_advance && (decide_select & pending_select) != '0) ? ack_value + 1'b1 : pending_table_acked + 1'b1;
  end

  logic decide_clk;
  logic candidate_clk;

  rtb_clock_gate u_decide_gate (
    .clk       (branch_clk),
    .enable    (message_valid),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  rtb_clock_gate u_candidate_gate (
    .clk       (branch_clk),
    .enable    (message_candidate || pending_any),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_kind            <= message_kind;
    decide_stream          <= message_stream;
    decide_select          <= message_select;
    decide_sequence        <= message_sequence;
    decide_in_range        <= stream_in_range;
    decide_sequence_before <= message_sequence - 1'b1;
    decide_last_zero       <= (select_last == '0);
    decide_beyond          <= select_beyond;
    decide_newer           <= select_newer;
    decide_newer_before    <= select_newer_before;
    decide_tag_match       <= (message_sequence == restart_tag);
    decide_waiting         <= select_waiting;
    decide_failed          <= select_failed;
  end

  always_ff @(posedge candidate_clk) begin
    candidate_message <= message_candidate;
    candidate_stream  <= message_candidate ? message_stream : pending_stream;
    candidate_first   <= message_candidate ? message_first_next : pending_first;
    for (int s = 0; s < STREAMS; s++) begin
      candidate_select[s] <= message_candidate ? message_select[s] : pending_select[s];
    end
  end

  // The tracker copies the candidate's table at the end of cycle 1 and searches it in cycle 2
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      lookup_select[s] = message_candidate ? message_select[s] : pending_select[s];
    end
  end

  assign lookup_copy = message_candidate || pending_any;

  // ==========================================================================
  // Cycle 2: message decision and rewind
  // ==========================================================================

  logic                drop;
  logic                message_rewind;


  always_comb begin
    drop           = 1'b0;
    ack_advance    = 1'b0;
    ack_value      = decide_sequence;
    message_rewind = 1'b0;
    restart_answer = 1'b0;

    if (decide_valid) begin
      if (decide_kind == 2'd3 || !decide_in_range) begin
        drop = 1'b1;
      end else if (!decide_failed) begin
        case (decide_kind)
          ACK_KIND_ACK: begin
            if (decide_waiting || decide_beyond) begin
              drop = 1'b1;
            end else begin
              ack_advance = decide_newer;
            end
          end
          ACK_KIND_NACK: begin
            if (decide_waiting || decide_beyond) begin
              drop = 1'b1;
            end else begin
              ack_value      = decide_sequence_before;
              ack_advance    = decide_newer_before;
              message_rewind = 1'b1;
            end
          end
          ACK_KIND_RESTART: begin
            if (!decide_waiting || !decide_tag_match) begin
              drop = 1'b1;
            end else begin
              restart_answer = 1'b1;
              ack_advance    = 1'b1;
              ack_value      = '0;
              message_rewind = !decide_last_zero;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign ack_update_valid    = ack_advance;
  assign ack_update_stream   = decide_stream;
  assign ack_update_sequence = ack_value;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      advance[s] = ack_advance && decide_select[s];
    end
  end

  // An acknowledgement taken after a rewind moves its stream's next sequence past
  // the packets that it covers, so the walk keeps none of them. The rewind's own
  // acknowledgement lands before its walk is set up, so the acknowledged packets of
  // the rewound epoch are still sent.
  logic [SEQ_BITS-1:0] ack_next;
  logic [SEQ_BITS-1:0] decide_next;
  logic                next_covered;

  always_comb begin
    decide_next = '0;
    for (int s = 0; s < STREAMS; s++) begin
      decide_next = decide_next | ({SEQ_BITS{decide_select[s]}} & next_sequence[s]);
    end
  end

  assign ack_next     = ack_value + 1'b1;
  assign next_covered = seq_at_least(ack_value, decide_next);

  // A pending rewind goes when its stream still needs it and no ack advances it now
  logic                candidate_pending;
  logic                candidate_waiting;

  always_comb begin
    candidate_pending = 1'b0;
    candidate_waiting = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (candidate_select[s]) begin
        candidate_pending = pending_ready[s] && !advance[s];
        candidate_waiting = waiting_restart[s];
      end
    end
  end

  logic                rewind;
  logic [4:0]          rewind_stream;
  logic                rewind_restart_only;

  always_comb begin
    rewind              = 1'b0;
    rewind_stream       = decide_stream;
    lookup_sequence     = candidate_first;
    rewind_restart_only = 1'b0;
    if (message_rewind) begin
      rewind = 1'b1;
    end else if (candidate_valid && !candidate_message && candidate_pending) begin
      rewind              = 1'b1;
      rewind_stream       = candidate_stream;
      rewind_restart_only = candidate_waiting;
    end
  end

  assign lookup_valid = rewind;

  // Per-stream rewind from the registered one-hot vectors
  logic [STREAMS-1:0] rewind_hits;
  logic               pending_rewind;

  assign pending_rewind = !message_rewind && candidate_valid && !candidate_message && candidate_pending;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      rewind_hits[s] = (message_rewind && decide_select[s]) || (pending_rewind && candidate_select[s]);
    end
  end

  // ==========================================================================
  // Lookup result, registered as the start request
  // ==========================================================================

  logic [GEN_BITS-1:0] rewind_gen;

  // Next generation of both possible streams, picked by the decision
  logic [GEN_BITS-1:0] decide_gen;
  logic [GEN_BITS-1:0] candidate_gen;

  always_comb begin
    decide_gen    = '0;
    candidate_gen = '0;
    for (int s = 0; s < STREAMS; s++) begin
      decide_gen    = decide_gen    | ({GEN_BITS{decide_select[s]}} & gen[s]);
      candidate_gen = candidate_gen | ({GEN_BITS{candidate_select[s]}} & gen[s]);
    end
    rewind_gen = message_rewind ? decide_gen + 1'b1 : candidate_gen + 1'b1;
  end

  // The arbiter issues the first flit from it and the walk is set up from it
  logic                   setup_valid;
  logic                   setup_found;
  logic                   setup_restart_only;
  logic [4:0]             setup_stream;
  logic [RECORD_BITS-1:0] setup_record;
  logic [SEQ_BITS-1:0]    setup_before;

  logic setup_clk;

  rtb_clock_gate u_setup_gate (
    .clk       (branch_clk),
    .enable    (rewind),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_found        <= rewind_found;
    setup_restart_only <= rewind_restart_only;
    setup_stream       <= rewind_stream;
    setup_record       <= rewind_record;
    setup_before     <= rewind_before;
    start_flit         <= rewind_flit;
    start_length       <= rewind_length;
    start_generation   <= rewind_gen;
  end

  assign start_valid  = setup_valid && setup_found;
  assign start_stream = setup_stream;
  assign start_record = setup_record;

  // Next sequence of a walk set up now, the start packet's plus 1, against this
  // cycle's acknowledgement
  logic [SEQ_BITS-1:0] setup_distance;
  logic                setup_covered;

  assign setup_distance = ack_value - setup_before;
  assign setup_covered  = !setup_distance[SEQ_BITS-1] && (setup_distance[SEQ_BITS-2:1] != '0);

  logic setup_walk;
  logic setup_lost;

  assign setup_walk = setup_valid && setup_found && !setup_restart_only;
  assign setup_lost = setup_valid && !setup_found;

  // ==========================================================================
  // Timers
  // ==========================================================================

  // Each timer counts core cycles from TIMEOUT x (PRESCALE + 1), taken at its restart,
  // so a register change applies to a timer only from its next restart
  localparam int TIMER_BITS = 25;

  // The product is formed over two register stages, from three partial products,
  // so it follows a register write two cycles later
  logic [TIMER_BITS-1:0] timeout_cycles;
  logic [8:0]            prescale_units;
  logic [TIMER_BITS-1:0] product_part [3];
  logic                  timer_written_q;
  logic                  part_clk;
  logic                  product_clk;

  assign prescale_units = {1'b0, prescale} + 9'd1;

  // The product registers take a clock only in reset and after a write of either register
  rtb_clock_gate u_part_gate (
    .clk       (branch_clk),
    .enable    (leaf_reset || timer_written),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  rtb_clock_gate u_product_gate (
    .clk       (branch_clk),
    .enable    (leaf_reset || timer_written_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int p = 0; p < 3; p++) begin
      product_part[p] <= (TIMER_BITS'(timeout) * TIMER_BITS'(prescale_units[3*p +: 3])) << (3 * p);
    end
  end

  always_ff @(posedge product_clk) begin
    timeout_cycles <= product_part[0] + product_part[1] + product_part[2];
  end

  // ==========================================================================
  // Link reset
  // ==========================================================================

  logic link_down;
  logic link_down_q;
  logic link_release;
  logic release_busy;

  // The write-side reset of the egress FIFO is registered once before its wide use
  assign link_release = link_down_q && !link_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_down   <= 1'b0;
      link_down_q <= 1'b0;
    end else begin
      link_down   <= !link_rst_n;
      link_down_q <= link_down;
    end
  end

  assign link_held    = link_down || link_down_q;
  assign release_hold = release_busy;

  // ==========================================================================
  // Walkers
  // ==========================================================================

  // One shared sweep serves every joined stream in a single pass. A stream rewound
  // ahead of the sweep walks on its own until the sweep meets it, and a stream rewound
  // behind it takes the sweep back while the streams already joined go on alone from
  // where the sweep stood. The sweep and the lone walks take the read port in turn, so
  // a rewind far back never stops the other replays.
  logic [RECORD_BITS-1:0] position [STREAMS];
  logic [STREAMS-1:0]     joined;
  logic [STREAMS-1:0]     at_write;
  logic [STREAMS-1:0]     lone_wanted;
  logic [RECORD_BITS:0]   committed_distance;
  logic [RECORD_BITS-1:0] sweep;
  logic                   sweep_at_write;
  logic                   sweep_active;
  logic                   sweep_wanted;
  logic [1:0]             inflight;
  logic [RECORD_BITS-1:0] inflight_index  [2];
  logic [1:0]             inflight_valid;
  logic [1:0]             inflight_sweep;
  logic [4:0]             inflight_reader [2];
  logic [2:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   lookup_busy;
  logic                   queue_room;

  // A walk position always lies between the free and the committed pointer, so it is at
  // the write position when it equals the committed pointer, unless the log is full
  logic log_full;

  assign committed_distance = committed_pointer - free_pointer;
  assign log_full           = committed_distance[RECORD_BITS];
  // The rewound epoch cannot retire before its walk is set up, so a rewind holds
  // freeing only from its registered stages on
  assign lookup_busy        = setup_valid;
  assign queue_room         = ({1'b0, queue_count} + {2'b0, inflight}) < 4'(QUEUE_DEPTH);
  assign sweep_at_write     = (sweep == committed_pointer[RECORD_BITS-1:0]) && !log_full;
  assign sweep_active       = ((walk & joined) != '0);

  // The walker request is registered. The next one is chosen as if the present one
  // were granted, and it is loaded only when that happens, so a request that is not
  // granted stays.
  logic                   request_valid;
  logic                   request_sweep;
  logic [4:0]             request_reader;
  logic [RECORD_BITS-1:0] request_index;
  logic                   sweep_grant;
  logic                   lone_grant;
  logic [RECORD_BITS-1:0] sweep_after;
  logic                   sweep_after_at_write;
  logic [RECORD_BITS-1:0] position_after [STREAMS];

  assign sweep_grant          = walker_grant && request_sweep;
  assign lone_grant           = walker_grant && !request_sweep;
  assign sweep_after          = sweep + RECORD_BITS'(request_valid && request_sweep);
  assign sweep_after_at_write = (sweep_after == committed_pointer[RECORD_BITS-1:0]) && !log_full;
  assign sweep_wanted         = sweep_active && !sweep_after_at_write;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      position_after[s] = position[s] + RECORD_BITS'(request_valid && !request_sweep && request_reader == 5'(s));
      at_write[s]       = joined[s] ? sweep_at_write : ((position[s] == committed_pointer[RECORD_BITS-1:0]) && !log_full);
      lone_wanted[s]    = walk[s] && !joined[s] && !((position_after[s] == committed_pointer[RECORD_BITS-1:0]) && !log_full);
    end
  end

  // Round-robin choice among the lone walks
  logic [4:0]         last_reader;
  logic [4:0]         last_reader_after;
  logic [STREAMS-1:0] wanted_after;
  logic               reader_any;
  logic [4:0]         reader;
  logic [4:0]         reader_after;
  logic               reader_after_any;

  assign last_reader_after = (request_valid && !request_sweep) ? request_reader : last_reader;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      wanted_after[s] = lone_wanted[s] && (5'(s) > last_reader_after);
    end
    reader_any       = 1'b0;
    reader           = '0;
    reader_after_any = 1'b0;
    reader_after     = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (lone_wanted[s]) begin
        reader_any = 1'b1;
        reader     = 5'(s);
      end
      if (wanted_after[s]) begin
        reader_after_any = 1'b1;
        reader_after     = 5'(s);
      end
    end
    if (reader_after_any) begin
      reader = reader_after;
    end
  end

  logic [RECORD_BITS-1:0] reader_position;

  always_comb begin
    reader_position = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (reader == 5'(s)) begin
        reader_position = position_after[s];
      end
    end
  end

  // The sweep and the lone walks alternate when both want the port
  logic lone_turn;
  logic lone_turn_after;
  logic sweep_read;
  logic lone_read;
  logic request_drop;

  assign lone_turn_after = request_valid ? request_sweep : lone_turn;
  assign sweep_read      = sweep_wanted && (!lone_turn_after || !reader_any);
  assign lone_read       = reader_any && !sweep_read;

  // A walk set up in this cycle moves the positions, so the request chosen now is dropped
  assign request_drop = setup_walk || link_held;

  logic request_hold;

  assign request_hold = request_valid && !walker_grant;


  assign walker_request = request_valid && queue_room && !link_down;
  assign walker_index   = request_index;

  // A new rewind either starts the sweep, takes it back, or walks alone ahead of it
  logic [STREAMS-1:0] setup_mask;
  logic               sweep_others;
  logic               setup_sweep;
  logic               setup_behind;

  // Ring distance test (setup_record - free) < (sweep - free) from three parallel compares
  always_comb begin
    logic setup_low;
    logic sweep_low;
    logic record_before_sweep;
    for (int s = 0; s < STREAMS; s++) begin
      setup_mask[s] = (setup_stream == 5'(s));
    end
    sweep_others   = ((walk & joined & ~setup_mask) != '0);
    setup_low      = setup_record < free_pointer[RECORD_BITS-1:0];
    sweep_low      = sweep < free_pointer[RECORD_BITS-1:0];
    record_before_sweep = setup_record < sweep;
    setup_behind   = sweep_others && ((setup_low == sweep_low) ? record_before_sweep : sweep_low);
    setup_sweep    = !sweep_others || setup_behind;
  end

  // Whichever walk read it, a record is kept when it is the next one its own stream needs
  logic [4:0]          walker_stream;
  logic [SEQ_BITS-1:0] walker_expected;
  logic [GEN_BITS-1:0] walker_gen;
  logic                walker_walk;
  logic                walker_keep;
  logic [STREAMS-1:0]  walker_select;

  assign walker_stream = walker_record.stream;

  always_comb begin
    walker_expected = '0;
    walker_gen      = '0;
    walker_walk     = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      walker_select[s] = (walker_stream == 5'(s));
      if (walker_stream == 5'(s)) begin
        walker_expected = next_sequence[s];
        walker_gen      = gen[s];
        walker_walk     = walk[s];
      end
    end
  end

  assign walker_keep = walker_valid && walker_walk && !link_down && (walker_record.sequence_number == walker_expected);
  assign queue_push  = walker_keep;

  // A kept record is dropped at the queue head once its stream has left replay or an
  // acknowledgement has covered it, so no acknowledged packet reaches the kept engine
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_acked;
  logic [QUEUE_DEPTH-1:0] queue_covered;
  logic                   push_acked;
  logic                   head_drop;

  // Kept records queue
  logic [4:0]             queue_stream   [QUEUE_DEPTH];
  logic [STREAMS-1:0]     queue_select   [QUEUE_DEPTH];
  logic [SEQ_BITS-1:0]    queue_sequence [QUEUE_DEPTH];
  logic [FLIT_BITS-1:0]   queue_flit     [QUEUE_DEPTH];
  logic [2:0]             queue_length   [QUEUE_DEPTH];
  logic [RECORD_BITS-1:0] queue_record   [QUEUE_DEPTH];
  logic [GEN_BITS-1:0]    queue_gen      [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_valid;

  assign head_drop = (queue_count != '0) && !queue_live[queue_head];
  assign queue_pop = kept_pop || head_drop;

  // A record kept now carries its stream's next sequence, so the compare of the next
  // sequence decides whether this cycle's acknowledgement covers it
  assign push_acked = ack_advance && ((decide_select & walker_select) != '0) && next_covered;

  logic [QUEUE_DEPTH-1:0] queue_enable;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue_entry
    logic                   entry_clk;
    logic [4:0]             entry_stream;
    logic [STREAMS-1:0]     entry_select;
    logic [FLIT_BITS-1:0]   entry_flit;
    logic [2:0]             entry_length;
    logic [RECORD_BITS-1:0] entry_record;
    logic [GEN_BITS-1:0]    entry_gen;
    logic [SEQ_BITS-1:0]    entry_sequence;

    assign queue_enable[q] = queue_push && (queue_tail == 2'(q));

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (queue_enable[q]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stream   <= walker_stream;
      entry_select   <= walker_select;
      entry_flit     <= walker_record.flit;
      entry_length   <= walker_record.length;
      entry_record   <= inflight_index[1];
      entry_gen      <= walker_gen;
      entry_sequence <= walker_record.sequence_number;
    end

    assign queue_stream[q]   = entry_stream;
    assign queue_select[q]   = entry_select;
    assign queue_sequence[q] = entry_sequence;
    assign queue_flit[q]     = entry_flit;
    assign queue_length[q]   = entry_length;
    assign queue_record[q]   = entry_record;
    assign queue_gen[q]      = entry_gen;
    assign queue_live[q]     = ((entry_select & in_replay) != '0) && !queue_acked[q];

    // This cycle's acknowledgement covers the entry
    assign queue_covered[q] = queue_valid[q] && ack_advance && ((entry_select & decide_select) != '0) &&
                              seq_at_least(ack_value, entry_sequence);
  end

  assign kept_valid      = (queue_count != '0) && queue_live[queue_head];
  assign kept_stream     = queue_stream[queue_head];
  assign kept_flit       = queue_flit[queue_head];
  assign kept_length     = queue_length[queue_head];
  assign kept_record     = queue_record[queue_head];
  assign kept_generation = queue_gen[queue_head];

  // The packet in the kept engine, followed until its first flit is issued, so that
  // an acknowledgement that covers it before then stops it
  logic [SEQ_BITS-1:0] engine_sequence;
  logic [STREAMS-1:0]  engine_select;
  logic                engine_acked;
  logic                engine_covered;

  assign engine_covered = ack_advance && ((engine_select & decide_select) != '0) && seq_at_least(ack_value, engine_sequence);
  assign kept_acked     = engine_acked;

  // Streams with replay work still read, queued or in the arbiter
  logic [STREAMS-1:0] stream_busy;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      // A sweep read can still bring a record that any walk needs, a lone read only
      // one for its own stream
      stream_busy[s] = replay_busy[s];
      for (int i = 0; i < 2; i++) begin
        if (inflight_valid[i] && (inflight_sweep[i] || (inflight_reader[i] == 5'(s)))) begin
          stream_busy[s] = 1'b1;
        end
      end
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_valid[q] && queue_stream[q] == 5'(s)) begin
          stream_busy[s] = 1'b1;
        end
      end
    end
  end

  // Records the free pointer must not pass
  logic hold_match;

  always_comb begin
    hold_match = sweep_active && (sweep == free_pointer[RECORD_BITS-1:0]);
    for (int s = 0; s < STREAMS; s++) begin
      if (walk[s] && !joined[s] && position[s] == free_pointer[RECORD_BITS-1:0]) begin
        hold_match = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (inflight_valid[i] && inflight_index[i] == free_pointer[RECORD_BITS-1:0]) begin
        hold_match = 1'b1;
      end
    end
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_valid[q] && queue_record[q] == free_pointer[RECORD_BITS-1:0]) begin
        hold_match = 1'b1;
      end
    end
  end

  assign scheduler_hold = hold_match || lookup_busy;

  // ==========================================================================
  // Replay context per stream
  // ==========================================================================

  logic [STREAMS-1:0] fail_now;
  logic               dropped_q;
  logic [STREAMS-1:0] timer_active;
  logic [STREAMS-1:0] context_enables;
  logic [STREAMS-1:0] timer_enables;

  for (genvar s = 0; s < STREAMS; s++) begin : g_context
    logic                rewind_hit;
    logic                setup_hit;
    logic                lost_hit;
    logic                keep_hit;
    logic                covered_hit;
    logic                start_cover;
    logic                start_acked_q;
    logic                write_end;
    logic                acked_end;
    logic                end_hit;
    logic                end_latch;
    logic                clear_hit;
    logic                answer_hit;
    logic                passed_hit;
    logic                grant_hit;
    logic                demote_hit;
    logic                join_hit;
    logic                joined_q;
    logic [RECORD_BITS-1:0] position_q;
    logic                context_enable;
    logic                context_clk;
    logic                timer_enable;
    logic                timer_clk;
    logic [TIMER_BITS-1:0] timer;
    logic [3:0]          retries;
    logic                active;
    logic                active_q;
    logic                expire;
    logic                limit_reached;
    logic [GEN_BITS-1:0] gen_q;
    logic                in_replay_q;
    logic                walk_q;
    logic                waiting_q;
    logic                end_valid_q;
    logic                pending_q;
    logic                failed_q;
    logic [SEQ_BITS-1:0] next_q;
    logic [RECORD_BITS:0] end_q;

    assign rewind_hit  = rewind_hits[s];
    assign setup_hit   = setup_walk && (setup_stream == 5'(s));
    assign lost_hit    = setup_lost && (setup_stream == 5'(s));
    assign keep_hit    = walker_keep && (walker_stream == 5'(s));
    assign covered_hit = advance[s] && (setup_hit ? setup_covered : next_covered);
    assign grant_hit   = lone_grant && (request_reader == 5'(s));
    assign demote_hit  = setup_walk && setup_behind && !setup_mask[s] && walk_q && joined_q;
    assign join_hit    = walk_q && !joined_q && sweep_active && (position_q == sweep);

    // The start packet is the first of the epoch that holds the first unacknowledged
    // sequence, so every later advance by an ack or nack covers it
    assign start_cover = advance[s] && !answer_hit;

    // The replay ends when the walk stands at the write pointer and its work has been
    // issued, or, walking or not, once every packet is acknowledged and no packet of
    // the stream is in progress at egress. Kept records are then dropped.
    assign write_end  = walk_q && at_write[s] && !stream_busy[s] && !lookup_busy;
    assign acked_end  = in_replay_q && all_acked[s] && !replay_busy[s];
    assign end_hit    = write_end || acked_end;
    assign end_latch  = (end_hit && !rewind_hit && !setup_hit && !lost_hit) || lost_hit ||
                        (rewind_hit && rewind_restart_only);
    assign clear_hit  = end_clear && (end_clear_stream == 5'(s));
    assign answer_hit = restart_answer && decide_select[s];

    // Once the free pointer reaches the replay end, every record left lies past it
    assign passed_hit = end_valid_q && (free_pointer == end_q);

    // The lookup sees every packet committed before its decision cycle, so one
    // that finds nothing leaves every packet acknowledged
    always_ff @(posedge clk) begin
      if (rst_n && lost_hit) begin
        assert (all_acked[s]);
      end
    end

    // Start packet at or before the first unacknowledged sequence
    always_ff @(posedge clk) begin
      if (rst_n && setup_hit) begin
        assert (seq_at_least(acknowledged[s*SEQ_BITS +: SEQ_BITS], setup_before));
      end
    end

    // Timer runs while the stream has unacknowledged packets
    assign active        = unacked[s] && !failed_q && !link_held && !release_busy;
    assign expire        = active && active_q && !advance[s] && (timer <= 25'd1);
    assign limit_reached = (retry_limit != '0) && ((retries + 1'b1) >= retry_limit);
    assign fail_now[s]   = expire && limit_reached;

    // Advance taken as any message of the stream, since an idle timer only reloads
    assign timer_enable = leaf_reset || (decide_valid && decide_select[s]) || active || active_q;

    rtb_clock_gate u_timer_gate (
      .clk       (context_branch_clk),
      .enable    (timer_enable),
      .scan_en   (scan_en),
      .gated_clk (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!rst_n) begin
        timer    <= '0;
        active_q <= 1'b0;
      end else begin
        active_q <= active;
        if (advance[s] || !active_q || expire) begin
          timer <= timeout_cycles;
        end else begin
          timer <= timer - 1'b1;
        end
      end
    end

    // Gate enable is a superset of the load conditions, from registers only. Every
    // register below holds its value unless a load condition is true.
    logic timer_low;

    assign timer_low      = (timer[TIMER_BITS-1:1] == '0);
    assign context_enable = leaf_reset || (decide_valid && decide_select[s]) || (candidate_valid && candidate_select[s]) ||
                            (setup_valid && setup_mask[s]) || walk_q || (request_valid && !request_sweep && request_reader == 5'(s)) ||
                            end_valid_q || in_replay_q || (active_q && timer_low) || pending_q ||
                            (link_release && unacked[s]);

    rtb_clock_gate u_context_gate (
      .clk       (context_branch_clk),
      .enable    (context_enable),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (!rst_n) begin
        gen_q             <= '0;
        in_replay_q       <= 1'b0;
        walk_q            <= 1'b0;
        waiting_q <= 1'b1;
        start_acked_q     <= 1'b0;
        end_valid_q       <= 1'b0;
        pending_q         <= 1'b0;
        failed_q          <= 1'b0;
        retries            <= '0;
      end else if (fail_now[s]) begin
        failed_q    <= 1'b1;
        gen_q       <= gen_q + 1'b1;
        in_replay_q <= 1'b0;
        walk_q      <= 1'b0;
        end_valid_q <= 1'b0;
        pending_q   <= 1'b0;
      end else begin
        if (advance[s]) begin
          retries <= '0;
        end else if (expire) begin
          retries <= retries + 1'b1;
        end

        if (answer_hit) begin
          waiting_q <= 1'b0;
        end

        // Start packet acknowledged, taken with the start request as well
        if (setup_valid && setup_mask[s]) begin
          start_acked_q <= start_cover;
        end else if (start_cover) begin
          start_acked_q <= 1'b1;
        end

        // A rewind of a stream that waits for its restart ack sends the restart
        // packet without a walk and ends at once, and so does one that finds every
        // packet acknowledged.
        if (rewind_hit) begin
          gen_q       <= gen_q + 1'b1;
          end_valid_q <= rewind_restart_only;
          walk_q      <= 1'b0;
          in_replay_q <= !rewind_restart_only;
        end else if (setup_hit) begin
          walk_q <= 1'b1;
        end else if (lost_hit) begin
          in_replay_q <= 1'b0;
          end_valid_q <= 1'b1;
        end else if (end_hit) begin
          in_replay_q <= 1'b0;
          walk_q      <= 1'b0;
          end_valid_q <= 1'b1;
        end else if (clear_hit || passed_hit) begin
          end_valid_q <= 1'b0;
        end

        if (rewind_hit || failed_q) begin
          pending_q <= 1'b0;
        end else if (!unacked[s]) begin
          pending_q <= 1'b0;
        end else if (expire || link_release) begin
          pending_q <= 1'b1;
        end

        // A link reset ends every walk. Streams with unacknowledged packets stay in
        // replay and are rewound again on its release.
        if (link_held) begin
          walk_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge context_clk) begin
      if (setup_hit) begin
        // First packet of the epoch goes with the start request
        next_q     <= covered_hit ? ack_next : setup_before + 16'd2;
        position_q <= setup_record;
        joined_q   <= setup_sweep;
      end else begin
        // The walk passes the records that an acknowledgement covers, and a packet
        // logged meanwhile follows the replay's last one
        if (covered_hit) begin
          next_q <= ack_next;
        end else if (keep_hit) begin
          next_q <= next_q + 1'b1;
        end
        if (demote_hit) begin
          position_q <= sweep;
          joined_q   <= 1'b0;
        end else if (join_hit) begin
          joined_q <= 1'b1;
        end else if (grant_hit) begin
          position_q <= position_q + 1'b1;
        end
      end
      if (end_latch) begin
        end_q <= committed_pointer;
      end
    end

    assign gen[s]                                  = gen_q;
    assign in_replay[s]                            = in_replay_q;
    assign walk[s]                                 = walk_q;
    assign waiting_restart[s]                      = waiting_q;
    assign start_acked[s]                          = start_acked_q;
    assign end_valid[s]                            = end_valid_q;
    assign pending[s]                              = pending_q;
    assign failed[s]                               = failed_q;
    assign next_sequence[s]                        = next_q;
    assign position[s]                             = position_q;
    assign joined[s]                               = joined_q;
    assign generation[s*GEN_BITS +: GEN_BITS]      = gen_q;
    assign timer_active[s]                         = active_q;
    assign context_enables[s]                      = context_enable;
    assign timer_enables[s]                        = timer_enable;
    assign end_index[s*(RECORD_BITS+1) +: RECORD_BITS+1] = end_q;
  end

  assign stream_failed = failed;

  assign dropped_ack = dropped_q;

  // ==========================================================================
  // Control registers behind S1
  // ==========================================================================

  logic                   decide_valid_next;
  logic                   candidate_valid_next;
  logic [STREAMS-1:0]     commit_hold_next;
  logic                   setup_valid_next;
  logic                   timer_written_next;
  logic                   release_busy_next;
  logic [4:0]             last_reader_next;
  logic                   lone_turn_next;
  logic                   request_valid_next;
  logic                   request_sweep_next;
  logic [4:0]             request_reader_next;
  logic [RECORD_BITS-1:0] request_index_next;
  logic [RECORD_BITS-1:0] sweep_next;
  logic [1:0]             inflight_next;
  logic [1:0]             inflight_valid_next;
  logic [RECORD_BITS-1:0] inflight_index_next  [2];
  logic [1:0]             inflight_sweep_next;
  logic [4:0]             inflight_reader_next [2];
  logic [1:0]             queue_head_next;
  logic [1:0]             queue_tail_next;
  logic [2:0]             queue_count_next;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [QUEUE_DEPTH-1:0] queue_acked_next;
  logic [SEQ_BITS-1:0]    engine_sequence_next;
  logic [STREAMS-1:0]     engine_select_next;
  logic                   engine_acked_next;
  logic                   dropped_next;
  logic                   fail_event_next;

  always_comb begin
    decide_valid_next    = message_valid;
    candidate_valid_next = message_candidate || pending_any;
    // The candidate's stream does not commit in its decision cycle, so the lookup
    // sees every packet. The hold has a register of its own, off the candidate
    // clock, so it can be placed beside the combiner's commit decision.
    commit_hold_next     = {STREAMS{lookup_copy}} & lookup_select;
    setup_valid_next     = rewind;
    timer_written_next   = timer_written;
    release_busy_next    = release_busy;
    last_reader_next     = last_reader;
    lone_turn_next       = lone_turn;
    request_valid_next   = request_valid;
    request_sweep_next   = request_sweep;
    request_reader_next  = request_reader;
    request_index_next   = request_index;
    sweep_next           = sweep;
    inflight_next        = inflight + 2'(walker_grant) - 2'(walker_valid);
    inflight_valid_next  = {inflight_valid[0], walker_grant};
    inflight_sweep_next  = inflight_sweep;
    for (int i = 0; i < 2; i++) begin
      inflight_index_next[i]  = inflight_index[i];
      inflight_reader_next[i] = inflight_reader[i];
    end
    queue_head_next      = queue_head;
    queue_tail_next      = queue_tail;
    queue_count_next     = queue_count + 3'(queue_push) - 3'(queue_pop);
    queue_valid_next     = queue_valid;
    queue_acked_next     = queue_acked | queue_covered;
    engine_sequence_next = engine_sequence;
    engine_select_next   = engine_select;
    engine_acked_next    = engine_acked || engine_covered;
    dropped_next         = drop;
    fail_event_next      = (fail_now != '0);

    if (link_release) begin
      release_busy_next = 1'b1;
    end else if (pending == '0) begin
      release_busy_next = 1'b0;
    end

    // Request fields are loaded only with a request, and read only while it is valid
    if (walker_grant) begin
      last_reader_next = last_reader_after;
      lone_turn_next   = lone_turn_after;
    end
    if (request_drop) begin
      request_valid_next = 1'b0;
    end else if (!request_hold) begin
      request_valid_next = sweep_read || lone_read;
    end
    if (!request_hold && (sweep_read || lone_read)) begin
      request_sweep_next  = sweep_read;
      request_reader_next = reader;
      request_index_next  = sweep_read ? sweep_after : reader_position;
    end

    if (setup_walk && setup_sweep) begin
      sweep_next = setup_record;
    end else if (sweep_grant) begin
      sweep_next = sweep + 1'b1;
    end

    // Reads in flight, for freeing, each loaded with its valid bit
    if (walker_grant) begin
      inflight_index_next[0]  = walker_index;
      inflight_sweep_next[0]  = request_sweep;
      inflight_reader_next[0] = request_reader;
    end
    if (inflight_valid[0]) begin
      inflight_index_next[1]  = inflight_index[0];
      inflight_sweep_next[1]  = inflight_sweep[0];
      inflight_reader_next[1] = inflight_reader[0];
    end

    if (queue_push) begin
      queue_tail_next              = queue_tail + 1'b1;
      queue_valid_next[queue_tail] = 1'b1;
      queue_acked_next[queue_tail] = push_acked;
    end

    // A popped record is live, so only this cycle's acknowledgement can cover it
    if (kept_pop) begin
      engine_sequence_next = queue_sequence[queue_head];
      engine_select_next   = queue_select[queue_head];
      engine_acked_next    = queue_covered[queue_head];
    end

    if (queue_pop) begin
      queue_head_next             = queue_head + 1'b1;
      queue_valid_next[queue_head] = 1'b0;
    end
    if (link_held) begin
      queue_head_next  = '0;
      queue_tail_next  = '0;
      queue_count_next = '0;
      queue_valid_next = '0;
    end

    if (!rst_n) begin
      decide_valid_next    = 1'b0;
      candidate_valid_next = 1'b0;
      commit_hold_next     = '0;
      setup_valid_next     = 1'b0;
      timer_written_next   = 1'b0;
      release_busy_next    = 1'b0;
      last_reader_next     = '0;
      lone_turn_next       = 1'b0;
      request_valid_next   = 1'b0;
      sweep_next           = '0;
      inflight_next        = '0;
      inflight_valid_next  = '0;
      queue_head_next      = '0;
      queue_tail_next      = '0;
      queue_count_next     = '0;
      queue_valid_next     = '0;
      queue_acked_next     = '0;
      engine_select_next   = '0;
      engine_acked_next    = 1'b0;
      dropped_next         = 1'b0;
      fail_event_next      = 1'b0;
    end
  end

  always_ff @(posedge branch_clk) begin
    pending_any     <= pending_any_next;
    pending_select  <= pending_select_next;
    pending_stream  <= pending_stream_next;
    decide_valid    <= decide_valid_next;
    candidate_valid <= candidate_valid_next;
    commit_hold     <= commit_hold_next;
    setup_valid     <= setup_valid_next;
    timer_written_q <= timer_written_next;
    release_busy    <= release_busy_next;
    last_reader     <= last_reader_next;
    lone_turn       <= lone_turn_next;
    request_valid   <= request_valid_next;
    request_sweep   <= request_sweep_next;
    request_reader  <= request_reader_next;
    request_index   <= request_index_next;
    sweep           <= sweep_next;
    inflight        <= inflight_next;
    inflight_valid  <= inflight_valid_next;
    inflight_sweep  <= inflight_sweep_next;
    for (int i = 0; i < 2; i++) begin
      inflight_index[i]  <= inflight_index_next[i];
      inflight_reader[i] <= inflight_reader_next[i];
    end
    queue_head      <= queue_head_next;
    queue_tail      <= queue_tail_next;
    queue_count     <= queue_count_next;
    queue_valid     <= queue_valid_next;
    queue_acked     <= queue_acked_next;
    engine_sequence <= engine_sequence_next;
    engine_select   <= engine_select_next;
    engine_acked    <= engine_acked_next;
    dropped_q       <= dropped_next;
    fail_event      <= fail_event_next;
  end

  // ==========================================================================
  // Branch gates S1 and S2, on one enable
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic branch_terms;
  logic branch_work;
  logic branch_enable;

  assign branch_terms  = message_valid || unacked_any || link_down || link_down_q || timer_written;
  assign branch_work   = decide_valid || candidate_valid || pending_any || setup_valid || request_valid ||
                         (inflight != '0) || (inflight_valid != '0) || (queue_count != '0) ||
                         ((in_replay | walk | pending | end_valid | timer_active) != '0) ||
                         timer_written_q || release_busy || fail_event || dropped_q;
  assign branch_enable = scheduler_active || branch_terms || branch_reset;
  assign branch_open   = branch_enable;

  always_ff @(posedge clk) begin
    scheduler_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_s1 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  rtb_clock_gate u_branch_s2 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (context_branch_clk)
  );

  assign decide_active = decide_valid;
  assign walker_active = request_valid;

  // Commit hold equal to the candidate registers
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (commit_hold == ({STREAMS{candidate_valid}} & candidate_select));
    end
  end

  // Closed branches change nothing below them
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (!message_valid && !(message_candidate || pending_any) && !rewind && !timer_written && !timer_written_q);
      assert (queue_enable == '0 && context_enables == '0 && timer_enables == '0);
      assert ({pending_any_next, pending_select_next, pending_stream_next, decide_valid_next, candidate_valid_next,
               commit_hold_next, setup_valid_next, timer_written_next, release_busy_next, last_reader_next,
               lone_turn_next, request_valid_next, request_sweep_next, request_reader_next, request_index_next, sweep_next,
               inflight_next, inflight_valid_next, inflight_index_next[0], inflight_index_next[1], inflight_sweep_next,
               inflight_reader_next[0], inflight_reader_next[1], queue_head_next, queue_tail_next, queue_count_next,
               queue_valid_next, queue_acked_next, engine_sequence_next, engine_select_next, engine_acked_next,
               dropped_next, fail_event_next} ===
              {pending_any, pending_select, pending_stream, decide_valid, candidate_valid,
               commit_hold, setup_valid, timer_written_q, release_busy, last_reader,
               lone_turn, request_valid, request_sweep, request_reader, request_index, sweep,
               inflight, inflight_valid, inflight_index[0], inflight_index[1], inflight_sweep,
               inflight_reader[0], inflight_reader[1], queue_head, queue_tail, queue_count,
               queue_valid, queue_acked, engine_sequence, engine_select, engine_acked,
               dropped_q, fail_event});
    end
  end

endmodule
