// ============================================================================
// smc_lane.v   codec lane: decoder, weighting and encoder
// ============================================================================

module smc_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         rst_n,
  input  wire         frame_start,
  input  wire [863:0] cfg_table,
  input  wire [4:0]   cfg_bound,
  input  wire         tile_pixel_valid,
  input  wire [159:0] tile_codes,
  input  wire [15:0]  tile_blank,
  input  wire [1:0]   tile_color,
  output wire         tile_pixel_ready,
  input  wire [127:0] read_words,
  input  wire         read_first,
  input  wire         read_second,
  input  wire [4:0]   read_offset,
  input  wire         read_zero_late,
  output wire         slot_release,
  output wire         value_valid,
  output wire [127:0] value_data,
  output wire         coded_valid,
  output wire [218:0] coded_bits,
  output wire [1:0]   coded_mode,
  input  wire         coded_ready,
  output wire         tile_clamped,
  output wire         lane_busy
);

  // ==========================================================================
  // Decoder
  // ==========================================================================

  wire        map_valid;
  wire [31:0] map_value;
  wire        map_last;
  wire        map_ready;
  wire        dec_busy;

  smc_dec u_dec (
    .clk            (clk),
    .test_enable    (test_enable),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .read_words     (read_words),
    .read_first     (read_first),
    .read_second    (read_second),
    .read_offset    (read_offset),
    .read_zero_late (read_zero_late),
    .value_valid    (value_valid),
    .value_data     (value_data),
    .map_valid      (map_valid),
    .map_value      (map_value),
    .map_last       (map_last),
    .map_ready      (map_ready),
    .slot_release   (slot_release),
    .dec_busy       (dec_busy)
  );

  // ==========================================================================
  // Stage register and pixel slot
  // ==========================================================================

  // The front's bus crosses the middle band, so the lane registers it before
  // any wide logic. The stage follows the bus while empty and holds a taken
  // tile until the slot frees, and its enable and the ready are both lane
  // registers.
  reg         stage_valid;
  reg [159:0] stage_codes;
  reg [15:0]  stage_blank;
  reg [1:0]   stage_color;
  reg         pixel_full;
  reg [159:0] slot_codes;
  reg [15:0]  slot_blank;
  reg [1:0]   slot_color;

  wire pass_end;

  assign tile_pixel_ready = ~stage_valid;

  wire pixel_take = tile_pixel_valid & tile_pixel_ready;
  wire slot_load  = stage_valid & (~pixel_full | pass_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      pixel_full  <= 1'b0;
    end else begin
      stage_valid <= stage_valid ? ~slot_load : pixel_take;
      pixel_full  <= slot_load | (pixel_full & ~pass_end);
    end
  end

  always @(posedge clk) begin
    if (!stage_valid) begin
      stage_codes <= tile_codes;
      stage_blank <= tile_blank;
      stage_color <= tile_color;
    end
  end

  // The slot loads once a tile, so it has a local gate.
  wire slot_clk;

  smc_icg u_gate_slot (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_codes <= stage_codes;
    slot_blank <= stage_blank;
    slot_color <= stage_color;
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  // A pass starts when the pixel slot and map slot are full and the encoder
  // has a buffer for the tile, then takes one subpixel a cycle.
  wire        encoder_ready;
  reg  [3:0]  pass_index;

  wire        pass_start = map_valid & map_ready & (pass_index == 4'd0);
  wire        map_take   = map_valid & map_ready;

  assign map_ready = (pass_index != 4'd0) | (pixel_full & encoder_ready);
  assign pass_end  = map_take & map_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_index <= 4'd0;
    else if (pass_end)
      pass_index <= 4'd0;
    else if (map_take)
      pass_index <= pass_index + 4'd1;
  end

  reg        issue_valid;
  reg [31:0] issue_value;
  reg [9:0]  issue_code;
  reg        issue_blank;
  reg [1:0]  issue_color;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= map_take;
  end

  always @(posedge clk) begin
    issue_value <= map_value;
    issue_code  <= slot_codes[10*pass_index +: 10];
    issue_blank <= slot_blank[pass_index];
    issue_color <= slot_color;
  end

  // ==========================================================================
  // Weighting and encoder
  // ==========================================================================

  wire        weighted_valid;
  wire [31:0] weighted_value;

  smc_wgt #(
    .LANE (LANE)
  ) u_wgt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_value  (issue_value),
    .in_code   (issue_code),
    .in_blank  (issue_blank),
    .in_color  (issue_color),
    .cfg_table (cfg_table),
    .out_valid (weighted_valid),
    .out_value (weighted_value)
  );

  smc_enc #(
    .LANE (LANE)
  ) u_enc (
    .clk            (clk),
    .test_enable    (test_enable),
    .rst_n          (rst_n),
    .in_valid       (weighted_valid),
    .in_value       (weighted_value),
    .cfg_bound      (cfg_bound),
    .ready_for_tile (encoder_ready),
    .coded_valid    (coded_valid),
    .coded_bits     (coded_bits),
    .coded_mode     (coded_mode),
    .tile_clamped   (tile_clamped),
    .coded_ready    (coded_ready)
  );

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Tiles between the start of their pass and their hand-over to the packer.
  reg [2:0] tiles_held;

  wire coded_take = coded_valid & coded_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tiles_held <= 3'd0;
    else
      tiles_held <= tiles_held + {2'd0, pass_start} - {2'd0, coded_take};
  end

  assign lane_busy = stage_valid | pixel_full | (tiles_held != 3'd0) | dec_busy;

endmodule
