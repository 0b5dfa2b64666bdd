// ============================================================================
// smc_comp.v   compensation output: lane select and beat queue
// ============================================================================

module smc_comp #(
  parameter LANES = 5
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   frame_start,
  input  wire [4:0]             cfg_out_shift,
  input  wire [LANES-1:0]       value_valid,
  input  wire [LANES*128-1:0]   value_data,
  input  wire                   comp_reserve,
  output reg                    comp_room,
  output reg                    comp_valid,
  output reg  [63:0]            comp_data,
  output reg                    comp_sof,
  input  wire                   comp_ready,
  output wire                   comp_busy
);

  // --------------------------------------------------------------------------
  // Lane select, shift and saturate
  // --------------------------------------------------------------------------
  reg  [127:0] selected;
  reg  [63:0]  beat;
  reg  [31:0]  scaled;
  integer      lane;
  integer      value_index;

  always @* begin
    selected = 128'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      selected = selected | (value_data[128 * lane +: 128] & {128{value_valid[lane]}});
    for (value_index = 0; value_index < 4; value_index = value_index + 1) begin
      scaled = selected[32 * value_index +: 32] >> cfg_out_shift;
      beat[16 * value_index +: 16] = (|scaled[31:16]) ? 16'hFFFF : scaled[15:0];
    end
  end

  wire beat_in = |value_valid;

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  // The port register is the head of the queue and the buffer holds the
  // other seven beats. comp_ready reaches only the head load and the counts.
  localparam BUFFER_DEPTH = 7;

  reg  [64:0] buffer [0:BUFFER_DEPTH-1];
  reg  [2:0]  buffer_count;
  reg  [2:0]  read_index;
  reg  [2:0]  write_index;
  reg         sof_pending;

  reg  [64:0] buffer_head;
  integer     position;

  // Spelled as an AND-OR so that the unused index 7 reads zero
  always @* begin
    buffer_head = 65'd0;
    for (position = 0; position < BUFFER_DEPTH; position = position + 1)
      buffer_head = buffer_head | (buffer[position] & {65{read_index == position[2:0]}});
  end

  wire [64:0] entry = {sof_pending, beat};

  wire take = comp_valid & comp_ready;
  wire head_open = ~comp_valid | comp_ready;
  wire head_from_buffer = head_open & (buffer_count != 3'd0);
  wire head_from_input = head_open & (buffer_count == 3'd0) & beat_in;
  wire buffer_push = beat_in & ~head_from_input;

  wire [2:0] read_next = (read_index == BUFFER_DEPTH - 1) ? 3'd0 : read_index + 3'd1;
  wire [2:0] write_next = (write_index == BUFFER_DEPTH - 1) ? 3'd0 : write_index + 3'd1;

  always @(posedge clk) begin
    if (buffer_push)
      buffer[write_index] <= entry;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
      comp_data <= 64'd0;
      comp_sof <= 1'b0;
      buffer_count <= 3'd0;
      read_index <= 3'd0;
      write_index <= 3'd0;
      sof_pending <= 1'b0;
    end else begin
      if (head_from_buffer) begin
        comp_sof <= buffer_head[64];
        comp_data <= buffer_head[63:0];
      end else if (head_from_input) begin
        comp_sof <= entry[64];
        comp_data <= entry[63:0];
      end
      comp_valid <= head_from_buffer | head_from_input | (comp_valid & ~comp_ready);

      if (head_from_buffer)
        read_index <= read_next;
      if (buffer_push)
        write_index <= write_next;
      buffer_count <= buffer_count + {2'b00, buffer_push} - {2'b00, head_from_buffer};

      if (frame_start)
        sof_pending <= 1'b1;
      else if (beat_in)
        sof_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reservation credits
  // --------------------------------------------------------------------------
  // beats_owed counts reserved beats not yet taken by the port, queued or
  // still in a lane, so the queue can never overflow.
  reg  [3:0] beats_owed;

  wire [3:0] owed_next = beats_owed + (comp_reserve ? 4'd4 : 4'd0) - {3'b000, take};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_owed <= 4'd0;
      comp_room <= 1'b1;
    end else begin
      beats_owed <= owed_next;
      comp_room <= (owed_next <= 4'd4);
    end
  end

  assign comp_busy = (beats_owed != 4'd0);

  // --------------------------------------------------------------------------
  // Latency check
  // --------------------------------------------------------------------------
  // comp_reserve is registered at E0 and seen here at E1. tile_age[a] marks a
  // tile whose reserve was seen a edges ago with comp_ready high at every edge
  // from E0 on. Beat j must then be taken by E(4+j), so at most 3-j beats of
  // it and older tiles remain owed, plus four for a tile reserved since E4.
  reg       ready_before;
  reg [6:0] tile_age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
      tile_age <= 7'd0;
    end else begin
      ready_before <= comp_ready;
      tile_age <= {tile_age[5:0] & {6{comp_ready}}, comp_reserve & comp_ready & ready_before};
    end
  end

  // The checks arm at the first reset, since the state before any reset is
  // arbitrary. The flag feeds nothing but the checks.
  reg checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checks_armed <= 1'b1;
    else
      checks_armed <= checks_armed;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (tile_age[3])
        assert (beats_owed <= 4'd3);
      if (tile_age[4])
        assert (beats_owed <= (tile_age[0] ? 4'd6 : 4'd2));
      if (tile_age[5])
        assert (beats_owed <= ((|tile_age[1:0]) ? 4'd5 : 4'd1));
      if (tile_age[6])
        assert (beats_owed <= ((|tile_age[2:0]) ? 4'd4 : 4'd0));
      assert (!(buffer_push && buffer_count == BUFFER_DEPTH));
      assert (!(beat_in && (value_valid & (value_valid - 1'b1)) != {LANES{1'b0}}));
    end
  end

endmodule
