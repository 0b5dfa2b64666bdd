// ============================================================================
// smc_enc.v   encoder lane: mode choice and residual coding
// ============================================================================

module smc_enc #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [31:0]  in_value,
  input  wire [4:0]   cfg_bound,
  output wire         ready_for_tile,
  output reg          coded_valid,
  output reg  [218:0] coded_bits,
  output wire [1:0]   coded_mode,
  output reg          tile_clamped,
  input  wire         coded_ready
);

  localparam [31:0] DITHER_MASK = 32'h80200003;
  localparam [31:0] DITHER_SEED = 32'h9E3779B9 ^ LANE;

  // ==========================================================================
  // Fill buffers
  // ==========================================================================

  // Entry 0 of each buffer is unused: the base of a tile is kept apart and
  // entries 1 to 15 hold the 33-bit residuals against it.
  reg        fill_buffer;
  reg [3:0]  fill_count;
  reg [31:0] base_value [0:1];
  reg [32:0] delta [0:31];

  wire [31:0] fill_base  = base_value[fill_buffer];
  wire [32:0] fill_delta = {1'b0, in_value} - {1'b0, fill_base};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_count  <= 4'd0;
    end else if (in_valid) begin
      fill_count <= fill_count + 4'd1;
      if (fill_count == 4'd15)
        fill_buffer <= ~fill_buffer;
    end
  end

  always @(posedge clk) begin
    if (in_valid && fill_count == 4'd0)
      base_value[fill_buffer] <= in_value;
    if (in_valid && fill_count != 4'd0)
      delta[{fill_buffer, fill_count}] <= fill_delta;
  end

  // A buffer is held from its tile's first value until coding starts. Coding
  // reads each entry before a new fill can reach it, so the next pass may
  // start as soon as the buffer that it will fill is no longer held.
  reg  [1:0] held;
  wire       next_buffer = (fill_count == 4'd0) ? fill_buffer : ~fill_buffer;

  assign ready_for_tile = ~held[next_buffer];

  // ==========================================================================
  // Residual range
  // ==========================================================================

  reg        compare_valid;
  reg        compare_first;
  reg        compare_final;
  reg        compare_buffer;
  reg [32:0] compare_delta;
  reg [32:0] delta_max;
  reg [32:0] delta_min;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= in_valid & (fill_count != 4'd0);
  end

  always @(posedge clk) begin
    compare_first  <= (fill_count == 4'd1);
    compare_final  <= (fill_count == 4'd15);
    compare_buffer <= fill_buffer;
    compare_delta  <= fill_delta;
  end

  always @(posedge clk) begin
    if (compare_valid && (compare_first || $signed(compare_delta) > $signed(delta_max)))
      delta_max <= compare_delta;
    if (compare_valid && (compare_first || $signed(compare_delta) < $signed(delta_min)))
      delta_min <= compare_delta;
  end

  // ==========================================================================
  // Mode and drop choice
  // ==========================================================================

  reg decide_valid;
  reg decide_buffer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= compare_valid & compare_final;
  end

  always @(posedge clk) begin
    decide_buffer <= compare_buffer;
  end

  wire flat   = (delta_max == 33'd0) && (delta_min == 33'd0);
  wire fits_4 = ($signed(delta_min) >= -33'sd8) && ($signed(delta_max) <= 33'sd7);
  wire fits_8 = ($signed(delta_min) >= -33'sd128) && ($signed(delta_max) <= 33'sd127);

  // Drop d holds the tile when dmax <= 2047 * 2^d and dmin >= -2048 * 2^d.
  // For dmax that means zero above bit d+10, and bits d+10..d not all ones
  // unless the bits below d are zero. For dmin it means ones above bit d+10.
  reg [22:0] drop_fits;
  integer    drop;

  always @* begin
    for (drop = 0; drop < 23; drop = drop + 1) begin
      drop_fits[drop] = (delta_max[32]
                         || ((delta_max >> (drop + 11)) == 33'd0
                             && (((delta_max >> drop) & 33'h7FF) != 33'h7FF
                                 || (delta_max & ~(33'h1FFFFFFFF << drop)) == 33'd0)))
                        && (!delta_min[32] || ((~delta_min) >> (drop + 11)) == 33'd0);
    end
  end

  reg [4:0] drop_needed;

  always @* begin
    drop_needed = 5'd22;
    for (drop = 21; drop >= 0; drop = drop - 1) begin
      if (drop_fits[drop])
        drop_needed = drop[4:0];
    end
  end

  wire [1:0] tile_mode  = flat ? 2'd0 : fits_4 ? 2'd1 : fits_8 ? 2'd2 : 2'd3;
  wire       twelve     = (tile_mode == 2'd3);
  wire       over_bound = twelve && (drop_needed > cfg_bound);
  wire [4:0] tile_drop  = !twelve ? 5'd0 : over_bound ? cfg_bound : drop_needed;

  reg [1:0] decided;
  reg [1:0] decided_mode [0:1];
  reg [4:0] decided_drop [0:1];

  always @(posedge clk) begin
    if (decide_valid) begin
      decided_mode[decide_buffer] <= tile_mode;
      decided_drop[decide_buffer] <= tile_drop;
    end
  end

  // ==========================================================================
  // Residual coding
  // ==========================================================================

  reg        code_buffer;
  reg        residual_active;
  reg        residual_buffer;
  reg [3:0]  residual_index;
  reg        shift_valid;
  reg        shift_last;
  reg [33:0] shift_sum;
  reg [31:0] dither_state;

  wire       code_start      = decided[code_buffer] & ~residual_active & ~shift_valid
                               & (~coded_valid | coded_ready);
  wire [1:0] start_mode      = decided_mode[code_buffer];
  wire [4:0] start_drop      = decided_drop[code_buffer];
  wire       start_residuals = code_start & (start_mode != 2'd0);

  // Residual 1 is read in the cycle that coding starts, so a tile takes 16
  // cycles from start to coded_valid and the next can start at its hand-over.
  wire        residual_fire = start_residuals | residual_active;
  wire        read_buffer   = residual_active ? residual_buffer : code_buffer;
  wire [3:0]  read_index    = residual_active ? residual_index : 4'd1;
  wire [4:0]  read_drop     = residual_active ? coded_bits[6:2] : start_drop;
  wire [32:0] read_delta    = delta[{read_buffer, read_index}];
  wire [31:0] dither_bits   = dither_state & ~(32'hFFFFFFFF << read_drop);
  wire [33:0] dithered      = {read_delta[32], read_delta} + {2'd0, dither_bits};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held            <= 2'b00;
      decided         <= 2'b00;
      tile_clamped    <= 1'b0;
      code_buffer     <= 1'b0;
      residual_active <= 1'b0;
      residual_buffer <= 1'b0;
      residual_index  <= 4'd0;
      shift_valid     <= 1'b0;
      shift_last      <= 1'b0;
      dither_state    <= DITHER_SEED;
      coded_valid     <= 1'b0;
    end else begin
      if (in_valid && fill_count == 4'd0)
        held[fill_buffer] <= 1'b1;
      if (code_start)
        held[code_buffer] <= 1'b0;

      if (decide_valid)
        decided[decide_buffer] <= 1'b1;
      if (code_start)
        decided[code_buffer] <= 1'b0;

      tile_clamped <= decide_valid & over_bound;

      if (code_start)
        code_buffer <= ~code_buffer;

      if (start_residuals) begin
        residual_active <= 1'b1;
        residual_buffer <= code_buffer;
        residual_index  <= 4'd2;
      end else if (residual_active) begin
        residual_index <= residual_index + 4'd1;
        if (residual_index == 4'd15)
          residual_active <= 1'b0;
      end

      shift_valid <= residual_fire;
      shift_last  <= residual_fire & (read_index == 4'd15);

      if (residual_fire)
        dither_state <= (dither_state >> 1) ^ (dither_state[0] ? DITHER_MASK : 32'd0);

      coded_valid <= (code_start & ~start_residuals)
                     | (shift_valid & shift_last)
                     | (coded_valid & ~coded_ready);
    end
  end

  always @(posedge clk) begin
    shift_sum <= dithered;
  end

  // ==========================================================================
  // Residual saturation and packing
  // ==========================================================================

  assign coded_mode = coded_bits[1:0];

  wire [33:0] shifted     = $signed(shift_sum) >>> coded_bits[6:2];

  wire        inside_4  = (shifted[33:3] == 31'd0) || (shifted[33:3] == {31{1'b1}});
  wire        inside_8  = (shifted[33:7] == 27'd0) || (shifted[33:7] == {27{1'b1}});
  wire        inside_12 = (shifted[33:11] == 23'd0) || (shifted[33:11] == {23{1'b1}});
  wire [3:0]  residual_4  = inside_4 ? shifted[3:0] : (shifted[33] ? 4'h8 : 4'h7);
  wire [7:0]  residual_8  = inside_8 ? shifted[7:0] : (shifted[33] ? 8'h80 : 8'h7F);
  wire [11:0] residual_12 = inside_12 ? shifted[11:0] : (shifted[33] ? 12'h800 : 12'h7FF);

  // Residuals enter at the top of the tile's own field and move down, so
  // after 15 steps residual 1 sits at bit 39 and the field above stays zero.
  reg [179:0] next_field;

  always @* begin
    case (coded_mode)
      2'd1: begin
        next_field          = {4'd0, coded_bits[218:43]};
        next_field[59:56]   = residual_4;
      end
      2'd2: begin
        next_field          = {8'd0, coded_bits[218:47]};
        next_field[119:112] = residual_8;
      end
      default: begin
        next_field          = {12'd0, coded_bits[218:51]};
        next_field[179:168] = residual_12;
      end
    endcase
  end

  always @(posedge clk) begin
    if (code_start) begin
      coded_bits[1:0]    <= start_mode;
      coded_bits[6:2]    <= start_drop;
      coded_bits[38:7]   <= base_value[code_buffer];
      coded_bits[218:39] <= 180'd0;
    end else if (shift_valid) begin
      coded_bits[218:39] <= next_field;
    end
  end

endmodule
