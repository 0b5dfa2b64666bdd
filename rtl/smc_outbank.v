// ============================================================================
// smc_outbank.v   output banks and write-back reader
// ============================================================================

module smc_outbank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         frame_start,
  input  wire         mem_down,
  input  wire [3:0]   bank_write,
  input  wire [35:0]  bank_row,
  input  wire [127:0] bank_data,
  input  wire [11:0]  words_committed,
  input  wire         map_end,
  input  wire         map_abort,
  output reg  [11:0]  words_read,
  output wire         wf_valid,
  output wire [63:0]  wf_data,
  output wire         wf_first,
  output wire         wf_last,
  output wire         wf_abort,
  input  wire         wf_ready,
  output wire         writeback_busy,
  output wire         clock_request
);

  // ==========================================================================
  // Output banks
  // ==========================================================================

  wire [3:0]   read_enable;
  wire [8:0]   read_row;
  wire [127:0] read_data;

  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      smc_sram u_sram (
        .clk          (clk),
        .write_enable (bank_write[bank]),
        .write_row    (bank_row[9*bank +: 9]),
        .write_data   (bank_data[32*bank +: 32]),
        .read_enable  (read_enable[bank]),
        .read_row     (read_row),
        .read_data    (read_data[32*bank +: 32])
      );
    end
  endgenerate

  // ==========================================================================
  // Frame bounds
  // ==========================================================================

  reg        reading;
  reg        first_pending;
  reg        end_known;
  reg [11:0] end_word;
  reg        end_abort;
  reg        discard;
  reg [11:0] read_word;

  wire [11:0] words_ready = words_committed - read_word;
  wire        last_pair   = end_known & (read_word + 12'd2 == end_word);

  // The newest pair is held back until map_end says whether it is the last.
  wire        pair_ready  = (words_ready > 12'd2) | ((words_ready == 12'd2) & end_known);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  reg  [1:0] queue_count;
  reg        pending;
  wire       queue_pop = wf_valid & wf_ready;

  // A read is issued only when its beat is sure of a queue entry. Discarded
  // beats need none.
  wire       queue_room = discard | ({1'b0, queue_count} + {2'd0, pending} < 3'd2 + {2'd0, queue_pop});
  wire       issue      = pair_ready & queue_room;

  assign read_row    = read_word[10:2];
  assign read_enable = {{2{issue & read_word[1]}}, {2{issue & ~read_word[1]}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      first_pending <= 1'b0;
      end_known     <= 1'b0;
      end_word      <= 12'd0;
      end_abort     <= 1'b0;
      discard       <= 1'b0;
      read_word     <= 12'd0;
    end else begin
      if (frame_start) begin
        reading       <= 1'b1;
        first_pending <= 1'b1;
      end else if (issue) begin
        first_pending <= 1'b0;
        if (last_pair)
          reading <= 1'b0;
      end

      if (map_end) begin
        end_known <= 1'b1;
        end_word  <= words_committed;
        end_abort <= map_abort;
      end else if (issue && last_pair) begin
        end_known <= 1'b0;
      end

      if (mem_down)
        discard <= 1'b1;
      else if (frame_start)
        discard <= 1'b0;

      if (issue)
        read_word <= read_word + 12'd2;
    end
  end

  // ==========================================================================
  // Beat capture
  // ==========================================================================

  reg pending_high;
  reg pending_first;
  reg pending_last;
  reg pending_abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      words_read <= 12'd0;
    end else begin
      pending <= issue;
      if (pending)
        words_read <= words_read + 12'd2;
    end
  end

  always @(posedge clk) begin
    pending_high  <= read_word[1];
    pending_first <= first_pending;
    pending_last  <= last_pair;
    pending_abort <= end_abort;
  end

  // Read data is valid from the falling edge to just past the next rising
  // edge, so the beat is taken at the edge after the read.
  wire [63:0] pair_data = pending_high ? read_data[127:64] : read_data[63:0];
  wire [66:0] beat      = {pending_first, pending_last, pending_last & pending_abort, pair_data};

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  reg [66:0] queue_head;
  reg [66:0] queue_tail;

  wire queue_push = pending & ~discard;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else if (discard)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  end

  always @(posedge clk) begin
    if (queue_pop)
      queue_head <= (queue_count == 2'd2) ? queue_tail : beat;
    else if (queue_push && queue_count == 2'd0)
      queue_head <= beat;
    if (queue_push && queue_count == (queue_pop ? 2'd2 : 2'd1))
      queue_tail <= beat;
  end

  assign wf_valid = (queue_count != 2'd0) & ~discard;
  assign wf_first = queue_head[66];
  assign wf_last  = queue_head[65];
  assign wf_abort = queue_head[64];
  assign wf_data  = queue_head[63:0];

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign writeback_busy = reading | pending | (queue_count != 2'd0);
  assign clock_request  = writeback_busy | (words_committed != read_word);

endmodule
