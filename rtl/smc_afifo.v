// ============================================================================
// smc_afifo.v   asynchronous FIFO with reset handshake
// ============================================================================

module smc_afifo #(
  parameter WIDTH = 64,
  parameter DEPTH = 8
) (
  // Write half
  input  wire             wr_clk,
  input  wire             wr_store_clk,
  input  wire             wr_rst_n,
  input  wire             wr_blocked,
  input  wire             wr_enable,
  input  wire             wr_valid,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_ready,
  input  wire             wr_far_request,
  input  wire             wr_own_request,
  output wire             wr_ack,
  output wire             wr_hold,
  output wire             wr_empty,

  // Read half
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  input  wire             rd_blocked,
  input  wire             rd_enable,
  output wire             rd_valid,
  output wire [WIDTH-1:0] rd_data,
  input  wire             rd_ready,
  input  wire             rd_far_request,
  input  wire             rd_own_request,
  output wire             rd_ack,
  output wire             rd_hold
);

  localparam ADDR = $clog2(DEPTH);

  // ==========================================================================
  // Storage
  // ==========================================================================

  reg  [WIDTH-1:0] store [0:DEPTH-1];
  wire             push;
  reg  [ADDR:0]    wr_bin;
  reg  [ADDR:0]    wr_gray;
  reg  [ADDR:0]    rd_bin;
  reg  [ADDR:0]    rd_gray;

  always @(posedge wr_store_clk) begin
    if (push) begin
      store[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Write half
  // ==========================================================================

  // Far reset handshake
  // The acknowledge is also set by this domain's own reset request, which
  // is known at once, so a half holds and acknowledges as soon as its own
  // domain asks for reset. Its pointers are cleared only by the far
  // request, once seen, or by the internal reset, which waits for every
  // far half to acknowledge and hold. A pointer therefore never jumps
  // while the far half still reads it.
  wire wr_far_synced;
  reg  wr_ack_q;
  wire wr_handshake_rst_n = wr_rst_n & ~wr_own_request;

  smc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_wr_request_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (wr_far_request),
    .data_out (wr_far_synced)
  );

  always @(posedge wr_clk or negedge wr_handshake_rst_n) begin
    if (!wr_handshake_rst_n) begin
      wr_ack_q <= 1'b1;
    end else begin
      wr_ack_q <= wr_far_synced;
    end
  end

  wire wr_far_reset = wr_far_synced | wr_ack_q;

  assign wr_ack  = wr_ack_q;
  assign wr_hold = wr_far_reset;

  // Pointers
  wire [ADDR:0] rd_gray_synced;
  reg           wr_ready_q;

  smc_sync #(
    .WIDTH (ADDR + 1)
  ) u_rd_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  assign wr_ready = wr_ready_q & ~wr_far_reset & ~wr_blocked;
  assign wr_empty = (wr_gray == rd_gray_synced);
  assign push     = wr_valid & wr_ready & wr_enable;

  wire [ADDR:0] wr_bin_next  = wr_bin + {{ADDR{1'b0}}, push};
  wire [ADDR:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  wire [ADDR:0] rd_bin_seen  = gray_to_bin(rd_gray_synced);
  wire [ADDR:0] wr_used_next = wr_bin_next - rd_bin_seen;

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin     <= {(ADDR + 1){1'b0}};
      wr_gray    <= {(ADDR + 1){1'b0}};
      wr_ready_q <= 1'b0;
    end else if (wr_far_synced) begin
      wr_bin     <= {(ADDR + 1){1'b0}};
      wr_gray    <= {(ADDR + 1){1'b0}};
      wr_ready_q <= 1'b0;
    end else begin
      wr_bin     <= wr_bin_next;
      wr_gray    <= wr_gray_next;
      wr_ready_q <= ~wr_used_next[ADDR];
    end
  end

  // ==========================================================================
  // Read half
  // ==========================================================================

  // Far reset handshake
  wire rd_far_synced;
  reg  rd_ack_q;
  wire rd_handshake_rst_n = rd_rst_n & ~rd_own_request;

  smc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rd_request_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (rd_far_request),
    .data_out (rd_far_synced)
  );

  always @(posedge rd_clk or negedge rd_handshake_rst_n) begin
    if (!rd_handshake_rst_n) begin
      rd_ack_q <= 1'b1;
    end else begin
      rd_ack_q <= rd_far_synced;
    end
  end

  wire rd_far_reset = rd_far_synced | rd_ack_q;

  assign rd_ack  = rd_ack_q;
  assign rd_hold = rd_far_reset;

  // Pointers
  wire [ADDR:0] wr_gray_synced;

  smc_sync #(
    .WIDTH (ADDR + 1)
  ) u_wr_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

  assign rd_valid = (rd_gray != wr_gray_synced) & ~rd_far_reset & ~rd_blocked;
  assign rd_data  = store[rd_bin[ADDR-1:0]];

  wire          pop          = rd_valid & rd_ready & rd_enable;
  wire [ADDR:0] rd_bin_next  = rd_bin + {{ADDR{1'b0}}, pop};
  wire [ADDR:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= {(ADDR + 1){1'b0}};
      rd_gray <= {(ADDR + 1){1'b0}};
    end else if (rd_far_synced) begin
      rd_bin  <= {(ADDR + 1){1'b0}};
      rd_gray <= {(ADDR + 1){1'b0}};
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // ==========================================================================
  // Gray to binary
  // ==========================================================================

  function automatic [ADDR:0] gray_to_bin;
    input [ADDR:0] gray;
    integer i;
    begin
      gray_to_bin[ADDR] = gray[ADDR];
      for (i = ADDR - 1; i >= 0; i = i - 1) begin
        gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
      end
    end
  endfunction

endmodule
