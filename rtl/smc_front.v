// ============================================================================
// smc_front.v   pixel input, configuration and frame sequencer
// ============================================================================

module smc_front #(
  parameter LANES = 5
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               test_enable,

  // Pixel FIFO read half
  input  wire               pf_valid,
  input  wire [85:0]        pf_data,
  output wire               pf_ready,

  // Far domains
  input  wire               pix_down,
  input  wire               pix_dropping,
  input  wire               mem_down,
  input  wire               write_fifo_empty,

  // Active configuration
  output wire [863:0]       cfg_table,
  output wire [4:0]         cfg_bound,
  output wire [4:0]         cfg_out_shift,

  // Frame control
  output wire               frame_start,
  output wire               frame_map_clear,
  output wire [18:0]        frame_tiles,
  output wire               frame_window,

  // Tile dispatch
  output wire [LANES-1:0]   tile_pixel_valid,
  input  wire [LANES-1:0]   tile_pixel_ready,
  output wire [159:0]       tile_codes,
  output wire [15:0]        tile_blank,
  output wire [1:0]         tile_color,

  // Unit status
  input  wire               map_error,
  input  wire [LANES-1:0]   tile_clamped,
  input  wire               fetch_busy,
  input  wire [LANES-1:0]   lane_busy,
  input  wire               pack_busy,
  input  wire               writeback_busy,
  input  wire               comp_busy,

  // Status port
  output wire               stat_irq,
  output wire [7:0]         stat_flags,

  // Region clock
  output wire               clock_request
);

  // ==========================================================================
  // Names
  // ==========================================================================

  localparam [1:0] FRAME_IDLE   = 2'd0;
  localparam [1:0] FRAME_ACTIVE = 2'd1;
  localparam [1:0] FRAME_DONE   = 2'd2;
  localparam [1:0] FRAME_SKIP   = 2'd3;

  localparam [2:0] PACKET_IDLE  = 3'd0;
  localparam [2:0] PACKET_DATA  = 3'd1;
  localparam [2:0] PACKET_CHECK = 3'd2;
  localparam [2:0] PACKET_SKIP  = 3'd3;

  localparam [5:0] LAST_REGISTER = 6'h35;
  localparam [4:0] BOUND_MAX     = 5'd22;
  localparam [4:0] SHIFT_MAX     = 5'd16;

  // Every segment resets to the slope 2^0 - 2^0, which adds no stress
  localparam [863:0] TABLE_RESET = {24{36'h8_0000_0000}};

  // Flag bits
  localparam F_REJECTED  = 0;
  localparam F_DROPPED   = 1;
  localparam F_MAP_ERROR = 2;
  localparam F_CLAMPED   = 3;
  localparam F_EARLY     = 4;
  localparam F_OVERLONG  = 5;
  localparam F_ABANDONED = 6;
  localparam F_SKIPPED   = 7;

  // ==========================================================================
  // Head entry
  // ==========================================================================

  wire [20:0] entry_drop    = pf_data[85:65];
  wire        entry_lost    = pf_data[64];
  wire        entry_pending = pf_data[63];
  wire        entry_none    = pf_data[62];
  wire        entry_sof     = pf_data[61];
  wire        entry_cfg     = pf_data[60];
  wire [59:0] entry_pair    = pf_data[59:0];
  wire [31:0] entry_word    = pf_data[31:0];

  reg  [1:0]  frame_state;
  reg         ending;
  reg  [20:0] pair_count;
  reg  [20:0] frame_pairs;
  reg         window;
  reg         window_opened;
  reg         start_pulse;
  reg         drain_seen;

  reg         head_taken;
  reg  [20:0] gap_left;
  reg         pending_done;
  reg         sof_done;

  reg  [2:0]  packet_state;

  reg  [3:0]  assembly_count;
  reg         dispatch_valid;
  reg  [1:0]  dispatch_color;
  reg  [LANES-1:0] out_lane;

  reg         staged_geometry_valid;
  reg         active_geometry_valid;
  reg  [6:0]  staged_spans;
  reg  [9:0]  staged_lines;

  wire        frame_active = (frame_state == FRAME_ACTIVE);
  wire        packet_open  = (packet_state == PACKET_DATA) | (packet_state == PACKET_CHECK);

  // Assembler room and pipeline state
  wire        out_accept     = |(out_lane & tile_pixel_ready);
  wire        out_free       = ~(|out_lane) | out_accept;
  wire        out_load       = dispatch_valid & out_free;
  wire        dispatch_free  = ~dispatch_valid | (out_load & (dispatch_color == 2'd2));
  wire        span_held      = (assembly_count == 4'd8);
  wire        assembly_room  = ~span_held | dispatch_free;
  wire        pipeline_empty = (assembly_count == 4'd0) & ~dispatch_valid & ~(|out_lane);

  // Drained condition
  wire units_idle = ~fetch_busy & ~(|lane_busy) & ~pack_busy & ~writeback_busy & ~comp_busy;
  wire front_idle = ~frame_active & ~ending & pipeline_empty;
  wire drained    = front_idle & units_idle;

  // Head actions, in order: a pending frame start (of a dropped pix_sof
  // pair), blanks owed to the current frame, the entry's own frame start,
  // then the pair or word itself. An entry may carry both starts, and each
  // commits a frame of its own.
  wire [20:0] gap            = head_taken ? gap_left : entry_drop;
  wire        gap_zero       = (gap == 21'd0);
  wire        pending_wanted = entry_pending & ~pending_done;
  wire        sof_wanted     = entry_sof & ~sof_done;
  wire        start_wanted   = pending_wanted | sof_wanted;
  wire        head_go        = pf_valid & ~ending;

  wire act_gap   = head_go & ~gap_zero & ~pending_wanted;
  wire act_start = head_go & ~act_gap & start_wanted;
  wire act_item  = head_go & ~act_gap & ~start_wanted;

  wire can_commit = act_start & ~frame_active & ~window & pipeline_empty;
  wire commit     = can_commit;

  // Pair emission into the assembler
  wire emit_fill = ending & frame_active & assembly_room;
  wire emit_gap  = act_gap & frame_active & assembly_room;
  wire emit_pair = act_item & ~entry_cfg & ~entry_none & frame_active & assembly_room;
  wire emit      = emit_fill | emit_gap | emit_pair;

  wire [59:0] emit_data  = emit_pair ? entry_pair : 60'd0;
  wire        emit_blank = ~emit_pair;
  wire        emit_last  = emit & (pair_count == frame_pairs - 21'd1);

  // A pair waits for assembler room
  wire item_done = act_item & (entry_cfg | entry_none | ~frame_active | assembly_room);

  assign pf_ready = item_done;

  // ==========================================================================
  // Head bookkeeping
  // ==========================================================================

  // A pixel reset empties the FIFO, so the head's state goes with it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_taken   <= 1'b0;
      gap_left     <= 21'd0;
      pending_done <= 1'b0;
      sof_done     <= 1'b0;
    end else if (item_done | pix_down) begin
      head_taken   <= 1'b0;
      gap_left     <= 21'd0;
      pending_done <= 1'b0;
      sof_done     <= 1'b0;
    end else if (act_gap) begin
      head_taken <= 1'b1;
      if (!frame_active) begin
        gap_left <= 21'd0;
      end else if (assembly_room) begin
        gap_left <= gap - 21'd1;
      end else begin
        gap_left <= gap;
      end
    end else if (act_start) begin
      head_taken <= 1'b1;
      gap_left   <= gap;
      if (pending_wanted) begin
        pending_done <= commit;
      end else begin
        sof_done <= commit;
      end
    end
  end

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  wire begin_end_by_start = act_start & frame_active & ~ending;
  wire begin_end_by_reset = pix_down & frame_active & ~ending;
  wire overlong_event     = (frame_state == FRAME_DONE) & (act_gap | (act_item & ~entry_cfg & ~entry_none));

  // Commit values
  wire [7:0]  spans = {1'b0, staged_spans} + 8'd1;
  wire [10:0] lines = {1'b0, staged_lines} + 11'd1;
  wire [17:0] spans_by_lines = spans * lines;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      ending      <= 1'b0;
      pair_count  <= 21'd0;
      frame_pairs <= 21'd0;
    end else if (commit) begin
      frame_state <= staged_geometry_valid ? FRAME_ACTIVE : FRAME_SKIP;
      ending      <= 1'b0;
      pair_count  <= 21'd0;
      frame_pairs <= {spans_by_lines, 3'b000};
    end else begin
      if (begin_end_by_start | begin_end_by_reset) begin
        ending <= 1'b1;
      end
      if (emit) begin
        pair_count <= pair_count + 21'd1;
      end
      if (emit_last) begin
        frame_state <= (ending | begin_end_by_start | begin_end_by_reset) ? FRAME_IDLE : FRAME_DONE;
        ending      <= 1'b0;
      end else if (pix_down & (frame_state == FRAME_DONE)) begin
        frame_state <= FRAME_IDLE;
      end
    end
  end

  // Frame window. The window opens at the commit, the region enables follow
  // one cycle later, and the frame start comes in the cycle after that, in
  // which every region is clocked.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= 1'b0;
      window_opened <= 1'b0;
      start_pulse   <= 1'b0;
      drain_seen    <= 1'b0;
    end else begin
      window_opened <= commit & staged_geometry_valid;
      start_pulse   <= window_opened;
      drain_seen    <= window & drained & ~window_opened & ~start_pulse;
      if (commit & staged_geometry_valid) begin
        window <= 1'b1;
      end else if (drain_seen & drained) begin
        window <= 1'b0;
      end
    end
  end

  assign frame_window = window;
  assign frame_start  = start_pulse;

  // ==========================================================================
  // Span assembler and tile dispatch
  // ==========================================================================

  reg [479:0]      assembly_pairs;
  reg [7:0]        assembly_blank;
  reg [479:0]      dispatch_pixels;
  reg [7:0]        dispatch_blank;
  reg [LANES-1:0]  next_lane;
  reg [159:0]      out_codes;
  reg [15:0]       out_blank;
  reg [1:0]        out_color;

  // A complete span moves to the dispatch buffer as soon as that is free.
  // The eighth pair goes straight along with it, or waits in the assembler
  // while the dispatch buffer is still busy. When the tile register is free
  // as well, the span's red tile goes straight into it.
  wire         move_held   = span_held & dispatch_free;
  wire         move_direct = emit & (assembly_count == 4'd7) & dispatch_free;
  wire         span_move   = move_held | move_direct;
  wire         bypass      = span_move & ~dispatch_valid & out_free;
  wire [479:0] span_pixels = move_held ? assembly_pairs : {emit_data, assembly_pairs[419:0]};
  wire [7:0]   span_blank  = move_held ? assembly_blank : {emit_blank, assembly_blank[6:0]};

  // Decode the pair index over fixed slices. A write through a variable
  // part-select becomes a select with a negative base in a flat netlist,
  // which Verilator reads wrongly.
  integer pair;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_count <= 4'd0;
      assembly_pairs <= 480'd0;
      assembly_blank <= 8'd0;
    end else if (move_held) begin
      assembly_count <= {3'd0, emit};
      if (emit) begin
        assembly_pairs[59:0] <= emit_data;
        assembly_blank[0]    <= emit_blank;
      end
    end else if (move_direct) begin
      assembly_count <= 4'd0;
    end else if (emit) begin
      assembly_count <= assembly_count + 4'd1;
      for (pair = 0; pair < 8; pair = pair + 1) begin
        if (assembly_count[2:0] == pair[2:0]) begin
          assembly_pairs[60 * pair +: 60] <= emit_data;
          assembly_blank[pair]            <= emit_blank;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_color  <= 2'd0;
      dispatch_pixels <= 480'd0;
      dispatch_blank  <= 8'd0;
    end else if (span_move) begin
      dispatch_valid  <= 1'b1;
      dispatch_color  <= bypass ? 2'd1 : 2'd0;
      dispatch_pixels <= span_pixels;
      dispatch_blank  <= span_blank;
    end else if (out_load) begin
      dispatch_valid  <= (dispatch_color != 2'd2);
      dispatch_color  <= dispatch_color + 2'd1;
    end
  end

  // Codes of one color from the sixteen pixels of a span
  reg [159:0] color_codes;
  reg [159:0] red_codes;
  reg [15:0]  pixel_blank;
  reg [15:0]  span_pixel_blank;
  integer k;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      case (dispatch_color)
        2'd1:    color_codes[10 * k +: 10] = dispatch_pixels[30 * k + 10 +: 10];
        2'd2:    color_codes[10 * k +: 10] = dispatch_pixels[30 * k + 20 +: 10];
        default: color_codes[10 * k +: 10] = dispatch_pixels[30 * k +: 10];
      endcase
      red_codes[10 * k +: 10]   = span_pixels[30 * k +: 10];
      pixel_blank[k]            = dispatch_blank[k / 2];
      span_pixel_blank[k]       = span_blank[k / 2];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_lane  <= {LANES{1'b0}};
      next_lane <= {{(LANES - 1){1'b0}}, 1'b1};
      out_codes <= 160'd0;
      out_blank <= 16'd0;
      out_color <= 2'd0;
    end else if (commit) begin
      out_lane  <= {LANES{1'b0}};
      next_lane <= {{(LANES - 1){1'b0}}, 1'b1};
    end else if (bypass) begin
      out_lane  <= next_lane;
      next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
      out_codes <= red_codes;
      out_blank <= span_pixel_blank;
      out_color <= 2'd0;
    end else if (out_load) begin
      out_lane  <= next_lane;
      next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
      out_codes <= color_codes;
      out_blank <= pixel_blank;
      out_color <= dispatch_color;
    end else if (out_accept) begin
      out_lane  <= {LANES{1'b0}};
    end
  end

  assign tile_pixel_valid = out_lane;
  assign tile_codes       = out_codes;
  assign tile_blank       = out_blank;
  assign tile_color       = out_color;

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  reg  [4:0]  packet_count;
  reg  [4:0]  packet_length;
  reg  [5:0]  packet_address;
  reg  [31:0] packet_sum;

  wire        word_in  = act_item & entry_cfg;
  wire        pair_in  = act_item & ~entry_cfg & ~entry_none;
  wire        none_in  = act_item & entry_none;
  wire        in_frame = frame_active | ending;

  wire [7:0]  header_count   = entry_word[23:16];
  wire [8:0]  header_end     = {1'b0, entry_word[7:0]} + {1'b0, header_count} - 9'd1;
  wire        header_good    = (entry_word[31:24] == 8'hC5) & (header_count != 8'd0) &
                               (header_count <= 8'd16) & (entry_word[15:8] == 8'd0) &
                               (header_end <= {3'b000, LAST_REGISTER});
  wire [31:0] sum_with_word  = packet_sum + entry_word;

  // Rejections. A word that follows a lost word closes the open packet
  // and is then read as a header, since the lost word may have been the
  // check word.
  wire lost_cut      = packet_open & (word_in | none_in) & entry_lost;
  wire header_in     = word_in & ((packet_state == PACKET_IDLE) | lost_cut);
  wire reject_header = header_in & (in_frame | ~header_good);
  wire reject_data   = word_in & ~entry_lost & (packet_state == PACKET_DATA) & in_frame;
  wire reject_check  = word_in & ~entry_lost & (packet_state == PACKET_CHECK) &
                       (in_frame | (sum_with_word != 32'd0));
  wire reject_cut    = packet_open & (pair_in | act_gap | act_start | pix_down | lost_cut);
  wire rejected      = reject_header | reject_data | reject_check | reject_cut;

  // A checked packet moves from the pending set to the staged set in the
  // cycle of its check word, so the head never waits for it.
  wire        check_good   = word_in & ~entry_lost & (packet_state == PACKET_CHECK) &
                             ~in_frame & (sum_with_word == 32'd0);
  wire        data_write   = word_in & ~entry_lost & (packet_state == PACKET_DATA);
  wire [5:0]  data_address = packet_address + {1'b0, packet_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state   <= PACKET_IDLE;
      packet_count   <= 5'd0;
      packet_length  <= 5'd0;
      packet_address <= 6'd0;
      packet_sum     <= 32'd0;
    end else begin
      if (reject_header) begin
        packet_state <= PACKET_SKIP;
      end else if (header_in) begin
        packet_state   <= PACKET_DATA;
        packet_count   <= 5'd0;
        packet_length  <= header_count[4:0];
        packet_address <= entry_word[5:0];
        packet_sum     <= entry_word;
      end else begin
        case (packet_state)
          PACKET_DATA: begin
            if (reject_cut) begin
              packet_state <= (pair_in | none_in | act_gap | act_start) ? PACKET_IDLE : PACKET_SKIP;
            end else if (reject_data) begin
              packet_state <= PACKET_SKIP;
            end else if (word_in) begin
              packet_count <= packet_count + 5'd1;
              packet_sum   <= sum_with_word;
              if (packet_count + 5'd1 == packet_length) begin
                packet_state <= PACKET_CHECK;
              end
            end
          end
          PACKET_CHECK: begin
            if (reject_cut) begin
              packet_state <= (pair_in | none_in | act_gap | act_start) ? PACKET_IDLE : PACKET_SKIP;
            end else if (reject_check | check_good) begin
              packet_state <= PACKET_IDLE;
            end
          end
          PACKET_SKIP: begin
            if (pair_in | act_gap | act_start) begin
              packet_state <= PACKET_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Pending registers
  // ==========================================================================

  // Each data word is written to the pending copy of its register, which
  // is clocked only then. The written flags say which registers the open
  // packet holds.
  reg [863:0] pending_table;
  reg [4:0]   pending_bound;
  reg [6:0]   pending_spans;
  reg [9:0]   pending_lines;
  reg [4:0]   pending_out_shift;
  reg         pending_map_clear;
  reg [7:0]   pending_mask;
  reg [7:0]   pending_clear;
  reg [53:0]  written;

  wire       pending_clk;
  wire [4:0] data_segment = data_address[5:1];

  smc_icg u_gate_pending (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  // Fixed slices, as for the span assembler's pairs
  integer table_entry;
  integer address;

  // Bits 15:13 of a table word are not used
  always @(posedge pending_clk) begin
    for (table_entry = 0; table_entry < 24; table_entry = table_entry + 1) begin
      if (data_segment == table_entry[4:0]) begin
        if (data_address[0] == 1'b0) begin
          pending_table[36 * table_entry +: 10]      <= entry_word[9:0];
          pending_table[36 * table_entry + 10 +: 16] <= entry_word[31:16];
        end else begin
          pending_table[36 * table_entry + 26 +: 4]  <= entry_word[3:0];
          pending_table[36 * table_entry + 30]       <= entry_word[4];
          pending_table[36 * table_entry + 31 +: 4]  <= entry_word[11:8];
          pending_table[36 * table_entry + 35]       <= entry_word[12];
        end
      end
    end
    case (data_address)
      6'h30: pending_bound <= (entry_word[4:0] > BOUND_MAX) ? BOUND_MAX : entry_word[4:0];
      6'h31: begin
        pending_spans <= entry_word[6:0];
        pending_lines <= entry_word[25:16];
      end
      6'h32: pending_out_shift  <= (entry_word[4:0] > SHIFT_MAX) ? SHIFT_MAX : entry_word[4:0];
      6'h33: pending_map_clear  <= entry_word[0];
      6'h34: pending_mask       <= entry_word[7:0];
      6'h35: pending_clear      <= entry_word[7:0];
      default: begin
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 54'd0;
    end else if (header_in | check_good) begin
      written <= 54'd0;
    end else if (data_write) begin
      for (address = 0; address < 54; address = address + 1) begin
        if (data_address == address[5:0]) begin
          written[address] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Staged registers
  // ==========================================================================

  reg [863:0] staged_table;
  reg [4:0]   staged_bound;
  reg [4:0]   staged_out_shift;
  reg         staged_map_clear;
  reg [7:0]   staged_mask;
  reg [7:0]   staged_clear;

  // The staged and active sets load only at a check word or a commit, so
  // each has a clock gate. The gates also open during reset, since in
  // simulation a reset low from the start has no falling edge.
  wire staged_clk;

  smc_icg u_gate_staged (
    .clk         (clk),
    .enable      (commit | check_good | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_table          <= TABLE_RESET;
      staged_bound          <= BOUND_MAX;
      staged_spans          <= 7'd0;
      staged_lines          <= 10'd0;
      staged_geometry_valid <= 1'b0;
      staged_out_shift      <= 5'd0;
      staged_map_clear      <= 1'b0;
      staged_mask           <= 8'd0;
      staged_clear          <= 8'd0;
    end else if (commit) begin
      if (staged_geometry_valid) begin
        staged_map_clear <= 1'b0;
      end
      staged_clear <= 8'd0;
    end else if (check_good) begin
      for (table_entry = 0; table_entry < 24; table_entry = table_entry + 1) begin
        if (written[2 * table_entry]) begin
          staged_table[36 * table_entry +: 26] <= pending_table[36 * table_entry +: 26];
        end
        if (written[2 * table_entry + 1]) begin
          staged_table[36 * table_entry + 26 +: 10] <= pending_table[36 * table_entry + 26 +: 10];
        end
      end
      if (written[48]) begin
        staged_bound <= pending_bound;
      end
      if (written[49]) begin
        staged_spans          <= pending_spans;
        staged_lines          <= pending_lines;
        staged_geometry_valid <= 1'b1;
      end
      if (written[50]) begin
        staged_out_shift <= pending_out_shift;
      end
      if (written[51]) begin
        staged_map_clear <= pending_map_clear;
      end
      if (written[52]) begin
        staged_mask <= pending_mask;
      end
      if (written[53]) begin
        staged_clear <= pending_clear;
      end
    end
  end

  // ==========================================================================
  // Active registers
  // ==========================================================================

  reg [863:0] active_table;
  reg [4:0]   active_bound;
  reg [6:0]   active_spans;
  reg [9:0]   active_lines;
  reg [4:0]   active_out_shift;
  reg [7:0]   active_mask;
  reg         map_clear_q;
  reg [18:0]  tiles_q;

  wire geometry_change = active_geometry_valid &
                         ((staged_spans != active_spans) | (staged_lines != active_lines));

  wire active_clk;

  smc_icg u_gate_active (
    .clk         (clk),
    .enable      (commit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table          <= TABLE_RESET;
      active_bound          <= BOUND_MAX;
      active_spans          <= 7'd0;
      active_lines          <= 10'd0;
      active_geometry_valid <= 1'b0;
      active_out_shift      <= 5'd0;
      active_mask           <= 8'd0;
      map_clear_q           <= 1'b0;
      tiles_q               <= 19'd0;
    end else if (commit) begin
      active_table          <= staged_table;
      active_bound          <= staged_bound;
      active_spans          <= staged_spans;
      active_lines          <= staged_lines;
      active_geometry_valid <= staged_geometry_valid;
      active_out_shift      <= staged_out_shift;
      active_mask           <= staged_mask;
      map_clear_q           <= staged_map_clear | geometry_change;
      tiles_q               <= {spans_by_lines, 1'b0} + {1'b0, spans_by_lines};
    end
  end

  assign cfg_table       = active_table;
  assign cfg_bound       = active_bound;
  assign cfg_out_shift   = active_out_shift;
  assign frame_map_clear = map_clear_q;
  assign frame_tiles     = tiles_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  reg [7:0] flags;
  reg       irq;
  reg       write_tail;

  // A frame's write map runs on after the drain until its last beat has
  // left the write FIFO at the port. The flag takes the state before the
  // memory reset, since the reset empties the FIFO.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= 1'b0;
    end else begin
      write_tail <= ~write_fifo_empty & ~mem_down;
    end
  end

  wire [7:0] events;

  assign events[F_REJECTED]  = rejected;
  assign events[F_DROPPED]   = pix_dropping | (pf_valid & ~head_taken & ((entry_drop != 21'd0) | entry_lost));
  assign events[F_MAP_ERROR] = map_error;
  assign events[F_CLAMPED]   = |tile_clamped;
  assign events[F_EARLY]     = begin_end_by_start | begin_end_by_reset;
  assign events[F_OVERLONG]  = overlong_event;
  assign events[F_ABANDONED] = mem_down & (window | write_tail);
  assign events[F_SKIPPED]   = commit & ~staged_geometry_valid;

  wire [7:0] flags_next = (flags & ~(commit ? staged_clear : 8'd0)) | events;
  wire [7:0] mask_next  = commit ? staged_mask : active_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 8'd0;
      irq   <= 1'b0;
    end else begin
      flags <= flags_next;
      irq   <= |(flags_next & mask_next);
    end
  end

  assign stat_flags = flags;
  assign stat_irq   = irq;

  // ==========================================================================
  // Region clock request
  // ==========================================================================

  // The region also runs through each far reset, and until the write map
  // has left the write FIFO, for the flags.
  assign clock_request = pf_valid | window | ending | packet_open | comp_busy | ~pipeline_empty |
                         pix_down | mem_down | write_tail | ~write_fifo_empty;

endmodule
