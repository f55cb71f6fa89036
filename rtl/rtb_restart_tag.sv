// ============================================================================
// rtb_restart_tag.sv : count of core resets for restart packets
// ============================================================================

module rtb_restart_tag (
  // Link side
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        core_rst_in_n,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_branch_clk,
  input  logic        core_branch_enable,
  input  logic        scan_en,
  output logic        tag_ready,
  output logic [15:0] tag
);

  // ==========================================================================
  // Link side: the counter
  // ==========================================================================

  logic core_reset_link_n;
  logic core_running;
  logic core_running_q;
  logic [15:0] count;

  // The core reset seen on link_clk: asserted at once, released after two edges
  rtb_reset_sync u_core_reset_link_sync (
    .clk       (link_clk),
    .rst_in_n  (core_rst_in_n),
    .rst_out_n (core_reset_link_n)
  );

  // Its level is synchronized again before it is used as data
  rtb_sync_bit u_reset_status_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (core_reset_link_n),
    .data_out (core_running)
  );

  // Counts every assertion of the core reset; only a link reset clears it
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      core_running_q <= 1'b0;
      count          <= '0;
    end else begin
      core_running_q <= core_running;
      if (core_running_q && !core_running) begin
        count <= count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Core side: the copy taken in reset
  // ==========================================================================

  // The count changes while the core is in reset, or on a link reset, which the
  // interface keeps out of the window from 2 core cycles before to 8 after the core
  // reset's release, in which the core copies it, so each bit crosses on its own. These synchronizers have no
  // reset, because they must follow the count during the core reset.
  logic [15:0] count_synced;

  for (genvar b = 0; b < 16; b++) begin : g_tag_sync
    rtb_sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (1'b1),
      .data_in  (count[b]),
      .data_out (count_synced[b])
    );
  end

  // The copy follows the count in reset and for two cycles after it, then holds until
  // the next core reset, so a link reset does not change it
  // The copy's registers sit behind the combiner's branch gate, which the low
  // tag_ready holds open
  logic [1:0]  settle;
  logic [1:0]  settle_next;
  logic        tag_ready_next;
  logic [15:0] tag_next;

  always_comb begin
    settle_next    = settle;
    tag_ready_next = (settle == 2'd2);
    tag_next       = tag_ready ? tag : count_synced;
    if (settle != 2'd2) begin
      settle_next = settle + 1'b1;
    end
    if (!core_rst_n) begin
      settle_next    = '0;
      tag_ready_next = 1'b0;
    end
  end

  always_ff @(posedge core_branch_clk) begin
    settle    <= settle_next;
    tag_ready <= tag_ready_next;
    tag       <= tag_next;
  end

  // A closed branch changes nothing below it
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !scan_en && !core_branch_enable) begin
      assert ({settle_next, tag_ready_next, tag_next} === {settle, tag_ready, tag});
    end
  end

endmodule
