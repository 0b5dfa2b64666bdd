// bad.v   a copy whose enable is another net than its gate's
module top (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire gated_1;
  wire enable_buffered;
  sky130_fd_sc_hd__buf_4 enable_buffer (.A(scan_en),
    .X(enable_buffered));
  sky130_fd_sc_hd__sdlclkp_4 \u_gate.u_cell  (.GATE(enable),
    .GCLK(gated),
    .SCE(scan_en),
    .CLK(clk));
  sky130_fd_sc_hd__sdlclkp_4 \u_gate.u_cell_1  (.GATE(enable_buffered),
    .GCLK(gated_1),
    .SCE(scan_en),
    .CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 \q_reg[0]  (.D(d[0]),
    .Q(q[0]),
    .CLK(gated));
  sky130_fd_sc_hd__dfxtp_1 \q_reg[1]  (.D(d[1]),
    .Q(q[1]),
    .CLK(gated_1));
endmodule
