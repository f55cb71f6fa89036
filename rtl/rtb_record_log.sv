// ============================================================================
// rtb_record_log.sv : record macros, ring pointers and in-order freeing
// ============================================================================

module rtb_record_log
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      branch_reset,
  input  logic                      combiner_active,
  input  logic                      walker_active,
  output logic                      record_active,
  output logic                      branch_open,

  // Record write from the commit stage
  input  logic                      commit_valid,
  input  record_t                   commit_record,
  output logic [RECORD_BITS-1:0]    write_pointer,

  // Record written, in the cycle its macro write takes place
  output logic                      written_valid,
  output logic [4:0]                written_stream,
  output logic                      written_restart,
  output logic [FLIT_BITS-1:0]      written_flit,
  output logic [2:0]                written_length,
  output logic [RECORD_BITS:0]      written_index,
  output logic [RECORD_BITS:0]      committed_pointer,

  // Freeing
  input  logic [STREAMS*SEQ_BITS-1:0] retired_sequence,
  input  logic [STREAMS-1:0]        stream_failed,
  input  logic                      free_hold,
  output logic [RECORD_BITS:0]      free_pointer,
  output logic                      free_valid,
  output logic [3:0]                free_flits,

  // Replay walker read port, lowest priority
  input  logic                      walker_request,
  input  logic [RECORD_BITS-1:0]    walker_index,
  output logic                      walker_grant,
  output logic                      walker_valid,
  output record_t                   walker_record
);

  localparam int MACROS      = 4;
  localparam int FETCH_DEPTH = 4;

  // Write register
  logic                   write_valid_q;
  record_t                write_record_q;
  logic [RECORD_BITS-1:0] write_index_q;

  // ==========================================================================
  // Branch gate R
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic branch_terms;
  logic branch_work;
  logic branch_enable;
  logic branch_clk;

  assign branch_terms  = combiner_active || walker_active;
  assign branch_enable = record_active || branch_terms || branch_reset;
  assign branch_open   = branch_enable;

  always_ff @(posedge clk) begin
    record_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_r (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  logic write_clk;

  rtb_clock_gate u_write_gate (
    .clk       (branch_clk),
    .enable    (commit_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_record_q <= commit_record;
    write_index_q  <= write_pointer;
  end

  assign written_valid  = write_valid_q;
  assign written_stream  = write_record_q.stream;
  assign written_restart = write_record_q.restart;
  assign written_flit    = write_record_q.flit;
  assign written_length  = write_record_q.length;
  assign written_index  = committed_pointer;

  // Free prefetch
  logic [RECORD_BITS:0]       fetch_pointer;
  logic [2:0]                 fetch_count;
  logic [2:0]                 fetch_inflight;
  logic                       free_read;
  logic                       free_pop;
  logic                       fetch_capture;
  logic [4:0]                 fetch_stream   [FETCH_DEPTH];
  logic [SEQ_BITS-1:0]        fetch_sequence [FETCH_DEPTH];
  logic [2:0]                 fetch_length   [FETCH_DEPTH];
  logic [1:0]                 fetch_head;
  logic [1:0]                 fetch_tail;

  // Macro arbitration: record write, then free read, then walker
  logic [MACROS-1:0]      macro_write;
  logic [MACROS-1:0]      macro_free;
  logic [MACROS-1:0]      macro_walker;
  logic [MACROS-1:0]      macro_free_q;
  logic [MACROS-1:0]      macro_walker_q;
  logic [63:0]            macro_read_data [MACROS];
  logic                   unused_record;
  logic                   fetch_wanted;

  assign fetch_wanted = (fetch_pointer != committed_pointer) && (({1'b0, fetch_count} + {1'b0, fetch_inflight}) < 4'(FETCH_DEPTH));

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_write[m]  = write_valid_q && (write_index_q[1:0] == 2'(m));
      macro_free[m]   = fetch_wanted && (fetch_pointer[1:0] == 2'(m)) && !macro_write[m];
      macro_walker[m] = walker_request && (walker_index[1:0] == 2'(m)) && !macro_write[m] && !macro_free[m];
    end
  end

  assign free_read    = |macro_free;
  assign walker_grant = |macro_walker;

  logic [MACROS-1:0] macro_access;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic       access;
    logic [7:0] row;
    logic       macro_clk;

    assign access           = macro_write[m] || macro_free[m] || macro_walker[m];
    assign macro_access[m]  = access;

    always_comb begin
      if (macro_write[m]) begin
        row = write_index_q[RECORD_BITS-1:2];
      end else if (macro_free[m]) begin
        row = fetch_pointer[RECORD_BITS-1:2];
      end else begin
        row = walker_index[RECORD_BITS-1:2];
      end
    end

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (access),
      .scan_en   (scan_en),
      .gated_clk (macro_clk)
    );

    rtb_sram_256x64 u_sram (
      .clk          (macro_clk),
      .chip_enable  (access),
      .write_enable (macro_write[m]),
      .address      (row),
      .write_data   ({{(64-RECORD_WIDTH){1'b0}}, write_record_q}),
      .read_data    (macro_read_data[m])
    );
  end


  // Read data of the cycle after a read
  record_t free_read_data;
  record_t walker_read_data;

  always_comb begin
    free_read_data   = '0;
    walker_read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      free_read_data   = free_read_data   | ({RECORD_WIDTH{macro_free_q[m]}}   & macro_read_data[m][RECORD_WIDTH-1:0]);
      walker_read_data = walker_read_data | ({RECORD_WIDTH{macro_walker_q[m]}} & macro_read_data[m][RECORD_WIDTH-1:0]);
    end
  end

  assign fetch_capture = |macro_free_q;

  // Freeing needs only stream, sequence and length
  assign unused_record = ^{free_read_data.opcode, free_read_data.epoch, free_read_data.restart, free_read_data.flit};

  logic [FETCH_DEPTH-1:0] fetch_enable;

  for (genvar e = 0; e < FETCH_DEPTH; e++) begin : g_fetch_entry
    logic                entry_clk;
    logic [4:0]          entry_stream;
    logic [SEQ_BITS-1:0] entry_sequence;
    logic [2:0]          entry_length;

    assign fetch_enable[e] = fetch_capture && (fetch_tail == 2'(e));

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (fetch_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stream   <= free_read_data.stream;
      entry_sequence <= free_read_data.sequence_number;
      entry_length   <= free_read_data.length;
    end

    assign fetch_stream[e]   = entry_stream;
    assign fetch_sequence[e] = entry_sequence;
    assign fetch_length[e]   = entry_length;
  end

  // Each fetched record learns one cycle late whether its epoch has retired, which is
  // safe because a retired sequence only grows
  logic [FETCH_DEPTH-1:0] freeable;
  logic [FETCH_DEPTH-1:0] freeable_next;

  always_comb begin
    for (int e = 0; e < FETCH_DEPTH; e++) begin
      logic [SEQ_BITS-1:0] retired;
      logic                failed;
      retired = '0;
      failed  = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (fetch_stream[e] == 5'(s)) begin
          retired = retired_sequence[s*SEQ_BITS +: SEQ_BITS];
          failed  = stream_failed[s];
        end
      end
      freeable_next[e] = !(fetch_capture && fetch_tail == 2'(e)) && (failed || seq_at_least(retired, fetch_sequence[e]));
    end
  end

  // The oldest record is freed once its epoch has retired and no replay still reads it
  assign free_pop = (fetch_count != '0) && freeable[fetch_head] && !free_hold;

  // ==========================================================================
  // Registers behind R
  // ==========================================================================

  logic                   write_valid_next;
  logic [RECORD_BITS-1:0] write_pointer_next;
  logic [RECORD_BITS:0]   committed_pointer_next;
  logic [MACROS-1:0]      macro_free_next;
  logic [MACROS-1:0]      macro_walker_next;
  logic [RECORD_BITS:0]   fetch_pointer_next;
  logic [2:0]             fetch_count_next;
  logic [2:0]             fetch_inflight_next;
  logic [1:0]             fetch_head_next;
  logic [1:0]             fetch_tail_next;
  logic [RECORD_BITS:0]   free_pointer_next;
  logic                   free_valid_next;
  logic [3:0]             free_flits_next;
  logic                   walker_valid_next;

  always_comb begin
    write_valid_next       = commit_valid;
    write_pointer_next     = write_pointer + RECORD_BITS'(commit_valid);
    committed_pointer_next = committed_pointer + (RECORD_BITS+1)'(write_valid_q);
    macro_free_next        = macro_free;
    macro_walker_next      = macro_walker;
    fetch_pointer_next     = fetch_pointer + (RECORD_BITS+1)'(free_read);
    fetch_inflight_next    = fetch_inflight + 3'(free_read) - 3'(fetch_capture);
    fetch_count_next       = fetch_count + 3'(fetch_capture) - 3'(free_pop);
    fetch_tail_next        = fetch_tail + 2'(fetch_capture);
    fetch_head_next        = fetch_head + 2'(free_pop);
    free_valid_next        = free_pop;
    free_flits_next        = {1'b0, fetch_length[fetch_head]} + 4'd1;
    free_pointer_next      = free_pointer + (RECORD_BITS+1)'(free_pop);
    walker_valid_next      = |macro_walker_q;
    if (!rst_n) begin
      write_valid_next       = 1'b0;
      write_pointer_next     = '0;
      committed_pointer_next = '0;
      macro_free_next        = '0;
      macro_walker_next      = '0;
      fetch_pointer_next     = '0;
      fetch_count_next       = '0;
      fetch_inflight_next    = '0;
      fetch_head_next        = '0;
      fetch_tail_next        = '0;
      free_pointer_next      = '0;
      free_valid_next        = 1'b0;
      free_flits_next        = '0;
      walker_valid_next      = 1'b0;
    end
  end

  always_ff @(posedge branch_clk) begin
    write_valid_q     <= write_valid_next;
    write_pointer     <= write_pointer_next;
    committed_pointer <= committed_pointer_next;
    macro_free_q      <= macro_free_next;
    macro_walker_q    <= macro_walker_next;
    fetch_pointer     <= fetch_pointer_next;
    fetch_count       <= fetch_count_next;
    fetch_inflight    <= fetch_inflight_next;
    fetch_head        <= fetch_head_next;
    fetch_tail        <= fetch_tail_next;
    freeable          <= freeable_next;
    free_pointer      <= free_pointer_next;
    free_valid        <= free_valid_next;
    free_flits        <= free_flits_next;
    walker_valid      <= walker_valid_next;
  end

  assign branch_work = write_valid_q || (fetch_pointer != committed_pointer) || (fetch_count != '0) ||
                       (fetch_inflight != '0) || (macro_walker_q != '0) || walker_valid || free_valid;

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (!commit_valid && macro_access == '0 && fetch_enable == '0 && macro_walker_q == '0);
      assert ({write_valid_next, write_pointer_next, committed_pointer_next, macro_free_next, macro_walker_next,
               fetch_pointer_next, fetch_count_next, fetch_inflight_next, fetch_head_next, fetch_tail_next,
               freeable_next, free_pointer_next, free_valid_next, free_flits_next, walker_valid_next} ===
              {write_valid_q, write_pointer, committed_pointer, macro_free_q, macro_walker_q,
               fetch_pointer, fetch_count, fetch_inflight, fetch_head, fetch_tail,
               freeable, free_pointer, free_valid, free_flits, walker_valid});
    end
  end

  logic walker_clk;

  rtb_clock_gate u_walker_gate (
    .clk       (branch_clk),
    .enable    (|macro_walker_q),
    .scan_en   (scan_en),
    .gated_clk (walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    walker_record <= walker_read_data;
  end

endmodule
