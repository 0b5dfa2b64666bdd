// ============================================================================
// smc_pixin.v   pixel port register and drop accounting
// ============================================================================

module smc_pixin (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        blocked,

  // Pixel port
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire        pix_cfg,
  input  wire [59:0] pix_data,

  // Pixel FIFO write half
  output wire        fifo_valid,
  output wire [85:0] fifo_data,
  input  wire        fifo_ready,
  input  wire        fifo_hold,

  // Drop seen, for the status flag
  output wire        dropping
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  reg        port_valid;
  reg        port_sof;
  reg        port_cfg;
  reg [59:0] port_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
      port_cfg   <= 1'b0;
      port_data  <= 60'd0;
    end else begin
      port_valid <= pix_valid & ~blocked;
      if (pix_valid) begin
        port_sof  <= pix_sof;
        port_cfg  <= pix_cfg & ~pix_sof;
        port_data <= pix_data;
      end
    end
  end

  // ==========================================================================
  // Drop accounting
  // ==========================================================================

  localparam [20:0] DROP_MAX = 21'h1FFFFF;

  reg [20:0] drop_count;
  reg        sof_pending;
  reg        word_lost;
  reg        drop_seen;

  // While the core is in reset the FIFO is held and port words are
  // discarded without being counted, since no frame can use the count.
  wire taking       = port_valid & ~fifo_hold & ~blocked;
  wire dropping_now = taking & ~fifo_ready;

  // Drops still owed when no pair follows leave in an entry of their own,
  // so a dropped frame start is never held back by an idle bus.
  wire flushing     = ~port_valid & drop_seen & ~fifo_hold & ~blocked;
  wire pushed       = (taking | flushing) & fifo_ready;

  assign fifo_valid = taking | flushing;
  assign fifo_data  = {drop_count, word_lost, sof_pending, ~taking, port_sof & taking, port_cfg & taking, port_data};
  assign dropping   = drop_seen;

  // The core sees a drop through this flag as soon as it happens, while the
  // entry that carries the count may wait behind a stalled front.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= dropping_now | (drop_seen & ~(fifo_hold | pushed));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count  <= 21'd0;
      sof_pending <= 1'b0;
      word_lost   <= 1'b0;
    end else if (fifo_hold | pushed) begin
      drop_count  <= 21'd0;
      sof_pending <= 1'b0;
      word_lost   <= 1'b0;
    end else if (dropping_now & port_cfg) begin
      word_lost   <= 1'b1;
    end else if (dropping_now & port_sof) begin
      drop_count  <= 21'd1;
      sof_pending <= 1'b1;
    end else if (dropping_now & (drop_count != DROP_MAX)) begin
      drop_count  <= drop_count + 21'd1;
    end
  end

endmodule
