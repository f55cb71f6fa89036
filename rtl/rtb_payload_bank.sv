// ============================================================================
// rtb_payload_bank.sv : one payload bank, write buffer and read register
// ============================================================================

module rtb_payload_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         branch_reset,
  input  logic         any_write,
  input  logic         any_read,
  output logic         branch_open,

  // Read request, registered here
  input  logic         read_request,
  input  logic [7:0]   read_row,

  // Write request from the write bus register
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  output logic         write_ready,
  output logic         read_valid,
  output logic [255:0] read_data
);

  // Branch gate, opened by any write or read issue of the log. The activity flag
  // is loaded from the present state and the enable's other terms.
  logic read_valid_q;
  logic read_pending_q;
  logic buffer_full;
  logic bank_active;
  logic branch_terms;
  logic branch_work;
  logic branch_enable;
  logic branch_clk;

  assign branch_terms  = any_write || any_read;
  assign branch_enable = bank_active || branch_terms || branch_reset;
  assign branch_open   = branch_enable;
  assign branch_work   = read_valid_q || read_pending_q || read_valid || buffer_full;

  always_ff @(posedge clk) begin
    bank_active <= branch_work || branch_terms;
  end

  rtb_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  // Read address register
  logic [7:0] read_row_q;

  logic row_clk;

  rtb_clock_gate u_row_gate (
    .clk       (branch_clk),
    .enable    (read_request),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    read_row_q <= read_row;
  end

  // Port arbitration: the read goes first, the write waits in the buffer
  logic         buffer_hit;
  logic         buffer_load;
  logic         buffer_drain;
  logic         macro_access;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [255:0] macro_write_data;
  logic [7:0]   buffer_row;
  logic [255:0] buffer_data;

  always_comb begin
    buffer_hit       = read_valid_q && ((buffer_full && buffer_row == read_row_q) || (write_valid && write_row == read_row_q));
    buffer_load      = 1'b0;
    buffer_drain     = 1'b0;
    macro_access     = 1'b0;
    macro_write      = 1'b0;
    macro_row        = read_row_q;
    macro_write_data = buffer_data;

    if (read_valid_q) begin
      macro_access = 1'b1;
      buffer_load  = write_valid;
    end else if (buffer_full) begin
      macro_access = 1'b1;
      macro_write  = 1'b1;
      macro_row    = buffer_row;
      buffer_load  = write_valid;
      buffer_drain = !write_valid;
    end else if (write_valid) begin
      macro_access     = 1'b1;
      macro_write      = 1'b1;
      macro_row        = write_row;
      macro_write_data = write_data;
    end
  end

  // Write buffer
  logic buffer_clk;

  rtb_clock_gate u_buffer_gate (
    .clk       (branch_clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );


  always_ff @(posedge buffer_clk) begin
    buffer_row  <= write_row;
    buffer_data <= write_data;
  end

  // The combiner writes only when the buffer stays free for the next cycle, so
  // a read never meets a full buffer and a write together
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(read_valid_q && buffer_full && write_valid));
    end
  end

  // Macro pair
  logic         macro_clk_low;
  logic         macro_clk_high;
  logic [255:0] macro_read_data;

  rtb_clock_gate u_macro_gate_lo (
    .clk       (branch_clk),
    .enable    (macro_access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk_low)
  );

  rtb_clock_gate u_macro_gate_hi (
    .clk       (branch_clk),
    .enable    (macro_access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk_high)
  );

  rtb_sram_256x128 u_sram_lo (
    .clk          (macro_clk_low),
    .chip_enable  (macro_access),
    .write_enable (macro_write),
    .address      (macro_row),
    .write_data   (macro_write_data[127:0]),
    .read_data    (macro_read_data[127:0])
  );

  rtb_sram_256x128 u_sram_hi (
    .clk          (macro_clk_high),
    .chip_enable  (macro_access),
    .write_enable (macro_write),
    .address      (macro_row),
    .write_data   (macro_write_data[255:128]),
    .read_data    (macro_read_data[255:128])
  );

  // Read register, loaded only in the cycle after a macro read
  logic buffer_hit_q;
  logic read_clk;

  // Control registers behind the branch
  logic read_valid_q_next;
  logic buffer_full_next;
  logic read_pending_next;
  logic read_valid_next;
  logic buffer_hit_next;

  always_comb begin
    read_valid_q_next = rst_n && read_request;
    buffer_full_next  = buffer_full;
    if (buffer_load) begin
      buffer_full_next = 1'b1;
    end else if (buffer_drain) begin
      buffer_full_next = 1'b0;
    end
    buffer_full_next  = rst_n && buffer_full_next;
    write_ready       = !buffer_full_next;
    read_pending_next = rst_n && read_valid_q;
    read_valid_next   = rst_n && read_pending_q;
    buffer_hit_next   = buffer_hit;
  end

  always_ff @(posedge branch_clk) begin
    read_valid_q   <= read_valid_q_next;
    buffer_full    <= buffer_full_next;
    read_pending_q <= read_pending_next;
    read_valid     <= read_valid_next;
    buffer_hit_q   <= buffer_hit_next;
  end

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !branch_enable) begin
      assert (!read_request && !buffer_load && !macro_access && !read_pending_q);
      assert ({read_valid_q_next, buffer_full_next, read_pending_next, read_valid_next, buffer_hit_next} ===
              {read_valid_q, buffer_full, read_pending_q, read_valid, buffer_hit_q});
    end
  end

  rtb_clock_gate u_read_gate (
    .clk       (branch_clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= buffer_hit_q ? buffer_data : macro_read_data;
  end

endmodule
