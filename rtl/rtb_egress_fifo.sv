// ============================================================================
// rtb_egress_fifo.sv : asynchronous flit FIFO from core_clk to link_clk
// ============================================================================

module rtb_egress_fifo #(
  parameter int WIDTH = 264
) (
  // Core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             link_rst_n,
  input  logic             scan_en,
  input  logic             core_reset_seen,
  output logic             write_rst_n,
  output logic             write_reset_seen,
  input  logic             write_arrive,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_entry,
  output logic [4:0]       write_free,
  output logic             branch_open,

  // Link side
  input  logic             link_clk,
  input  logic             link_sync_rst_n,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_entry
);

  localparam int DEPTH = 16;

  // Either reset clears both halves, asserted at once in each domain
  logic both_rst_n;
  logic read_rst_n;

  assign both_rst_n = core_rst_n & link_rst_n;

  rtb_reset_sync u_write_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (both_rst_n),
    .rst_out_n (write_rst_n)
  );

  rtb_reset_sync u_read_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (both_rst_n),
    .rst_out_n (read_rst_n)
  );

  // Reset copies for the branch enables, asserted synchronously
  logic read_reset_seen;

  always_ff @(posedge core_clk) begin
    write_reset_seen <= !write_rst_n;
  end

  always_ff @(posedge link_clk) begin
    read_reset_seen <= !read_rst_n;
  end

  // ==========================================================================
  // Write half
  // ==========================================================================

  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [4:0]       write_pointer_next;
  logic [4:0]       write_gray_next;
  logic [4:0]       read_gray_synced;
  logic [4:0]       read_pointer_synced;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [4:0]       read_pointer;
  logic [4:0]       read_gray;
  logic [4:0]       write_gray_synced;

  // Branch gates F1 (entries 0 to 7 and the pointer) and F2 (entries 8 to 15)
  logic       write_branch_enable;
  logic [1:0] write_branch_clk;

  assign write_branch_enable = write_arrive || core_reset_seen || write_reset_seen;

  rtb_clock_gate u_branch_f1 (
    .clk       (core_clk),
    .enable    (write_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (write_branch_clk[0])
  );

  rtb_clock_gate u_branch_f2 (
    .clk       (core_clk),
    .enable    (write_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (write_branch_clk[1])
  );

  always_comb begin
    write_pointer_next = write_pointer;
    write_gray_next    = write_gray;
    if (!write_rst_n) begin
      write_pointer_next = '0;
      write_gray_next    = '0;
    end else if (write_valid) begin
      write_pointer_next = write_pointer + 1'b1;
      write_gray_next    = (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge write_branch_clk[0]) begin
    write_pointer <= write_pointer_next;
    write_gray    <= write_gray_next;
  end

  logic [DEPTH-1:0] entry_enable;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_enable[i] = write_valid && (write_pointer[3:0] == 4'(i));

    rtb_clock_gate u_gate (
      .clk       (write_branch_clk[i / 8]),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= write_entry;
    end

    assign entry[i] = data;
  end

  for (genvar b = 0; b < 5; b++) begin : g_read_sync
    rtb_sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_synced[b])
    );
  end

  for (genvar b = 0; b < 5; b++) begin : g_gray_to_binary
    assign read_pointer_synced[b] = ^read_gray_synced[4:b];
  end

  assign write_free = 5'(DEPTH) - (write_pointer - read_pointer_synced);

  // Closed branches change nothing below them
  always_ff @(posedge core_clk) begin
    if (write_rst_n && !write_branch_enable && !scan_en) begin
      assert (entry_enable == '0);
      assert ({write_pointer_next, write_gray_next} === {write_pointer, write_gray});
    end
  end

  // ==========================================================================
  // Read half
  // ==========================================================================

  // The not-empty flag is a register, loaded from the synchronized write pointer
  // against the read pointer as it stands after the same edge. eg_valid, the
  // output register and the read pointer all move at one edge from it, so a word
  // is never offered before it is loaded or offered twice.
  logic       not_empty_q;
  logic       load;
  logic       read_valid_q;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray_next;
  logic       read_branch_clk;

  for (genvar b = 0; b < 5; b++) begin : g_write_sync
    rtb_sync_bit u_sync (
      .clk      (link_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_synced[b])
    );
  end

  assign load = read_rst_n && not_empty_q && (!read_valid_q || read_ready);

  always_comb begin
    read_pointer_next = read_pointer;
    read_gray_next    = read_gray;
    if (!read_rst_n) begin
      read_pointer_next = '0;
      read_gray_next    = '0;
    end else if (load) begin
      read_pointer_next = read_pointer + 1'b1;
      read_gray_next    = (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge link_clk) begin
    not_empty_q <= read_rst_n && (write_gray_synced != read_gray_next);
  end

  always_ff @(posedge link_clk) begin
    if (!read_rst_n) begin
      read_valid_q <= 1'b0;
    end else if (load) begin
      read_valid_q <= 1'b1;
    end else if (read_ready) begin
      read_valid_q <= 1'b0;
    end
  end

  // Branch gate L1
  logic read_branch_enable;

  assign read_branch_enable = not_empty_q || read_reset_seen;

  rtb_clock_gate u_branch_l1 (
    .clk       (link_clk),
    .enable    (read_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (read_branch_clk)
  );

  always_ff @(posedge read_branch_clk) begin
    read_pointer <= read_pointer_next;
    read_gray    <= read_gray_next;
  end

  // The output data register takes its clock from a gate enabled by the load, so
  // eg_ready drives one gate enable instead of the enables of 264 flip-flops
  logic output_clk;

  rtb_clock_gate u_output_gate (
    .clk       (read_branch_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_entry <= entry[read_pointer[3:0]];
  end

  assign read_valid = read_valid_q & read_rst_n & link_sync_rst_n;

  // The link side's enable is read on core_clk by an assertion only, at idle
  assign branch_open = write_branch_enable || read_branch_enable;

  always_ff @(posedge link_clk) begin
    if (read_rst_n && !read_branch_enable && !scan_en) begin
      assert (!load);
      assert ({read_pointer_next, read_gray_next} === {read_pointer, read_gray});
    end
  end

endmodule
