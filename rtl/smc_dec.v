// ============================================================================
// smc_dec.v   decoder lane: window, unpack, map slots
// ============================================================================

module smc_dec (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         frame_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [127:0] read_words,
  input  wire         read_first,
  input  wire         read_second,
  input  wire [4:0]   read_offset,
  input  wire         read_zero_late,
  output reg          value_valid,
  output wire [127:0] value_data,
  output reg          map_valid,
  output reg  [31:0]  map_value,
  output reg          map_last,
  input  wire         map_ready,
  output reg          slot_release,
  output wire         dec_busy
);

  // --------------------------------------------------------------------------
  // Decode arithmetic
  // --------------------------------------------------------------------------
  // The functions are automatic because the four-value and one-value decoders
  // call them from different blocks. Static locals would be one variable
  // driven by both blocks, which synthesis may read as a conflict.
  function automatic [11:0] widen;
    input [1:0]  mode;
    input [3:0]  field4;
    input [7:0]  field8;
    input [11:0] field12;
    begin
      case (mode)
        2'd1:    widen = {{8{field4[3]}}, field4};
        2'd2:    widen = {{4{field8[7]}}, field8};
        2'd3:    widen = field12;
        default: widen = 12'd0;
      endcase
    end
  endfunction

  // A drop above 22 overflows the step, but such a tile is a map error and
  // is zeroed through read_zero_late.
  function automatic [31:0] decode;
    input [31:0] base;
    input [4:0]  drop;
    input [11:0] residual;
    reg   [34:0] step;
    reg   [34:0] sum;
    begin
      step = {{23{residual[11]}}, residual} << drop;
      sum = {3'b000, base} + step;
      if (sum[34])
        decode = 32'd0;
      else if (sum[33:32] != 2'b00)
        decode = 32'hFFFF_FFFF;
      else
        decode = sum[31:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lane window
  // --------------------------------------------------------------------------
  reg  [127:0] window_low;
  reg  [121:0] window_high;
  reg  [4:0]   window_offset;
  reg  [3:0]   stage;

  // Local gates
  // Each window half loads once a tile, so its clock runs only in the
  // cycles in which it loads.
  wire low_clk;
  wire high_clk;

  smc_icg u_gate_low (
    .clk         (clk),
    .enable      (read_first),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  smc_icg u_gate_high (
    .clk         (clk),
    .enable      (read_second),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always @(posedge low_clk) begin
    window_low <= read_words;
    window_offset <= read_offset;
  end

  always @(posedge high_clk) begin
    window_high <= read_words[121:0];
  end

  // stage[s] is high in the cycle after edge E(s+1)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 4'd0;
    else
      stage <= {stage[2:0], read_first};
  end

  // --------------------------------------------------------------------------
  // Unpack
  // --------------------------------------------------------------------------
  // Bits 74:0 of the aligned tile come from window_low alone, so the header
  // and residuals 1 to 3 are valid in the cycle after E1.
  wire [249:0] window_bits = {window_high, window_low};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [249:0] shifted = window_bits >> window_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [218:0] aligned = shifted[218:0];

  wire [1:0]  fresh_mode = aligned[1:0];
  wire [4:0]  fresh_drop = aligned[6:2];
  wire [31:0] fresh_base = aligned[38:7];

  reg  [1:0]  header_mode;
  reg  [4:0]  header_drop;
  reg  [31:0] header_base;

  always @(posedge clk) begin
    if (stage[0]) begin
      header_mode <= fresh_mode;
      header_drop <= fresh_drop;
      header_base <= fresh_base;
    end
  end

  // Residual k sits at 12k-1:12k-12
  wire [179:0] residuals;
  wire [47:0]  fresh_residuals;

  genvar k;
  generate
    for (k = 1; k < 16; k = k + 1) begin : g_residual
      wire [3:0]  field4 = aligned[39 + 4 * (k - 1) +: 4];
      wire [7:0]  field8 = aligned[39 + 8 * (k - 1) +: 8];
      wire [11:0] field12 = aligned[39 + 12 * (k - 1) +: 12];

      assign residuals[12 * (k - 1) +: 12] = widen(header_mode, field4, field8, field12);

      if (k < 4) begin : g_fresh
        assign fresh_residuals[12 * k +: 12] = widen(fresh_mode, field4, field8, field12);
      end
    end
  endgenerate

  assign fresh_residuals[11:0] = 12'd0;

  // --------------------------------------------------------------------------
  // Four-value decoder
  // --------------------------------------------------------------------------
  // One decoder serves the four groups, so its operands are picked by stage.
  reg  [31:0]  group_base;
  reg  [4:0]   group_drop;
  reg  [47:0]  group_residuals;
  reg  [127:0] group_values;
  integer      value_index;

  always @* begin
    group_base = stage[0] ? fresh_base : header_base;
    group_drop = stage[0] ? fresh_drop : header_drop;
    group_residuals = ({48{stage[0]}} & fresh_residuals)
                    | ({48{stage[1]}} & residuals[83:36])
                    | ({48{stage[2]}} & residuals[131:84])
                    | ({48{stage[3]}} & residuals[179:132]);
    for (value_index = 0; value_index < 4; value_index = value_index + 1)
      group_values[32 * value_index +: 32] = decode(group_base, group_drop, group_residuals[12 * value_index +: 12]);
  end

  // A tile found past the map end after its header is zeroed from the cycle
  // in which read_zero_late arrives, including values 0 to 3 already held.
  reg          tile_zero;
  reg  [127:0] value_hold;

  wire zero_now = read_zero_late | tile_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_zero <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      if (read_first)
        tile_zero <= 1'b0;
      else if (read_zero_late)
        tile_zero <= 1'b1;
      value_valid <= |stage;
    end
  end

  always @(posedge clk) begin
    if (|stage)
      value_hold <= zero_now ? 128'd0 : group_values;
  end

  assign value_data = read_zero_late ? 128'd0 : value_hold;

  // --------------------------------------------------------------------------
  // Map slots
  // --------------------------------------------------------------------------
  // A slot holds drop, base and residuals 1 to 15 sign-extended to 12 bits.
  localparam SLOT_BITS = 5 + 32 + 180;

  reg  [SLOT_BITS-1:0] slot_0;
  reg  [SLOT_BITS-1:0] slot_1;
  reg  [1:0]           slot_full;
  reg                  write_slot;
  reg                  load_slot;
  reg  [3:0]           load_index;
  reg                  out_slot;

  wire [SLOT_BITS-1:0] slot_fields = {residuals, header_base, header_drop};
  wire [SLOT_BITS-1:0] slot_entry = read_zero_late ? {SLOT_BITS{1'b0}} : slot_fields;
  wire                 slot_write = stage[1];

  wire slot_0_clk;
  wire slot_1_clk;

  smc_icg u_gate_slot_0 (
    .clk         (clk),
    .enable      (slot_write & ~write_slot),
    .test_enable (test_enable),
    .gated_clk   (slot_0_clk)
  );

  smc_icg u_gate_slot_1 (
    .clk         (clk),
    .enable      (slot_write & write_slot),
    .test_enable (test_enable),
    .gated_clk   (slot_1_clk)
  );

  always @(posedge slot_0_clk) begin
    slot_0 <= slot_entry;
  end

  always @(posedge slot_1_clk) begin
    slot_1 <= slot_entry;
  end

  // --------------------------------------------------------------------------
  // One-value decoder
  // --------------------------------------------------------------------------
  wire [SLOT_BITS-1:0] load_fields = load_slot ? slot_1 : slot_0;
  wire [4:0]           load_drop = load_fields[4:0];
  wire [31:0]          load_base = load_fields[36:5];
  wire [191:0]         load_residuals = {load_fields[SLOT_BITS-1:37], 12'd0};
  wire [11:0]          load_residual = load_residuals[12 * load_index +: 12];

  wire out_open = ~map_valid | map_ready;
  wire value_load = out_open & slot_full[load_slot];
  wire tile_taken = map_valid & map_ready & map_last;

  always @(posedge clk) begin
    if (value_load)
      map_value <= decode(load_base, load_drop, load_residual);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_last <= 1'b0;
      out_slot <= 1'b0;
      load_slot <= 1'b0;
      load_index <= 4'd0;
      write_slot <= 1'b0;
      slot_full <= 2'b00;
      slot_release <= 1'b0;
    end else begin
      if (value_load) begin
        map_valid <= 1'b1;
        map_last <= (load_index == 4'd15);
        out_slot <= load_slot;
        load_index <= load_index + 4'd1;
        if (load_index == 4'd15)
          load_slot <= ~load_slot;
      end else if (map_ready) begin
        map_valid <= 1'b0;
      end

      if (slot_write)
        write_slot <= ~write_slot;

      if (slot_write)
        slot_full[write_slot] <= 1'b1;
      if (tile_taken)
        slot_full[out_slot] <= 1'b0;

      slot_release <= tile_taken;
    end
  end

  assign dec_busy = (|stage) | (|slot_full) | map_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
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
      assert (!(slot_write && slot_full[write_slot]));
      assert (!(read_first && (|stage[2:0])));
    end
  end

endmodule
