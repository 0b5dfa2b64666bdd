// ============================================================================
// smc_packer.v   packer: bit pointer, aligner, staging, bank writes
// ============================================================================

module smc_packer #(
  parameter LANES = 5
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 frame_start,
  input  wire [18:0]          frame_tiles,
  input  wire                 frame_error,
  input  wire                 fetch_busy,
  input  wire [LANES-1:0]     coded_valid,
  input  wire [LANES*219-1:0] coded_bits,
  input  wire [LANES*2-1:0]   coded_mode,
  output wire [LANES-1:0]     coded_ready,
  output reg  [3:0]           bank_write,
  output reg  [35:0]          bank_row,
  output reg  [127:0]         bank_data,
  output reg  [11:0]          words_committed,
  output reg                  map_end,
  output reg                  map_abort,
  input  wire [11:0]          words_read,
  output wire                 pack_busy
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] TILES = 2'd1;
  localparam [1:0] FLUSH = 2'd2;
  localparam [1:0] DRAIN = 2'd3;

  // Staging slot j holds map word w with w mod 24 = j. Slots are 24 rather
  // than 16 so that three twelve-bit tiles in consecutive cycles never stall.
  localparam [5:0] SLOTS = 6'd24;

  function automatic [4:0] wrap_slot;
    input [5:0] sum;
    begin
      wrap_slot = (sum >= SLOTS) ? sum[4:0] - SLOTS[4:0] : sum[4:0];
    end
  endfunction

  reg [1:0]       frame_state;
  reg [18:0]      tiles_left;
  reg [LANES-1:0] lane_turn;
  reg [16:0]      bit_pointer;
  reg [4:0]       slot_pointer;
  reg [11:0]      drain_word;
  reg [4:0]       drain_slot;

  // ==========================================================================
  // Tile selection
  // ==========================================================================

  reg [218:0] selected_bits;
  reg [1:0]   selected_mode;
  integer     lane;

  always @* begin
    selected_bits = 219'd0;
    selected_mode = 2'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      selected_bits = selected_bits | (coded_bits[219*lane +: 219] & {219{lane_turn[lane]}});
      selected_mode = selected_mode | (coded_mode[2*lane +: 2] & {2{lane_turn[lane]}});
    end
  end

  wire selected_valid = |(coded_valid & lane_turn);

  // ==========================================================================
  // Pointer loop
  // ==========================================================================

  reg [7:0] tile_length;

  always @* begin
    case (selected_mode)
      2'd0:    tile_length = 8'd39;
      2'd1:    tile_length = 8'd99;
      2'd2:    tile_length = 8'd159;
      default: tile_length = 8'd219;
    endcase
  end

  // The staging must keep room for eight words past the current one.
  wire [5:0]  staged_words = bit_pointer[10:5] - drain_word[5:0];
  wire        stall        = (staged_words > 6'd16);
  wire        accept_open  = (frame_state == TILES) & ~stall;
  wire        accept       = accept_open & selected_valid;
  wire        flush        = (frame_state == FLUSH) & ~stall;

  wire [16:0] tile_end     = bit_pointer + {9'd0, tile_length};
  wire [16:0] padded_end   = {bit_pointer[16:6] + {10'd0, |bit_pointer[5:0]}, 6'd0};
  wire [16:0] next_pointer = accept ? tile_end : flush ? padded_end : bit_pointer;

  assign coded_ready = lane_turn & {LANES{accept_open}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bit_pointer <= 17'd0;
    else
      bit_pointer <= next_pointer;
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= IDLE;
      tiles_left  <= 19'd0;
      lane_turn   <= {{(LANES-1){1'b0}}, 1'b1};
      map_end     <= 1'b0;
      map_abort   <= 1'b0;
    end else begin
      map_end   <= 1'b0;
      map_abort <= 1'b0;
      if (frame_start) begin
        frame_state <= TILES;
        tiles_left  <= frame_tiles;
        lane_turn   <= {{(LANES-1){1'b0}}, 1'b1};
      end else begin
        case (frame_state)
          TILES: begin
            if (accept) begin
              tiles_left <= tiles_left - 19'd1;
              lane_turn  <= {lane_turn[LANES-2:0], lane_turn[LANES-1]};
              if (tiles_left == 19'd1)
                frame_state <= FLUSH;
            end
          end
          FLUSH: begin
            if (flush)
              frame_state <= DRAIN;
          end
          DRAIN: begin
            // A long map is found only when its last beat arrives, so the
            // write map closes after the read map has ended.
            if (words_committed == bit_pointer[16:5] && !fetch_busy) begin
              map_end     <= 1'b1;
              map_abort   <= frame_error;
              frame_state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign pack_busy = (frame_state != IDLE);

  // ==========================================================================
  // Slot of the current word
  // ==========================================================================

  wire [2:0] word_advance = next_pointer[7:5] - bit_pointer[7:5];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_pointer <= 5'd0;
    else
      slot_pointer <= wrap_slot({1'b0, slot_pointer} + {3'd0, word_advance});
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================

  // Shift the tile to its bit offset, then rotate it by whole words so that
  // tile word i lands on slot lane (slot + i) mod 8. A flush writes zeros.
  wire [218:0] tile_bits = (frame_state == TILES) ? selected_bits : 219'd0;
  wire [255:0] shifted   = {37'd0, tile_bits} << bit_pointer[4:0];
  wire [8:0]   rotation  = {1'b0, slot_pointer[2:0], 5'd0};
  wire [255:0] rotated   = (shifted << rotation) | (shifted >> (9'd256 - rotation));
  wire [31:0]  keep      = ~(32'hFFFFFFFF << bit_pointer[4:0]);
  wire         merge     = accept | flush;

  // ==========================================================================
  // Word staging
  // ==========================================================================

  // The first word keeps the bits below the offset, which belong to the
  // previous tile. Later words are written whole, zero above the tile.
  reg [31:0]      staging [0:SLOTS-1];
  reg [SLOTS-1:0] slot_first;
  reg [SLOTS-1:0] slot_fill;
  reg [5:0]       distance;
  integer         slot;
  integer         store_slot;

  always @* begin
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      distance         = slot[5:0] - {1'b0, slot_pointer};
      if (slot[5:0] < {1'b0, slot_pointer})
        distance = distance + SLOTS;
      slot_first[slot] = merge && (distance == 0);
      slot_fill[slot]  = merge && (distance < 8);
    end
  end

  // Each block has its own loop variable, since a variable that two blocks
  // assign is read by synthesis as one net with two drivers.
  always @(posedge clk) begin
    for (store_slot = 0; store_slot < SLOTS; store_slot = store_slot + 1) begin
      if (slot_first[store_slot])
        staging[store_slot] <= (staging[store_slot] & keep) | rotated[32*(store_slot%8) +: 32];
      else if (slot_fill[store_slot])
        staging[store_slot] <= rotated[32*(store_slot%8) +: 32];
    end
  end

  // ==========================================================================
  // Bank allocator
  // ==========================================================================

  // Word w goes to bank w mod 4, row (w div 4) mod 512. A word is written
  // only once it is complete and the ring slot 2048 words back has been read.
  wire [11:0] complete_words = bit_pointer[16:5] - drain_word;
  wire [11:0] ring_room      = words_read + 12'd2048 - drain_word;
  wire [2:0]  complete_limit = (complete_words > 12'd4) ? 3'd4 : complete_words[2:0];
  wire [2:0]  room_limit     = (ring_room > 12'd4) ? 3'd4 : ring_room[2:0];
  wire [2:0]  drain_count    = (complete_limit < room_limit) ? complete_limit : room_limit;

  reg [3:0]   next_write;
  reg [35:0]  next_row;
  reg [127:0] next_data;
  reg [1:0]   bank_distance;
  reg         bank_carry;
  reg [2:0]   bank_group;
  integer     bank;
  integer     group;

  // A bank only ever reads the six slots that share its word index mod 4,
  // and the slot index mod 4 always equals the word index mod 4. The read is
  // spelled as an AND-OR over the six groups, so that no index can pass the
  // end of the staging, where simulation and synthesis each pick a value.
  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_distance = bank[1:0] - drain_word[1:0];
      bank_carry    = (bank[1:0] < drain_word[1:0]);
      bank_group    = drain_slot[4:2] + {2'd0, bank_carry};
      if (bank_group == 3'd6)
        bank_group = 3'd0;
      next_write[bank]         = ({1'b0, bank_distance} < drain_count);
      next_row[9*bank +: 9]    = drain_word[10:2] + {8'd0, bank_carry};
      next_data[32*bank +: 32] = 32'd0;
      for (group = 0; group < 6; group = group + 1)
        next_data[32*bank +: 32] = next_data[32*bank +: 32]
                                   | (staging[4*group + bank] & {32{bank_group == group[2:0]}});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_write <= 4'd0;
    else
      bank_write <= next_write;
  end

  always @(posedge clk) begin
    bank_row  <= next_row;
    bank_data <= next_data;
  end

  // The bank writes land one edge after bank_write, so the count of words in
  // the ring follows drain_word by one cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_word      <= 12'd0;
      drain_slot      <= 5'd0;
      words_committed <= 12'd0;
    end else begin
      drain_word      <= drain_word + {9'd0, drain_count};
      drain_slot      <= wrap_slot({1'b0, drain_slot} + {3'd0, drain_count});
      words_committed <= drain_word;
    end
  end

endmodule
