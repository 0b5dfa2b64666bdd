// ============================================================================
// smc_wgt.v   weighting lane: stress increment and counter update
// ============================================================================

module smc_wgt #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [31:0]  in_value,
  input  wire [9:0]   in_code,
  input  wire         in_blank,
  input  wire [1:0]   in_color,
  input  wire [863:0] cfg_table,
  output reg          out_valid,
  output reg  [31:0]  out_value
);

  localparam [15:0] STRESS_MASK = 16'hB400;
  localparam [15:0] STRESS_SEED = 16'hACE1 ^ {LANE[7:0], 8'h00};

  // ==========================================================================
  // Segment lookup
  // ==========================================================================

  reg [287:0] color_table;

  always @* begin
    case (in_color)
      2'd1:    color_table = cfg_table[575:288];
      2'd2:    color_table = cfg_table[863:576];
      default: color_table = cfg_table[287:0];
    endcase
  end

  reg [2:0] segment;
  integer   index;

  always @* begin
    segment = 3'd0;
    for (index = 1; index < 8; index = index + 1) begin
      if (color_table[36*index +: 10] <= in_code)
        segment = index[2:0];
    end
  end

  wire [35:0] entry         = color_table[36*segment +: 36];
  wire [9:0]  segment_start = (segment == 3'd0) ? 10'd0 : entry[9:0];
  wire [9:0]  step_count    = in_code - segment_start;

  reg        lookup_valid;
  reg [31:0] lookup_value;
  reg        lookup_blank;
  reg [9:0]  lookup_steps;
  reg [15:0] lookup_offset;
  reg [3:0]  lookup_shift_a;
  reg        lookup_negative_a;
  reg [3:0]  lookup_shift_b;
  reg        lookup_negative_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= in_valid;
  end

  always @(posedge clk) begin
    lookup_value      <= in_value;
    lookup_blank      <= in_blank;
    lookup_steps      <= step_count;
    lookup_offset     <= entry[25:10];
    lookup_shift_a    <= entry[29:26];
    lookup_negative_a <= entry[30];
    lookup_shift_b    <= entry[34:31];
    lookup_negative_b <= entry[35];
  end

  // ==========================================================================
  // Shift-and-add increment
  // ==========================================================================

  wire [24:0] term_a = {15'd0, lookup_steps} << lookup_shift_a;
  wire [24:0] term_b = {15'd0, lookup_steps} << lookup_shift_b;

  wire signed [27:0] signed_a  = lookup_negative_a ? -$signed({3'd0, term_a}) : $signed({3'd0, term_a});
  wire signed [27:0] signed_b  = lookup_negative_b ? -$signed({3'd0, term_b}) : $signed({3'd0, term_b});
  wire signed [27:0] increment = $signed({12'd0, lookup_offset}) + signed_a + signed_b;

  reg        sum_valid;
  reg [31:0] sum_value;
  reg        sum_blank;
  reg [27:0] sum_increment;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= lookup_valid;
  end

  always @(posedge clk) begin
    sum_value     <= lookup_value;
    sum_blank     <= lookup_blank;
    sum_increment <= increment;
  end

  // ==========================================================================
  // Stress generator
  // ==========================================================================

  reg [15:0] stress_state;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stress_state <= STRESS_SEED;
    else if (sum_valid)
      stress_state <= (stress_state >> 1) ^ (stress_state[0] ? STRESS_MASK : 16'd0);
  end

  // ==========================================================================
  // Rounding and saturating update
  // ==========================================================================

  // A negative increment adds nothing, and so does a blank subpixel.
  wire        increment_used = ~sum_increment[27] & ~sum_blank;
  wire [18:0] whole_part     = increment_used ? sum_increment[26:8] : 19'd0;
  wire        round_up       = increment_used & (sum_increment[7:0] > stress_state[7:0]);
  wire [32:0] updated        = {1'b0, sum_value} + {14'd0, whole_part} + {32'd0, round_up};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= sum_valid;
  end

  always @(posedge clk) begin
    out_value <= updated[32] ? 32'hFFFFFFFF : updated[31:0];
  end

endmodule
