// ============================================================================
// rtb_payload_log.sv : eight payload banks and the read data mux
// ============================================================================

module rtb_payload_log
  import rtb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 branch_reset,
  output logic                 branch_open,

  // Write lanes, lane 0 for even flits (banks 0 to 3, north row) and lane 1
  // for odd flits (banks 4 to 7, south row). Write ready by flit mod 8.
  input  logic [1:0]                  write_valid,
  input  logic [1:0][FLIT_BITS-1:0]   write_flit,
  input  logic [1:0][255:0]           write_data,
  output logic [BANKS-1:0]     write_ready,

  // Read issue
  input  logic                 read_issue,
  input  logic [FLIT_BITS-1:0] read_flit,

  // Read data into the east register
  output logic                 read_valid,
  output logic [255:0]         read_data
);

  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_read_valid;
  logic [255:0]     bank_read_data [BANKS];

  // Banks
  // Flit f is in bank 4 * (f mod 2) + (f mod 8) / 2, so consecutive flits
  // alternate between the rows and their lanes
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LANE = b / 4;
    localparam logic [2:0] LOW = {2'(b % 4), 1'(b / 4)};

    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid[LANE] && (write_flit[LANE][2:1] == LOW[2:1]);
    assign bank_read  = read_issue && (read_flit[2:0] == LOW);

    rtb_payload_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .branch_reset (branch_reset),
      .any_write    (write_valid != '0),
      .any_read     (read_issue),
      .branch_open  (bank_open[b]),
      .read_request (bank_read),
      .read_row     (read_flit[FLIT_BITS-1:3]),
      .write_valid  (bank_write),
      .write_row    (write_flit[LANE][FLIT_BITS-1:3]),
      .write_data   (write_data[LANE]),
      .write_ready  (write_ready[LOW]),
      .read_valid   (bank_read_valid[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // Bank mux, one-hot AND-OR tree
  logic [255:0] mux_level1 [4];
  logic [255:0] mux_level2 [2];
  logic [255:0] mux_out;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mux_level1[i] = ({256{bank_read_valid[2*i]}} & bank_read_data[2*i]) | ({256{bank_read_valid[2*i+1]}} & bank_read_data[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      mux_level2[i] = mux_level1[2*i] | mux_level1[2*i+1];
    end
    mux_out = mux_level2[0] | mux_level2[1];
  end

  // East register, behind branch gate B8
  logic any_valid;
  logic east_clk;
  logic east_active;
  logic east_enable;
  logic east_branch_clk;
  logic read_valid_next;

  assign any_valid       = |bank_read_valid;
  assign east_enable     = east_active || any_valid || branch_reset;
  assign branch_open     = east_enable || (bank_open != '0);
  assign read_valid_next = rst_n && any_valid;

  always_ff @(posedge clk) begin
    east_active <= read_valid || any_valid;
  end

  rtb_clock_gate u_branch_b8 (
    .clk       (clk),
    .enable    (east_enable),
    .scan_en   (scan_en),
    .gated_clk (east_branch_clk)
  );

  always_ff @(posedge east_branch_clk) begin
    read_valid <= read_valid_next;
  end

  // A closed branch changes nothing below it
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && !east_enable) begin
      assert (!any_valid && read_valid_next === read_valid);
    end
  end

  rtb_clock_gate u_east_gate (
    .clk       (east_branch_clk),
    .enable    (any_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    read_data <= mux_out;
  end

endmodule
