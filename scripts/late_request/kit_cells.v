// ============================================================================
// kit_cells.v   behavioural models of the RTL's two kit cells
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
