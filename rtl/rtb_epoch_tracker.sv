// ============================================================================
// rtb_epoch_tracker.sv : fence epoch tables and one-cycle retirement
// ============================================================================

module rtb_epoch_tracker
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        branch_reset,
  input  logic                        leaf_reset,
  input  logic                        combiner_active,
  input  logic                        decide_active,
  output logic                        branch_open,

  // Packet commit
  input  logic                        commit_valid,
  input  logic [STREAMS-1:0]          commit_streams,
  input  logic [STREAMS-1:0]          commit_soon,     // superset of next cycle's commit_streams
  input  logic [SEQ_BITS-1:0]         commit_sequence,
  input  logic                        commit_new_epoch,
  input  logic                        commit_restart,
  input  logic [FLIT_BITS-1:0]        commit_flit,
  input  logic [2:0]                  commit_length,
  input  logic [RECORD_BITS-1:0]      commit_record,
  input  logic [FLIT_BITS-1:0]        flit_write_pointer,
  input  logic [RECORD_BITS-1:0]      record_write_pointer,

  // Acknowledgements and failures
  input  logic                        ack_update_valid,
  input  logic [4:0]                  ack_update_stream,
  input  logic [SEQ_BITS-1:0]         ack_update_sequence,
  input  logic [STREAMS-1:0]          stream_failed,

  // Rewind lookup: table copy, then search in the next cycle with its sequence
  input  logic                        lookup_copy,
  input  logic [STREAMS-1:0]          lookup_select,
  input  logic                        lookup_valid,
  input  logic [SEQ_BITS-1:0]         lookup_sequence,
  output logic                        rewind_found,
  output logic [FLIT_BITS-1:0]        rewind_flit,
  output logic [2:0]                  rewind_length,
  output logic [RECORD_BITS-1:0]      rewind_record,
  output logic [SEQ_BITS-1:0]         rewind_before,   // one less than the epoch's first sequence

  // State per stream
  output logic [STREAMS*SEQ_BITS-1:0] last_assigned,
  output logic [STREAMS*SEQ_BITS-1:0] acknowledged,
  output logic [STREAMS*SEQ_BITS-1:0] retired_sequence,
  output logic [STREAMS-1:0]          epoch_open,
  output logic [STREAMS-1:0]          epoch_full,
  output logic [STREAMS*8-1:0]        epoch_number
);

  localparam int ENTRY_BITS = 3;

  // ==========================================================================
  // Tables per stream
  // ==========================================================================

  logic [EPOCHS*SEQ_BITS-1:0]    table_last   [STREAMS];
  logic [EPOCHS*RECORD_BITS-1:0] table_record [STREAMS];
  logic [EPOCHS*FLIT_BITS-1:0]   table_flit   [STREAMS];
  logic [EPOCHS*3-1:0]           table_length [STREAMS];
  logic [ENTRY_BITS-1:0]  head           [STREAMS];
  logic [ENTRY_BITS:0]    count          [STREAMS];
  logic [STREAMS-1:0]     stream_open;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic                   commit_hit;
    logic                   ack_hit;
    logic                   fail_hit;
    logic                   open_flag;
    logic [7:0]             open_records;
    logic [RECORD_BITS-1:0] open_first_record;
    logic [FLIT_BITS-1:0]   open_first_flit;
    logic                   far_q;
    logic [SEQ_BITS-1:0]    acked;
    logic [SEQ_BITS-1:0]    assigned;
    logic [SEQ_BITS-1:0]    retired;
    logic [7:0]             number;
    logic [SEQ_BITS-1:0]    head_last;
    logic                   head_covered;
    logic [SEQ_BITS-1:0]    next_acked;
    logic [SEQ_BITS-1:0]    stay_last;
    logic [SEQ_BITS-1:0]    move_last;
    logic                   stay_covered;
    logic                   stay_write;
    logic                   move_write;
    logic                   move_covered;
    logic [SEQ_BITS-1:0]    next_last;
    logic [ENTRY_BITS-1:0]  next_head;
    logic                   head_closed;
    logic                   retire;
    logic                   close;
    logic                   idle_close;
    logic                   state_event;
    logic [EPOCHS-1:0]      tail_select;
    logic [EPOCHS-1:0]      head_select;
    logic [EPOCHS-1:0]      next_select;
    logic [SEQ_BITS-1:0]    next_entry_last;
    logic                   due_close;
    logic [ENTRY_BITS-1:0]  tail;
    logic                   table_clk;
    logic                   state_clk;
    logic                   state_enable;
    logic [ENTRY_BITS-1:0]  head_q;
    logic [ENTRY_BITS:0]    count_q;
    logic [SEQ_BITS-1:0]    last_q   [EPOCHS];
    logic [RECORD_BITS-1:0] record_q [EPOCHS];
    logic [FLIT_BITS-1:0]   flit_q   [EPOCHS];
    logic [2:0]             length_q [EPOCHS];
    logic [EPOCHS*SEQ_BITS-1:0]    last_flat;
    logic [EPOCHS*RECORD_BITS-1:0] record_flat;
    logic [EPOCHS*FLIT_BITS-1:0]   flit_flat;
    logic [EPOCHS*3-1:0]           length_flat;

    assign commit_hit = commit_valid && commit_streams[s];
    assign ack_hit    = ack_update_valid && (ack_update_stream == 5'(s));
    assign fail_hit   = stream_failed[s] && (count_q != '0 || open_flag);
    assign tail       = head_q + count_q[ENTRY_BITS-1:0];

    // Retirement loop: the head epoch leaves once closed and covered
    // The head's last sequence and whether the acknowledgement covers it are registers.
    // Both are formed for the present head and for the next one, and the retirement
    // only selects, so the loop holds neither a table mux nor a comparison.
    assign next_head   = head_q + 1'b1;
    assign next_select = {head_select[EPOCHS-2:0], head_select[EPOCHS-1]};
    assign head_closed = (count_q > 4'd1) || !open_flag;
    assign next_acked  = ack_hit ? ack_update_sequence : acked;
    // A packet committed now is never covered yet, because no acknowledgement
    // reaches beyond the last assigned sequence
    // Written entry lies count_q (new epoch) or count_q - 1 past the head
    assign stay_write   = commit_hit && (commit_new_epoch ? (count_q[ENTRY_BITS-1:0] == 3'd0) : (count_q[ENTRY_BITS-1:0] == 3'd1));
    assign move_write   = commit_hit && (commit_new_epoch ? (count_q[ENTRY_BITS-1:0] == 3'd1) : (count_q[ENTRY_BITS-1:0] == 3'd2));
    assign stay_last    = stay_write ? commit_sequence : head_last;
    assign move_last    = move_write ? commit_sequence : next_entry_last;
    assign stay_covered = !stay_write && seq_at_least(next_acked, head_last);
    assign move_covered = !move_write && seq_at_least(next_acked, next_entry_last);
    assign next_last   = retire ? move_last : stay_last;
    assign retire      = (count_q != '0) && head_closed && head_covered;

    // The 128-packet and log-span closes wait while the table is full, so the open
    // epoch then takes further packets instead of needing a ninth entry
    assign due_close = (open_records[7] || far_q) && (count_q != 4'(EPOCHS));

    // Implicit close of the open epoch, unless a packet joins it in this cycle
    assign idle_close = open_flag && (seq_at_least(acked, assigned) || due_close);
    assign close      = idle_close && !commit_hit;

    // Gate enables take the combiner's registered commit_soon in place of commit_hit,
    // so they are asserted in some cycles without a write. Registers that would then
    // load a different value are held by their own write condition.
    assign state_event  = commit_hit || ack_hit || retire || close;
    assign state_enable = leaf_reset || commit_soon[s] || ack_hit || fail_hit || retire || idle_close;

    // Branch gate of the stream. The activity flag is loaded from the present
    // state and the enable's other terms.
    logic stream_active;
    logic branch_terms;
    logic branch_enable;
    logic branch_clk;
    logic far_next;
    logic [EPOCHS-1:0] entry_enables;

    assign branch_terms  = combiner_active || decide_active;
    assign branch_enable  = stream_active || branch_terms || branch_reset;
    assign stream_open[s] = branch_enable;

    always_ff @(posedge clk) begin
      stream_active <= (count_q != '0) || open_flag || branch_terms;
    end

    rtb_clock_gate u_branch_gate (
      .clk       (clk),
      .enable    (branch_enable),
      .scan_en   (scan_en),
      .gated_clk (branch_clk)
    );

    rtb_clock_gate u_table_gate (
      .clk       (branch_clk),
      .enable    (commit_soon[s]),
      .scan_en   (scan_en),
      .gated_clk (table_clk)
    );

    rtb_clock_gate u_state_gate (
      .clk       (branch_clk),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    // Epoch entries, each with its own gates: the first pointers are written when the
    // entry opens, the last sequence when the entry stops being the newest
    for (genvar e = 0; e < EPOCHS; e++) begin : g_entry_gate
      logic first_clk;
      logic last_clk;
      logic first_enable;
      logic last_enable;
      logic newest;

      // The first pointers are loaded without a write condition. The entry at the
      // tail lies outside the table unless the table is full, so an extra load
      // there is never read, and a full table takes no new epoch.
      assign first_enable = commit_soon[s] && tail_select[e] && !count_q[ENTRY_BITS];

      // The newest entry's last sequence is the stream's last assigned one, so it is
      // read from there, and the entry keeps a copy that freezes when a new epoch
      // opens behind it. An extra load copies the same value.
      assign newest      = tail_select[(e + 1) % EPOCHS];
      assign last_enable = commit_soon[s] && newest;

      assign entry_enables[e] = first_enable || last_enable;

      rtb_clock_gate u_first_gate (
        .clk       (branch_clk),
        .enable    (first_enable),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
      );

      rtb_clock_gate u_last_gate (
        .clk       (branch_clk),
        .enable    (last_enable),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
      );

      logic [SEQ_BITS-1:0]    entry_last;
      logic [RECORD_BITS-1:0] entry_record;
      logic [FLIT_BITS-1:0]   entry_flit;
      logic [2:0]             entry_length;

      always_ff @(posedge first_clk) begin
        entry_record <= commit_record;
        entry_flit   <= commit_flit;
        entry_length <= commit_length;
      end

      always_ff @(posedge last_clk) begin
        entry_last <= assigned;
      end

      // Gates cover every write as first formed from head and count, and an
      // extra first-pointer load falls outside the table
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(commit_hit && commit_new_epoch && (tail == 3'(e))) || first_enable);
          assert (!(commit_hit && commit_new_epoch && (tail == 3'(e + 1))) || last_enable);
          assert (!first_enable || ({1'b0, 3'(e) - head_q} >= count_q));
        end
      end

      assign last_q[e]   = newest ? assigned : entry_last;
      assign record_q[e] = entry_record;
      assign flit_q[e]   = entry_flit;
      assign length_q[e] = entry_length;
    end

    // The next head's entry is read through a one-hot copy of the head, so no
    // adder or decoder lies in front of its comparison
    always_comb begin
      next_entry_last = '0;
      for (int e = 0; e < EPOCHS; e++) begin
        next_entry_last = next_entry_last | ({SEQ_BITS{next_select[e]}} & last_q[e]);
      end
    end

    // Stream state
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        head_q      <= '0;
        count_q     <= '0;
        open_flag    <= 1'b0;
        open_records <= '0;
        acked        <= '1;
        assigned     <= '1;
        retired      <= '1;
        number       <= '1;
        head_last    <= '0;
        head_covered <= 1'b0;
        tail_select  <= EPOCHS'(1);
        head_select  <= EPOCHS'(1);
      end else if (fail_hit) begin
        count_q  <= '0;
        open_flag <= 1'b0;
        tail_select <= EPOCHS'(1) << head_q;
      end else begin
        if (retire) begin
          head_q      <= next_head;
          head_select <= next_select;
          retired     <= head_last;
        end
        head_last    <= next_last;
        if (state_event) begin
          head_covered <= retire ? move_covered : stay_covered;
        end
        count_q <= count_q + 4'(commit_hit && commit_new_epoch) - 4'(retire);
        if (commit_hit && commit_new_epoch) begin
          tail_select <= {tail_select[EPOCHS-2:0], tail_select[EPOCHS-1]};
        end

        if (commit_hit) begin
          assigned <= commit_sequence;
          if (commit_new_epoch) begin
            open_flag    <= !commit_restart;
            open_records <= 8'd1;
            number       <= commit_restart ? 8'd0 : number + 1'b1;
          end else if (!open_records[7]) begin
            open_records <= open_records + 1'b1;
          end
        end else if (close) begin
          open_flag <= 1'b0;
        end

        if (ack_hit) begin
          acked <= ack_update_sequence;
        end
      end
    end

    always_ff @(posedge table_clk) begin
      if (commit_hit && commit_new_epoch) begin
        open_first_record <= commit_record;
        open_first_flit   <= commit_flit;
      end
    end

    // Gates cover every write, and the tail register follows head and count
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(state_event || fail_hit) || state_enable);
        assert (!commit_hit || commit_soon[s]);
        assert (tail_select == EPOCHS'(1) << tail);
        assert (head_select == EPOCHS'(1) << head_q);
      end
    end

    // Distance of the open epoch behind the write position, cleared for a new epoch
    // because the copies of its first pointers load in the same cycle
    assign far_next = rst_n && !(commit_hit && commit_new_epoch) &&
                      (((record_write_pointer - open_first_record) >= 10'd256) ||
                       ((flit_write_pointer - open_first_flit) >= 11'd512));

    always_ff @(posedge branch_clk) begin
      far_q <= far_next;
    end

    // A closed branch changes nothing below it
    always_ff @(posedge clk) begin
      if (rst_n && !scan_en && !branch_enable) begin
        assert (!commit_soon[s] && !state_enable && entry_enables == '0);
        assert (far_next === far_q);
      end
    end

    assign head[s]                                  = head_q;
    assign count[s]                                 = count_q;
    for (genvar e = 0; e < EPOCHS; e++) begin : g_entry
      assign last_flat[e*SEQ_BITS +: SEQ_BITS]       = last_q[e];
      assign record_flat[e*RECORD_BITS +: RECORD_BITS] = record_q[e];
      assign flit_flat[e*FLIT_BITS +: FLIT_BITS]     = flit_q[e];
      assign length_flat[e*3 +: 3]                   = length_q[e];
    end

    assign table_last[s]                            = last_flat;
    assign table_record[s]                          = record_flat;
    assign table_flit[s]                            = flit_flat;
    assign table_length[s]                          = length_flat;
    assign last_assigned[s*SEQ_BITS +: SEQ_BITS]    = assigned;
    assign acknowledged[s*SEQ_BITS +: SEQ_BITS]     = acked;
    assign retired_sequence[s*SEQ_BITS +: SEQ_BITS] = retired;
    assign epoch_open[s]                            = open_flag && !due_close;
    assign epoch_full[s]                            = (count_q == 4'(EPOCHS));
    assign epoch_number[s*8 +: 8]                   = number;
  end

  // ==========================================================================
  // Rewind lookup
  // ==========================================================================

  // Copy of the candidate stream's table. Each entry keeps the sequence before its first
  // (previous entry's last, or the retired sequence at the head), so the copy needs no adder.
  logic [SEQ_BITS-1:0]    snap_last   [EPOCHS];
  logic [SEQ_BITS-1:0]    snap_before [EPOCHS];
  logic [RECORD_BITS-1:0] snap_record [EPOCHS];
  logic [FLIT_BITS-1:0]   snap_flit   [EPOCHS];
  logic [2:0]             snap_length [EPOCHS];
  logic [ENTRY_BITS-1:0]  snap_head;
  logic [ENTRY_BITS:0]    snap_count;
  logic                   snap_clk;

  // Selected stream
  logic [EPOCHS*SEQ_BITS-1:0]    select_last;
  logic [EPOCHS*RECORD_BITS-1:0] select_record;
  logic [EPOCHS*FLIT_BITS-1:0]   select_flit;
  logic [EPOCHS*3-1:0]           select_length;
  logic [ENTRY_BITS-1:0]         select_head;
  logic [ENTRY_BITS:0]           select_count;
  logic [SEQ_BITS-1:0]           select_retired;

  always_comb begin
    select_last    = '0;
    select_record  = '0;
    select_flit    = '0;
    select_length  = '0;
    select_head    = '0;
    select_count   = '0;
    select_retired = '0;
    for (int s = 0; s < STREAMS; s++) begin
      select_last    = select_last    | ({(EPOCHS*SEQ_BITS){lookup_select[s]}} & table_last[s]);
      select_record  = select_record  | ({(EPOCHS*RECORD_BITS){lookup_select[s]}} & table_record[s]);
      select_flit    = select_flit    | ({(EPOCHS*FLIT_BITS){lookup_select[s]}} & table_flit[s]);
      select_length  = select_length  | ({(EPOCHS*3){lookup_select[s]}} & table_length[s]);
      select_head    = select_head    | ({ENTRY_BITS{lookup_select[s]}} & head[s]);
      select_count   = select_count   | ({(ENTRY_BITS+1){lookup_select[s]}} & count[s]);
      select_retired = select_retired | ({SEQ_BITS{lookup_select[s]}} & retired_sequence[s*SEQ_BITS +: SEQ_BITS]);
    end
  end

  // Branch gate T8
  logic snap_branch_enable;
  logic snap_branch_clk;

  assign snap_branch_enable = lookup_copy || branch_reset;
  assign branch_open        = snap_branch_enable || (stream_open != '0);

  rtb_clock_gate u_branch_t8 (
    .clk       (clk),
    .enable    (snap_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (snap_branch_clk)
  );

  rtb_clock_gate u_snap_gate (
    .clk       (snap_branch_clk),
    .enable    (lookup_copy),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  // The packet that commits at the copy edge is not yet in the table, so it is
  // registered beside the copy as the newest entry's packet
  logic                   late_valid;
  logic                   late_new_epoch;
  logic [FLIT_BITS-1:0]   late_flit;
  logic [2:0]             late_length;
  logic [RECORD_BITS-1:0] late_record;
  logic [SEQ_BITS-1:0]    late_sequence;

  always_ff @(posedge snap_clk) begin
    late_valid     <= commit_valid && ((commit_streams & lookup_select) != '0);
    late_new_epoch <= commit_new_epoch;
    late_flit      <= commit_flit;
    late_length    <= commit_length;
    late_record    <= commit_record;
    late_sequence  <= commit_sequence;
  end

  always_ff @(posedge snap_clk) begin
    snap_head  <= select_head;
    snap_count <= select_count;
    for (int e = 0; e < EPOCHS; e++) begin
      logic [ENTRY_BITS-1:0] previous;
      previous       = 3'(e) - 1'b1;
      snap_last[e]   <= select_last[e*SEQ_BITS +: SEQ_BITS];
      snap_record[e] <= select_record[e*RECORD_BITS +: RECORD_BITS];
      snap_flit[e]   <= select_flit[e*FLIT_BITS +: FLIT_BITS];
      snap_length[e] <= select_length[e*3 +: 3];
      if (select_head == 3'(e)) begin
        snap_before[e] <= select_retired;
      end else begin
        snap_before[e] <= select_last[previous*SEQ_BITS +: SEQ_BITS];
      end
    end
  end

  // Oldest epoch whose last sequence is not below the first unacknowledged one, picked
  // one-hot: it covers and no entry between the head and it does
  logic [EPOCHS-1:0] covers;
  logic [EPOCHS-1:0] hit;

  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      logic [ENTRY_BITS-1:0] relative;
      relative  = 3'(e) - snap_head;
      covers[e] = ({1'b0, relative} < snap_count) && seq_at_least(snap_last[e], lookup_sequence);
    end
    for (int e = 0; e < EPOCHS; e++) begin
      logic [EPOCHS-1:0]     earlier;
      logic [ENTRY_BITS-1:0] relative_e;
      relative_e = 3'(e) - snap_head;
      for (int k = 0; k < EPOCHS; k++) begin
        logic [ENTRY_BITS-1:0] relative_k;
        relative_k = 3'(k) - snap_head;
        earlier[k] = relative_k < relative_e;
      end
      hit[e] = covers[e] && ((covers & earlier) == '0);
    end
  end

  // When no copied entry covers u, the late packet answers as the table that holds
  // it would: it joined the newest entry, or it is the first of a new epoch
  logic                  covers_any;
  logic                  late_covers;
  logic                  late_joined;
  logic                  late_opened;
  logic [ENTRY_BITS-1:0] newest;
  logic [EPOCHS-1:0]     pick;

  assign covers_any  = (covers != '0);
  assign late_covers = late_valid && seq_at_least(late_sequence, lookup_sequence);
  assign late_joined = !covers_any && late_covers && !late_new_epoch;
  assign late_opened = !covers_any && late_covers && late_new_epoch;
  assign newest      = snap_head + snap_count[ENTRY_BITS-1:0] - 1'b1;

  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      pick[e] = hit[e] || (late_joined && (newest == 3'(e)));
    end
  end

  always_comb begin
    rewind_flit   = late_opened ? late_flit : '0;
    rewind_length = late_opened ? late_length : '0;
    rewind_record = late_opened ? late_record : '0;
    rewind_before = late_opened ? late_sequence - 1'b1 : '0;
    for (int e = 0; e < EPOCHS; e++) begin
      rewind_flit   = rewind_flit   | ({FLIT_BITS{pick[e]}} & snap_flit[e]);
      rewind_length = rewind_length | ({3{pick[e]}} & snap_length[e]);
      rewind_record = rewind_record | ({RECORD_BITS{pick[e]}} & snap_record[e]);
      rewind_before = rewind_before | ({SEQ_BITS{pick[e]}} & snap_before[e]);
    end
  end

  assign rewind_found = lookup_valid && (covers_any || late_covers);

endmodule
