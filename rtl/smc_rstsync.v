// ============================================================================
// smc_rstsync.v   reset synchronizer with scan bypass
// ============================================================================

module smc_rstsync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_sync_n
);

  reg first_stage;
  reg second_stage;

  // Shift mode holds the flops out of reset, so they can be scanned.
  wire async_rst_n = rst_n | scan_mode;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = second_stage | scan_mode;

endmodule
