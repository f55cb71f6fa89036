// ============================================================================
// rtb_power_models.sv : behavioural clock gate and SRAM models
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module rtb_power_gate_latch (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// The kit's gates have no Liberty function, so every drive strength of the
// three threshold flavours is mapped onto the latch above. The clock tree
// stage resizes gates, and the SRAM gates are larger than the leaf gates.
`define RTB_POWER_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    rtb_power_gate_latch gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
  endmodule

`define RTB_POWER_GATES(flavour) \
  `RTB_POWER_GATE(ICGx1_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx2_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx2p67DC_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx3_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx4_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx4DC_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx5_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx5p33DC_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx6p67DC_ASAP7_75t_``flavour) \
  `RTB_POWER_GATE(ICGx8DC_ASAP7_75t_``flavour)

`RTB_POWER_GATES(R)
`RTB_POWER_GATES(L)
`RTB_POWER_GATES(SL)

// ----------------------------------------------------------------------------
// SRAM macros
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
