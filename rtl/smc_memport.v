// ============================================================================
// smc_memport.v   memory stream port logic
// ============================================================================

module smc_memport (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        blocked,

  // Read stream
  input  wire        mrd_valid,
  input  wire [63:0] mrd_data,
  input  wire        mrd_last,
  input  wire        mrd_first,
  output wire        mrd_ready,

  // Write stream
  output wire        mwr_valid,
  output wire [63:0] mwr_data,
  output wire        mwr_last,
  output wire        mwr_abort,
  output wire        mwr_first,
  input  wire        mwr_ready,

  // Read FIFO write half
  output wire        rf_valid,
  output wire [64:0] rf_data,
  input  wire        rf_ready,
  input  wire        rf_hold,

  // Write FIFO read half
  input  wire        wf_valid,
  input  wire [66:0] wf_data,
  output wire        wf_ready,
  input  wire        wf_hold
);

  // ==========================================================================
  // Read stream
  // ==========================================================================

  // Beats are discarded after any reset until a map starts, so the core
  // never sees the tail of a map that it did not ask for.
  reg seek_first;
  reg read_in_map;

  wire read_taken = mrd_valid & rf_ready;
  wire map_taken  = read_taken & mrd_first & ~read_in_map;

  assign mrd_ready = rf_ready;
  assign rf_valid  = mrd_valid & (~seek_first | mrd_first);
  assign rf_data   = {mrd_last, mrd_data};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_first  <= 1'b1;
      read_in_map <= 1'b0;
    end else if (rf_hold) begin
      seek_first  <= 1'b1;
      read_in_map <= 1'b0;
    end else if (read_taken & (~seek_first | mrd_first)) begin
      seek_first  <= 1'b0;
      read_in_map <= ~mrd_last;
    end
  end

  // ==========================================================================
  // Write stream
  // ==========================================================================

  reg        out_valid;
  reg [63:0] out_data;
  reg        out_first;
  reg        out_last;
  reg        out_abort;
  reg        map_owed;
  reg        write_started;
  reg        close_pending;

  reg        last_held;

  wire write_taken = out_valid & mwr_ready & ~blocked;
  wire out_free    = ~out_valid | write_taken;

  // A read map whose write map has not ended is owed a closing beat if
  // the core is reset. The beat already offered goes first, and the
  // acknowledge never waits for the controller.
  wire owed_after    = (map_owed | map_taken) & ~(write_taken & out_last);
  wire started_after = (write_started | (write_taken & out_first)) & ~(write_taken & out_last);
  wire load_close    = close_pending & owed_after & out_free;
  wire load_beat     = out_free & ~close_pending & ~last_held & wf_valid;

  // A map's last beat leaves the write FIFO only once it is taken, so the
  // core sees the FIFO empty only when the map has ended at the port.
  wire wf_last = wf_data[65];

  assign wf_ready  = last_held ? write_taken : (out_free & ~close_pending & ~wf_last);

  assign mwr_valid = out_valid & ~blocked;
  assign mwr_data  = out_data;
  assign mwr_first = out_first;
  assign mwr_last  = out_last;
  assign mwr_abort = out_abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 64'd0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_abort <= 1'b0;
    end else if (load_close) begin
      out_valid <= 1'b1;
      out_data  <= 64'd0;
      out_first <= ~started_after;
      out_last  <= 1'b1;
      out_abort <= 1'b1;
    end else if (load_beat) begin
      out_valid <= 1'b1;
      out_data  <= wf_data[63:0];
      out_first <= wf_data[66];
      out_last  <= wf_data[65];
      out_abort <= wf_data[64];
    end else if (write_taken) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_held <= 1'b0;
    end else if (wf_hold) begin
      last_held <= 1'b0;
    end else if (load_beat) begin
      last_held <= wf_last;
    end else if (write_taken) begin
      last_held <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_owed      <= 1'b0;
      write_started <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      map_owed      <= owed_after;
      write_started <= started_after;
      close_pending <= owed_after & (wf_hold | (close_pending & ~load_close));
    end
  end

endmodule
