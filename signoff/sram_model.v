// ============================================================================
// sram_model.v   quiet simulation model of the 512 x 32 SRAM macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  // Timing of the kit model: inputs are registered at the rising edge, the
  // output turns unknown 1 ns later, and read data follows the falling edge
  // by 3 ns. The kit model prints every access, which stalls long benches.
  localparam real HOLD_NS  = 1.0;
  localparam real READ_NS  = 3.0;

  reg [31:0] memory [0:511];

  // Port 0 input registers
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q   = csb0;
    web0_q   = web0;
    wmask0_q = wmask0;
    addr0_q  = addr0;
    din0_q   = din0;
    #(HOLD_NS) dout0 = 32'bx;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) memory[addr0_q][7:0]   = din0_q[7:0];
      if (wmask0_q[1]) memory[addr0_q][15:8]  = din0_q[15:8];
      if (wmask0_q[2]) memory[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) memory[addr0_q][31:24] = din0_q[31:24];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q)
      dout0 <= #(READ_NS) memory[addr0_q];
  end

  // Port 1 input registers
  reg        csb1_q;
  reg [8:0]  addr1_q;

  always @(posedge clk1) begin
    csb1_q  = csb1;
    addr1_q = addr1;
    #(HOLD_NS) dout1 = 32'bx;
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #(READ_NS) memory[addr1_q];
  end

endmodule
