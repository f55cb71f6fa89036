// ============================================================================
// cholet_rtb.sv : transmit retry buffer top level
// ============================================================================

module cholet_rtb
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [23:0]  in_attr,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [4:0]   eg_stream,
  output logic         eg_replay
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic link_rst_sync_n;

  rtb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rtb_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .rst_out_n (link_rst_sync_n)
  );

  // Reset copies for the clock gate enables. They are asserted synchronously, one
  // edge after their synchronizer, so no gate enable changes between edges.
  logic core_reset_seen;
  logic write_reset_seen;
  logic branch_reset;
  logic leaf_reset;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= !core_rst_sync_n;
  end

  // Every branch opens on either copy. A leaf gate is forced open only while its
  // registers' own reset is asserted, so its window ends with the synchronous reset.
  assign branch_reset = core_reset_seen || write_reset_seen;
  assign leaf_reset   = core_reset_seen && !core_rst_sync_n;

  // Restart tag: core resets counted on link_clk
  logic        restart_tag_ready;
  logic [15:0] restart_tag;
  logic        combiner_branch_clk;
  logic        combiner_branch_enable;

  rtb_restart_tag u_restart_tag (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_sync_n),
    .core_rst_in_n      (core_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_branch_clk    (combiner_branch_clk),
    .core_branch_enable (combiner_branch_enable),
    .scan_en            (scan_en),
    .tag_ready          (restart_tag_ready),
    .tag                (restart_tag)
  );

  // Scan chains are stitched in layout
  logic unused_scan;

  assign unused_scan = ^{scan_in, in_attr[23]};
  assign scan_out    = '0;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Configuration registers
  logic [STREAMS-1:0]           stream_enable;
  logic [7:0]                   window;
  logic [7:0]                   prescale;
  logic [15:0]                  timeout;
  logic [3:0]                   retry_limit;
  logic                         timer_written;

  // Ingress to combiner, configuration and completion
  logic                         beat_valid;
  logic                         beat_ready;
  logic                         beat_first;
  logic                         beat_last;
  logic [255:0]                 beat_data;
  logic [2:0]                   beat_opcode;
  logic [11:0]                  beat_destination;
  logic [4:0]                   beat_stream;
  logic                         beat_fence;
  logic                         beat_ordered;
  logic                         beat_small;
  logic                         config_valid;
  logic                         config_ready;
  logic                         config_write;
  logic [7:0]                   config_address;
  logic [23:0]                  config_value;
  logic                         ingress_error_valid;
  logic                         ingress_error_seen;
  logic                         config_seen;
  logic                         ingress_error_ready;
  logic [3:0]                   ingress_error_code;
  logic [4:0]                   ingress_error_stream;
  logic                         ingress_return_flit;
  logic                         ingress_return_record;
  logic                         accept_enable;

  // Configuration read responses
  logic                         response_valid;
  logic                         response_ready;
  logic [27:0]                  response_word;

  // Combiner commit and writes
  logic                         restart_done;
  logic                         commit_valid;
  logic [STREAMS-1:0]           commit_streams;
  logic [STREAMS-1:0]           commit_soon;
  logic [STREAMS-1:0]           commit_hold;
  logic [SEQ_BITS-1:0]          commit_sequence;
  logic                         commit_new_epoch;
  logic                         commit_restart;
  logic [FLIT_BITS-1:0]         commit_flit;
  logic [2:0]                   commit_length;
  record_t                      commit_record;
  logic [1:0]                   saved_credits;
  logic [1:0]                   payload_write_valid;
  logic [1:0][FLIT_BITS-1:0]    payload_write_flit;
  logic [1:0][255:0]            payload_write_data;
  logic [BANKS-1:0]             payload_write_ready;
  logic [FLIT_BITS-1:0]         flit_write_pointer;

  // Record log
  logic [RECORD_BITS-1:0]       record_write_pointer;
  logic                         written_valid;
  logic [4:0]                   written_stream;
  logic                         written_restart;
  logic [FLIT_BITS-1:0]         written_flit;
  logic [2:0]                   written_length;
  logic [RECORD_BITS:0]         written_index;
  logic [RECORD_BITS:0]         committed_pointer;
  logic [RECORD_BITS:0]         free_pointer;
  logic                         free_hold;
  logic                         free_valid;
  logic [3:0]                   free_flits;
  logic                         walker_request;
  logic [RECORD_BITS-1:0]       walker_index;
  logic                         walker_grant;
  logic                         walker_valid;
  record_t                      walker_record;

  // Epoch tracker
  logic [STREAMS*SEQ_BITS-1:0]  last_assigned;
  logic [STREAMS*SEQ_BITS-1:0]  acknowledged;
  logic [STREAMS*SEQ_BITS-1:0]  retired_sequence;
  logic [STREAMS-1:0]           epoch_open;
  logic [STREAMS-1:0]           epoch_full;
  logic [STREAMS*8-1:0]         epoch_number;
  logic                         ack_update_valid;
  logic [4:0]                   ack_update_stream;
  logic [SEQ_BITS-1:0]          ack_update_sequence;
  logic                         lookup_copy;
  logic [STREAMS-1:0]           lookup_select;
  logic                         lookup_valid;
  logic [SEQ_BITS-1:0]          lookup_sequence;
  logic                         rewind_found;
  logic [FLIT_BITS-1:0]         rewind_flit;
  logic [2:0]                   rewind_length;
  logic [RECORD_BITS-1:0]       rewind_record;
  logic [SEQ_BITS-1:0]          rewind_before;

  // Replay scheduler
  logic [STREAMS-1:0]           stream_failed;
  logic                         dropped_ack;
  logic [STREAMS*GEN_BITS-1:0]  generation;
  logic [STREAMS-1:0]           in_replay;
  logic [STREAMS-1:0]           waiting_restart;
  logic [STREAMS-1:0]           end_valid;
  logic [STREAMS*(RECORD_BITS+1)-1:0] end_index;
  logic                         end_clear;
  logic [4:0]                   end_clear_stream;
  logic                         start_valid;
  logic [4:0]                   start_stream;
  logic [FLIT_BITS-1:0]         start_flit;
  logic [2:0]                   start_length;
  logic [RECORD_BITS-1:0]       start_record;
  logic [GEN_BITS-1:0]          start_generation;
  logic [STREAMS-1:0]           start_acked;
  logic                         kept_valid;
  logic                         kept_pop;
  logic [4:0]                   kept_stream;
  logic [FLIT_BITS-1:0]         kept_flit;
  logic [2:0]                   kept_length;
  logic [RECORD_BITS-1:0]       kept_record;
  logic [GEN_BITS-1:0]          kept_generation;
  logic                         kept_acked;
  logic [STREAMS-1:0]           replay_busy;
  logic                         arbiter_hold;
  logic                         scheduler_hold;
  logic                         link_held;
  logic                         release_hold;

  // Egress
  logic                         queue_almost_full;
  logic                         read_issue;
  logic [FLIT_BITS-1:0]         read_flit;
  logic                         read_valid;
  logic [255:0]                 read_data;
  logic                         fifo_write_valid;
  logic [263:0]                 fifo_write_entry;
  logic [4:0]                   fifo_write_free;
  logic                         fifo_write_rst_n;
  logic [263:0]                 fifo_read_entry;

  // Activity flags and valid registers that open other units' branches
  logic                         beat_arriving;
  logic                         ingress_active;
  logic                         combiner_active;
  logic                         config_active;
  logic                         record_active;
  logic                         scheduler_active;
  logic                         decide_active;
  logic                         walker_active;
  logic                         fail_event;
  logic                         fifo_write_arrive;
  logic                         unacked_any;
  logic [9:0]                   branch_open;

  assign free_hold = arbiter_hold | scheduler_hold;

  // ==========================================================================
  // Units
  // ==========================================================================

  rtb_ingress #(
    .STREAMS (STREAMS)
  ) u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .branch_reset      (branch_reset),
    .ingress_active    (ingress_active),
    .branch_open       (branch_open[0]),
    .beat_arriving     (beat_arriving),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .in_attr           (in_attr[22:0]),
    .accept_enable     (accept_enable),
    .stream_enable     (stream_enable),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_opcode       (beat_opcode),
    .beat_destination  (beat_destination),
    .beat_stream       (beat_stream),
    .beat_fence        (beat_fence),
    .beat_ordered      (beat_ordered),
    .beat_small        (beat_small),
    .config_valid      (config_valid),
    .config_ready      (config_ready),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_value      (config_value),
    .config_seen       (config_seen),
    .error_valid       (ingress_error_valid),
    .error_seen        (ingress_error_seen),
    .error_ready       (ingress_error_ready),
    .error_code        (ingress_error_code),
    .error_stream      (ingress_error_stream),
    .return_flit       (ingress_return_flit),
    .return_record     (ingress_return_record)
  );

  rtb_combiner #(
    .STREAMS (STREAMS)
  ) u_combiner (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .branch_reset         (branch_reset),
    .leaf_reset           (leaf_reset),
    .beat_arriving        (beat_arriving),
    .ingress_active       (ingress_active),
    .combiner_active      (combiner_active),
    .branch_enable        (combiner_branch_enable),
    .branch_open          (branch_open[1]),
    .branch_clk           (combiner_branch_clk),
    .window               (window),
    .stream_enable        (stream_enable),
    .restart_tag_ready    (restart_tag_ready),
    .restart_tag          (restart_tag),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_opcode          (beat_opcode),
    .beat_destination     (beat_destination),
    .beat_stream          (beat_stream),
    .beat_fence           (beat_fence),
    .beat_ordered         (beat_ordered),
    .beat_small           (beat_small),
    .last_assigned        (last_assigned),
    .epoch_open           (epoch_open),
    .epoch_full           (epoch_full),
    .epoch_number         (epoch_number),
    .queue_almost_full    (queue_almost_full),
    .commit_hold          (commit_hold),
    .restart_done         (restart_done),
    .commit_valid         (commit_valid),
    .commit_streams       (commit_streams),
    .commit_soon          (commit_soon),
    .commit_sequence      (commit_sequence),
    .commit_new_epoch     (commit_new_epoch),
    .commit_restart       (commit_restart),
    .commit_flit          (commit_flit),
    .commit_length        (commit_length),
    .commit_record        (commit_record),
    .saved_credits        (saved_credits),
    .write_valid          (payload_write_valid),
    .write_flit           (payload_write_flit),
    .write_data           (payload_write_data),
    .write_ready          (payload_write_ready),
    .flit_write_pointer   (flit_write_pointer)
  );

  rtb_config #(
    .STREAMS (STREAMS)
  ) u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .branch_reset    (branch_reset),
    .leaf_reset      (leaf_reset),
    .beat_arriving   (beat_arriving),
    .ingress_active  (ingress_active),
    .fail_event      (fail_event),
    .config_active   (config_active),
    .branch_open     (branch_open[2]),
    .config_valid    (config_valid),
    .config_ready    (config_ready),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_value    (config_value),
    .config_seen     (config_seen),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_word   (response_word),
    .stream_failed   (stream_failed),
    .dropped_ack     (dropped_ack),
    .stream_enable   (stream_enable),
    .window          (window),
    .prescale        (prescale),
    .timeout         (timeout),
    .retry_limit     (retry_limit),
    .timer_written   (timer_written)
  );

  rtb_completion #(
    .STREAMS (STREAMS)
  ) u_completion (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .branch_reset        (branch_reset),
    .leaf_reset          (leaf_reset),
    .beat_arriving       (beat_arriving),
    .ingress_active      (ingress_active),
    .combiner_active     (combiner_active),
    .config_active       (config_active),
    .record_active       (record_active),
    .fail_event          (fail_event),
    .branch_open         (branch_open[3]),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .restart_done        (restart_done),
    .accept_enable       (accept_enable),
    .error_valid         (ingress_error_valid),
    .error_seen          (ingress_error_seen),
    .error_ready         (ingress_error_ready),
    .error_code          (ingress_error_code),
    .error_stream        (ingress_error_stream),
    .stream_failed       (stream_failed),
    .response_valid      (response_valid),
    .response_ready      (response_ready),
    .response_word       (response_word),
    .ingress_flit        (ingress_return_flit),
    .ingress_record      (ingress_return_record),
    .saved_credits       (saved_credits),
    .free_valid          (free_valid),
    .free_flits          (free_flits)
  );

  rtb_payload_log u_payload_log (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .branch_reset (branch_reset),
    .branch_open  (branch_open[4]),
    .write_valid (payload_write_valid),
    .write_flit  (payload_write_flit),
    .write_data  (payload_write_data),
    .write_ready (payload_write_ready),
    .read_issue  (read_issue),
    .read_flit   (read_flit),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  rtb_record_log #(
    .STREAMS (STREAMS)
  ) u_record_log (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .branch_reset      (branch_reset),
    .combiner_active   (combiner_active),
    .walker_active     (walker_active),
    .record_active     (record_active),
    .branch_open       (branch_open[5]),
    .commit_valid      (commit_valid),
    .commit_record     (commit_record),
    .write_pointer     (record_write_pointer),
    .written_valid     (written_valid),
    .written_stream    (written_stream),
    .written_restart   (written_restart),
    .written_flit      (written_flit),
    .written_length    (written_length),
    .written_index     (written_index),
    .committed_pointer (committed_pointer),
    .retired_sequence  (retired_sequence),
    .stream_failed     (stream_failed),
    .free_hold         (free_hold),
    .free_pointer      (free_pointer),
    .free_valid        (free_valid),
    .free_flits        (free_flits),
    .walker_request    (walker_request),
    .walker_index      (walker_index),
    .walker_grant      (walker_grant),
    .walker_valid      (walker_valid),
    .walker_record     (walker_record)
  );

  rtb_epoch_tracker #(
    .STREAMS (STREAMS)
  ) u_epoch_tracker (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .branch_reset         (branch_reset),
    .leaf_reset           (leaf_reset),
    .combiner_active      (combiner_active),
    .decide_active        (decide_active),
    .branch_open          (branch_open[6]),
    .commit_valid         (commit_valid),
    .commit_streams       (commit_streams),
    .commit_soon          (commit_soon),
    .commit_sequence      (commit_sequence),
    .commit_new_epoch     (commit_new_epoch),
    .commit_restart       (commit_restart),
    .commit_flit          (commit_flit),
    .commit_length        (commit_length),
    .commit_record        (record_write_pointer),
    .flit_write_pointer   (flit_write_pointer),
    .record_write_pointer (record_write_pointer),
    .ack_update_valid     (ack_update_valid),
    .ack_update_stream    (ack_update_stream),
    .ack_update_sequence  (ack_update_sequence),
    .stream_failed        (stream_failed),
    .lookup_copy          (lookup_copy),
    .lookup_select        (lookup_select),
    .lookup_valid         (lookup_valid),
    .lookup_sequence      (lookup_sequence),
    .rewind_found         (rewind_found),
    .rewind_flit          (rewind_flit),
    .rewind_length        (rewind_length),
    .rewind_record        (rewind_record),
    .rewind_before      (rewind_before),
    .last_assigned        (last_assigned),
    .acknowledged         (acknowledged),
    .retired_sequence     (retired_sequence),
    .epoch_open           (epoch_open),
    .epoch_full           (epoch_full),
    .epoch_number         (epoch_number)
  );

  rtb_replay_scheduler #(
    .STREAMS (STREAMS)
  ) u_replay_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .branch_reset        (branch_reset),
    .leaf_reset          (leaf_reset),
    .scheduler_active    (scheduler_active),
    .decide_active       (decide_active),
    .walker_active       (walker_active),
    .fail_event          (fail_event),
    .branch_open         (branch_open[7]),
    .unacked_any         (unacked_any),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .ack_data            (ack_data),
    .prescale            (prescale),
    .timeout             (timeout),
    .retry_limit         (retry_limit),
    .timer_written       (timer_written),
    .restart_tag         (restart_tag),
    .dropped_ack         (dropped_ack),
    .stream_failed       (stream_failed),
    .link_held           (link_held),
    .release_hold        (release_hold),
    .link_rst_n          (fifo_write_rst_n),
    .last_assigned       (last_assigned),
    .acknowledged        (acknowledged),
    .ack_update_valid    (ack_update_valid),
    .ack_update_stream   (ack_update_stream),
    .ack_update_sequence (ack_update_sequence),
    .lookup_copy         (lookup_copy),
    .lookup_select       (lookup_select),
    .commit_hold         (commit_hold),
    .lookup_valid        (lookup_valid),
    .lookup_sequence     (lookup_sequence),
    .rewind_found        (rewind_found),
    .rewind_flit         (rewind_flit),
    .rewind_length       (rewind_length),
    .rewind_record       (rewind_record),
    .rewind_before     (rewind_before),
    .committed_pointer   (committed_pointer),
    .free_pointer        (free_pointer),
    .walker_request      (walker_request),
    .walker_index        (walker_index),
    .walker_grant        (walker_grant),
    .walker_valid        (walker_valid),
    .walker_record       (walker_record),
    .scheduler_hold      (scheduler_hold),
    .generation          (generation),
    .in_replay           (in_replay),
    .waiting_restart     (waiting_restart),
    .end_valid           (end_valid),
    .end_index           (end_index),
    .end_clear           (end_clear),
    .end_clear_stream    (end_clear_stream),
    .start_valid         (start_valid),
    .start_stream        (start_stream),
    .start_flit          (start_flit),
    .start_length        (start_length),
    .start_record        (start_record),
    .start_generation    (start_generation),
    .start_acked         (start_acked),
    .kept_valid          (kept_valid),
    .kept_pop            (kept_pop),
    .kept_stream         (kept_stream),
    .kept_flit           (kept_flit),
    .kept_length         (kept_length),
    .kept_record         (kept_record),
    .kept_generation     (kept_generation),
    .kept_acked          (kept_acked),
    .replay_busy         (replay_busy)
  );

  rtb_egress_arbiter #(
    .STREAMS (STREAMS)
  ) u_egress_arbiter (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .branch_reset      (branch_reset),
    .leaf_reset        (leaf_reset),
    .scheduler_active  (scheduler_active),
    .branch_open       (branch_open[8]),
    .link_held         (link_held),
    .release_hold      (release_hold),
    .written_valid     (written_valid),
    .written_stream    (written_stream),
    .written_restart   (written_restart),
    .written_flit      (written_flit),
    .written_length    (written_length),
    .written_index     (written_index),
    .queue_almost_full (queue_almost_full),
    .free_pointer      (free_pointer),
    .arbiter_hold      (arbiter_hold),
    .generation        (generation),
    .in_replay         (in_replay),
    .waiting_restart   (waiting_restart),
    .stream_failed     (stream_failed),
    .end_valid         (end_valid),
    .end_index         (end_index),
    .end_clear         (end_clear),
    .end_clear_stream  (end_clear_stream),
    .start_valid       (start_valid),
    .start_stream      (start_stream),
    .start_flit        (start_flit),
    .start_length      (start_length),
    .start_record      (start_record),
    .start_generation  (start_generation),
    .start_acked       (start_acked),
    .kept_valid        (kept_valid),
    .kept_pop          (kept_pop),
    .kept_stream       (kept_stream),
    .kept_flit         (kept_flit),
    .kept_length       (kept_length),
    .kept_record       (kept_record),
    .kept_generation   (kept_generation),
    .kept_acked        (kept_acked),
    .replay_busy       (replay_busy),
    .read_issue        (read_issue),
    .read_flit         (read_flit),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .fifo_write_arrive (fifo_write_arrive),
    .fifo_write_valid  (fifo_write_valid),
    .fifo_write_entry  (fifo_write_entry),
    .fifo_write_free   (fifo_write_free)
  );

  rtb_egress_fifo #(
    .WIDTH (264)
  ) u_egress_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link_rst_n      (link_rst_n),
    .scan_en          (scan_en),
    .core_reset_seen  (core_reset_seen),
    .write_rst_n      (fifo_write_rst_n),
    .write_reset_seen (write_reset_seen),
    .write_arrive     (fifo_write_arrive),
    .write_valid     (fifo_write_valid),
    .write_entry     (fifo_write_entry),
    .write_free      (fifo_write_free),
    .branch_open     (branch_open[9]),
    .link_clk        (link_clk),
    .link_sync_rst_n (link_rst_sync_n),
    .read_ready      (eg_ready),
    .read_valid      (eg_valid),
    .read_entry      (fifo_read_entry)
  );

  // ==========================================================================
  // Idle check
  // ==========================================================================

  // With both resets released, the ports quiet, every packet acknowledged and the
  // log empty for 512 core cycles, every branch gate must be closed. A combining
  // window ends within 256 cycles and then logs its packet, so no legal work is
  // left by then. The check catches an enable term that stays high at idle.
  logic [9:0] quiet_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !fifo_write_rst_n || in_valid || ack_valid || cpl_valid || eg_valid || unacked_any ||
        (free_pointer != committed_pointer)) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 10'd512) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (quiet_cycles == 10'd512 && !scan_en) begin
      assert (branch_open == '0);
    end
  end

  // Egress entry layout: replay, stream, eop, sop, data
  assign eg_data   = fifo_read_entry[255:0];
  assign eg_sop    = fifo_read_entry[256];
  assign eg_eop    = fifo_read_entry[257];
  assign eg_stream = fifo_read_entry[262:258];
  assign eg_replay = fifo_read_entry[263];

endmodule
