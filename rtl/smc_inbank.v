// ============================================================================
// smc_inbank.v   input banks, ring fill and fetch sequencer
// ============================================================================

module smc_inbank #(
  parameter LANES = 5
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               frame_start,
  input  wire               frame_map_clear,
  input  wire [18:0]        frame_tiles,
  input  wire               mem_down,
  input  wire               rf_valid,
  input  wire [63:0]        rf_data,
  input  wire               rf_last,
  output wire               rf_ready,
  output wire [127:0]       read_words,
  output reg  [LANES-1:0]   read_first,
  output reg  [LANES-1:0]   read_second,
  output reg  [4:0]         read_offset,
  output reg  [LANES-1:0]   read_zero_late,
  input  wire [LANES-1:0]   slot_release,
  output reg                comp_reserve,
  input  wire               comp_room,
  output reg                frame_error,
  output reg                map_error,
  output wire               fetch_busy,
  output wire               clock_request
);

  // --------------------------------------------------------------------------
  // Ring state
  // --------------------------------------------------------------------------
  // Word pointers carry one wrap bit above the 2048-word ring. Maps start and
  // end on beats, so the fill and map-end pointers count beats.
  reg  [10:0] fill_beat;
  reg  [11:0] release_word;
  reg  [10:0] end_beat;
  reg         end_known;
  reg  [10:0] next_end_beat;
  reg         next_end_known;
  reg         fill_ignore;
  reg         fill_open;

  wire [11:0] fill_word = {fill_beat, 1'b0};
  wire [11:0] end_word = {end_beat, 1'b0};

  assign rf_ready = fill_open & ~mem_down;

  wire fill_take = rf_valid & rf_ready;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  reg                frame_running;
  reg                frame_abandoned;
  reg                frame_zero;
  reg  [18:0]        tiles_left;
  reg  [LANES-1:0]   lane_next;
  reg  [2*LANES-1:0] credit;
  reg  [1:0]         issue_wait;
  reg  [11:0]        tile_word;
  reg  [4:0]         tile_offset;
  reg  [10:0]        expect_beat;
  reg                expect_known;

  wire [LANES-1:0]   credit_free;

  // --------------------------------------------------------------------------
  // Access pipeline state
  // --------------------------------------------------------------------------
  reg                first_busy;
  reg                second_busy;
  reg                header_busy;
  reg  [LANES-1:0]   access_lane;
  reg  [11:0]        access_word;
  reg                access_zero;
  reg                access_last;
  reg  [37:0]        header_bits;
  reg  [3:0]         word_on;
  reg  [1:0]         word_rotate;

  // --------------------------------------------------------------------------
  // Issue rules
  // --------------------------------------------------------------------------
  // A tile is read only when its eight words are in the ring or the map has
  // ended, because its length is not known before the header.
  wire [11:0] filled_ahead = fill_word - tile_word;
  wire        words_ready = frame_zero | end_known | (filled_ahead >= 12'd8);
  wire        tiles_done = (tiles_left == 19'd0);
  wire        lane_free = |(lane_next & credit_free);

  wire issue = frame_running & ~tiles_done & (issue_wait == 2'd0) & lane_free & comp_room & words_ready;

  // Only filled words are read, so a read never meets a fill write of the
  // same word and the bus carries zero past the fill.
  wire [11:0] access_ahead = fill_word - access_word;
  wire [3:0]  first_on;
  wire [3:0]  second_on;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_word
      assign first_on[j] = ~frame_zero & (filled_ahead > j);
      assign second_on[j] = ~access_zero & (access_ahead > 4 + j);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Input banks
  // --------------------------------------------------------------------------
  // The SRAM input register is the read address register, so the row and
  // enable of each access come straight from the issue logic.
  wire [10:0]  read_base = first_busy ? access_word[10:0] + 11'd4 : tile_word[10:0];
  wire [3:0]   read_on = first_busy ? second_on : ({4{issue}} & first_on);
  wire [3:0]   row_carry = ~(4'b1111 << read_base[1:0]);
  wire [127:0] bank_data;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      localparam [1:0] BANK = k;

      wire [1:0]  position = BANK - read_base[1:0];
      wire [8:0]  read_row = read_base[10:2] + {8'd0, row_carry[k]};
      wire        write_enable = fill_take & (fill_beat[0] == BANK[1]);
      wire [31:0] write_data = BANK[0] ? rf_data[63:32] : rf_data[31:0];

      smc_sram u_sram (
        .clk          (clk),
        .write_enable (write_enable),
        .write_row    (fill_beat[9:1]),
        .write_data   (write_data),
        .read_enable  (read_on[position]),
        .read_row     (read_row),
        .read_data    (bank_data[32 * k +: 32])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read bus
  // --------------------------------------------------------------------------
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_bus
      localparam [1:0] WORD = j;

      wire [1:0] bank = word_rotate + WORD;

      assign read_words[32 * j +: 32] = word_on[j] ? bank_data[32 * bank +: 32] : 32'd0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Header walk
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  wire [37:0] header_shifted = header_bits >> read_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0]  header_mode = header_shifted[1:0];
  wire [4:0]  header_drop = header_shifted[6:2];
  reg  [7:0]  tile_length;

  always @* begin
    case (header_mode)
      2'd0:    tile_length = 8'd39;
      2'd1:    tile_length = 8'd99;
      2'd2:    tile_length = 8'd159;
      default: tile_length = 8'd219;
    endcase
  end

  wire [16:0] tile_end = {access_word, read_offset} + {9'd0, tile_length};
  wire [10:0] tile_end_beat = tile_end[16:6] + {10'd0, (tile_end[5:0] != 6'd0)};

  // The tile runs past a known map end when fewer than its length of bits
  // remain from its start. A header read past the end gives any length, and
  // every length is longer than the bits left.
  wire [11:0] end_distance = end_word - access_word;
  wire [8:0]  end_room = {1'b0, end_distance[2:0], 5'd0} - {4'd0, read_offset};
  wire        tile_short = end_known & ((end_distance == 12'd0) | ((end_distance < 12'd8) & (end_room < {1'b0, tile_length})));
  wire        drop_bad = (header_drop > 5'd22);
  wire        tile_bad = header_busy & ~frame_zero & (drop_bad | tile_short);
  wire        walk = header_busy & ~frame_zero & ~drop_bad & ~tile_short;

  // --------------------------------------------------------------------------
  // Frame end and map errors
  // --------------------------------------------------------------------------
  // After the last tile the map is consumed to its last beat. A map that
  // reaches past the beat holding the last tile's last bit is long.
  wire        pipeline_idle = ~first_busy & ~second_busy & ~header_busy;
  wire [11:0] map_extent = end_known ? end_word : fill_word;
  wire [11:0] extent_over = map_extent - {expect_beat, 1'b0};
  wire        map_long = frame_running & expect_known & ~frame_zero & tiles_done & pipeline_idle & (extent_over != 12'd0) & ~extent_over[11];
  wire        error_now = tile_bad | map_long;
  wire        finish = frame_running & tiles_done & pipeline_idle & (frame_abandoned | end_known);
  wire        draining = frame_running & ~frame_abandoned & (frame_zero | (tiles_done & pipeline_idle));

  // --------------------------------------------------------------------------
  // Ring next state
  // --------------------------------------------------------------------------
  reg  [10:0] fill_beat_next;
  reg  [11:0] release_next;
  reg  [10:0] end_beat_next;
  reg         end_known_next;
  reg  [10:0] next_end_beat_next;
  reg         next_end_known_next;
  reg         fill_ignore_next;
  reg         map_pop;
  reg         map_push;

  wire [10:0] fill_beat_step = fill_beat + 11'd1;
  wire [11:0] ring_used = {fill_beat_next, 1'b0} - release_next;

  always @* begin
    fill_beat_next = fill_beat;
    release_next = release_word;
    end_beat_next = end_beat;
    end_known_next = end_known;
    next_end_beat_next = next_end_beat;
    next_end_known_next = next_end_known;
    map_pop = finish & ~frame_abandoned;
    map_push = fill_take & rf_last;

    if (fill_take)
      fill_beat_next = fill_beat_step;

    if (map_pop)
      release_next = end_word;
    else if (draining)
      release_next = end_known ? end_word : fill_word;
    else if (walk)
      release_next = tile_end[16:5];

    if (map_pop) begin
      end_beat_next = next_end_beat;
      end_known_next = next_end_known;
      next_end_known_next = 1'b0;
    end
    if (map_push) begin
      if (!end_known_next) begin
        end_beat_next = fill_beat_step;
        end_known_next = 1'b1;
      end else begin
        next_end_beat_next = fill_beat_step;
        next_end_known_next = 1'b1;
      end
    end

    // A memory-domain reset empties the ring
    if (mem_down) begin
      fill_beat_next = 11'd0;
      release_next = 12'd0;
      end_known_next = 1'b0;
      next_end_known_next = 1'b0;
    end

    // The fill waits out a frame abandoned by a memory reset, and takes
    // the next map at once in every other case.
    fill_ignore_next = (mem_down | fill_ignore) & (frame_start | (frame_running & ~finish));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat <= 11'd0;
      release_word <= 12'd0;
      end_beat <= 11'd0;
      end_known <= 1'b0;
      next_end_beat <= 11'd0;
      next_end_known <= 1'b0;
      fill_ignore <= 1'b0;
      fill_open <= 1'b1;
    end else begin
      fill_beat <= fill_beat_next;
      release_word <= release_next;
      end_beat <= end_beat_next;
      end_known <= end_known_next;
      next_end_beat <= next_end_beat_next;
      next_end_known <= next_end_known_next;
      fill_ignore <= fill_ignore_next;
      fill_open <= ~fill_ignore_next & ~(end_known_next & next_end_known_next) & (ring_used <= 12'd2046);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      frame_abandoned <= 1'b0;
      frame_zero <= 1'b0;
      frame_error <= 1'b0;
      tiles_left <= 19'd0;
      lane_next <= {{(LANES-1){1'b0}}, 1'b1};
      issue_wait <= 2'd0;
      tile_word <= 12'd0;
      tile_offset <= 5'd0;
      expect_beat <= 11'd0;
      expect_known <= 1'b0;
    end else if (frame_start) begin
      frame_running <= 1'b1;
      frame_abandoned <= mem_down;
      frame_zero <= frame_map_clear | mem_down;
      frame_error <= 1'b0;
      tiles_left <= frame_tiles;
      lane_next <= {{(LANES-1){1'b0}}, 1'b1};
      issue_wait <= 2'd0;
      tile_word <= release_next;
      tile_offset <= 5'd0;
      expect_known <= 1'b0;
    end else begin
      if (finish)
        frame_running <= 1'b0;

      if (mem_down & frame_running) begin
        frame_abandoned <= 1'b1;
        frame_zero <= 1'b1;
      end

      if (error_now) begin
        frame_zero <= 1'b1;
        frame_error <= 1'b1;
      end

      if (issue) begin
        tiles_left <= tiles_left - 19'd1;
        lane_next <= {lane_next[LANES-2:0], lane_next[LANES-1]};
        issue_wait <= 2'd3;
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end

      if (walk) begin
        tile_word <= tile_end[16:5];
        tile_offset <= tile_end[4:0];
      end

      if (walk & access_last) begin
        expect_beat <= tile_end_beat;
        expect_known <= 1'b1;
      end
    end
  end

  // Per-lane map slot credits
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_credit
      wire [1:0] count = credit[2 * k +: 2];
      wire       slot_take = issue & lane_next[k];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          credit[2 * k +: 2] <= 2'd2;
        else if (frame_start)
          credit[2 * k +: 2] <= 2'd2;
        else
          credit[2 * k +: 2] <= count - {1'b0, slot_take} + {1'b0, slot_release[k]};
      end

      assign credit_free[k] = (count != 2'd0);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_busy <= 1'b0;
      second_busy <= 1'b0;
      header_busy <= 1'b0;
      access_lane <= {LANES{1'b0}};
      access_word <= 12'd0;
      access_zero <= 1'b0;
      access_last <= 1'b0;
      read_offset <= 5'd0;
      word_rotate <= 2'd0;
      word_on <= 4'd0;
      read_first <= {LANES{1'b0}};
      read_second <= {LANES{1'b0}};
      read_zero_late <= {LANES{1'b0}};
      comp_reserve <= 1'b0;
      map_error <= 1'b0;
    end else begin
      first_busy <= issue;
      second_busy <= first_busy;
      header_busy <= first_busy & ~access_zero;

      if (issue) begin
        access_lane <= lane_next;
        access_word <= tile_word;
        access_zero <= frame_zero;
        access_last <= (tiles_left == 19'd1);
        read_offset <= tile_offset;
        word_rotate <= tile_word[1:0];
      end

      if (issue)
        word_on <= first_on;
      else if (first_busy)
        word_on <= second_on;
      else
        word_on <= 4'd0;

      read_first <= issue ? lane_next : {LANES{1'b0}};
      read_second <= first_busy ? access_lane : {LANES{1'b0}};
      read_zero_late <= tile_bad ? access_lane : {LANES{1'b0}};
      comp_reserve <= issue;
      map_error <= error_now & ~frame_start;
    end
  end

  always @(posedge clk) begin
    if (first_busy)
      header_bits <= read_words[37:0];
  end

  assign fetch_busy = frame_running;

  // The region also runs for a waiting beat, for the cycle that clears the
  // error pulse, and to empty the ring when the memory domain goes down.
  assign clock_request = frame_running | map_error | (rf_valid & fill_open) | (mem_down & ~fill_ignore);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  integer lane;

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
      assert (({fill_beat, 1'b0} - release_word) <= 12'd2048);
      for (lane = 0; lane < LANES; lane = lane + 1)
        assert (credit[2 * lane +: 2] <= 2'd2);
    end
  end

endmodule
