// ============================================================================
// rtb_config.sv : configuration registers and register reads
// ============================================================================

module rtb_config
  import rtb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               branch_reset,
  input  logic               leaf_reset,
  input  logic               beat_arriving,
  input  logic               ingress_active,
  input  logic               fail_event,
  output logic               config_active,
  output logic               branch_open,

  // Decoded configuration requests
  input  logic               config_valid,
  output logic               config_ready,
  input  logic               config_write,
  input  logic [7:0]         config_address,
  input  logic [23:0]        config_value,
  input  logic               config_seen,

  // Read responses to the completion port
  output logic               response_valid,
  input  logic               response_ready,
  output logic [27:0]        response_word,

  input  logic [STREAMS-1:0] stream_failed,
  input  logic               dropped_ack,

  // Register values
  output logic [STREAMS-1:0] stream_enable,
  output logic [7:0]         window,
  output logic [7:0]         prescale,
  output logic [15:0]        timeout,
  output logic [3:0]         retry_limit,
  output logic               timer_written
);

  localparam logic [7:0] ADDRESS_STREAM_ENABLE = 8'd0;
  localparam logic [7:0] ADDRESS_WINDOW        = 8'd1;
  localparam logic [7:0] ADDRESS_PRESCALE      = 8'd2;
  localparam logic [7:0] ADDRESS_TIMEOUT       = 8'd3;
  localparam logic [7:0] ADDRESS_RETRY_LIMIT   = 8'd4;
  localparam logic [7:0] ADDRESS_FAILED        = 8'd5;
  localparam logic [7:0] ADDRESS_DROPPED_ACKS  = 8'd6;
  localparam logic [7:0] ADDRESS_ID            = 8'd7;

  logic        unused_value;
  logic        write_hit;
  logic        read_hit;
  logic [15:0] dropped_acks;

  assign unused_value = ^config_value;
  assign write_hit    = config_valid && config_write;
  assign read_hit     = config_valid && !config_write;

  // ==========================================================================
  // Branch gate W7
  // ==========================================================================

  // The activity flag is loaded from the present state and the enable's other
  // terms, so it covers the region's state after every edge
  logic branch_terms;
  logic branch_work;
  logic branch_enable;
  logic branch_clk;

  assign branch_terms  = beat_arriving || ingress_active || dropped_ack || fail_event;
  assign branch_enable = config_active || branch_terms || branch_reset;
  assign branch_open   = branch_enable;

  always_ff @(posedge clk) begin
    config_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_w7 (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Clocked while a write waits at the decode, and the enables also when a stream fails
  logic register_clk;
  logic dropped_clk;
  logic register_enable;
  logic dropped_enable;

  assign register_enable = leaf_reset || (config_seen && config_write) || ((stream_enable & stream_failed) != '0);
  assign dropped_enable  = leaf_reset || dropped_ack || (config_seen && config_write);

  rtb_clock_gate u_register_gate (
    .clk       (branch_clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      stream_enable <= '1;
      window        <= 8'd8;
      prescale      <= 8'd63;
      timeout       <= 16'd64;
      retry_limit   <= 4'd4;
    end else begin
      if (write_hit && config_address == ADDRESS_STREAM_ENABLE) begin
        stream_enable <= config_value[STREAMS-1:0] & ~stream_failed;
      end else begin
        stream_enable <= stream_enable & ~stream_failed;
      end
      if (write_hit && config_address == ADDRESS_WINDOW) begin
        window <= config_value[7:0];
      end
      if (write_hit && config_address == ADDRESS_PRESCALE) begin
        prescale <= config_value[7:0];
      end
      if (write_hit && config_address == ADDRESS_TIMEOUT) begin
        timeout <= config_value[15:0];
      end
      if (write_hit && config_address == ADDRESS_RETRY_LIMIT) begin
        retry_limit <= config_value[3:0];
      end
    end
  end

  // A write of PRESCALE or TIMEOUT, for the timer product
  logic timer_written_next;

  assign timer_written_next = rst_n && write_hit && (config_address == ADDRESS_PRESCALE || config_address == ADDRESS_TIMEOUT);

  // Dropped acknowledgements, saturating, cleared by any write
  rtb_clock_gate u_dropped_gate (
    .clk       (branch_clk),
    .enable    (dropped_enable),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_acks <= '0;
    end else if (write_hit && config_address == ADDRESS_DROPPED_ACKS) begin
      dropped_acks <= '0;
    end else if (dropped_ack && dropped_acks != 16'hffff) begin
      dropped_acks <= dropped_acks + 1'b1;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic [23:0] read_value;

  always_comb begin
    read_value = '0;
    case (config_address)
      ADDRESS_STREAM_ENABLE: read_value = 24'(stream_enable);
      ADDRESS_WINDOW:        read_value = 24'(window);
      ADDRESS_PRESCALE:      read_value = 24'(prescale);
      ADDRESS_TIMEOUT:       read_value = 24'(timeout);
      ADDRESS_RETRY_LIMIT:   read_value = 24'(retry_limit);
      ADDRESS_FAILED:        read_value = 24'(stream_failed);
      ADDRESS_DROPPED_ACKS:  read_value = 24'(dropped_acks);
      ADDRESS_ID:            read_value = {8'd0, 8'd1, 8'(STREAMS)};
      default:               read_value = '0;
    endcase
  end

  // Response queue
  logic [27:0] response [2];
  logic [1:0]  response_count;
  logic        response_head;
  logic        response_tail;
  logic        response_pop;

  assign response_pop   = response_valid && response_ready;
  assign response_valid = (response_count != '0);
  assign response_word  = response[response_head];
  assign config_ready   = (response_count != 2'd2);

  logic [1:0] response_count_next;
  logic       response_head_next;
  logic       response_tail_next;

  assign response_count_next = rst_n ? response_count + 2'(read_hit) - 2'(response_pop) : '0;
  assign response_head_next  = rst_n && (response_head ^ response_pop);
  assign response_tail_next  = rst_n && (response_tail ^ read_hit);

  always_ff @(posedge branch_clk) begin
    timer_written  <= timer_written_next;
    response_count <= response_count_next;
    response_head  <= response_head_next;
    response_tail  <= response_tail_next;
  end

  assign branch_work = (response_count != '0) || timer_written;

  logic [1:0] response_enable;

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (!register_enable && !dropped_enable && response_enable == '0);
      assert ({timer_written_next, response_count_next, response_head_next, response_tail_next} ===
              {timer_written, response_count, response_head, response_tail});
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_response
    logic        entry_clk;
    logic [27:0] entry_word;

    // Tail entry is free while there is room, so it may load while the read waits
    assign response_enable[e] = config_seen && !config_write && config_ready && (response_tail == 1'(e));

    rtb_clock_gate u_gate (
      .clk       (branch_clk),
      .enable    (response_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {config_address[3:0], read_value};
    end

    assign response[e] = entry_word;
  end

endmodule
