// ============================================================================
// rtb_completion.sv : completion words, credit messages and errors
// ============================================================================

module rtb_completion
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        branch_reset,
  input  logic        leaf_reset,
  input  logic        beat_arriving,
  input  logic        ingress_active,
  input  logic        combiner_active,
  input  logic        config_active,
  input  logic        record_active,
  input  logic        fail_event,
  output logic        branch_open,

  // Completion port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data,

  input  logic        restart_done,
  output logic        accept_enable,

  // Error sources
  input  logic        error_valid,
  input  logic        error_seen,
  output logic        error_ready,
  input  logic [3:0]  error_code,
  input  logic [4:0]  error_stream,
  input  logic [STREAMS-1:0] stream_failed,

  // Read responses
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [27:0] response_word,

  // Credit returns
  input  logic        ingress_flit,
  input  logic        ingress_record,
  input  logic [1:0]  saved_credits,
  input  logic        free_valid,
  input  logic [3:0]  free_flits
);

  localparam logic [11:0] START_FLITS   = 12'(FLITS - STREAMS);
  localparam logic [10:0] START_RECORDS = 11'(RECORDS - STREAMS);

  // ==========================================================================
  // Error queue
  // ==========================================================================

  logic [8:0] error_entry [2];
  logic [1:0] error_count;
  logic       error_head;
  logic       error_tail;
  logic       error_pop;

  assign error_ready = (error_count != 2'd2);

  // ==========================================================================
  // Branch gate W8
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic branch_terms;
  logic branch_work;
  logic branch_enable;
  logic branch_clk;
  logic completion_active;

  assign branch_terms  = beat_arriving || ingress_active || combiner_active || config_active || record_active || fail_event;
  assign branch_enable = completion_active || branch_terms || branch_reset;
  assign branch_open   = branch_enable;

  always_ff @(posedge clk) begin
    completion_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_w8 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  logic [1:0] error_enable;

  for (genvar e = 0; e < 2; e++) begin : g_error
    logic       entry_clk;
    logic [8:0] entry_word;

    // Superset of the push from registers; the tail entry is free while there is room
    assign error_enable[e] = error_seen && error_ready && (error_tail == 1'(e));

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (error_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {error_code, error_stream};
    end

    assign error_entry[e] = entry_word;
  end

  // Failed streams, one error each
  logic [STREAMS-1:0] failed_q;
  logic [STREAMS-1:0] fail_pending;
  logic               fail_any;
  logic [4:0]         fail_pick;
  logic               fail_pop;

  always_comb begin
    fail_any  = 1'b0;
    fail_pick = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (fail_pending[s]) begin
        fail_any  = 1'b1;
        fail_pick = 5'(s);
      end
    end
  end


  // ==========================================================================
  // Credit returns
  // ==========================================================================

  logic [11:0] flit_credits;
  logic [10:0] record_credits;
  logic [11:0] flit_returns;
  logic [10:0] record_returns;
  logic        credit_pop;

  assign flit_returns   = 12'(ingress_flit) + 12'(saved_credits) + (free_valid ? 12'(free_flits) : 12'd0);
  assign record_returns = 11'(ingress_record) + 11'(saved_credits) + 11'(free_valid);

  logic credit_clk;
  logic credit_enable;

  assign credit_enable = leaf_reset || credit_pop || (flit_returns != '0) || (record_returns != '0);

  rtb_clock_gate u_credit_gate (
    .clk       (branch_clk),
    .enable    (credit_enable),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      flit_credits   <= '0;
      record_credits <= '0;
    end else if (credit_pop) begin
      flit_credits   <= flit_returns;
      record_credits <= record_returns;
    end else begin
      flit_credits   <= flit_credits + flit_returns;
      record_credits <= record_credits + record_returns;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic        cpl_valid_q;
  logic        load;
  logic        absolute_sent;
  logic        absolute_accepted;
  logic [2:0]  accept_delay;
  logic        word_valid;
  logic [31:0] word;

  assign load = !cpl_valid_q || cpl_ready;

  always_comb begin
    word_valid     = 1'b0;
    word           = '0;
    error_pop      = 1'b0;
    fail_pop       = 1'b0;
    response_ready = 1'b0;
    credit_pop     = 1'b0;
    if (!absolute_sent) begin
      word_valid = restart_done;
      word       = {CPL_CREDIT, 1'b1, START_FLITS, START_RECORDS, 4'd0};
    end else if (fail_any) begin
      word_valid = 1'b1;
      word       = {CPL_ERROR, ERR_FAILED, fail_pick, 3'd0, 16'd0};
      fail_pop   = load;
    end else if (error_count != '0) begin
      word_valid = 1'b1;
      word       = {CPL_ERROR, error_entry[error_head][8:5], error_entry[error_head][4:0], 3'd0, 16'd0};
      error_pop  = load;
    end else if (response_valid) begin
      word_valid     = 1'b1;
      word           = {CPL_READ, response_word};
      response_ready = load;
    end else if (flit_credits != '0 || record_credits != '0) begin
      word_valid = 1'b1;
      word       = {CPL_CREDIT, 1'b0, flit_credits, record_credits, 4'd0};
      credit_pop = load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
    end else if (load) begin
      cpl_valid_q <= word_valid;
    end
  end

  logic data_clk;

  rtb_clock_gate u_data_gate (
    .clk       (branch_clk),
    .enable    (load && word_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cpl_data <= word;
  end

  assign cpl_valid = cpl_valid_q && rst_n;

  // ==========================================================================
  // Registers behind W8
  // ==========================================================================

  logic [1:0]         error_count_next;
  logic               error_head_next;
  logic               error_tail_next;
  logic [STREAMS-1:0] failed_next;
  logic [STREAMS-1:0] fail_pending_next;
  logic               absolute_sent_next;
  logic               absolute_accepted_next;
  logic [2:0]         accept_delay_next;
  logic               accept_enable_next;

  always_comb begin
    error_count_next       = error_count + 2'(error_valid) - 2'(error_pop);
    error_tail_next        = error_tail ^ error_valid;
    error_head_next        = error_head ^ error_pop;
    failed_next            = stream_failed;
    fail_pending_next      = fail_pending;
    absolute_sent_next     = absolute_sent || (load && word_valid);
    absolute_accepted_next = absolute_accepted;
    accept_delay_next      = accept_delay;
    accept_enable_next     = absolute_accepted && (accept_delay == 3'd2);

    for (int s = 0; s < STREAMS; s++) begin
      if (stream_failed[s] && !failed_q[s]) begin
        fail_pending_next[s] = 1'b1;
      end else if (fail_pop && fail_pick == 5'(s)) begin
        fail_pending_next[s] = 1'b0;
      end
    end

    // Ingress opens four cycles after the absolute message is taken
    if (cpl_valid_q && cpl_ready && !absolute_accepted) begin
      absolute_accepted_next = 1'b1;
    end
    if (absolute_accepted && accept_delay != 3'd2) begin
      accept_delay_next = accept_delay + 1'b1;
    end

    if (!rst_n) begin
      error_count_next       = '0;
      error_head_next        = 1'b0;
      error_tail_next        = 1'b0;
      failed_next            = '0;
      fail_pending_next      = '0;
      absolute_sent_next     = 1'b0;
      absolute_accepted_next = 1'b0;
      accept_delay_next      = '0;
      accept_enable_next     = 1'b0;
    end
  end

  always_ff @(posedge branch_clk) begin
    error_count       <= error_count_next;
    error_head        <= error_head_next;
    error_tail        <= error_tail_next;
    failed_q          <= failed_next;
    fail_pending      <= fail_pending_next;
    absolute_sent     <= absolute_sent_next;
    absolute_accepted <= absolute_accepted_next;
    accept_delay      <= accept_delay_next;
    accept_enable     <= accept_enable_next;
  end

  assign branch_work = cpl_valid_q || (error_count != '0) || (fail_pending != '0) || (flit_credits != '0) ||
                       (record_credits != '0) || !accept_enable;

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (error_enable == '0 && !credit_enable && !(load && word_valid));
      assert ({error_count_next, error_head_next, error_tail_next, failed_next, fail_pending_next, absolute_sent_next,
               absolute_accepted_next, accept_delay_next, accept_enable_next} ===
              {error_count, error_head, error_tail, failed_q, fail_pending, absolute_sent,
               absolute_accepted, accept_delay, accept_enable});
    end
  end

endmodule
