// ============================================================================
// rtb_reset_top.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Watch of one output
// ----------------------------------------------------------------------------

// Samples at the falling edge of the output's clock, half a cycle after its
// registers load
module rtb_reset_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  int     samples = 0;
  int     unknown = 0;
  realtime first_time = 0;
  logic [WIDTH-1:0] first_value;

  always @(negedge clk)
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first_time  = $realtime;
          first_value = value;
        end
        unknown++;
      end
    end

  function automatic bit report();
    if (samples == 0) begin
      $display("FAIL %s was never sampled", NAME);
      return 1'b0;
    end
    if (unknown > 0) begin
      $display("FAIL %s unknown at %0d of %0d samples, first %b at %0.3f ns", NAME, unknown, samples,
               first_value, first_time);
      return 1'b0;
    end
    $display("%-10s known at %0d samples", NAME, samples);
    return 1'b1;
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module rtb_reset_top;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime LINK_PERIOD = 0.97ns;

  // Asynchronous clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.31ns;
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  // Idle inputs: no requests, no acks, scan off. Both ready inputs start
  // low, so that an output register that waits for its load enable keeps
  // any unknown value, and rise later in the run.
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic cpl_ready  = 1'b0;
  logic eg_ready   = 1'b0;

  logic         in_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         ack_ready;
  logic         eg_valid;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [4:0]   eg_stream;
  logic         eg_replay;
  logic [15:0]  scan_out;

  cholet_rtb dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (256'b0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_attr    (24'b0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .ack_valid  (1'b0),
    .ack_ready  (ack_ready),
    .ack_data   (64'b0),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_stream  (eg_stream),
    .eg_replay  (eg_replay)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // cpl_data and the egress flit with its tags (eg_data, eg_sop, eg_eop,
  // eg_stream, eg_replay) are left out. They are read only while cpl_valid
  // or eg_valid is high, and the egress fields keep their last value through
  // a reset, so they are unknown until the first word or flit.
  logic armed = 1'b0;

  rtb_reset_watch #(.NAME("in_ready"))               watch_in_ready  (.clk(core_clk), .armed(armed), .value(in_ready));
  rtb_reset_watch #(.NAME("cpl_valid"))              watch_cpl_valid (.clk(core_clk), .armed(armed), .value(cpl_valid));
  rtb_reset_watch #(.NAME("ack_ready"))              watch_ack_ready (.clk(core_clk), .armed(armed), .value(ack_ready));
  rtb_reset_watch #(.NAME("eg_valid"))               watch_eg_valid  (.clk(link_clk), .armed(armed), .value(eg_valid));
  rtb_reset_watch #(.NAME("scan_out"), .WIDTH(16))   watch_scan_out  (.clk(core_clk), .armed(armed), .value(scan_out));

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(negedge link_clk);
  endtask

  string failing = "";

  initial begin
    // Both resets from power-up; checked from the fourth cycle, the
    // shortest reset that the specification allows
    core_cycles(4);
    link_cycles(4);
    armed = 1'b1;
    core_cycles(12);

    // Release apart, away from either clock edge
    #0.23ns core_rst_n = 1'b1;
    #3.41ns link_rst_n = 1'b1;
    core_cycles(100);

    // Completion and egress ready
    cpl_ready = 1'b1;
    link_cycles(1);
    eg_ready = 1'b1;
    core_cycles(100);

    // Core reset alone
    #0.37ns core_rst_n = 1'b0;
    core_cycles(8);
    #0.19ns core_rst_n = 1'b1;
    core_cycles(100);

    // Link reset alone
    #0.43ns link_rst_n = 1'b0;
    link_cycles(8);
    #0.29ns link_rst_n = 1'b1;
    link_cycles(100);

    armed = 1'b0;
    if (!watch_in_ready.report())
      failing = {failing, " in_ready"};
    if (!watch_cpl_valid.report())
      failing = {failing, " cpl_valid"};
    if (!watch_ack_ready.report())
      failing = {failing, " ack_ready"};
    if (!watch_eg_valid.report())
      failing = {failing, " eg_valid"};
    if (!watch_scan_out.report())
      failing = {failing, " scan_out"};
    if (failing == "")
      $display("reset check PASS: in_ready, cpl_valid, ack_ready, eg_valid and scan_out known on every sample");
    else
      $display("reset check FAIL: unknown after reset:%s", failing);
    $finish;
  end

endmodule
