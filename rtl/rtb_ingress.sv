// ============================================================================
// rtb_ingress.sv : ingress skid buffer and request decode
// ============================================================================

module rtb_ingress
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               branch_reset,
  output logic               ingress_active,
  output logic               branch_open,
  output logic               beat_arriving,

  // Ingress port
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [255:0]       in_data,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [22:0]        in_attr,

  input  logic               accept_enable,
  input  logic [STREAMS-1:0] stream_enable,

  // Beats to the combiner
  output logic               beat_valid,
  input  logic               beat_ready,
  output logic               beat_first,
  output logic               beat_last,
  output logic [255:0]       beat_data,
  output logic [2:0]         beat_opcode,
  output logic [11:0]        beat_destination,
  output logic [4:0]         beat_stream,
  output logic               beat_fence,
  output logic               beat_ordered,
  output logic               beat_small,

  // Configuration requests
  output logic               config_valid,
  input  logic               config_ready,
  output logic               config_write,
  output logic [7:0]         config_address,
  output logic [23:0]        config_value,
  output logic               config_seen,     // a configuration request waits at the decode (ready or not)

  // Error completions and credit returns
  output logic               error_valid,
  output logic               error_seen,      // an error waits at the decode (ready or not)
  input  logic               error_ready,
  output logic [3:0]         error_code,
  output logic [4:0]         error_stream,
  output logic               return_flit,
  output logic               return_record
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         in_ready_q;
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_sop;
  logic         port_eop;
  logic [22:0]  port_attr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_sop  <= in_sop;
    port_eop  <= in_eop;
    port_attr <= in_attr;
  end

  assign in_ready      = in_ready_q && rst_n;
  assign beat_arriving = port_valid;

  // ==========================================================================
  // Skid buffer, used only while the decode stalls
  // ==========================================================================

  localparam int SKID_WIDTH = 256 + 2 + 23;

  logic [SKID_WIDTH-1:0] skid [2];
  logic [1:0]            skid_count;
  logic                  skid_head;
  logic                  skid_tail;
  logic                  skid_push;
  logic                  skid_pop;
  logic [1:0]            skid_count_next;
  logic                  consume;
  logic                  head_valid;
  logic [SKID_WIDTH-1:0] head_word;

  assign head_valid = (skid_count != '0) || port_valid;
  assign head_word  = (skid_count != '0) ? skid[skid_head] : {port_data, port_sop, port_eop, port_attr};
  assign skid_push  = port_valid && !((skid_count == '0) && consume);
  assign skid_pop   = (skid_count != '0) && consume;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= accept_enable && (skid_count_next == '0);
    end
  end

  // ==========================================================================
  // Branch gate W1
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic branch_work;
  logic branch_enable;
  logic branch_clk;

  assign branch_enable = ingress_active || port_valid || branch_reset;
  assign branch_open   = branch_enable;

  always_ff @(posedge clk) begin
    ingress_active <= branch_work || port_valid;
  end

  rtb_clock_gate u_branch_w1 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  // One gate per skid entry, so an entry's flip-flops need no load enable
  logic [1:0] skid_enable;

  for (genvar e = 0; e < 2; e++) begin : g_skid_entry
    logic                  entry_clk;
    logic [SKID_WIDTH-1:0] entry_word;

    // A beat arrives only while the tail entry is free, so it may load on every beat
    assign skid_enable[e] = port_valid && (skid_count != 2'd2) && (skid_tail == 1'(e));

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (skid_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {port_data, port_sop, port_eop, port_attr};
    end

    assign skid[e] = entry_word;
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic [255:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [22:0]  head_attr;
  logic [2:0]   head_opcode;
  logic [4:0]   head_stream;
  logic         head_enabled;

  assign {head_data, head_sop, head_eop, head_attr} = head_word;
  assign head_opcode = head_attr[2:0];
  assign head_stream = head_attr[19:15];

  always_comb begin
    head_enabled = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (head_stream == 5'(s)) begin
        head_enabled = stream_enable[s];
      end
    end
  end

  localparam logic [1:0] CLASS_LOG    = 2'd0;
  localparam logic [1:0] CLASS_CONFIG = 2'd1;
  localparam logic [1:0] CLASS_DROP   = 2'd2;

  logic [1:0]     first_class;
  logic [3:0]     first_code;
  logic [1:0]     request_class;
  logic [3:0]     request_beats;
  logic [4:0]     request_stream;
  logic           request_active;

  always_comb begin
    first_class = CLASS_LOG;
    first_code  = '0;
    if (head_opcode == OP_RESTART || head_opcode > OP_CONFIG_READ) begin
      first_class = CLASS_DROP;
      first_code  = ERR_OPCODE;
    end else if (head_opcode == OP_CONFIG_WRITE || head_opcode == OP_CONFIG_READ) begin
      first_class = CLASS_CONFIG;
    end else if (head_stream >= 5'(STREAMS)) begin
      first_class = CLASS_DROP;
      first_code  = ERR_STREAM;
    end else if (!head_enabled) begin
      first_class = CLASS_DROP;
      first_code  = ERR_DISABLED;
    end
  end

  // Beat handling
  logic [1:0]     beat_class;
  logic           beat_cut;
  logic           beat_too_long;
  logic           beat_stray;

  assign beat_class    = head_sop ? first_class : request_class;
  assign beat_stray    = !head_sop && !request_active;
  assign beat_cut      = !head_sop && request_active && (beat_class == CLASS_LOG) && (request_beats >= 4'd8);
  assign beat_too_long = beat_cut && (request_beats == 4'd8);

  logic log_beat;

  assign log_beat = head_valid && !beat_stray && (beat_class == CLASS_LOG) && !beat_cut;

  always_comb begin
    consume = 1'b0;
    if (head_valid) begin
      if (beat_stray) begin
        consume = 1'b1;
      end else if (log_beat) begin
        consume = beat_ready;
      end else if (beat_cut) begin
        consume = !beat_too_long || error_ready;
      end else if (head_sop && beat_class == CLASS_CONFIG) begin
        consume = beat_ready && config_ready;
      end else if (head_sop) begin
        consume = beat_ready && error_ready;
      end else begin
        consume = 1'b1;
      end
    end
  end

  logic       request_active_next;
  logic [3:0] request_beats_next;
  logic [1:0] request_class_next;
  logic [4:0] request_stream_next;

  always_comb begin
    request_active_next = request_active;
    request_beats_next  = request_beats;
    request_class_next  = request_class;
    request_stream_next = request_stream;
    if (!rst_n) begin
      request_active_next = 1'b0;
      request_beats_next  = '0;
      request_class_next  = CLASS_LOG;
      request_stream_next = '0;
    end else if (consume && !beat_stray) begin
      if (head_sop) begin
        request_class_next  = first_class;
        request_stream_next = head_stream;
        request_beats_next  = 4'd1;
      end else if (request_beats != 4'd15) begin
        request_beats_next = request_beats + 1'b1;
      end
      request_active_next = !head_eop;
    end
  end

  // Beats to the combiner
  assign beat_valid       = log_beat;
  assign beat_first       = head_sop;
  assign beat_last        = head_eop || (!head_sop && request_beats == 4'd7);
  assign beat_data        = head_data;
  assign beat_opcode      = head_opcode;
  assign beat_destination = head_attr[14:3];
  assign beat_stream      = head_stream;
  assign beat_fence       = head_attr[20];
  assign beat_ordered     = head_attr[21];
  assign beat_small       = head_attr[22] && head_sop && head_eop && (head_opcode == OP_PUT);

  // Configuration requests
  assign config_valid   = consume && head_sop && (beat_class == CLASS_CONFIG);
  assign config_write   = (head_opcode == OP_CONFIG_WRITE);
  assign config_address = head_data[7:0];
  assign config_value   = head_data[55:32];

  // Supersets of config_valid and error_valid from registers, for clock gate enables
  assign config_seen    = head_valid && head_sop && (first_class == CLASS_CONFIG);

  // Errors
  assign error_valid  = consume && ((head_sop && beat_class == CLASS_DROP) || beat_too_long);
  assign error_code   = beat_too_long ? ERR_LENGTH : first_code;
  assign error_stream = beat_too_long ? request_stream : head_stream;
  assign error_seen   = head_valid && ((head_sop && first_class == CLASS_DROP) || beat_too_long);

  // ==========================================================================
  // Registers behind W1
  // ==========================================================================

  logic [1:0] skid_count_reg_next;
  logic       skid_head_next;
  logic       skid_tail_next;
  logic       return_flit_next;
  logic       return_record_next;

  // Credits of beats that never reach the log
  always_comb begin
    skid_count_reg_next = rst_n ? skid_count_next : '0;
    skid_head_next      = rst_n && (skid_head ^ skid_pop);
    skid_tail_next      = rst_n && (skid_tail ^ skid_push);
    return_flit_next    = rst_n && consume && !log_beat;
    return_record_next  = rst_n && consume && head_sop && (beat_class != CLASS_LOG);
  end

  always_ff @(posedge branch_clk) begin
    skid_count     <= skid_count_reg_next;
    skid_head      <= skid_head_next;
    skid_tail      <= skid_tail_next;
    request_active <= request_active_next;
    request_beats  <= request_beats_next;
    request_class  <= request_class_next;
    request_stream <= request_stream_next;
    return_flit    <= return_flit_next;
    return_record  <= return_record_next;
  end

  assign branch_work = (skid_count != '0) || return_flit || return_record;

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (skid_enable == '0);
      assert ({skid_count_reg_next, skid_head_next, skid_tail_next, request_active_next, request_beats_next,
               request_class_next, request_stream_next, return_flit_next, return_record_next} ===
              {skid_count, skid_head, skid_tail, request_active, request_beats,
               request_class, request_stream, return_flit, return_record});
    end
  end

endmodule
