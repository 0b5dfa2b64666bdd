// ============================================================================
// smc_rstctl.v   domain reset request, acknowledge and release
// ============================================================================

module smc_rstctl #(
  parameter ACKS = 1
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_mode,
  input  wire [ACKS-1:0] ack,
  output wire            request,
  output wire            internal_rst_n,
  output wire            blocked
);

  // Request
  wire request_n;

  smc_rstsync u_request_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (request_n)
  );

  assign request = ~request_n;

  // Acknowledges
  // The acknowledge synchronizers take no reset: every far half holds its
  // acknowledge high while it sees this domain's request, so the ports stay
  // blocked until every far half has let go.
  wire [ACKS-1:0] ack_synced;

  smc_sync #(
    .WIDTH (ACKS)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ack),
    .data_out (ack_synced)
  );

  // Internal reset
  // These two flops take no reset of their own: the request that drives
  // them is asserted asynchronously, and their state is settled by the
  // handshake before the internal reset is ever released.
  reg reset_active;
  reg release_wait;

  always @(posedge clk) begin
    reset_active <= request & (reset_active | (&ack_synced));
    release_wait <= reset_active | (release_wait & (|ack_synced));
  end

  assign internal_rst_n = ~reset_active | scan_mode;
  assign blocked        = (request | reset_active | (release_wait & (|ack_synced))) & ~scan_mode;

endmodule
