// ============================================================================
// smc_enc.v   encoder lane: mode choice and residual coding
// ============================================================================

module smc_enc #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         test_enable,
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
  // Residual store
  // ==========================================================================

  // One store holds residuals 1 to 15 of a tile against its base. The next
  // tile may fill it while it is coded, because coding starts at most one
  // cycle after the next tile's first value and then reads entry k before
  // the fill writes it.
  reg        fill_parity;
  reg [3:0]  fill_count;
  reg [31:0] base_value [0:1];
  reg [32:0] residual_store [1:15];

  wire [31:0] fill_base  = base_value[fill_parity];
  wire [32:0] fill_delta = {1'b0, in_value} - {1'b0, fill_base};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_parity <= 1'b0;
      fill_count  <= 4'd0;
    end else if (in_valid) begin
      fill_count <= fill_count + 4'd1;
      if (fill_count == 4'd15)
        fill_parity <= ~fill_parity;
    end
  end

  always @(posedge clk) begin
    if (in_valid && fill_count == 4'd0)
      base_value[fill_parity] <= in_value;
    if (in_valid && fill_count != 4'd0)
      residual_store[fill_count] <= fill_delta;
  end

  // ==========================================================================
  // Residual range
  // ==========================================================================

  // The unsigned extremes are compared, and the residuals that go with them
  // are kept beside them, so no subtract sits in front of a compare.
  reg [31:0] value_max;
  reg [31:0] value_min;
  reg [32:0] delta_max;
  reg [32:0] delta_min;

  wire range_first = in_valid && (fill_count == 4'd1);
  wire range_next  = in_valid && (fill_count > 4'd1);

  always @(posedge clk) begin
    if (range_first || (range_next && in_value > value_max)) begin
      value_max <= in_value;
      delta_max <= fill_delta;
    end
    if (range_first || (range_next && in_value < value_min)) begin
      value_min <= in_value;
      delta_min <= fill_delta;
    end
  end

  // ==========================================================================
  // Mode and drop choice
  // ==========================================================================

  reg decide_valid;
  reg decide_parity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= in_valid & (fill_count == 4'd15);
  end

  always @(posedge clk) begin
    decide_parity <= fill_parity;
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
  integer   candidate;

  always @* begin
    drop_needed = 5'd22;
    for (candidate = 21; candidate >= 0; candidate = candidate - 1) begin
      if (drop_fits[candidate])
        drop_needed = candidate[4:0];
    end
  end

  wire [1:0] tile_mode  = flat ? 2'd0 : fits_4 ? 2'd1 : fits_8 ? 2'd2 : 2'd3;
  wire       twelve     = (tile_mode == 2'd3);
  wire       over_bound = twelve && (drop_needed > cfg_bound);
  wire [4:0] tile_drop  = !twelve ? 5'd0 : over_bound ? cfg_bound : drop_needed;

  reg       decided;
  reg [1:0] decided_mode;
  reg [4:0] decided_drop;
  reg       decided_parity;

  always @(posedge clk) begin
    if (decide_valid) begin
      decided_mode   <= tile_mode;
      decided_drop   <= tile_drop;
      decided_parity <= decide_parity;
    end
  end

  // ==========================================================================
  // Residual coding
  // ==========================================================================

  reg         residual_active;
  reg [3:0]   residual_index;
  reg         shift_valid;
  reg         shift_last;
  reg [33:0]  shift_sum;
  reg [31:0]  dither_state;
  reg         assembly_done;
  reg [218:0] assembly;
  reg [1:0]   unstarted;

  wire       hand_over       = assembly_done & (~coded_valid | coded_ready);
  wire       code_start      = decided & ~residual_active & ~shift_valid & (~assembly_done | hand_over);
  wire       start_residuals = code_start & (decided_mode != 2'd0);

  // Residual 1 is coded in the cycle that coding starts, so a tile takes 16
  // cycles from start to hand-over and the next starts at the hand-over.
  // Each entry is read one cycle ahead into read_delta. The index rests at 1,
  // and the decided drop holds until the last residual is coded, because the
  // next tile is decided only after that.
  reg  [32:0] read_delta;

  wire        residual_fire = start_residuals | residual_active;
  wire [3:0]  next_index    = !residual_fire ? residual_index
                              : (residual_index == 4'd15) ? 4'd1 : residual_index + 4'd1;
  wire [31:0] dither_bits   = dither_state & ~(32'hFFFFFFFF << decided_drop);
  wire [33:0] dithered      = {read_delta[32], read_delta} + {2'd0, dither_bits};

  // Spelled as an AND-OR over entries 1 to 15, so that no index can pass the
  // end of the store, where simulation and synthesis each pick a value.
  reg  [32:0] read_next;
  integer     entry;

  always @* begin
    read_next = 33'd0;
    for (entry = 1; entry < 16; entry = entry + 1)
      read_next = read_next | (residual_store[entry] & {33{next_index == entry[3:0]}});
  end

  // A new pass is safe when every stored tile has started coding, or when one
  // has not and the output register is empty. The tile being coded then
  // started within five cycles of the previous pass start, so it is handed
  // over, and the stored tile starts, before the new tile's second value
  // reaches the store. This holds because a pass takes at least 16 cycles
  // and its first value reaches the store four cycles after it starts.
  wire tile_arrives = in_valid & (fill_count == 4'd0);

  assign ready_for_tile = (unstarted == 2'd0) | ((unstarted == 2'd1) & ~coded_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unstarted       <= 2'd0;
      decided         <= 1'b0;
      tile_clamped    <= 1'b0;
      residual_active <= 1'b0;
      residual_index  <= 4'd1;
      shift_valid     <= 1'b0;
      shift_last      <= 1'b0;
      dither_state    <= DITHER_SEED;
      assembly_done   <= 1'b0;
      coded_valid     <= 1'b0;
    end else begin
      unstarted <= unstarted + {1'b0, tile_arrives} - {1'b0, code_start};

      if (decide_valid)
        decided <= 1'b1;
      else if (code_start)
        decided <= 1'b0;

      tile_clamped <= decide_valid & over_bound;

      if (residual_fire)
        residual_active <= (residual_index != 4'd15);
      residual_index <= next_index;

      shift_valid <= residual_fire;
      shift_last  <= residual_fire & (residual_index == 4'd15);

      if (residual_fire)
        dither_state <= (dither_state >> 1) ^ (dither_state[0] ? DITHER_MASK : 32'd0);

      assembly_done <= (code_start & ~start_residuals)
                       | (shift_valid & shift_last)
                       | (assembly_done & ~hand_over);

      coded_valid <= hand_over | (coded_valid & ~coded_ready);
    end
  end

  always @(posedge clk) begin
    read_delta <= read_next;
    shift_sum  <= dithered;
  end

  // ==========================================================================
  // Residual saturation and packing
  // ==========================================================================

  wire [33:0] shifted = $signed(shift_sum) >>> assembly[6:2];

  wire        inside_4    = (shifted[33:3] == 31'd0) || (shifted[33:3] == {31{1'b1}});
  wire        inside_8    = (shifted[33:7] == 27'd0) || (shifted[33:7] == {27{1'b1}});
  wire        inside_12   = (shifted[33:11] == 23'd0) || (shifted[33:11] == {23{1'b1}});
  wire [3:0]  residual_4  = inside_4 ? shifted[3:0] : (shifted[33] ? 4'h8 : 4'h7);
  wire [7:0]  residual_8  = inside_8 ? shifted[7:0] : (shifted[33] ? 8'h80 : 8'h7F);
  wire [11:0] residual_12 = inside_12 ? shifted[11:0] : (shifted[33] ? 12'h800 : 12'h7FF);

  // Residuals enter at the top of the tile's own field and move down, so
  // after 15 steps residual 1 sits at bit 39 and the field above stays zero.
  reg [179:0] next_field;

  always @* begin
    case (assembly[1:0])
      2'd1: begin
        next_field          = {4'd0, assembly[218:43]};
        next_field[59:56]   = residual_4;
      end
      2'd2: begin
        next_field          = {8'd0, assembly[218:47]};
        next_field[119:112] = residual_8;
      end
      default: begin
        next_field          = {12'd0, assembly[218:51]};
        next_field[179:168] = residual_12;
      end
    endcase
  end

  always @(posedge clk) begin
    if (code_start) begin
      assembly[1:0]    <= decided_mode;
      assembly[6:2]    <= decided_drop;
      assembly[38:7]   <= base_value[decided_parity];
      assembly[218:39] <= 180'd0;
    end else if (shift_valid) begin
      assembly[218:39] <= next_field;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The register loads once a tile, so it has a local gate.
  wire coded_clk;

  smc_icg u_gate_coded (
    .clk         (clk),
    .enable      (hand_over),
    .test_enable (test_enable),
    .gated_clk   (coded_clk)
  );

  always @(posedge coded_clk) begin
    coded_bits <= assembly;
  end

  assign coded_mode = coded_bits[1:0];

endmodule
