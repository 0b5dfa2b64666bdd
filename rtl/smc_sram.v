// ============================================================================
// smc_sram.v   512 x 32 SRAM, one write and one read port
// ============================================================================

module smc_sram (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [8:0]  write_row,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_row,
  output wire [31:0] read_data
);

  // Port 0 only writes, so its read data is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Read data follows the falling edge and holds past the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_row),
    .din0   (write_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_row),
    .dout1  (read_data)
  );

endmodule
