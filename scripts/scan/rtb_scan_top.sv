// ============================================================================
// rtb_scan_top.sv : scan shift testbench of the cholet_rtb netlist
// ============================================================================

`timescale 1ns/1ps

module rtb_scan_top;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  // Both clocks come from one source, as the shift constraints time them
  // together at 10 ns.
  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cholet_rtb dut (
    .core_clk   (shift_clock),
    .link_clk   (shift_clock),
    .core_rst_n (1'b1),
    .link_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (256'b0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_attr    (24'b0),
    .cpl_valid  (),
    .cpl_ready  (1'b0),
    .cpl_data   (),
    .ack_valid  (1'b0),
    .ack_ready  (),
    .ack_data   (64'b0),
    .eg_valid   (),
    .eg_ready   (1'b0),
    .eg_data    (),
    .eg_sop     (),
    .eg_eop     (),
    .eg_stream  (),
    .eg_replay  ()
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] xorshift(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  logic [CHAINS-1:0] seen [SHIFT_CYCLES];

  // Mismatches of one chain against its pattern after the given delay
  function automatic int mismatches_at(int chain, int delay, bit inverts);
    int count = 0;
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverts))
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and check
  // --------------------------------------------------------------------------

  int failed_chains = 0;
  int unlisted_chains = 0;

  initial begin
    if (CHAINS != $bits(scan_in))
      $fatal(1, "scan_chains.svh has %0d chains, the netlist %0d scan inputs", CHAINS, $bits(scan_in));

    // New bits go in at the falling edge; scan_out is sampled 1 ns before
    // each rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clock);
      random_state = xorshift(random_state);
      scan_in = random_state[CHAINS-1:0];
      sent[cycle] = scan_in;
      #(PERIOD / 2 - 1ns);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    cycles     = CHAIN_CYCLES[chain];
      automatic int    checked    = SHIFT_CYCLES - cycles;
      automatic int    mismatches = mismatches_at(chain, cycles, CHAIN_INVERTS[chain]);
      automatic string polarity   = "not inverting";
      automatic string listed     = "";
      automatic string found      = "";
      automatic bit    fitted     = 1'b0;

      if (CHAIN_INVERTS[chain])
        polarity = "inverting";

      // For a failing chain, the delay at which scan_out does follow scan_in
      if (mismatches > 0) begin
        for (int delay = 0; delay < SHIFT_CYCLES / 2 && !fitted; delay++)
          for (int inverts = 0; inverts < 2 && !fitted; inverts++)
            if (mismatches_at(chain, delay, inverts[0]) == 0) begin
              found = $sformatf("; shifts as %0d cycles%s", delay, inverts[0] ? " inverting" : "");
              fitted = 1'b1;
            end
        if (!fitted)
          found = "; no delay up to half the run fits";
        failed_chains++;
      end
      if (!CHAIN_AGREES[chain]) begin
        listed = ", unlike the chain list";
        unlisted_chains++;
      end

      $display("chain %2d: length %4d, %s, %0d bits shifted, %0d checked, %0d mismatches%s%s",
               chain, cycles, polarity, SHIFT_CYCLES, checked, mismatches, found, listed);
    end

    if (failed_chains == 0 && unlisted_chains == 0)
      $display("scan shift PASS: %0d chains, %0d cycles", CHAINS, SHIFT_CYCLES);
    else
      $display("scan shift FAIL: %0d chains with mismatches, %0d unlike the chain list", failed_chains,
               unlisted_chains);
    $finish;
  end

endmodule
