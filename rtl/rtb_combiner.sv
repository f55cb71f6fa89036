// ============================================================================
// rtb_combiner.sv : combining slots, packet commit and log writes
// ============================================================================

module rtb_combiner
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        branch_reset,
  input  logic                        leaf_reset,
  input  logic                        beat_arriving,
  input  logic                        ingress_active,
  output logic                        combiner_active,
  output logic                        branch_enable,
  output logic                        branch_open,
  output logic                        branch_clk,

  input  logic [7:0]                  window,
  input  logic [STREAMS-1:0]          stream_enable,
  input  logic                        restart_tag_ready,
  input  logic [15:0]                 restart_tag,

  // Beats from ingress
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic                        beat_first,
  input  logic                        beat_last,
  input  logic [255:0]                beat_data,
  input  logic [2:0]                  beat_opcode,
  input  logic [11:0]                 beat_destination,
  input  logic [4:0]                  beat_stream,
  input  logic                        beat_fence,
  input  logic                        beat_ordered,
  input  logic                        beat_small,

  // Epoch state per stream
  input  logic [STREAMS*SEQ_BITS-1:0] last_assigned,
  input  logic [STREAMS-1:0]          epoch_open,
  input  logic [STREAMS-1:0]          epoch_full,
  input  logic [STREAMS*8-1:0]        epoch_number,
  input  logic                        queue_almost_full,
  input  logic [STREAMS-1:0]          commit_hold,

  // Packet commit
  output logic                        restart_done,
  output logic                        commit_valid,
  output logic [STREAMS-1:0]          commit_streams,
  output logic [STREAMS-1:0]          commit_soon,
  output logic [SEQ_BITS-1:0]         commit_sequence,
  output logic                        commit_new_epoch,
  output logic                        commit_restart,
  output logic [FLIT_BITS-1:0]        commit_flit,
  output logic [2:0]                  commit_length,
  output record_t                     commit_record,
  output logic [1:0]                  saved_credits,

  // Payload write lanes, lane 0 for even flits and lane 1 for odd flits
  output logic [1:0]                  write_valid,
  output logic [1:0][FLIT_BITS-1:0]   write_flit,
  output logic [1:0][255:0]           write_data,
  input  logic [BANKS-1:0]            write_ready,
  output logic [FLIT_BITS-1:0]        flit_write_pointer
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic [255:0] stage_data;
  logic [2:0]   stage_opcode;
  logic [11:0]  stage_destination;
  logic [4:0]   stage_stream;
  logic         stage_fence;
  logic         stage_ordered;
  logic         stage_small;
  logic [STREAMS-1:0] stage_select;
  logic [STREAMS-1:0] first_select;
  logic         stage_done;
  logic         stage_clk;

  assign beat_ready = !stage_valid || stage_done;

  // ==========================================================================
  // Branch gate W2
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic               branch_terms;
  logic               branch_work;
  logic [STREAMS-1:0] slot_active;

  assign branch_terms  = beat_arriving || ingress_active || (slot_active != '0);
  assign branch_enable = combiner_active || branch_terms || branch_reset;

  always_ff @(posedge clk) begin
    combiner_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_w2 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  rtb_clock_gate u_stage_gate (
    .clk       (branch_clk),
    .enable    (beat_ready && beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first       <= beat_first;
    stage_last        <= beat_last;
    stage_data        <= beat_data;
    stage_opcode      <= beat_opcode;
    stage_destination <= beat_destination;
    stage_stream      <= beat_stream;
    stage_fence       <= beat_fence;
    stage_ordered     <= beat_ordered;
    stage_small       <= beat_small;
    for (int s = 0; s < STREAMS; s++) begin
      stage_select[s] <= (beat_stream == 5'(s));
      first_select[s] <= beat_first && (beat_stream == 5'(s));
    end
  end

  // ==========================================================================
  // Request in assembly
  // ==========================================================================

  logic                 request_active;
  logic                 head_pending;
  logic [FLIT_BITS-1:0] request_flit;
  logic [2:0]           request_beats;
  logic [255:64]        head_payload;
  logic [2:0]           head_opcode;
  logic [11:0]          head_destination;
  logic [4:0]           head_stream;
  logic                 head_fence;

  // Waiting head flit: a complete request whose head flit has not committed
  // when the next request's first beat is taken moves here
  logic                 wait_valid;
  logic [FLIT_BITS-1:0] wait_flit;
  logic [2:0]           wait_beats;
  logic [255:64]        wait_payload;
  logic [2:0]           wait_opcode;
  logic [11:0]          wait_destination;
  logic [4:0]           wait_stream;
  logic                 wait_fence;
  logic [FLIT_BITS-1:0] write_pointer;

  // Restart packets after reset
  logic       restart_active;
  logic [4:0] restart_stream;

  // ==========================================================================
  // Combining slots
  // ==========================================================================

  logic [STREAMS-1:0] slot_open;
  logic [STREAMS-1:0] slot_ready;
  logic [STREAMS-1:0] slot_fence;
  logic [11:0]        slot_destination [STREAMS];
  logic [1:0]         slot_count       [STREAMS];
  logic [191:0]       slot_payload     [STREAMS];

  // Stage beat against its stream's slot
  logic         stage_combine;
  logic         own_open;
  logic         own_fence;
  logic [11:0]  own_destination;
  logic [1:0]   own_count;
  logic [191:0] own_payload;
  logic         mergeable;

  // A small put with the ordered flag still forms a one-element packet, but never merges
  assign stage_combine = stage_valid && stage_first && stage_small;

  always_comb begin
    own_fence       = 1'b0;
    own_destination = '0;
    own_count       = '0;
    own_payload     = '0;
    for (int s = 0; s < STREAMS; s++) begin
      own_fence       = own_fence       | (stage_select[s] & slot_fence[s]);
      own_destination = own_destination | ({12{stage_select[s]}} & slot_destination[s]);
      own_count       = own_count       | ({2{stage_select[s]}} & slot_count[s]);
      own_payload     = own_payload     | ({192{stage_select[s]}} & slot_payload[s]);
    end
  end

  // The stage select feeds several hundred data loads and arrives late. The
  // slot checks are read on first beats only, so they take a copy of the
  // select that is loaded with the first flag and has a fanout of three. Each
  // slot is matched against the staged beat from registers, and the copy only
  // picks the match.
  logic [STREAMS-1:0] slot_match;
  logic [STREAMS-1:0] slot_stop;

  for (genvar s = 0; s < STREAMS; s++) begin : g_match
    assign slot_match[s] = slot_open[s] && !slot_ready[s] && (slot_destination[s] == stage_destination) &&
                           (slot_count[s] != 2'd3);
    assign slot_stop[s]  = ((slot_fence[s] || !epoch_open[s]) && epoch_full[s]) || commit_hold[s];
  end

  assign own_open  = (first_select & slot_open) != '0;
  assign mergeable = !stage_fence && !stage_ordered && ((first_select & slot_match) != '0);

  // A first beat that its stream's open slot cannot take hands the slot over
  logic stage_handoff;

  assign stage_handoff = !restart_active && stage_valid && stage_first && own_open && !(stage_small && mergeable);

  // Due slot to hand over when the stage does not, lowest stream first. The
  // stage's own stream is left to the stage.
  logic [STREAMS-1:0] pick_candidates;
  logic [STREAMS-1:0] pick_select;
  logic               pick_any;

  assign pick_candidates = slot_ready & ~({STREAMS{stage_valid}} & stage_select);
  assign pick_select     = pick_candidates & ~(pick_candidates - 1'b1);
  assign pick_any        = pick_candidates != '0;

  // ==========================================================================
  // Closed packets
  // ==========================================================================

  // A closed slot's packet waits here for its commit, so the slot can open again
  // in the same cycle. Two entries, oldest first. A push needs a free entry at
  // the start of the cycle, which keeps the commit decision out of the slot
  // gate enables. The push takes the packet's flit from the write pointer, so
  // flits stay in commit order. An entry counts the head flits ahead of it,
  // which commit first.
  logic [1:0]         closed_valid;
  logic [1:0]         closed_heads [2];
  logic               closed_read;
  logic               closed_write;
  logic               closed_empty;
  logic               closed_full;
  logic [STREAMS-1:0] closed_select      [2];
  logic [4:0]         closed_stream      [2];
  logic               closed_fence       [2];
  logic [11:0]        closed_destination [2];
  logic [1:0]         closed_elements    [2];
  logic [191:0]       closed_payload     [2];
  logic [FLIT_BITS-1:0] closed_flit      [2];

  assign closed_empty = closed_valid == 2'b00;
  assign closed_full  = closed_valid == 2'b11;

  // Oldest entry
  logic [STREAMS-1:0] oldest_select;
  logic               oldest_ahead;
  logic [FLIT_BITS-1:0] oldest_flit;
  logic [4:0]         oldest_stream;
  logic               oldest_fence;
  logic [11:0]        oldest_destination;
  logic [1:0]         oldest_elements;
  logic [191:0]       oldest_payload;

  assign oldest_select      = closed_select[closed_read];
  assign oldest_ahead       = closed_valid[closed_read] && (closed_heads[closed_read] == 2'd0);
  assign oldest_flit        = closed_flit[closed_read];
  assign oldest_stream      = closed_stream[closed_read];
  assign oldest_fence       = closed_fence[closed_read];
  assign oldest_destination = closed_destination[closed_read];
  assign oldest_elements    = closed_elements[closed_read];
  assign oldest_payload     = closed_payload[closed_read];

  // Push source: the stage's stream, else the picked slot
  logic [STREAMS-1:0] push_select;
  logic [4:0]         push_stream;
  logic               push_fence;
  logic [11:0]        push_destination;
  logic [1:0]         push_elements;
  logic [191:0]       push_payload;
  logic               push_try;
  logic               pick_allowed;

  // No flit is taken between the beats of a request, so a due slot is pushed
  // only while no request is in assembly or its last beat has been taken
  assign pick_allowed = !request_active || head_pending;
  assign push_select  = stage_handoff ? stage_select : pick_select;
  assign push_try     = (stage_handoff || (pick_any && pick_allowed)) && !closed_full;

  // Both sources are read in parallel and the handoff picks one, because the
  // handoff comes from the merge check and is late
  logic [4:0]   own_stream;
  logic [4:0]   pick_stream;
  logic         pick_fence;
  logic [11:0]  pick_destination;
  logic [1:0]   pick_elements;
  logic [191:0] pick_payload;

  always_comb begin
    own_stream       = '0;
    pick_stream      = '0;
    pick_fence       = 1'b0;
    pick_destination = '0;
    pick_elements    = '0;
    pick_payload     = '0;
    for (int s = 0; s < STREAMS; s++) begin
      own_stream       = own_stream       | ({5{stage_select[s]}} & 5'(s));
      pick_stream      = pick_stream      | ({5{pick_select[s]}} & 5'(s));
      pick_fence       = pick_fence       | (pick_select[s] & slot_fence[s]);
      pick_destination = pick_destination | ({12{pick_select[s]}} & slot_destination[s]);
      pick_elements    = pick_elements    | ({2{pick_select[s]}} & slot_count[s]);
      pick_payload     = pick_payload     | ({192{pick_select[s]}} & slot_payload[s]);
    end
  end

  assign push_stream      = stage_handoff ? own_stream : pick_stream;
  assign push_fence       = stage_handoff ? own_fence : pick_fence;
  assign push_destination = stage_handoff ? own_destination : pick_destination;
  assign push_elements    = stage_handoff ? own_count : pick_elements;
  assign push_payload     = stage_handoff ? own_payload : pick_payload;

  // An entry loads whenever a push may go to it. It counts only once marked
  // valid. Reset clears the stream fields, which the commit outputs show while
  // nothing commits.
  for (genvar k = 0; k < 2; k++) begin : g_closed
    logic               entry_clk;
    logic [STREAMS-1:0] select_q;
    logic [4:0]         stream_q;
    logic               fence_q;
    logic [11:0]        destination_q;
    logic [1:0]         elements_q;
    logic [191:0]       payload_q;
    logic [FLIT_BITS-1:0] flit_q;

    rtb_clock_gate u_entry_gate (
      .clk       (branch_clk),
      .enable    (leaf_reset || (push_try && (closed_write == 1'(k)))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        select_q <= '0;
        stream_q <= '0;
      end else begin
        select_q <= push_select;
        stream_q <= push_stream;
      end
      fence_q       <= push_fence;
      destination_q <= push_destination;
      elements_q    <= push_elements;
      payload_q     <= push_payload;
      flit_q        <= write_pointer;
    end

    assign closed_select[k]      = select_q;
    assign closed_stream[k]      = stream_q;
    assign closed_fence[k]       = fence_q;
    assign closed_destination[k] = destination_q;
    assign closed_elements[k]    = elements_q;
    assign closed_payload[k]     = payload_q;
    assign closed_flit[k]        = flit_q;
  end

  logic                 body_beat;
  logic                 alone_beat;
  logic [FLIT_BITS-1:0] body_flit;

  assign body_beat  = stage_valid && !stage_first;
  assign alone_beat = stage_valid && stage_first && !stage_combine;
  assign body_flit  = request_flit + FLIT_BITS'(request_beats);

  // Oldest head flit: the waiting one, else the head register's
  logic                 front_pending;
  logic [STREAMS-1:0]   head_select;
  logic [STREAMS-1:0]   wait_select;
  logic [STREAMS-1:0]   front_select;
  logic [FLIT_BITS-1:0] front_flit;
  logic [2:0]           front_beats;
  logic [255:64]        front_payload;
  logic [2:0]           front_opcode;
  logic [11:0]          front_destination;
  logic [4:0]           front_stream;
  logic                 front_fence;

  assign front_pending     = wait_valid || head_pending;
  assign front_select      = wait_valid ? wait_select : head_select;
  assign front_flit        = wait_valid ? wait_flit : request_flit;
  assign front_beats       = wait_valid ? wait_beats : request_beats;
  assign front_payload     = wait_valid ? wait_payload : head_payload;
  assign front_opcode      = wait_valid ? wait_opcode : head_opcode;
  assign front_destination = wait_valid ? wait_destination : head_destination;
  assign front_stream      = wait_valid ? wait_stream : head_stream;
  assign front_fence       = wait_valid ? wait_fence : head_fence;

  // ==========================================================================
  // Commit and write selection
  // ==========================================================================

  logic                 commit_want;
  logic [4:0]           stream;
  logic [FLIT_BITS-1:0] flit;
  logic                 fence;
  logic                 restart;
  logic                 new_epoch;
  logic                 commit_ok;
  logic [7:0]           epoch;
  logic [2:0]           length;
  logic [1:0]           elements;
  logic [2:0]           opcode;
  logic [11:0]          destination;
  logic [63:0]          header;
  logic [255:64]        payload;

  // Closed packets ahead of the request commit before its head flit, also
  // between its body beats when the two flits take different write lanes. A
  // handed-over slot commits straight from the slot only while no closed
  // packet waits, so that it never passes an older packet of its stream.
  // The kinds are one-hot, and only the stage's own kind waits for the handoff.
  logic restart_kind;
  logic oldest_kind;
  logic head_kind;
  logic own_room;
  logic own_kind;

  assign restart_kind = restart_active;
  assign oldest_kind  = !restart_active && oldest_ahead;
  assign head_kind    = !restart_active && !oldest_ahead && front_pending;
  assign own_room     = !restart_active && !oldest_ahead && !front_pending && closed_empty;
  assign own_kind     = own_room && stage_handoff;

  // A body beat keeps its lane, and a parked body beat holds its lane. A head
  // flit waits while a body beat is parked, so every flit of a logged packet
  // has reached its bank.
  logic [1:0] parked;
  logic       pointer_want;
  logic       oldest_want;
  logic       head_want;

  assign pointer_want = !parked[write_pointer[0]] && !(body_beat && (write_pointer[0] == body_flit[0]));
  assign oldest_want  = !parked[oldest_flit[0]] && !(body_beat && (oldest_flit[0] == body_flit[0]));
  assign head_want    = !parked[front_flit[0]] && !(body_beat && (front_flit[0] == body_flit[0])) && (parked == '0);

  assign commit_want = (restart_kind && restart_tag_ready && pointer_want) || (oldest_kind && oldest_want) ||
                       (head_kind && head_want) || (own_kind && pointer_want);

  // Epoch number and last sequence of each registered select
  logic [STREAMS-1:0]  restart_select;
  logic [7:0]          head_number;
  logic [7:0]          own_number;
  logic [7:0]          oldest_number;
  logic [SEQ_BITS-1:0] head_assigned;
  logic [SEQ_BITS-1:0] own_assigned;
  logic [SEQ_BITS-1:0] oldest_assigned;

  always_comb begin
    head_number     = '0;
    own_number      = '0;
    oldest_number   = '0;
    head_assigned   = '0;
    own_assigned    = '0;
    oldest_assigned = '0;
    for (int s = 0; s < STREAMS; s++) begin
      head_number     = head_number     | ({8{front_select[s]}} & epoch_number[s*8 +: 8]);
      own_number      = own_number      | ({8{stage_select[s]}} & epoch_number[s*8 +: 8]);
      oldest_number   = oldest_number   | ({8{oldest_select[s]}} & epoch_number[s*8 +: 8]);
      head_assigned   = head_assigned   | ({SEQ_BITS{front_select[s]}} & last_assigned[s*SEQ_BITS +: SEQ_BITS]);
      own_assigned    = own_assigned    | ({SEQ_BITS{stage_select[s]}} & last_assigned[s*SEQ_BITS +: SEQ_BITS]);
      oldest_assigned = oldest_assigned | ({SEQ_BITS{oldest_select[s]}} & last_assigned[s*SEQ_BITS +: SEQ_BITS]);
    end
  end

  // Epoch flags of each registered select
  logic open_head;
  logic open_own;
  logic open_oldest;
  logic full_restart;
  logic full_head;
  logic full_own;
  logic full_oldest;
  logic new_head;
  logic new_own;
  logic new_oldest;

  assign open_head    = (front_select & epoch_open) != '0;
  assign open_own     = (stage_select & epoch_open) != '0;
  assign open_oldest  = (oldest_select & epoch_open) != '0;
  assign full_restart = (restart_select & epoch_full) != '0;
  assign full_head    = (front_select & epoch_full) != '0;
  assign full_own     = (stage_select & epoch_full) != '0;
  assign full_oldest  = (oldest_select & epoch_full) != '0;
  assign new_head     = front_fence || !open_head;
  assign new_own      = own_fence || !open_own;
  assign new_oldest   = oldest_fence || !open_oldest;

  // Sequence and epoch of each source, so that no adder follows the kind
  logic [SEQ_BITS-1:0] head_sequence;
  logic [SEQ_BITS-1:0] own_sequence;
  logic [SEQ_BITS-1:0] oldest_sequence;
  logic [7:0]          head_epoch;
  logic [7:0]          own_epoch;
  logic [7:0]          oldest_epoch;

  assign head_sequence   = head_assigned + 1'b1;
  assign own_sequence    = own_assigned + 1'b1;
  assign oldest_sequence = oldest_assigned + 1'b1;
  assign head_epoch      = new_head ? head_number + 1'b1 : head_number;
  assign own_epoch       = new_own ? own_number + 1'b1 : own_number;
  assign oldest_epoch    = new_oldest ? oldest_number + 1'b1 : oldest_number;

  // Commit fields from the registered kinds, the oldest entry's when none of
  // them commits
  logic [STREAMS-1:0]   other_select;
  logic [4:0]           other_stream;
  logic [FLIT_BITS-1:0] other_flit;
  logic                 other_fence;
  logic                 other_restart;
  logic                 other_new_epoch;
  logic [SEQ_BITS-1:0]  other_sequence;
  logic [7:0]           other_epoch;
  logic [2:0]           other_length;
  logic [1:0]           other_elements;
  logic [2:0]           other_opcode;
  logic [11:0]          other_destination;
  logic [255:64]        other_payload;

  always_comb begin
    other_select      = oldest_select;
    other_stream      = oldest_stream;
    other_flit        = oldest_flit;
    other_fence       = oldest_fence;
    other_restart     = 1'b0;
    other_new_epoch   = new_oldest;
    other_sequence    = oldest_sequence;
    other_epoch       = oldest_epoch;
    other_length      = '0;
    other_elements    = oldest_elements;
    other_opcode      = OP_PUT;
    other_destination = oldest_destination;
    other_payload     = oldest_payload;
    if (restart_kind) begin
      other_select      = restart_select;
      other_stream      = restart_stream;
      other_flit        = write_pointer;
      other_fence       = 1'b0;
      other_restart     = 1'b1;
      other_new_epoch   = 1'b1;
      other_sequence    = '0;
      other_epoch       = '0;
      other_elements    = '0;
      other_opcode      = OP_RESTART;
      other_destination = '0;
      other_payload     = {176'd0, restart_tag};
    end else if (head_kind) begin
      other_select      = front_select;
      other_stream      = front_stream;
      other_flit        = front_flit;
      other_fence       = front_fence;
      other_new_epoch   = new_head;
      other_sequence    = head_sequence;
      other_epoch       = head_epoch;
      other_length      = front_beats - 1'b1;
      other_elements    = '0;
      other_opcode      = front_opcode;
      other_destination = front_destination;
      other_payload     = front_payload;
    end
  end

  // The stage's own slot last
  logic [STREAMS-1:0] commit_select;

  always_comb begin
    commit_select   = other_select;
    stream          = other_stream;
    flit            = other_flit;
    fence           = other_fence;
    restart         = other_restart;
    new_epoch       = other_new_epoch;
    commit_sequence = other_sequence;
    epoch           = other_epoch;
    length          = other_length;
    elements        = other_elements;
    opcode          = other_opcode;
    destination     = other_destination;
    payload         = other_payload;
    if (own_kind) begin
      commit_select   = stage_select;
      stream          = stage_stream;
      flit            = write_pointer;
      fence           = own_fence;
      restart         = 1'b0;
      new_epoch       = new_own;
      commit_sequence = own_sequence;
      epoch           = own_epoch;
      length          = '0;
      elements        = own_count;
      opcode          = OP_PUT;
      destination     = own_destination;
      payload         = own_payload;
    end
  end

  logic own_commit;
  logic closed_pop;
  logic head_commit;
  logic restart_commit;
  logic stage_push;
  logic pick_push;
  logic closed_push;
  logic pointer_commit;

  // Bank ready, epoch room and rewind hold of each source from registers. A
  // stream whose rewind is decided in this cycle does not commit, so that the
  // rewind lookup sees every packet of it. The hold comes from scheduler registers.
  logic restart_ok;
  logic oldest_ok;
  logic head_ok;
  logic own_ok;
  logic own_due;

  assign restart_ok = restart_tag_ready && pointer_want && write_ready[write_pointer[2:0]] && !full_restart &&
                      ((restart_select & commit_hold) == '0);
  assign oldest_ok  = oldest_want && write_ready[oldest_flit[2:0]] && !(new_oldest && full_oldest) &&
                      ((oldest_select & commit_hold) == '0);
  assign head_ok    = head_want && write_ready[front_flit[2:0]] && !(new_head && full_head) &&
                      ((front_select & commit_hold) == '0);
  assign own_ok     = pointer_want && write_ready[write_pointer[2:0]] && ((first_select & slot_stop) == '0);

  // The stage's own commit once its slot is handed over
  assign own_due = own_room && own_ok && !queue_almost_full;

  assign restart_commit = restart_kind && restart_ok && !queue_almost_full;
  assign closed_pop     = oldest_kind && oldest_ok && !queue_almost_full;
  assign head_commit    = head_kind && head_ok && !queue_almost_full;
  assign own_commit     = own_due && stage_handoff;
  assign commit_ok      = restart_commit || closed_pop || head_commit || own_commit;
  assign pointer_commit = restart_commit || own_commit;

  // A handed-over slot that does not commit at once is pushed
  assign stage_push  = stage_handoff && !closed_full && !own_commit;
  assign pick_push   = pick_any && pick_allowed && !closed_full && !stage_handoff;
  assign closed_push = stage_push || pick_push;

  assign header = {commit_sequence, epoch, restart, fence, length, elements, opcode, stream, destination, 13'd0};

  assign commit_valid     = commit_ok;
  assign commit_streams   = commit_select;
  assign commit_new_epoch = new_epoch;
  assign commit_restart   = restart;
  assign commit_flit      = flit;
  assign commit_length    = length;

  assign commit_record.opcode          = opcode;
  assign commit_record.epoch           = epoch;
  assign commit_record.stream          = stream;
  assign commit_record.restart         = restart;
  assign commit_record.sequence_number = commit_sequence;
  assign commit_record.flit            = flit;
  assign commit_record.length          = length;

  // ==========================================================================
  // Stage beat processing
  // ==========================================================================

  logic                 body_write;
  logic                 alone_take;
  logic                 combine_take;


  // A small put is taken at once unless its slot must be handed over and both
  // entries are full. A request's first beat is taken while a head register is
  // free, in the cycle in which its stream's open slot commits or is pushed.
  // A commit never takes a body beat's lane, so a body beat is written
  // whenever its bank is ready.
  always_comb begin
    body_write   = 1'b0;
    alone_take   = 1'b0;
    combine_take = 1'b0;
    if (!restart_active && stage_valid) begin
      if (body_beat) begin
        body_write = !parked[body_flit[0]];
      end else if (alone_beat) begin
        // Such a beat is no small put, so an open slot is always handed over and
        // the take needs no merge check
        alone_take = !(request_active && wait_valid && !head_commit) && (!own_open || own_due || !closed_full);
      end else begin
        combine_take = !own_open || mergeable || !closed_full;
      end
    end
  end

  assign stage_done = body_write || alone_take || combine_take;

  // ==========================================================================
  // Write lane registers
  // ==========================================================================

  // A lane's gate opens for every wanted commit and every body beat of its
  // lane, so that no bank, epoch or queue condition reaches its enable. A load
  // that is not written is left out by write_valid.
  logic [1:0] lane_commit;
  logic [1:0] lane_body;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic lane_clk;

    assign lane_commit[l] = commit_want && (flit[0] == 1'(l));
    assign lane_body[l]   = body_beat && (body_flit[0] == 1'(l)) && !parked[l];

    rtb_clock_gate u_write_gate (
      .clk       (branch_clk),
      .enable    (lane_commit[l] || lane_body[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (lane_commit[l]) begin
        write_flit[l] <= flit;
        write_data[l] <= {payload, header};
      end else begin
        write_flit[l] <= body_flit;
        write_data[l] <= stage_data;
      end
    end
  end

  // ==========================================================================
  // Request and pointer state
  // ==========================================================================

  logic head_clk;

  rtb_clock_gate u_head_gate (
    .clk       (branch_clk),
    .enable    (alone_take),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_payload     <= stage_data[255:64];
    head_opcode      <= stage_opcode;
    head_destination <= stage_destination;
    head_stream      <= stage_stream;
    for (int s = 0; s < STREAMS; s++) begin
      head_select[s] <= (stage_stream == 5'(s));
    end
    head_fence       <= stage_fence;
  end

  // Loaded whenever the head register may move, and counted only when it does
  logic wait_clk;
  logic head_move;

  assign head_move = alone_take && request_active && (wait_valid || !head_commit);

  rtb_clock_gate u_wait_gate (
    .clk       (branch_clk),
    .enable    (alone_beat && request_active && (!wait_valid || head_commit)),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_flit        <= request_flit;
    wait_beats       <= request_beats;
    wait_payload     <= head_payload;
    wait_opcode      <= head_opcode;
    wait_destination <= head_destination;
    wait_stream      <= head_stream;
    wait_select      <= head_select;
    wait_fence       <= head_fence;
  end

  assign flit_write_pointer = write_pointer;


  // ==========================================================================
  // Streams that may commit in the next cycle
  // ==========================================================================

  // The epoch tracker's clock gates take this register as their enable, so no
  // commit logic lies in front of them. It may name more streams than commit, but
  // never fewer: the restart counter's stream and the one after it, the request's
  // stream while a request is in assembly or a beat waits, the staged beat's
  // stream, the stream of a beat that is arriving at the stage, every due slot
  // and every closed packet.
  logic [STREAMS-1:0] commit_soon_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      commit_soon_next[s] = !rst_n || slot_ready[s] ||
                            (stage_valid && stage_select[s]) ||
                            (beat_valid && beat_stream == 5'(s)) ||
                            (closed_valid[0] && closed_select[0][s]) ||
                            (closed_valid[1] && closed_select[1][s]) ||
                            (head_select[s] && (request_active || head_pending || stage_valid)) ||
                            (wait_valid && wait_select[s]) ||
                            (restart_active && (restart_select[s] || (s > 0 && restart_select[(s + STREAMS - 1) % STREAMS])));
    end
  end

  // ==========================================================================
  // Registers behind W2
  // ==========================================================================

  logic                 stage_valid_next;
  logic [1:0]           closed_valid_next;
  logic [1:0]           closed_heads_next [2];
  logic                 wait_valid_next;
  logic                 closed_read_next;
  logic                 closed_write_next;
  logic [1:0]           write_valid_next;
  logic [1:0]           parked_next;
  logic                 restart_active_next;
  logic [4:0]           restart_stream_next;
  logic [STREAMS-1:0]   restart_select_next;
  logic                 restart_done_next;
  logic                 request_active_next;
  logic                 head_pending_next;
  logic [2:0]           request_beats_next;
  logic [FLIT_BITS-1:0] request_flit_next;
  logic [FLIT_BITS-1:0] write_pointer_next;
  logic [1:0]           saved_credits_next;

  always_comb begin
    stage_valid_next    = beat_ready ? beat_valid : stage_valid;
    closed_valid_next   = closed_valid;
    closed_read_next    = closed_read;
    closed_write_next   = closed_write;
    // A body beat whose bank is not ready parks in its lane register and is
    // written once the bank is ready
    for (int l = 0; l < 2; l++) begin
      write_valid_next[l] = (commit_ok && lane_commit[l]) ||
                            (body_write && lane_body[l] && write_ready[body_flit[2:0]]) ||
                            (parked[l] && write_ready[write_flit[l][2:0]]);
      parked_next[l]      = (body_write && lane_body[l] && !write_ready[body_flit[2:0]]) ||
                            (parked[l] && !write_ready[write_flit[l][2:0]]);
    end
    restart_active_next = restart_active;
    restart_stream_next = restart_stream;
    restart_select_next = restart_select;
    restart_done_next   = restart_done;
    request_active_next = request_active;
    head_pending_next   = head_pending;
    request_beats_next  = request_beats;
    request_flit_next   = request_flit;

    // A first beat taken beside a slot commit or push follows the slot's flit
    write_pointer_next = write_pointer + FLIT_BITS'(pointer_commit) + FLIT_BITS'(closed_push) +
                         FLIT_BITS'(alone_take || body_write);

    // Closed packet entries. A pushed entry follows every head flit that
    // waits after this cycle, and each head flit's commit counts down.
    for (int k = 0; k < 2; k++) begin
      closed_heads_next[k] = closed_heads[k];
      if (head_commit && closed_heads[k] != 2'd0) begin
        closed_heads_next[k] = closed_heads[k] - 1'b1;
      end
    end
    if (closed_pop) begin
      closed_valid_next[closed_read] = 1'b0;
      closed_read_next               = !closed_read;
    end
    if (closed_push) begin
      closed_valid_next[closed_write] = 1'b1;
      closed_heads_next[closed_write] = 2'(wait_valid) + 2'(head_pending) - 2'(head_commit);
      closed_write_next               = !closed_write;
    end

    // Waiting head flit
    wait_valid_next = head_move || (wait_valid && !head_commit);

    // Credits saved by combining, k - 1 of each kind
    saved_credits_next = '0;
    if ((own_commit || closed_pop) && elements != '0) begin
      saved_credits_next = elements - 1'b1;
    end

    if (restart_active && commit_ok) begin
      restart_stream_next = restart_stream + 1'b1;
      restart_select_next = restart_select << 1;
      if (restart_stream == 5'(STREAMS - 1)) begin
        restart_active_next = 1'b0;
        restart_done_next   = 1'b1;
      end
    end

    if (head_commit && !wait_valid) begin
      head_pending_next   = 1'b0;
      request_active_next = 1'b0;
    end

    if (alone_take) begin
      request_active_next = 1'b1;
      head_pending_next   = stage_last;
      request_flit_next   = write_pointer + FLIT_BITS'(pointer_commit) + FLIT_BITS'(closed_push);
      request_beats_next  = 3'd1;
    end else if (body_write) begin
      request_beats_next = request_beats + 1'b1;
      head_pending_next  = stage_last;
    end

    if (!rst_n) begin
      stage_valid_next    = 1'b0;
      closed_valid_next   = '0;
      closed_heads_next   = '{default: '0};
      wait_valid_next     = 1'b0;
      closed_read_next    = 1'b0;
      closed_write_next   = 1'b0;
      write_valid_next    = '0;
      parked_next         = '0;
      restart_active_next = 1'b1;
      restart_stream_next = '0;
      restart_select_next = STREAMS'(1);
      restart_done_next   = 1'b0;
      request_active_next = 1'b0;
      head_pending_next   = 1'b0;
      request_beats_next  = '0;
      request_flit_next   = '0;
      write_pointer_next  = '0;
      saved_credits_next  = '0;
    end
  end

  always_ff @(posedge branch_clk) begin
    stage_valid    <= stage_valid_next;
    closed_valid   <= closed_valid_next;
    closed_heads   <= closed_heads_next;
    wait_valid     <= wait_valid_next;
    closed_read    <= closed_read_next;
    closed_write   <= closed_write_next;
    write_valid    <= write_valid_next;
    parked         <= parked_next;
    restart_active <= restart_active_next;
    restart_stream <= restart_stream_next;
    restart_select <= restart_select_next;
    restart_done   <= restart_done_next;
    request_active <= request_active_next;
    head_pending   <= head_pending_next;
    request_beats  <= request_beats_next;
    request_flit   <= request_flit_next;
    write_pointer  <= write_pointer_next;
    saved_credits  <= saved_credits_next;
    commit_soon    <= commit_soon_next;
  end

  // A request in assembly holds the branch open, because commit_soon then keeps
  // the epoch tracker's gate enables of its stream high
  assign branch_work = stage_valid || head_pending || request_active || wait_valid || (closed_valid != '0) || restart_active ||
                       (write_valid != '0) || (parked != '0) || (saved_credits != '0) || !restart_tag_ready;

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (!(beat_ready && beat_valid) && !push_try && !(commit_want || body_beat) && !alone_take && !(alone_beat && request_active));
      assert ({stage_valid_next, closed_valid_next, closed_heads_next[0], closed_heads_next[1], wait_valid_next,
               closed_read_next, closed_write_next,
               write_valid_next, parked_next, restart_active_next, restart_stream_next, restart_select_next, restart_done_next,
               request_active_next, head_pending_next, request_beats_next, request_flit_next, write_pointer_next,
               saved_credits_next, commit_soon_next} ===
              {stage_valid, closed_valid, closed_heads[0], closed_heads[1], wait_valid,
               closed_read, closed_write,
               write_valid, parked, restart_active, restart_stream, restart_select, restart_done,
               request_active, head_pending, request_beats, request_flit, write_pointer,
               saved_credits, commit_soon});
    end
  end

  // Enable and order checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!commit_want || (commit_select & ~commit_soon) == '0);
      assert (!closed_push || !closed_full);
      assert (!closed_pop || !closed_empty);
      assert (!own_commit || closed_empty);
      assert (!closed_push || !request_active || head_pending);
      assert (!head_commit || !oldest_ahead);
      assert (!wait_valid || head_pending || request_active);
      assert (!head_move || !wait_valid || head_commit);
      assert ((lane_commit & lane_body) == '0);
      assert (!(stage_push && pick_push));
      assert (!(alone_beat && !restart_active && own_open) || stage_handoff);
      assert (!stage_valid || first_select == (stage_select & {STREAMS{stage_first}}));
      assert (!pick_push || (pick_select & slot_ready) != '0);
    end
  end

  // ==========================================================================
  // Slot state per stream
  // ==========================================================================

  // Branch gates W3 to W6, one for each pair of streams
  localparam int SLOT_PAIRS = (STREAMS + 1) / 2;

  logic [SLOT_PAIRS-1:0] pair_enable;

  assign branch_open = branch_enable || (pair_enable != '0);
  logic [SLOT_PAIRS-1:0] pair_clk;
  logic [SLOT_PAIRS-1:0] pair_active;
  logic [STREAMS-1:0]    slot_work;
  logic [STREAMS-1:0]    slot_leaf_enable;

  for (genvar k = 0; k < SLOT_PAIRS; k++) begin : g_slot_branch
    logic pair_work;

    if (2 * k + 1 < STREAMS) begin : g_two
      assign pair_work = slot_work[2*k] || slot_work[2*k+1];
    end else begin : g_one
      assign pair_work = slot_work[2*k];
    end

    assign pair_enable[k] = pair_active[k] || stage_valid || branch_reset;

    always_ff @(posedge clk) begin
      pair_active[k] <= pair_work || stage_valid;
    end

    rtb_clock_gate u_branch_gate (
      .clk       (clk),
      .enable    (pair_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[k])
    );

    // A closed branch changes nothing below it
    always_ff @(posedge clk) begin
      if (rst_n && !scan_en && !pair_enable[k]) begin
        assert (slot_leaf_enable[2*k] == 1'b0);
        if (2 * k + 1 < STREAMS) begin
          assert (slot_leaf_enable[2*k+1] == 1'b0);
        end
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_slot
    logic        take_hit;
    logic        open_hit;
    logic        merge_hit;
    logic        close_hit;
    logic [7:0]  timer;
    logic        data_clk;
    logic        control_clk;
    logic        control_enable;
    logic        open_q;
    logic        ready_q;
    logic [1:0]  count_q;
    logic [11:0] destination_q;
    logic        fence_q;
    logic [63:0] word0_q;
    logic [63:0] word1_q;
    logic [63:0] word2_q;

    // A small put that its open slot cannot take opens the slot again in the
    // cycle in which the old packet commits or is pushed
    assign take_hit  = combine_take && stage_select[s];
    assign open_hit  = take_hit && !mergeable;
    assign merge_hit = take_hit && mergeable;
    assign close_hit = (stage_select[s] && (own_commit || stage_push)) || (pick_push && pick_select[s]);

    // Registered terms only. The registers hold when the slot is closed and no
    // small put of the stream is staged.
    assign control_enable = leaf_reset || open_q || (stage_combine && stage_select[s]);

    rtb_clock_gate u_control_gate (
      .clk       (pair_clk[s / 2]),
      .enable    (control_enable),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    // Slot data: the first element with the destination when the slot opens, and each
    // further word when it opens (cleared) or when its element merges
    logic word1_clk;
    logic word2_clk;

    rtb_clock_gate u_data_gate (
      .clk       (pair_clk[s / 2]),
      .enable    (open_hit),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    rtb_clock_gate u_word1_gate (
      .clk       (pair_clk[s / 2]),
      .enable    (open_hit || (merge_hit && count_q == 2'd1)),
      .scan_en   (scan_en),
      .gated_clk (word1_clk)
    );

    rtb_clock_gate u_word2_gate (
      .clk       (pair_clk[s / 2]),
      .enable    (open_hit || (merge_hit && count_q == 2'd2)),
      .scan_en   (scan_en),
      .gated_clk (word2_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        open_q  <= 1'b0;
        ready_q <= 1'b0;
        count_q <= '0;
        timer   <= '0;
      end else if (open_hit) begin
        open_q  <= 1'b1;
        ready_q <= (window == '0) || stage_ordered;
        count_q <= 2'd1;
        timer   <= window;
      end else if (close_hit) begin
        open_q  <= 1'b0;
        ready_q <= 1'b0;
        count_q <= '0;
      end else if (open_q) begin
        if (merge_hit) begin
          count_q <= count_q + 1'b1;
        end
        if (timer != '0) begin
          timer <= timer - 1'b1;
        end
        if ((merge_hit && count_q == 2'd2) || timer <= 8'd1 || !stream_enable[s]) begin
          ready_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge data_clk) begin
      destination_q <= stage_destination;
      fence_q       <= stage_fence;
      word0_q       <= stage_data[127:64];
    end

    always_ff @(posedge word1_clk) begin
      word1_q <= {64{!open_hit}} & stage_data[127:64];
    end

    always_ff @(posedge word2_clk) begin
      word2_q <= {64{!open_hit}} & stage_data[127:64];
    end

    assign slot_work[s]        = open_q;
    assign slot_active[s]      = pair_active[s / 2];
    assign slot_leaf_enable[s] = control_enable || open_hit || merge_hit;
    assign slot_open[s]        = open_q;
    assign slot_ready[s]       = ready_q;
    assign slot_count[s]       = count_q;
    assign slot_destination[s] = destination_q;
    assign slot_fence[s]       = fence_q;
    assign slot_payload[s]     = {word2_q, word1_q, word0_q};
  end

endmodule
