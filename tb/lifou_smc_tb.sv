// ============================================================================
// lifou_smc_tb.sv   self-checking top-level testbench of lifou_smc
// ============================================================================

`timescale 1ns/1ps

module lifou_smc_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // The design's default lane count, which the bench never overrides
  localparam int LANES          = 4;
  localparam int STIMULUS_SIZE  = 65536;
  localparam int BEATS_SIZE     = 32768;
  localparam int MAP_SIZE       = 8192;
  localparam int TILES_SIZE     = 2048;
  localparam int PAIRS_SIZE     = 8192;

  // Decoded maps are kept by version, and a check can hold up to four
  // written maps and their bases at once.
  localparam int SLOTS          = 8;
  localparam int ERRORS_SHOWN   = 20;

  // Least pairs taken after comp_ready falls, stated for four lanes
  localparam int STALL_PAIRS    = 36;

  // Longest stall of comp_ready with pixels at the full rate, in whole
  // core_clk cycles (36 pair times)
  localparam int STALL_CYCLES   = 57;

  // Required capacity in M subpixels/s
  localparam real CAPACITY_GOAL = 281.0;

  // Minimum reset lengths in ns
  localparam real CORE_MIN      = 342.0;
  localparam real PIX_MIN       = 342.0;
  localparam real MEM_MIN       = 240.0;

  // Pair states of an own frame's written map
  localparam int PAIR_BLANK     = 0;
  localparam int PAIR_FULL      = 1;
  localparam int PAIR_BAD       = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        pix_clk    = 1'b0;
  logic        mem_clk    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_rst_n  = 1'b0;
  logic        mem_rst_n  = 1'b0;

  logic        pix_valid  = 1'b0;
  logic        pix_sof    = 1'b0;
  logic        pix_cfg    = 1'b0;
  logic [59:0] pix_data   = '0;

  logic        mrd_valid  = 1'b0;
  logic [63:0] mrd_data   = '0;
  logic        mrd_last   = 1'b0;
  logic        mrd_first  = 1'b0;
  wire         mrd_ready;

  wire         mwr_valid;
  wire  [63:0] mwr_data;
  wire         mwr_last;
  wire         mwr_abort;
  wire         mwr_first;
  logic        mwr_ready  = 1'b0;

  wire         comp_valid;
  wire  [63:0] comp_data;
  wire         comp_sof;
  logic        comp_ready = 1'b0;

  wire         stat_irq;
  wire  [7:0]  stat_flags;

  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  lifou_smc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .mem_clk    (mem_clk),
    .mem_rst_n  (mem_rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_cfg    (pix_cfg),
    .pix_data   (pix_data),
    .mrd_valid  (mrd_valid),
    .mrd_ready  (mrd_ready),
    .mrd_data   (mrd_data),
    .mrd_last   (mrd_last),
    .mrd_first  (mrd_first),
    .mwr_valid  (mwr_valid),
    .mwr_ready  (mwr_ready),
    .mwr_data   (mwr_data),
    .mwr_last   (mwr_last),
    .mwr_abort  (mwr_abort),
    .mwr_first  (mwr_first),
    .comp_valid (comp_valid),
    .comp_ready (comp_ready),
    .comp_data  (comp_data),
    .comp_sof   (comp_sof),
    .stat_irq   (stat_irq),
    .stat_flags (stat_flags),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name    = "";
  string       case_name    = "";
  int          seed         = 1;
  real         core_period  = 13.333;
  real         pix_period   = 21.367;
  real         mem_period   = 14.992;
  real         watchdog_ns  = 1.0e6;

  bit          own_mode     = 1'b0;
  bit          comp_random  = 1'b0;
  bit          mem_random   = 1'b0;
  bit          read_stall   = 1'b0;
  bit          write_stall  = 1'b0;
  int          read_duty    = 100;
  bit          stretch      = 1'b0;
  bit          pace_check   = 1'b0;
  bit          drain_mode   = 1'b0;

  int          errors       = 0;
  string       first_error  = "";
  int unsigned random_state = 32'h1234_5678;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= ERRORS_SHOWN)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic fatal(input string text);
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endtask

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_started = 1'b0;

  task automatic start_clocks();
    clocks_started = 1'b1;
    fork
      begin
        #1.7;
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #0.9;
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #3.1;
        forever #(mem_period / 2.0) mem_clk = ~mem_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  real core_fall = 0.0;
  real mem_fall  = 0.0;
  real last_rise = 0.0;

  // Marks of a reset seen between two edges, one per consumer
  bit  core_mark_comp = 1'b1;
  bit  core_mark_mem  = 1'b1;
  bit  mem_mark       = 1'b1;

  always @(negedge core_rst_n) begin
    core_fall      = $realtime;
    core_mark_comp = 1'b1;
    core_mark_mem  = 1'b1;
  end

  always @(negedge mem_rst_n) begin
    mem_fall = $realtime;
    mem_mark = 1'b1;
  end

  // A port must be closed once its reset's request has crossed; one cycle of
  // slack is given over the handshake's 2 R and 2 R + 2 F.
  function automatic bit core_closed_own();
    return !core_rst_n && ($realtime > core_fall + 3.0 * core_period);
  endfunction

  function automatic bit core_closed_mem();
    return !core_rst_n && ($realtime > core_fall + 3.0 * core_period + 3.0 * mem_period);
  endfunction

  function automatic bit mem_closed_own();
    return !mem_rst_n && ($realtime > mem_fall + 3.0 * mem_period);
  endfunction

  // The fall is recorded before the pin moves, because a reset can fall in
  // the time step of a clock edge whose checks run ahead of the edge blocks.
  task automatic pulse_core_reset(input real length);
    core_fall      = $realtime;
    core_mark_comp = 1'b1;
    core_mark_mem  = 1'b1;
    core_rst_n     = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    last_rise  = $realtime;
  endtask

  task automatic pulse_pix_reset(input real length);
    pix_rst_n = 1'b0;
    #(length);
    pix_rst_n = 1'b1;
    last_rise = $realtime;
  endtask

  task automatic pulse_mem_reset(input real length);
    mem_fall  = $realtime;
    mem_mark  = 1'b1;
    mem_rst_n = 1'b0;
    #(length);
    mem_rst_n = 1'b1;
    last_rise = $realtime;
  endtask

  // ==========================================================================
  // Late reset requests
  // ==========================================================================

  // While request_delay_ns is above zero, a build that binds
  // lifou_smc_tb_late_request into the FIFOs makes every far synchronizer
  // of a reset request take the request that much later than the pointers
  // beside it. Without that module the value changes nothing.
  real request_delay_ns = 0.0;

  // Last rising edge and period of each clock, for placing a reset fall
  real core_edge_at  = 0.0;
  real pix_edge_at   = 0.0;
  real mem_edge_at   = 0.0;
  real core_edge_gap = 13.333;
  real pix_edge_gap  = 21.367;
  real mem_edge_gap  = 14.992;

  always @(posedge core_clk) begin
    core_edge_gap = $realtime - core_edge_at;
    core_edge_at  = $realtime;
  end

  always @(posedge pix_clk) begin
    pix_edge_gap = $realtime - pix_edge_at;
    pix_edge_at  = $realtime;
  end

  always @(posedge mem_clk) begin
    mem_edge_gap = $realtime - mem_edge_at;
    mem_edge_at  = $realtime;
  end

  // Return 0.3 ns before an edge of the reset's own clock (0 core, 1 pix,
  // 2 mem) that an edge of the far clock follows within low to high ns. A
  // reset that falls then has its own half clear the pointers at that edge,
  // and the far edge samples the new pointer before the late request.
  task automatic align_reset(input int own, input int far, input real low, input real high);
    for (int tries = 0; tries < 4000; tries++) begin
      real own_next;
      real far_next;
      real far_gap;
      case (own)
        0:       @(posedge core_clk);
        1:       @(posedge pix_clk);
        default: @(posedge mem_clk);
      endcase
      #0.01;
      own_next = own == 0 ? core_edge_at + core_edge_gap : own == 1 ? pix_edge_at + pix_edge_gap : mem_edge_at + mem_edge_gap;
      far_next = far == 0 ? core_edge_at : far == 1 ? pix_edge_at : mem_edge_at;
      far_gap  = far == 0 ? core_edge_gap : far == 1 ? pix_edge_gap : mem_edge_gap;
      while (far_next <= own_next)
        far_next += far_gap;
      if (far_next - own_next >= low && far_next - own_next <= high) begin
        #(own_next - $realtime - 0.3);
        return;
      end
    end
    fatal($sformatf("no edge of clock %0d followed by one of clock %0d within %0.2f to %0.2f ns", own, far, low, high));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] stimulus [0:STIMULUS_SIZE-1];
  logic [79:0] map_in   [0:BEATS_SIZE-1];
  logic [79:0] comp_out [0:BEATS_SIZE-1];
  logic [79:0] map_out  [0:BEATS_SIZE-1];
  logic [7:0]  flags_in [0:3];

  int stimulus_count = 0;
  int map_in_count   = 0;
  int comp_count     = 0;
  int map_out_count  = 0;

  function automatic int checked_count(input logic [79:0] first, input int size);
    if (first == 0 || first >= size)
      return -1;
    return int'(first);
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    stimulus[0] = '0;
    map_in[0]   = '0;
    comp_out[0] = '0;
    map_out[0]  = '0;
    flags_in[0] = '0;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "map_in.hex"}, map_in);
    $readmemh({folder, "comp_out.hex"}, comp_out);
    $readmemh({folder, "map_out.hex"}, map_out);
    $readmemh({folder, "flags.hex"}, flags_in);
    stimulus_count = checked_count({16'h0, stimulus[0]}, STIMULUS_SIZE);
    map_in_count   = checked_count(map_in[0], BEATS_SIZE);
    comp_count     = checked_count(comp_out[0], BEATS_SIZE);
    map_out_count  = checked_count(map_out[0], BEATS_SIZE);
    if (stimulus_count < 0 || map_in_count < 0 || comp_count < 0 || map_out_count < 0 || flags_in[0] != 8'd2)
      fatal({"case ", name, " is missing or has a bad entry count"});
    $display("case %s: %0d stimulus entries, %0d read beats, %0d compensation beats, %0d written beats",
             name, stimulus_count, map_in_count, comp_count, map_out_count);
  endtask

  // ==========================================================================
  // Own frames: pixel codes, stress table and packets
  // ==========================================================================

  int own_spans = 1;
  int own_lines = 1;
  int own_tiles = 3;

  // Codes vary with position, so a pixel that lands in the wrong place adds
  // the wrong stress.
  function automatic logic [9:0] pixel_code(input int salt, input int line, input int pixel, input int color);
    int unsigned mixed;
    mixed = 32'(salt) * 32'd40503 + 32'(line) * 32'd1031 + 32'(pixel) * 32'd97 + 32'(color) * 32'd389 + 32'd12345;
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed * 32'd2654435761;
    mixed = mixed ^ (mixed >> 13);
    return mixed[9:0];
  endfunction

  // The own table has flat segments with whole offsets: segment s of color c
  // adds exactly 1 + c + s, so no fraction meets the stress generator.
  function automatic int stress_of(input int color, input logic [9:0] code);
    return 1 + color + int'(code[9:7]);
  endfunction

  function automatic logic [31:0] table_word(input int index);
    int segment = (index / 2) % 8;
    int color   = index / 16;
    if (index % 2 == 0)
      return {16'(256 * (1 + color + segment)), 6'h0, 10'(128 * segment)};
    return 32'h0000_1000;
  endfunction

  function automatic logic [59:0] own_pair(input int salt, input int line, input int pair);
    logic [59:0] data;
    for (int half = 0; half < 2; half++)
      for (int color = 0; color < 3; color++)
        data[30 * half + 10 * color +: 10] = pixel_code(salt, line, 2 * pair + half, color);
    return data;
  endfunction

  // ==========================================================================
  // Pixel driver and monitor
  // ==========================================================================

  int  word_gap           = 0;
  real pair_duty          = 1.0;
  real pair_credit        = 1.0;
  real frame_spans [$];
  int  source_pairs       = 0;
  bit  source_busy        = 1'b0;
  bit  source_stop        = 1'b0;

  int  pix_frame_number   = 0;
  int  pix_frame_pairs    = 0;
  longint pairs_sampled   = 0;
  real    last_pair_at    = 0.0;
  real pair_time [0:1][0:PAIRS_SIZE-1];

  // The inputs change 1 ps after the edge. Written in the edge's own time
  // step, they raced the port registers, and a netlist's flops then took
  // the valid flag and the data from different pairs.
  task automatic drive(input logic valid, input logic sof, input logic cfg, input logic [59:0] data);
    @(posedge pix_clk);
    #0.001;
    pix_valid <= valid;
    pix_sof   <= sof;
    pix_cfg   <= cfg;
    pix_data  <= data;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic drive_word(input logic [31:0] word);
    drive(1'b1, 1'b0, 1'b1, {28'h0, word});
    drive_idle(word_gap);
  endtask

  always @(posedge pix_clk) begin
    if (pix_valid && !pix_cfg) begin
      if (pix_sof) begin
        pix_frame_number++;
        pix_frame_pairs = 0;
      end
      if (pix_frame_pairs < PAIRS_SIZE)
        pair_time[pix_frame_number % 2][pix_frame_pairs] = $realtime;
      last_pair_at = $realtime;
      pix_frame_pairs++;
      pairs_sampled++;
    end
  end

  // A nonzero sum_error is added to the check word, which rejects the packet.
  task automatic send_packet(input int address, input int count, input logic [31:0] data [16],
                             input logic [31:0] sum_error = 32'h0);
    logic [31:0] sum;
    logic [31:0] header;
    header = {8'hC5, 8'(count), 8'h00, 8'(address)};
    sum    = header;
    drive_word(header);
    for (int index = 0; index < count; index++) begin
      drive_word(data[index]);
      sum += data[index];
    end
    drive_word(-sum + sum_error);
  endtask

  task automatic send_table();
    logic [31:0] data [16];
    for (int part = 0; part < 3; part++) begin
      for (int index = 0; index < 16; index++)
        data[index] = table_word(16 * part + index);
      send_packet(16 * part, 16, data);
      drive_idle(2);
    end
  endtask

  task automatic send_registers(input int spans, input int lines, input logic [7:0] mask, input logic [7:0] clear);
    logic [31:0] data [16];
    data[0] = 32'd22;
    data[1] = {6'h0, 10'(lines - 1), 9'h0, 7'(spans - 1)};
    data[2] = 32'd0;
    data[3] = 32'd0;
    data[4] = {24'h0, mask};
    data[5] = {24'h0, clear};
    send_packet(8'h30, 6, data);
    drive_idle(2);
  endtask

  task automatic send_config(input logic [7:0] mask, input logic [7:0] clear);
    send_table();
    send_registers(own_spans, own_lines, mask, clear);
  endtask

  // One own frame: lines of 8 S pairs, each pair followed by pair_gap idle
  // cycles and each line by hblank idle cycles. Below a pair_duty of 1 the
  // pairs are spread evenly over the cycles.
  task automatic send_frame(input int salt, input int hblank, input int pair_gap);
    real first_at = 0.0;
    source_busy  = 1'b1;
    source_pairs = 0;
    pair_credit  = 1.0;
    for (int line = 0; line < own_lines; line++) begin
      for (int pair = 0; pair < 8 * own_spans && !source_stop; pair++) begin
        while (pair_credit < 1.0) begin
          drive_idle(1);
          pair_credit += pair_duty;
        end
        pair_credit -= 1.0;
        drive(1'b1, line == 0 && pair == 0, 1'b0, own_pair(salt, line, pair));
        pair_credit += pair_duty;
        if (source_pairs == 0)
          first_at = $realtime;
        source_pairs++;
        drive_idle(pair_gap);
      end
      if (!source_stop)
        drive_idle(hblank);
    end
    frame_spans.push_back($realtime - first_at);
    source_busy = 1'b0;
  endtask

  // ==========================================================================
  // Own maps: storage, decoding and classification
  // ==========================================================================

  // Map 0 is the stored map, 1 the write being assembled, 2 the read offer.
  logic [63:0] maps [0:2][0:MAP_SIZE-1];
  int          map_length [0:2];

  int          version        = 0;
  logic [31:0] decoded [0:SLOTS-1][0:TILES_SIZE*16-1];
  logic [1:0]  tile_mode [0:TILES_SIZE-1];
  logic [4:0]  tile_drop [0:TILES_SIZE-1];
  longint      decoded_bits   = 0;

  int          pair_state [0:PAIRS_SIZE-1];
  int          full_pairs     = 0;
  int          blank_pairs    = 0;
  int          bad_pairs      = 0;

  function automatic int beats_of_bits(input longint bits);
    return int'((bits + 63) / 64);
  endfunction

  function automatic logic [31:0] map_field(input int which, input longint position, input int width);
    logic [31:0] value = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      longint at = position + bit_index;
      value[bit_index] = maps[which][int'(at / 64)][int'(at % 64)];
    end
    return value;
  endfunction

  // Decode a map of own_tiles tiles into a slot. The result is empty, or the
  // reason the map is malformed.
  function automatic string decode_map(input int which, input int slot);
    longint position = 0;
    longint limit    = 64 * longint'(map_length[which]);
    for (int tile = 0; tile < own_tiles; tile++) begin
      logic [1:0]  mode;
      logic [4:0]  drop;
      logic [31:0] base;
      int          width;
      if (position + 39 > limit)
        return $sformatf("map ends inside tile %0d", tile);
      mode  = map_field(which, position, 2)[1:0];
      drop  = map_field(which, position + 2, 5)[4:0];
      base  = map_field(which, position + 7, 32);
      width = 4 * int'(mode);
      if (drop > 22)
        return $sformatf("tile %0d has drop %0d", tile, drop);
      if (position + 39 + 15 * width > limit)
        return $sformatf("map ends inside tile %0d", tile);
      tile_mode[tile] = mode;
      tile_drop[tile] = drop;
      decoded[slot][16 * tile] = base;
      for (int k = 1; k < 16; k++) begin
        longint residual;
        longint value;
        residual = 0;
        if (width > 0) begin
          logic [31:0] raw = map_field(which, position + 39 + (k - 1) * width, width);
          residual = longint'(raw);
          if (raw[width - 1])
            residual -= longint'(1) << width;
        end
        value = longint'(base) + residual * (longint'(1) << drop);
        if (value < 0)
          value = 0;
        if (value > 64'hFFFF_FFFF)
          value = 64'hFFFF_FFFF;
        decoded[slot][16 * tile + k] = 32'(value);
      end
      position += 39 + 15 * width;
    end
    decoded_bits = position;
    return "";
  endfunction

  // The mode and drop that the encoder must choose for the tile's values
  function automatic string check_coding(input int slot, input int tile);
    longint low  = 0;
    longint high = 0;
    int      mode;
    int      drop;
    for (int k = 1; k < 16; k++) begin
      longint delta = longint'(decoded[slot][16 * tile + k]) - longint'(decoded[slot][16 * tile]);
      if (delta < low)
        low = delta;
      if (delta > high)
        high = delta;
    end
    drop = 0;
    if (low == 0 && high == 0)
      mode = 0;
    else if (low >= -8 && high <= 7)
      mode = 1;
    else if (low >= -128 && high <= 127)
      mode = 2;
    else begin
      mode = 3;
      while (drop < 22 && (((high + (longint'(1) << drop) - 1) >>> drop) > 2047 || (low >>> drop) < -2048))
        drop++;
    end
    if (tile_mode[tile] != mode || tile_drop[tile] != drop)
      return $sformatf("tile %0d coded as mode %0d drop %0d, expected mode %0d drop %0d",
                       tile, tile_mode[tile], tile_drop[tile], mode, drop);
    return "";
  endfunction

  function automatic void zero_map();
    version = 0;
    if (drain_mode)
      return;
    map_length[0] = beats_of_bits(39 * longint'(own_tiles));
    for (int beat = 0; beat < map_length[0]; beat++)
      maps[0][beat] = '0;
    for (int index = 0; index < 16 * own_tiles; index++)
      decoded[0][index] = '0;
    version = 0;
  endfunction

  // Compare a written map with the map it was based on, pixel by pixel
  task automatic classify(input int salt, input int written, input int base);
    int written_slot = written % SLOTS;
    int base_slot    = base % SLOTS;
    full_pairs  = 0;
    blank_pairs = 0;
    bad_pairs   = 0;
    for (int line = 0; line < own_lines; line++) begin
      for (int pair = 0; pair < 8 * own_spans; pair++) begin
        int states [2];
        for (int half = 0; half < 2; half++) begin
          int pixel = 2 * pair + half;
          int full  = 0;
          int blank = 0;
          for (int color = 0; color < 3; color++) begin
            int     tile  = 3 * (line * own_spans + pixel / 16) + color;
            int     index = 16 * tile + pixel % 16;
            longint delta = longint'(decoded[written_slot][index]) - longint'(decoded[base_slot][index]);
            if (delta == longint'(stress_of(color, pixel_code(salt, line, pixel, color))))
              full++;
            else if (delta == 0)
              blank++;
          end
          states[half] = full == 3 ? PAIR_FULL : blank == 3 ? PAIR_BLANK : PAIR_BAD;
        end
        if (states[0] == states[1] && states[0] != PAIR_BAD) begin
          pair_state[line * 8 * own_spans + pair] = states[0];
          if (states[0] == PAIR_FULL)
            full_pairs++;
          else
            blank_pairs++;
        end else begin
          pair_state[line * 8 * own_spans + pair] = PAIR_BAD;
          bad_pairs++;
          if (bad_pairs <= 4)
            error($sformatf("written map: pair %0d of line %0d is neither whole nor blank (pixel states %0d, %0d)",
                            pair, line, states[0], states[1]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  // Model runs offer map_in and compare map_out. Own runs offer the stored
  // map and store each complete write that is not aborted.
  int  read_index       = 1;
  bit  read_active      = 1'b0;
  int  read_credit      = 1;
  int  read_beat        = 0;
  int  offer_version    = 0;
  int  started_version  = 0;
  int  read_beats_taken = 0;
  int  offers_started   = 0;

  // A full-size map exceeds the own map arrays, so the drain run keeps
  // the offered and the written map in queues and leaves their content to
  // the other runs.
  logic [63:0] drain_offer [$];
  logic [63:0] drain_written [$];
  real         last_write_at = 0.0;
  real         last_read_at  = 0.0;

  int  write_index      = 1;
  int  write_beats      = 0;
  int  write_base       = 0;
  int  results [$];
  int  result_bases [$];

  // Port state of the write stream
  int          reads_open     = 0;
  bit          write_open     = 1'b0;
  bit          write_held     = 1'b0;
  logic [66:0] held_beat      = '0;
  bit          closing_due    = 1'b0;
  bit          held_at_fall   = 1'b0;
  logic [66:0] fall_beat      = '0;
  int          closing_beats  = 0;

  function automatic logic [66:0] write_beat_now();
    return {mwr_first, mwr_abort, mwr_last, mwr_data};
  endfunction

  task automatic store_written_map();
    string problem;
    if (map_length[1] > MAP_SIZE) begin
      error($sformatf("written map of %0d beats is longer than any map of this geometry", map_length[1]));
      map_length[1] = MAP_SIZE;
    end
    for (int beat = 0; beat < map_length[1]; beat++)
      maps[0][beat] = maps[1][beat];
    map_length[0] = map_length[1];
    version++;
    problem = decode_map(0, version % SLOTS);
    if (problem != "") begin
      error({"written map: ", problem});
      return;
    end
    if (beats_of_bits(decoded_bits) != map_length[0])
      error($sformatf("written map has %0d beats for %0d bits", map_length[0], decoded_bits));
    for (longint position = decoded_bits; position < 64 * longint'(map_length[0]); position++)
      if (maps[0][int'(position / 64)][int'(position % 64)]) begin
        error($sformatf("written map: padding bit %0d is set", position));
        break;
      end
    for (int tile = 0; tile < own_tiles; tile++) begin
      problem = check_coding(version % SLOTS, tile);
      if (problem != "") begin
        error({"written map: ", problem});
        break;
      end
    end
  endtask

  task automatic write_transfer(input logic [66:0] beat);
    logic first = beat[66];
    logic abort = beat[65];
    logic last  = beat[64];
    write_beats++;

    // Closing beat after a core reset
    if (closing_due && !(held_at_fall && beat == fall_beat) && last && abort) begin
      closing_due = 1'b0;
      closing_beats++;
      if (beat[63:0] != 64'h0)
        error("the closing beat after a core reset carries data");
      if (first != !write_open)
        error($sformatf("the closing beat has mwr_first %0b with a write map %s", first, write_open ? "open" : "not started"));
    end else if (core_closed_mem()) begin
      if (!(held_at_fall && beat == fall_beat))
        error($sformatf("a write beat other than the closing beat while the core is in reset (since %0.3f ns)", core_fall));
    end
    if (held_at_fall && beat == fall_beat)
      held_at_fall = 1'b0;

    // Map structure
    if (first && write_open)
      error("mwr_first inside an open write map");
    if (!first && !write_open)
      error("write beat outside a map (no mwr_first)");
    if (abort && !last)
      error("mwr_abort without mwr_last");
    if (first) begin
      write_open = 1'b1;
      write_base = started_version;
      map_length[1] = 0;
    end

    if (drain_mode) begin
      drain_written.push_back(beat[63:0]);
    end else if (own_mode) begin
      if (map_length[1] < MAP_SIZE)
        maps[1][map_length[1]] = beat[63:0];
      map_length[1]++;
    end else begin
      if (write_index > map_out_count)
        error($sformatf("write beat %0d beyond the %0d expected", write_index, map_out_count));
      else if (beat != map_out[write_index][66:0])
        error($sformatf("write beat %0d: got %0b%0b%0b %h, expected %0b%0b%0b %h", write_index,
                        first, abort, last, beat[63:0], map_out[write_index][66], map_out[write_index][65],
                        map_out[write_index][64], map_out[write_index][63:0]));
      write_index++;
    end

    if (last) begin
      write_open = 1'b0;
      read_credit++;
      if (reads_open > 0)
        reads_open--;
      if (reads_open == 0)
        closing_due = 1'b0;
      if (drain_mode) begin
        last_write_at = $realtime;
        if (!abort)
          drain_offer = drain_written;
        drain_written.delete();
        results.push_back(abort ? -1 : 0);
        result_bases.push_back(write_base);
      end else if (own_mode) begin
        if (abort) begin
          results.push_back(-1);
        end else begin
          store_written_map();
          results.push_back(version);
        end
        result_bases.push_back(write_base);
      end
    end
  endtask

  function automatic logic [65:0] read_entry(input int beat);
    if (drain_mode)
      return {beat == 0, beat == drain_offer.size() - 1, drain_offer[beat]};
    if (own_mode)
      return {beat == 0, beat == map_length[2] - 1, maps[2][beat]};
    return map_in[read_index][65:0];
  endfunction

  function automatic bit read_starts_map();
    if (own_mode)
      return !read_active;
    return read_index <= map_in_count && map_in[read_index][65];
  endfunction

  function automatic bit read_available();
    if (own_mode)
      return 1'b1;
    return read_index <= map_in_count;
  endfunction

  always @(posedge mem_clk) begin : memory
    bit          reset_between;
    bit          core_fell;
    logic [65:0] entry;

    core_fell     = core_mark_mem;
    reset_between = mem_mark || !mem_rst_n || core_fell || !core_rst_n;
    mem_mark      = 1'b0;
    core_mark_mem = 1'b0;

    // Core reset fall as seen by the write port
    if (core_fell) begin
      closing_due  = reads_open > 0;
      held_at_fall = write_held;
      fall_beat    = held_beat;
    end

    // Hold rule of the write stream
    if (write_held && !reset_between && clocks_started) begin
      if (!mwr_valid)
        error("mwr_valid fell before the beat was taken");
      else if (write_beat_now() != held_beat)
        error("the write beat changed before it was taken");
    end

    // Ports closed by a reset
    if (mem_closed_own()) begin
      if (mrd_ready)
        error($sformatf("mrd_ready high while the memory domain is in reset (since %0.3f ns)", mem_fall));
      if (mwr_valid)
        error($sformatf("mwr_valid high while the memory domain is in reset (since %0.3f ns)", mem_fall));
    end
    if (core_closed_mem() && mrd_ready)
      error($sformatf("mrd_ready high while the core is in reset (since %0.3f ns)", core_fall));

    if (!mem_rst_n) begin
      // The controller's stream logic is reset with the memory domain.
      mrd_valid   <= 1'b0;
      read_active  = 1'b0;
      reads_open   = 0;
      write_open   = 1'b0;
      closing_due  = 1'b0;
      held_at_fall = 1'b0;
      write_held   = 1'b0;
      if (own_mode)
        read_credit = 1;
      mwr_ready <= 1'b0;
    end else begin
      // Read transfer
      if (mrd_valid && mrd_ready) begin
        read_beats_taken++;
        last_read_at = $realtime;
        if (mrd_first) begin
          reads_open++;
          started_version = offer_version;
        end
        if (mrd_last) begin
          read_active = 1'b0;
        end
        if (own_mode)
          read_beat++;
        else
          read_index++;
        mrd_valid <= 1'b0;
      end

      // Write transfer
      if (mwr_valid && mwr_ready)
        write_transfer(write_beat_now());
      write_held = mwr_valid && !mwr_ready;
      held_beat  = write_beat_now();

      // A new map starts only with credit from the last mwr_last.
      if (!(mrd_valid && !mrd_ready)) begin
        if (!read_active && read_starts_map() && read_credit > 0) begin
          read_active = 1'b1;
          read_credit--;
          read_beat = 0;
          offers_started++;
          if (own_mode && !drain_mode) begin
            map_length[2] = map_length[0];
            for (int beat = 0; beat < map_length[0]; beat++)
              maps[2][beat] = maps[0][beat];
          end
          offer_version = version;
        end
        if (!read_starts_map() && !read_active && read_available())
          read_active = 1'b1;
        if (read_active && !read_stall && (mem_random ? random_below(100) < 70 : random_below(100) < read_duty)) begin
          entry = read_entry(read_beat);
          mrd_valid <= 1'b1;
          mrd_first <= entry[65];
          mrd_last  <= entry[64];
          mrd_data  <= entry[63:0];
        end else begin
          mrd_valid <= 1'b0;
        end
      end

      mwr_ready <= (mem_random ? random_below(100) < 70 : 1'b1) && !write_stall;
    end
  end

  // ==========================================================================
  // Compensation stream
  // ==========================================================================

  int          comp_index      = 1;
  int          comp_beats      = 0;
  longint      core_edges      = 0;
  longint      last_comp_edge  = 0;
  int          frame_beat      = -1;
  int          comp_frames     = 0;
  int          comp_slot       = 0;
  bit          comp_held       = 1'b0;
  logic [64:0] comp_held_beat  = '0;
  bit          zero_allowed    = 1'b0;
  bit          zero_started    = 1'b0;
  real         zero_until      = -1.0;
  bit          comp_ready_high = 1'b1;

  // Tiles not fetched when the core sees a memory reset decode as zero, in
  // the frame in progress or in one committed just before it.
  always @(negedge mem_rst_n) begin
    zero_allowed = 1'b1;
    zero_until   = $realtime + 2000.0;
  end

  task automatic comp_transfer(input logic sof, input logic [63:0] data);
    comp_beats++;
    if (!own_mode) begin
      if (comp_index > comp_count)
        error($sformatf("compensation beat %0d beyond the %0d expected", comp_index, comp_count));
      else if ({sof, data} != comp_out[comp_index][64:0])
        error($sformatf("compensation beat %0d: got %0b %h, expected %0b %h", comp_index, sof, data,
                        comp_out[comp_index][64], comp_out[comp_index][63:0]));
      comp_index++;
      if (sof) begin
        frame_beat = 0;
        comp_frames++;
      end
    end else begin
      if (sof) begin
        if (frame_beat >= 0 && frame_beat < 4 * own_tiles)
          error($sformatf("comp_sof after %0d beats of a %0d-beat frame", frame_beat, 4 * own_tiles));
        frame_beat   = 0;
        comp_slot    = started_version % SLOTS;
        zero_started = 1'b0;
        zero_allowed = $realtime <= zero_until;
        comp_frames++;
      end else if (frame_beat < 0 || frame_beat >= 4 * own_tiles) begin
        error("compensation beat outside a frame");
        frame_beat = -1;
        return;
      end
      if (!drain_mode)
        check_own_beat(data);
    end

    // Beats of one tile leave on consecutive edges while comp_ready is high.
    if (comp_ready_high && frame_beat % 4 != 0 && core_edges != last_comp_edge + 1)
      error($sformatf("beat %0d of tile %0d left %0d cycles after the one before", frame_beat % 4, frame_beat / 4,
                      core_edges - last_comp_edge));
    if (pace_check && frame_beat % 4 == 0)
      check_pace(frame_beat / 4);
    last_comp_edge = core_edges;
    frame_beat++;
  endtask

  task automatic check_own_beat(input logic [63:0] data);
    int          tile = frame_beat / 4;
    logic [63:0] expected;
    for (int value = 0; value < 4; value++) begin
      logic [31:0] counter = decoded[comp_slot][16 * tile + 4 * (frame_beat % 4) + value];
      expected[16 * value +: 16] = counter > 32'hFFFF ? 16'hFFFF : counter[15:0];
    end
    if (data == expected && !zero_started)
      return;
    if (data == 64'h0 && zero_allowed && (zero_started || frame_beat % 4 == 0)) begin
      zero_started = 1'b1;
      return;
    end
    error($sformatf("compensation frame %0d beat %0d (tile %0d): got %h, expected %h%s", comp_frames, frame_beat, tile,
                    data, expected, zero_started ? " after zero tiles" : ""));
  endtask

  // A tile waits at most for the pass of the tile two lanes' slots before it,
  // so with a fast memory its first beat leaves soon after that tile's pixels
  // have arrived.
  task automatic check_pace(input int tile);
    int  earlier = tile - 2 * LANES;
    int  line;
    int  span;
    int  last_pair;
    real arrived;
    if (earlier < 0 || read_duty < 100 || mem_random)
      return;
    line      = earlier / 3 / own_spans;
    span      = earlier / 3 % own_spans;
    last_pair = line * 8 * own_spans + 8 * span + 7;
    arrived   = pair_time[pix_frame_number % 2][last_pair];
    if ((own_mode || pix_frame_number == comp_frames) && last_pair < pix_frame_pairs
        && $realtime > arrived + 64.0 * core_period)
      error($sformatf("tile %0d left %0.1f ns after the pixels of tile %0d arrived", tile, $realtime - arrived, earlier));
  endtask

  always @(posedge core_clk) begin : compensation
    bit reset_between;
    reset_between  = core_mark_comp || !core_rst_n;
    core_mark_comp = 1'b0;
    core_edges++;

    // Hold rule of the compensation stream
    if (comp_held && !reset_between) begin
      if (!comp_valid)
        error("comp_valid fell before the beat was taken");
      else if ({comp_sof, comp_data} != comp_held_beat)
        error("the compensation beat changed before it was taken");
    end

    // Port and status closed by a core reset
    if (core_closed_own()) begin
      if (comp_valid)
        error("comp_valid high while the core is in reset");
      if (stat_flags != 8'h0 || stat_irq)
        error($sformatf("status %h, irq %0b while the core is in reset", stat_flags, stat_irq));
      if (own_mode && frame_beat >= 0)
        frame_beat = -1;
    end

    if (comp_valid && comp_ready && core_rst_n)
      comp_transfer(comp_sof, comp_data);
    comp_held      = comp_valid && !comp_ready && core_rst_n;
    comp_held_beat = {comp_sof, comp_data};

    if (comp_random)
      comp_ready <= random_below(100) < 70;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_pix(input int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_result(output int written, output int base, input real limit_ns, input string what);
    real deadline = $realtime + limit_ns;
    while (results.size() == 0) begin
      if ($realtime > deadline)
        fatal($sformatf("no written map for %s after %0.0f ns (%0d read beats taken, %0d write beats, %0d compensation beats)",
                        what, limit_ns, read_beats_taken, write_beats, comp_beats));
      @(posedge mem_clk);
    end
    written = results.pop_front();
    base    = result_bases.pop_front();
  endtask

  int last_written = 0;
  int last_base    = 0;

  // A frame with no reset in it, whose tiles are held to the pacing bound
  // until its written map has been checked
  task automatic send_clean_frame(input int salt);
    pace_check = 1'b1;
    send_frame(salt, 16, 0);
  endtask

  // Wait for a complete written map and check it against its base
  task automatic expect_full_frame(input int salt, input string what);
    int written;
    int base;
    wait_result(written, base, 60000.0, what);
    pace_check   = 1'b0;
    last_written = written;
    last_base    = base;
    if (written < 0)
      fatal({"the write map of ", what, " was aborted"});
    classify(salt, written, base);
    if (full_pairs != 8 * own_spans * own_lines)
      error($sformatf("%s: %0d of %0d pairs added their stress (%0d blank, %0d bad)", what, full_pairs,
                      8 * own_spans * own_lines, blank_pairs, bad_pairs));
  endtask

  task automatic wait_comp_frames(input int frames, input real limit_ns, input string what);
    real deadline = $realtime + limit_ns;
    while (comp_frames < frames || frame_beat < 4 * own_tiles) begin
      if ($realtime > deadline)
        fatal($sformatf("%s: compensation frame %0d stopped at beat %0d", what, comp_frames, frame_beat));
      @(posedge core_clk);
    end
  endtask

  task automatic flush_results();
    results.delete();
    result_bases.delete();
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  // All three resets are low from time zero; mem, pix and core are released
  // at the given times so that each port is seen closed behind the others.
  task automatic release_resets(input real mem_at, input real pix_at, input real core_at);
    fork
      begin #(mem_at);  mem_rst_n  = 1'b1; end
      begin #(pix_at);  pix_rst_n  = 1'b1; end
      begin #(core_at); core_rst_n = 1'b1; end
    join
    wait_pix(12);
  endtask

  task automatic own_setup(input int spans, input int lines);
    own_mode  = 1'b1;
    own_spans = spans;
    own_lines = lines;
    own_tiles = 3 * spans * lines;
    read_duty = 100;
    zero_map();
  endtask

  // The controller's stored map becomes a twelve-bit map of the geometry
  task automatic load_twelve_bit_map();
    string problem;
    twelve_bit_map();
    map_length[0] = drain_offer.size();
    for (int beat = 0; beat < map_length[0]; beat++)
      maps[0][beat] = drain_offer[beat];
    drain_offer.delete();
    problem = decode_map(0, version % SLOTS);
    if (problem != "")
      fatal({"the twelve-bit map: ", problem});
  endtask

  // A new geometry from a core reset. The first geometry committed after a
  // reset is not a change, so the block reads the stored map as it stands,
  // and the controller's map is replaced by one of the new geometry first.
  // A memory reset with it restarts the controller's offer with that map.
  task automatic restart_geometry(input int spans, input int lines, input bit twelve_bit);
    own_setup(spans, lines);
    if (twelve_bit)
      load_twelve_bit_map();
    fork
      pulse_core_reset(CORE_MIN);
      pulse_mem_reset(CORE_MIN);
    join
    #2000.0;
    flush_results();
  endtask

  // A new geometry committed in blanking. Its frame decodes as zero, so the
  // map in flight is expected as the zero map of the new geometry.
  task automatic change_geometry(input int spans, input int lines);
    own_setup(spans, lines);
    offer_version   = 0;
    started_version = 0;
    frame_beat      = -1;
  endtask

  // Wait until count written maps are in, or none has come for quiet_ns
  task automatic collect_results(input int count, input real quiet_ns);
    int  seen  = results.size();
    real since = $realtime;
    while (results.size() < count && $realtime < since + quiet_ns) begin
      @(posedge mem_clk);
      if (results.size() != seen) begin
        seen  = results.size();
        since = $realtime;
      end
    end
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  // The pacing bound needs the spans of a line, so it applies to a case that
  // sets its geometry by one valid packet and whose every frame is whole.
  function automatic bit pace_from_case();
    int geometries = 0;
    for (int index = 1; index <= stimulus_count; index++) begin
      logic [63:0] entry   = stimulus[index];
      int          count   = int'(entry[23:16]);
      int          address = int'(entry[7:0]);
      logic [31:0] sum     = '0;
      bit          whole   = 1'b1;
      if (!(entry[63] && entry[61] && !entry[62] && entry[31:24] == 8'hC5 && entry[15:8] == 8'h0))
        continue;
      if (count < 1 || count > 16 || index + count + 1 > stimulus_count)
        continue;
      for (int word = 0; word <= count + 1; word++) begin
        logic [63:0] part = stimulus[index + word];
        whole &= part[63] && part[61] && !part[62];
        sum += part[31:0];
      end
      if (whole && sum == 0 && address <= 'h31 && address + count - 1 >= 'h31) begin
        own_spans = int'(stimulus[index + 1 + 'h31 - address][6:0]) + 1;
        geometries++;
      end
    end
    return geometries == 1 && flags_in[1][7:4] == 4'h0 && !flags_in[1][1];
  endfunction

  task automatic drive_stimulus();
    for (int index = 1; index <= stimulus_count; index++) begin
      logic [63:0] entry = stimulus[index];
      drive(entry[63], entry[62], entry[61], entry[59:0]);
      if (stretch)
        drive_idle(random_below(3));
    end
    drive_idle(1);
  endtask

  task automatic run_case(input string name, input real release_core);
    real    limit;
    real    deadline;
    longint pairs_before;

    load_case(name);
    pace_check = !comp_random && pace_from_case();
    if (pace_check)
      $display("case %s: %0d spans a line, tiles held to the pacing bound", name, own_spans);
    release_resets(400.0, 500.0, release_core);
    pairs_before = pairs_sampled;
    drive_stimulus();

    limit    = 200000.0 + (stretch ? 3.0 : 1.0) * stimulus_count * pix_period;
    deadline = $realtime + limit;
    while (comp_beats < comp_count || write_beats < map_out_count || read_index <= map_in_count) begin
      if ($realtime > deadline)
        fatal($sformatf("case %s stopped: %0d of %0d compensation beats, %0d of %0d write beats, %0d of %0d read beats",
                        name, comp_beats, comp_count, write_beats, map_out_count, read_index - 1, map_in_count));
      @(posedge core_clk);
    end

    // Status settles and no further beat leaves.
    #3000.0;
    if (comp_beats != comp_count || write_beats != map_out_count)
      error($sformatf("extra beats after the case: %0d compensation, %0d written", comp_beats - comp_count,
                      write_beats - map_out_count));
    if (stat_flags != flags_in[1] || stat_irq != flags_in[2][0])
      error($sformatf("status %h irq %0b, expected %h irq %0b", stat_flags, stat_irq, flags_in[1], flags_in[2][0]));

    if (test_name == "workload") begin
      longint pairs = pairs_sampled - pairs_before;
      real    active_ns = pairs * pix_period;
      real    accepted = stat_flags[1] ? 0.0 : 6.0 * pairs;
      $display("FIGURE sustained_msps %0.1f", 1000.0 * accepted / active_ns);
    end
  endtask

  // ==========================================================================
  // Capacity: pix_clk overdriven, drop accounting
  // ==========================================================================

  // Every dropped pair is still processed as a blank position, so under a
  // sustained overload the drop counts grow and the pairs taken dwindle.
  // The capacity is therefore measured on long frames offered at rates above
  // the panel's, and a last frame at the full overdriven rate checks the
  // drop accounting.
  localparam int  RUNGS = 4;
  localparam real RUNG_RATES [RUNGS] = '{282.0, 292.0, 300.0, 308.0};

  // The output ring holds 2048 words, about 30 us of maps at 282 M/s
  localparam int  WRITE_STALL_PAIR = 400;
  localparam real WRITE_STALL_NS   = 40000.0;

  // The ring's backlog after the stall must leave at one beat a mem_clk
  // cycle, the stream rate that the capacity rests on.
  localparam int WRITE_RATE_CYCLES = 512;

  task automatic measure_write_rate();
    int  beats_before;
    real deadline = $realtime + 2000.0;
    while (!(mwr_valid && mwr_ready)) begin
      if ($realtime > deadline)
        fatal("no write beat within 2 us of the end of the write stall");
      @(posedge mem_clk);
    end
    beats_before = write_beats;
    repeat (WRITE_RATE_CYCLES) @(posedge mem_clk);
    $display("capacity: %0d write beats in the first %0d mem_clk cycles after the stall",
             write_beats - beats_before, WRITE_RATE_CYCLES);
    if (write_beats - beats_before < WRITE_RATE_CYCLES - 2)
      error($sformatf("the write backlog left at %0d beats in %0d mem_clk cycles", write_beats - beats_before,
                      WRITE_RATE_CYCLES));
  endtask

  task automatic run_capacity();
    int  written;
    int  base;
    real offered;
    real accepted;
    real capacity;
    int  pairs;

    own_setup(16, 24);
    pairs = 8 * own_spans * own_lines;
    release_resets(400.0, 400.0, 400.0);

    // Packet words are spaced, since they too meet the overdriven FIFO.
    word_gap = 1;
    send_config(8'h02, 8'h00);
    offered = 6000.0 / pix_period;

    fork
      begin
        for (int rung = 0; rung < RUNGS; rung++) begin
          drive_idle(400);
          pair_duty = RUNG_RATES[rung] / offered;
          send_frame(30 + rung, 0, 0);
        end

        // A write stall long enough to fill the output ring holds the
        // packer, then the lanes' output registers, and at last the FIFO.
        drive_idle(400);
        pair_duty = RUNG_RATES[0] / offered;
        fork
          send_frame(50, 0, 0);
          begin
            while (!(source_busy && source_pairs >= WRITE_STALL_PAIR))
              @(posedge mem_clk);
            write_stall = 1'b1;
            #(WRITE_STALL_NS);
            write_stall = 1'b0;
            measure_write_rate();
          end
        join

        drive_idle(400);
        pair_duty = 1.0;
        send_frame(30 + RUNGS, 0, 0);

        // A frame start closes the last frame, whose last pairs may be lost.
        // It can meet the full FIFO itself, and a lost frame start reaches
        // the core only with the next entry, so a slow frame follows it.
        drive_idle(400);
        pair_duty = 1.0 / 16.0;
        send_frame(0, 0, 0);
        pair_duty = 1.0;
      end
    join_none

    capacity = 0.0;
    for (int rung = 0; rung <= RUNGS; rung++) begin
      if (rung == RUNGS) begin
        wait_result(written, base, 400000.0, "the write stall frame");
        if (written < 0)
          fatal("the write stall frame: the write map was aborted");
        classify(50, written, base);
        wait (frame_spans.size() > 0);
        void'(frame_spans.pop_front());
        $display("capacity: write stall of %0.0f ns, %0d pairs kept, %0d dropped", WRITE_STALL_NS, full_pairs,
                 blank_pairs);
        if (blank_pairs == 0)
          error("the write stall dropped no pair, so it did not reach the pixel FIFO");
      end
      wait_result(written, base, 400000.0, $sformatf("capacity frame %0d", rung));
      if (written < 0)
        fatal($sformatf("capacity frame %0d: the write map was aborted", rung));
      classify(30 + rung, written, base);
      wait (frame_spans.size() > 0);
      accepted = 1000.0 * 6.0 * full_pairs / frame_spans.pop_front();
      if (rung < RUNGS) begin
        $display("capacity: offered %0.1f M subpixels/s, accepted %0.1f (%0d of %0d pairs)", RUNG_RATES[rung], accepted,
                 full_pairs, pairs);
        if (full_pairs == pairs && accepted > capacity)
          capacity = accepted;
      end else begin
        $display("capacity: overdriven at %0.1f M subpixels/s, %0d pairs kept, %0d dropped", offered, full_pairs, blank_pairs);
        if (blank_pairs == 0)
          error("the overdriven frame dropped no pair");
      end
    end

    $display("FIGURE capacity_msps %0.1f", capacity);
    if (capacity < CAPACITY_GOAL)
      error($sformatf("capacity %0.1f M subpixels/s is below %0.0f", capacity, CAPACITY_GOAL));
    #2000.0;
    if (!stat_flags[1] || !stat_irq)
      error($sformatf("pixels_dropped or stat_irq not set after drops (status %h, irq %0b)", stat_flags, stat_irq));
  endtask

  // ==========================================================================
  // Drain time of a full-size frame
  // ==========================================================================

  // Panel timing: 2080 x 750 total pixels at two pixels a pix_clk cycle
  localparam int PANEL_SPANS      = 120;
  localparam int PANEL_LINES      = 720;
  localparam int PANEL_LINE_PAIRS = 1040;
  localparam int PANEL_ALL_LINES  = 750;

  // Blanking lines after the frame; a shorter blanking can be given with
  // +vblank_lines to see the check fail.
  int vblank_lines = PANEL_ALL_LINES - PANEL_LINES;

  // The read stream counts as stopped after this many mem_clk cycles
  // without a beat taken while one is offered.
  localparam int REFILL_IDLE      = 256;

  int map_bits_fill = 0;
  logic [127:0] map_bits = '0;

  function automatic void map_append(input logic [31:0] value, input int width);
    map_bits |= 128'(value & ((33'h1 << width) - 1)) << map_bits_fill;
    map_bits_fill += width;
    if (map_bits_fill >= 64) begin
      drain_offer.push_back(map_bits[63:0]);
      map_bits = map_bits >> 64;
      map_bits_fill -= 64;
    end
  endfunction

  // Twelve-bit tiles with a residual spread near 2000, which stays twelve-bit
  // after the frame's stress, so both maps are at the largest size.
  task automatic twelve_bit_map();
    drain_offer.delete();
    map_bits      = '0;
    map_bits_fill = 0;
    for (int tile = 0; tile < own_tiles; tile++) begin
      map_append(32'd3, 2);
      map_append(32'd0, 5);
      map_append(32'h0010_0000 + 32'(tile), 32);
      for (int k = 1; k < 16; k++)
        map_append(32'((k % 2 == 1 ? 1000 : -1000) + k), 12);
    end
    if (map_bits_fill > 0)
      drain_offer.push_back(map_bits[63:0]);
    if (drain_offer.size() != beats_of_bits(219 * longint'(own_tiles)))
      fatal($sformatf("the twelve-bit map has %0d beats", drain_offer.size()));
  endtask

  task automatic run_drain_time();
    int  written;
    int  base;
    int  hblank = PANEL_LINE_PAIRS - 8 * PANEL_SPANS;
    int  vblank = vblank_lines * PANEL_LINE_PAIRS;
    real frame_end;
    real drain_us;
    real refill_us;
    real blanking_us;
    real next_start;
    real refill_end;
    int  refill_beats;
    int  idle;

    own_setup(PANEL_SPANS, PANEL_LINES);
    twelve_bit_map();
    $display("drain: read map of %0d twelve-bit tiles in %0d beats", own_tiles, drain_offer.size());
    release_resets(400.0, 400.0, 400.0);
    send_config(8'hFF, 8'h00);
    drive_idle((PANEL_ALL_LINES - PANEL_LINES) * PANEL_LINE_PAIRS);

    send_frame(60, hblank, 0);
    frame_end = last_pair_at;

    fork
      // Next frame's first line after the vertical blanking
      begin
        drive_idle(vblank);
        for (int pair = 0; pair < 8 * PANEL_SPANS; pair++)
          drive(1'b1, pair == 0, 1'b0, own_pair(61, 0, pair));
        drive_idle(hblank);
      end

      // Drain to mwr_last, then the refill of the next map up to a full ring
      begin
        wait_result(written, base, 2.0e6, "the full-size frame");
        if (written < 0)
          fatal("the write map of the full-size frame was aborted");
        refill_beats = read_beats_taken;
        idle = 0;
        while (idle < REFILL_IDLE) begin
          @(posedge mem_clk);
          idle = (mrd_valid && !mrd_ready) ? idle + 1 : 0;
          if ($realtime > frame_end + 2.0e6)
            fatal("the read stream of the next map never stopped");
        end
        refill_beats = read_beats_taken - refill_beats;
        refill_end   = last_read_at;
      end
    join

    next_start  = pair_time[pix_frame_number % 2][0];
    drain_us    = (last_write_at - frame_end) / 1000.0;
    refill_us   = (refill_end - last_write_at) / 1000.0;
    blanking_us = (next_start - frame_end) / 1000.0;
    $display("drain: frame of %0d pairs, last pair at %0.3f us, mwr_last at %0.3f us", 8 * own_spans * own_lines,
             frame_end / 1000.0, last_write_at / 1000.0);
    $display("drain: next map refilled with %0d beats by %0.3f us, next frame start at %0.3f us", refill_beats,
             refill_end / 1000.0, next_start / 1000.0);
    $display("FIGURE drain_time_us %0.3f", drain_us);
    $display("FIGURE refill_time_us %0.3f", refill_us);
    $display("FIGURE vblank_us %0.3f", blanking_us);
    $display("drain: drain and refill take %0.3f us of %0.3f us, margin %0.3f us", drain_us + refill_us, blanking_us,
             blanking_us - drain_us - refill_us);
    if (drain_us + refill_us > blanking_us)
      error($sformatf("drain (%0.3f us) and refill (%0.3f us) exceed the vertical blanking of %0.3f us", drain_us,
                      refill_us, blanking_us));

    #3000.0;
    if (comp_frames != 2)
      error($sformatf("%0d compensation frames started, 2 expected", comp_frames));
    if (stat_flags != 8'h00)
      error($sformatf("status %h after the full-size frame", stat_flags));
  endtask

  // ==========================================================================
  // Full pixel FIFO under a compensation stall
  // ==========================================================================

  real stall_start   = 0.0;
  int  stall_least   = -1;
  int  stall_cycles  = 0;
  int  stall_samples = 0;

  // Count the pairs taken from the fall of comp_ready to the first dropped
  // pair of a classified frame, and keep the least count seen.
  task automatic measure_stall(input int frame, input string what);
    int first_drop   = -1;
    int stalled_pair = -1;
    int taken;
    int cycles;
    for (int pair = 0; pair < 8 * own_spans * own_lines; pair++) begin
      if (stalled_pair < 0 && pair_time[frame % 2][pair] >= stall_start)
        stalled_pair = pair;
      if (first_drop < 0 && pair_state[pair] == PAIR_BLANK)
        first_drop = pair;
    end
    if (first_drop < 0 || stalled_pair < 0 || first_drop < stalled_pair)
      fatal($sformatf("%s lost no pair under the stall (first drop %0d, comp_ready fell before pair %0d)", what,
                      first_drop, stalled_pair));
    taken  = first_drop - stalled_pair;
    cycles = int'((pair_time[frame % 2][first_drop] - stall_start) / core_period);
    $display("fifo_full: %s, comp_ready fell before pair %0d, first drop at pair %0d, %0d pairs in %0d cycles", what,
             stalled_pair, first_drop, taken, cycles);
    for (int pair = 0; pair < first_drop; pair++)
      if (pair_state[pair] != PAIR_FULL) begin
        error($sformatf("%s pair %0d lost before the FIFO was full", what, pair));
        break;
      end
    stall_samples++;
    if (stall_least < 0 || taken < stall_least) begin
      stall_least  = taken;
      stall_cycles = cycles;
    end
  endtask

  // comp_ready moves on the falling edge. Moved on the rising edge from a
  // waiting process, it can reach the monitor in the same time step and the
  // design only at the next edge, so one beat would be counted twice.
  task automatic set_comp_ready(input bit level);
    @(negedge core_clk);
    comp_ready <= level;
    if (!level) begin
      stall_start     = $realtime;
      comp_ready_high = 1'b0;
    end
  endtask

  // The fetch runs ahead of the pixels only slowly after a frame start, so
  // the fewest pairs are taken there. Frame A, the first after the
  // configuration, meets a stall after 11 pairs that lasts into frame B,
  // whose frame start is lost. The frames after B each meet a stall that
  // starts after one of their first 24 pairs and lasts until a pair is
  // dropped.
  localparam int STALL_FIRST   = 11;
  localparam int STALL_OFFSETS = 24;

  // comp_ready falls this many pairs before the end of the frame that loses
  // a packet, well over the pairs that still find room
  localparam int LOST_PAIRS    = 128;

  // ==========================================================================
  // Packets back to back
  // ==========================================================================

  // Packets may follow each other at once, and a frame may follow a packet,
  // with no word or pair lost. The last of eight short packets writes a new
  // geometry, so the frame after them shows that it was taken.
  task automatic packets_back_to_back();
    logic [31:0] data [16];
    logic [31:0] singles [8][2];

    send_registers(own_spans, own_lines, 8'h00, 8'hFF);
    drive_idle(16);
    send_clean_frame(82);
    expect_full_frame(82, "the frame before the packets back to back");
    #2000.0;
    if (stat_flags != 8'h00)
      error($sformatf("status %h after a frame that committed a status clear", stat_flags));

    singles = '{'{32'h30, 32'd22}, '{32'h32, 32'd0}, '{32'h33, 32'd0}, '{32'h34, 32'h02}, '{32'h35, 32'hFF},
                '{32'h30, 32'd22}, '{32'h34, 32'h02}, '{32'h31, {6'h0, 10'd1, 9'h0, 7'd15}}};
    for (int index = 0; index < 16; index++)
      data[index] = table_word(index);
    send_packet(0, 16, data);
    for (int packet = 0; packet < 8; packet++) begin
      data[0] = singles[packet][1];
      send_packet(int'(singles[packet][0]), 1, data);
    end
    drive_idle(40);
    #1000.0;
    if (stat_flags[0] || stat_flags[1])
      error($sformatf("a packet of 16 words and eight of one word back to back in blanking: status %h, %s", stat_flags,
                      "every packet must be taken with no word dropped"));
    change_geometry(16, 2);
    send_clean_frame(83);
    expect_full_frame(83, "the frame of the geometry written by the last of the packets back to back");

    // A frame 3 cycles after a packet of 16 words
    for (int index = 0; index < 16; index++)
      data[index] = table_word(16 + index);
    send_packet(16, 16, data);
    drive_idle(3);
    send_frame(84, 0, 0);
    drive_idle(1);
    expect_full_frame(84, "a frame 3 cycles after a packet of 16 words");

    // A frame right after three packets of 5 words
    drive_idle(64);
    data[0] = 32'd22;
    data[1] = {6'h0, 10'(own_lines - 1), 9'h0, 7'(own_spans - 1)};
    data[2] = 32'd0;
    data[3] = 32'd0;
    data[4] = 32'h02;
    for (int packet = 0; packet < 3; packet++)
      send_packet('h30, 5, data);
    send_frame(85, 0, 0);
    drive_idle(1);
    expect_full_frame(85, "a frame right after three packets of 5 words");
    #2000.0;
    if (stat_flags != 8'h00)
      error($sformatf("frames right after packets: status %h, no pair or word may be dropped", stat_flags));
  endtask

  // ==========================================================================
  // Rejected packets
  // ==========================================================================

  // The data words of a rejected packet reach the pending copy of the
  // registers, and no register may take them, also not at the check word of
  // a later good packet that writes other words. The rejected packets write
  // a steeper red table, another geometry, out_shift and map_clear, each of
  // which would show in the next frame's compensation beats or written map.
  task automatic rejected_packets(input int salt);
    logic [31:0] data [16];

    drive_idle(64);
    for (int index = 0; index < 16; index++)
      data[index] = index % 2 == 0 ? table_word(index) + 32'h0800_0000 : 32'h0000_0808;
    send_packet(0, 16, data, 32'h1);
    data[0] = {6'h0, 10'(own_lines), 9'h0, 7'(own_spans)};
    data[1] = 32'd4;
    data[2] = 32'd1;
    send_packet('h31, 3, data, 32'h1);

    // A good packet of the green table alone
    for (int index = 0; index < 16; index++)
      data[index] = table_word(16 + index);
    send_packet(16, 16, data);
    drive_idle(16);
    #1000.0;
    if (!stat_flags[0])
      error($sformatf("two packets with a bad check word: packet_rejected not raised (status %h)", stat_flags));

    send_clean_frame(salt);
    expect_full_frame(salt, "the frame after two rejected packets and a good one, whose registers must be unchanged");
  endtask

  // ==========================================================================
  // A frame start right behind a dropped frame start
  // ==========================================================================

  // Frame W, then at once frame X's start and some of its pairs, which wait
  // for W's drain and fill the FIFO, a lone frame start D and frame E. D is
  // dropped when it meets the full FIFO. When E's start is the next entry,
  // that entry carries D's pending start and its own, and E must still be
  // a frame of its own. The count of X's pairs is swept until that happens,
  // and where D's fate turns from dropped to kept the two counts are tried
  // again after one more idle cycle each time, because the drain time moves
  // with the phase of the clocks.
  localparam int KEPT    = 0;
  localparam int LOST    = 1;
  localparam int REACHED = 2;

  int behind_salt = 200;

  task automatic start_behind_dropped_start();
    int extra   = 28;
    int outcome = KEPT;
    int last    = KEPT;
    int retries = 0;
    while (outcome != REACHED && extra < 64) begin
      behind_trial(extra, 64 + retries, outcome);
      if (outcome == KEPT && last == LOST && retries < 12) begin
        retries++;
        extra--;
      end else begin
        last = outcome;
        extra++;
      end
    end
    if (outcome != REACHED)
      error("no trial dropped a frame start with the next frame start right behind it");
  endtask

  task automatic behind_trial(input int extra, input int idle, output int outcome);
    int    frames_before;
    int    count;
    int    written [4];
    int    base [4];
    int    pairs = 8 * own_spans * own_lines;
    int    salt  = behind_salt;
    string what  = $sformatf("frame start behind a dropped one, %0d pairs of X", extra);

    behind_salt += 4;
    drive_idle(idle);
    send_registers(own_spans, own_lines, 8'h00, 8'hFF);
    drive_idle(64);
    flush_results();
    frames_before = comp_frames;
    send_frame(salt, 0, 0);
    for (int pair = 0; pair <= extra; pair++)
      drive(1'b1, pair == 0, 1'b0, own_pair(salt + 1, 0, pair));
    drive(1'b1, 1'b1, 1'b0, own_pair(salt + 2, 0, 0));
    send_frame(salt + 3, 0, 0);
    drive_idle(1);
    collect_results(4, 8000.0);

    // W, X, D if its start was kept, and E
    outcome = LOST;
    count   = results.size();
    if (count < 3) begin
      error($sformatf("%s: %0d written maps for four frame starts", what, count));
      flush_results();
      return;
    end
    for (int map = 0; map < count; map++) begin
      written[map] = results.pop_front();
      base[map]    = result_bases.pop_front();
      if (written[map] < 0)
        fatal({what, ": a write map was aborted"});
    end
    wait_comp_frames(frames_before + count, 20000.0, what);
    if (comp_frames != frames_before + count)
      error($sformatf("%s: %0d compensation frames for %0d written maps", what, comp_frames - frames_before, count));

    classify(salt, written[0], base[0]);
    if (full_pairs != pairs)
      error($sformatf("%s: frame W kept %0d of %0d pairs", what, full_pairs, pairs));
    classify(salt + 1, written[1], base[1]);
    for (int pair = extra + 1; pair < pairs; pair++)
      if (pair_state[pair] != PAIR_BLANK) begin
        error($sformatf("%s: frame X pair %0d after its last pair added stress", what, pair));
        break;
      end

    if (count == 4) begin
      classify(salt + 2, written[2], base[2]);
      for (int pair = 1; pair < pairs; pair++)
        if (pair_state[pair] != PAIR_BLANK) begin
          error($sformatf("%s: frame D pair %0d added stress, but E's frame start ends D after its first pair", what,
                          pair));
          break;
        end
      outcome = pair_state[0] == PAIR_FULL ? KEPT : REACHED;
    end

    // E keeps its pairs at their positions in a map of its own
    classify(salt + 3, written[count - 1], base[count - 1]);
    if (bad_pairs > 0 || full_pairs == 0)
      error($sformatf("%s: frame E has %0d pairs in place and %0d out of place, it must be a frame of its own", what,
                      full_pairs, bad_pairs));
    if (count == 3 && pair_state[0] != PAIR_BLANK)
      error($sformatf("%s: D's frame start was lost, but E's was not dropped", what));

    #1000.0;
    if (!stat_flags[4])
      error($sformatf("%s: ended_early not raised (status %h)", what, stat_flags));
    if (outcome == LOST)
      $display("fifo_full: %s, D's start lost with E's", what);
    else if (outcome == KEPT)
      $display("fifo_full: %s, D kept", what);
    else
      $display("fifo_full: %s, D dropped and E's start right behind it", what);
  endtask

  // ==========================================================================
  // Stall room: the longest stall that ends and loses no pair
  // ==========================================================================

  int    stall_room       = -1;
  string stall_room_where = "";
  int    stall_salt       = 300;

  // One frame at the full pixel rate with a stall of comp_ready of the given
  // cycles once each given count of the frame's pairs has arrived. lost
  // gives the pairs lost from each stall's pair up to the next one's.
  task automatic stall_frame(input int hblank, input int at [$], input int cycles [$], output int lost [$]);
    int frame;
    int written;
    int base;
    int salt = stall_salt;
    int pairs;
    int total = 0;

    stall_salt++;
    send_registers(own_spans, own_lines, 8'h00, 8'hFF);
    drive_idle(64);
    frame = pix_frame_number + 1;
    fork
      begin
        send_frame(salt, hblank, 0);
        drive_idle(1);
      end
      begin
        for (int stall = 0; stall < at.size(); stall++) begin
          while (!(pix_frame_number == frame && pix_frame_pairs >= at[stall]))
            @(posedge core_clk);
          set_comp_ready(1'b0);
          repeat (cycles[stall] - 1)
            @(negedge core_clk);
          set_comp_ready(1'b1);
        end
      end
    join
    wait_result(written, base, 100000.0, "a stall frame");
    if (written < 0)
      fatal("a stall frame: the write map was aborted");
    classify(salt, written, base);

    pairs = 8 * own_spans * own_lines;
    for (int pair = 0; pair < at[0]; pair++)
      if (pair_state[pair] != PAIR_FULL) begin
        error($sformatf("stall frame: pair %0d lost before comp_ready fell", pair));
        break;
      end
    lost.delete();
    for (int stall = 0; stall < at.size(); stall++) begin
      int count = 0;
      for (int pair = at[stall]; pair < (stall + 1 < at.size() ? at[stall + 1] : pairs); pair++)
        count += pair_state[pair] != PAIR_FULL;
      lost.push_back(count);
      total += count;
    end
    #1000.0;
    if (stat_flags[1] != (total > 0))
      error($sformatf("stall frame: %0d pairs lost, but pixels_dropped is %0b", total, stat_flags[1]));
  endtask

  // Each phase near the frame start of 16-span lines is first tried at the
  // least room found so far, and searched only below it.
  task automatic stall_room_near_start();
    int at [$];
    int cycles [$];
    int lost [$];

    for (int offset = 1; offset <= STALL_OFFSETS; offset++) begin
      int pass_at = 0;
      int fail_at = -1;
      int trial   = stall_room < 0 ? STALL_CYCLES : stall_room;
      at = '{offset};
      forever begin
        cycles = '{trial};
        stall_frame(0, at, cycles, lost);
        if (lost[0] > 0) begin
          fail_at = trial;
          break;
        end
        pass_at = trial;
        if (stall_room >= 0)
          break;
        trial *= 2;
        if (trial > 16 * STALL_CYCLES)
          fatal($sformatf("a stall of %0d cycles after pair %0d lost no pair", trial / 2, offset));
      end
      if (fail_at < 0)
        continue;
      while (fail_at - pass_at > 1) begin
        cycles = '{(pass_at + fail_at) / 2};
        stall_frame(0, at, cycles, lost);
        if (lost[0] > 0)
          fail_at = cycles[0];
        else
          pass_at = cycles[0];
      end
      $display("fifo_full: a stall from pair %0d of a frame of %0d spans holds %0d cycles, %0d lose pairs", offset,
               own_spans, pass_at, fail_at);
      stall_room       = pass_at;
      stall_room_where = $sformatf("pair %0d of a frame of %0d-span lines", offset, own_spans);
    end
  endtask

  // Stalls from pair 300 of each line of a frame of panel-width lines, with
  // the panel's blanking. The blanking lets each line start afresh, so four
  // lengths are tried in each frame.
  localparam int DEEP_PAIR = 300;

  task automatic stall_room_deep();
    int at [$];
    int cycles [$];
    int lost [$];
    int pass_at = 0;
    int fail_at = stall_room;
    int hblank  = PANEL_LINE_PAIRS - 8 * own_spans;

    for (int line = 0; line < own_lines; line++)
      at.push_back(8 * own_spans * line + DEEP_PAIR);

    // The limit and the least room so far, twice each
    cycles = '{STALL_CYCLES, stall_room, STALL_CYCLES, stall_room};
    stall_frame(hblank, at, cycles, lost);
    for (int line = 0; line < 4; line++)
      $display("fifo_full: a stall from pair %0d of line %0d of %0d spans, %0d cycles, %0d pairs lost", DEEP_PAIR, line,
               own_spans, cycles[line], lost[line]);
    if (lost[0] > 0 || lost[2] > 0)
      fail_at = STALL_CYCLES;
    else if (lost[1] == 0 && lost[3] == 0)
      return;
    else
      pass_at = STALL_CYCLES;

    // Four lengths a frame between the longest that held and the shortest
    // that lost
    while (fail_at - pass_at > 1) begin
      int step = (fail_at - pass_at + 4) / 5;
      cycles.delete();
      for (int trial = 1; trial <= 4; trial++)
        cycles.push_back(pass_at + trial * step < fail_at ? pass_at + trial * step : fail_at - 1);
      stall_frame(hblank, at, cycles, lost);
      for (int line = 3; line >= 0; line--)
        if (lost[line] > 0 && cycles[line] < fail_at)
          fail_at = cycles[line];
      for (int line = 0; line < 4; line++)
        if (lost[line] == 0 && cycles[line] > pass_at && cycles[line] < fail_at)
          pass_at = cycles[line];
    end
    $display("fifo_full: a stall from pair %0d of a line of %0d spans holds %0d cycles, %0d lose pairs", DEEP_PAIR,
             own_spans, pass_at, fail_at);
    if (pass_at < stall_room) begin
      stall_room       = pass_at;
      stall_room_where = $sformatf("pair %0d of a line of %0d spans", DEEP_PAIR, own_spans);
    end
  endtask

  task automatic run_fifo_full();
    int  written;
    int  base;
    int  pairs_per_line;
    int  frame_a;
    int  frame;
    int  frames_before;

    own_setup(4, 6);
    pairs_per_line = 8 * own_spans;
    release_resets(400.0, 400.0, 400.0);
    send_config(8'h02, 8'h00);
    drive_idle(32);
    frame_a = pix_frame_number + 1;

    fork
      // Frame A back to back, then frame B at a quarter of the rate, so the
      // block can work off the backlog within B.
      begin
        send_frame(5, 0, 0);
        drive_idle(20);
        send_frame(6, 96, 0);
        drive_idle(64);
      end

      // comp_ready falls in A and stays low until the FIFO has overflowed and
      // B's frame start has met it.
      begin
        while (!(pix_frame_number == frame_a && pix_frame_pairs >= STALL_FIRST))
          @(posedge core_clk);
        set_comp_ready(1'b0);
        while (!(stat_flags[1] && pix_frame_number == frame_a + 1 && pix_frame_pairs >= 8)) begin
          if (!stat_flags[1] && pix_frame_number == frame_a + 1 && pix_frame_pairs >= 16) begin
            error($sformatf("pixels_dropped still low after %0.0f ns of comp_ready low and a full FIFO",
                            $realtime - stall_start));
            break;
          end
          @(posedge core_clk);
        end
        set_comp_ready(1'b1);
      end
    join

    // Frame A loses nothing before the stall
    wait_result(written, base, 100000.0, "frame A");
    if (written < 0)
      fatal("frame A's write map was aborted");
    classify(5, written, base);
    measure_stall(frame_a, "frame A");

    // Frame B loses its frame start and keeps its positions
    wait_result(written, base, 100000.0, "frame B");
    if (written < 0)
      fatal("frame B's write map was aborted");
    classify(6, written, base);
    if (pair_state[0] != PAIR_BLANK)
      error("frame B's first pair was not dropped, so the lost frame start was not exercised");
    for (int pair = (own_lines - 2) * pairs_per_line; pair < own_lines * pairs_per_line; pair++)
      if (pair_state[pair] != PAIR_FULL) begin
        error($sformatf("frame B pair %0d lost long after comp_ready rose", pair));
        break;
      end
    $display("fifo_full: frame B kept %0d pairs, %0d dropped", full_pairs, blank_pairs);

    wait_comp_frames(2, 20000.0, "frame B");
    #2000.0;
    if (!stat_flags[1] || !stat_irq)
      error($sformatf("pixels_dropped or stat_irq not set (status %h, irq %0b)", stat_flags, stat_irq));

    // Stall phases near the frame start, each held until pixels_dropped
    // shows a drop. The flag is cleared by the frame's own commit, which can
    // come after the fall of comp_ready.
    for (int offset = 1; offset <= STALL_OFFSETS; offset++) begin
      string what = $sformatf("stall %0d", offset);
      send_registers(own_spans, own_lines, 8'h02, 8'h02);
      drive_idle(64);
      frame         = pix_frame_number + 1;
      frames_before = comp_frames;
      fork
        send_frame(40 + offset, 0, 0);
        begin
          bit cleared = 1'b0;
          while (!(pix_frame_number == frame && pix_frame_pairs >= offset))
            @(posedge core_clk);
          set_comp_ready(1'b0);
          while (!(cleared && stat_flags[1]) && source_busy) begin
            cleared |= !stat_flags[1];
            @(posedge core_clk);
          end
          set_comp_ready(1'b1);
          pair_duty = 0.25;
        end
      join
      pair_duty = 1.0;
      wait_result(written, base, 100000.0, what);
      if (written < 0)
        fatal({what, ": the write map was aborted"});
      classify(40 + offset, written, base);
      measure_stall(frame, what);
      for (int pair = (own_lines - 1) * pairs_per_line; pair < own_lines * pairs_per_line; pair++)
        if (pair_state[pair] != PAIR_FULL) begin
          error($sformatf("%s: pair %0d lost long after comp_ready rose", what, pair));
          break;
        end
      wait_comp_frames(frames_before + 1, 20000.0, what);
    end

    $display("fifo_full: %0d pairs taken before the first drop at the worst of %0d phases, in %0d cycles", stall_least,
             stall_samples, stall_cycles);
    if (stall_least < STALL_PAIRS)
      error($sformatf("only %0d pairs were taken after comp_ready fell at the worst of %0d phases, at least %0d expected",
                      stall_least, stall_samples, STALL_PAIRS));

    // A packet lost whole behind the last pairs of a frame
    drive_idle(64);
    frame         = pix_frame_number + 1;
    frames_before = comp_frames;
    fork
      begin
        send_frame(80, 0, 0);
        send_registers(own_spans, own_lines, 8'h00, 8'h00);
        drive_idle(32);
        set_comp_ready(1'b1);
      end
      begin
        while (!(pix_frame_number == frame && pix_frame_pairs >= 8 * own_spans * own_lines - LOST_PAIRS))
          @(posedge core_clk);
        set_comp_ready(1'b0);
      end
    join
    wait_result(written, base, 100000.0, "the frame before the lost packet");
    if (written < 0)
      fatal("the write map of the frame before the lost packet was aborted");
    classify(80, written, base);
    $display("fifo_full: the frame before the lost packet kept %0d pairs, %0d dropped", full_pairs, blank_pairs);
    if (blank_pairs == 0)
      error("the frame before the lost packet dropped no pair, so the packet was not lost");
    wait_comp_frames(frames_before + 1, 20000.0, "the frame before the lost packet");
    #2000.0;
    if (stat_flags[0])
      error($sformatf("packet_rejected raised by a packet lost whole, which opened no packet (status %h)", stat_flags));

    // The next packet is taken: mask 0 clears the interrupt at the frame start
    drive_idle(64);
    send_registers(own_spans, own_lines, 8'h00, 8'h00);
    drive_idle(16);
    send_clean_frame(81);
    expect_full_frame(81, "the frame after the lost packet");
    if (stat_irq || stat_flags[0])
      error($sformatf("the packet after a lost packet was not taken (status %h, irq %0b)", stat_flags, stat_irq));

    packets_back_to_back();
    rejected_packets(86);
    restart_geometry(16, 2, 1'b0);
    send_config(8'h00, 8'h00);
    start_behind_dropped_start();

    // Stall room near the frame start, then deep in panel-width lines
    stall_room_near_start();
    restart_geometry(PANEL_SPANS, 4, 1'b1);
    send_config(8'h00, 8'h00);
    drive_idle(1000);
    stall_room_deep();
    $display("FIGURE comp_stall_cycles %0d", stall_room);
    $display("FIGURE comp_stall_ns %0.1f", stall_room * core_period);
    $display("FIGURE comp_stall_pairs %0.1f", stall_room * core_period / pix_period);
    if (stall_room < STALL_CYCLES)
      error($sformatf("comp_ready low for %0d cycles lost pairs at %s, the stall limit is %0d whole cycles (36 pair times)",
                      stall_room + 1, stall_room_where, STALL_CYCLES));
  endtask

  // ==========================================================================
  // Read-ahead after resets
  // ==========================================================================

  // Frames of panel-width lines with twelve-bit maps, on a read stream that
  // stalls now and then or offers a beat in 86% of the cycles. Either carries
  // a line only from a ring filled in the blanking before the frame, so the
  // ring must be filled after power-up, a core reset and a memory reset as
  // between frames.
  localparam int  REFILL_DUTY  = 86;
  localparam real REFILL_NS    = 64000.0;
  localparam real REOFFER_NS   = 200000.0;

  // Waits for the controller's next offer after the given count
  task automatic wait_offer(input int offers, input string what);
    real deadline = $realtime + REOFFER_NS;
    while (offers_started == offers && $realtime < deadline)
      drive_idle(1);
    if (offers_started == offers)
      error($sformatf("%s within %0.0f us", what, REOFFER_NS / 1000.0));
  endtask

  // Stalls of both streams from power-up: 100 to 300 cycles, starting
  // every 2,000 to 2,300 mem_clk cycles
  localparam int  STALL_SHORT  = 100;
  localparam int  STALL_LONG   = 300;
  localparam int  STALL_EVERY  = 2000;
  localparam int  STALL_SPREAD = 300;

  // Core resets in mid-frame, and the blanking before each cut frame
  localparam int  CORE_TRIALS  = 4;
  localparam real CUT_BLANK_NS = 20000.0;

  bit  stalls_on         = 1'b0;
  real read_stall_at     = 0.0;
  int  read_stall_length = 0;

  // The flags move on the falling edge, away from the controller's edge.
  task automatic stall_stream(input bit write, input int phase);
    int length;
    int gap;
    length = STALL_SHORT + random_below(STALL_LONG - STALL_SHORT + 1);
    gap    = phase;
    while (stalls_on) begin
      if (!write) begin
        read_stall_at     = $realtime + gap * mem_period;
        read_stall_length = length;
      end
      for (int cycle = 0; cycle < gap && stalls_on; cycle++)
        @(negedge mem_clk);
      if (!stalls_on)
        break;
      if (write)
        write_stall = 1'b1;
      else
        read_stall = 1'b1;
      for (int cycle = 0; cycle < length && stalls_on; cycle++)
        @(negedge mem_clk);
      if (write)
        write_stall = 1'b0;
      else
        read_stall = 1'b0;
      gap    = STALL_EVERY + random_below(STALL_SPREAD + 1) - length;
      length = STALL_SHORT + random_below(STALL_LONG - STALL_SHORT + 1);
    end
  endtask

  // A stall_pairs of zero or more stretches the blanking until the next
  // read stall is due that many pair times after the frame start.
  task automatic refill_frame(input int salt, input string what, input int stall_pairs = -1);
    drive_idle(int'(REFILL_NS / pix_period));
    if (stall_pairs >= 0) begin
      while (read_stall || read_stall_at - $realtime < stall_pairs * pix_period
             || read_stall_at - $realtime > (stall_pairs + 2) * pix_period)
        drive_idle(1);
      $display("resets: read stall of %0d cycles due at pair %0d of %s", read_stall_length, stall_pairs, what);
    end
    send_frame(salt, PANEL_LINE_PAIRS - 8 * own_spans, 0);
    expect_full_frame(salt, what);
    #1000.0;
    if (stat_flags[1])
      error($sformatf("%s: pixels_dropped after %0.0f us of blanking (status %h)", what, REFILL_NS / 1000.0,
                      stat_flags));
  endtask

  // Both streams stall from power-up on. The first frame meets a read stall
  // in its first line, where only a ring filled in the blanking carries it.
  task automatic stalls_after_power_up();
    int phase;

    own_setup(PANEL_SPANS, 4);
    load_twelve_bit_map();
    stalls_on = 1'b1;
    phase     = random_below(STALL_EVERY);
    fork
      stall_stream(1'b0, phase);
      stall_stream(1'b1, phase + STALL_EVERY / 2);
    join_none
    release_resets(400.0, 400.0, 400.0);
    send_config(8'h02, 8'hFF);
    refill_frame(400, "the first frame after power-up", 100 + random_below(400));

    // A status clear before each later frame, so that each is judged alone
    send_registers(own_spans, own_lines, 8'h02, 8'hFF);
    refill_frame(404, "the second frame after power-up");
    send_registers(own_spans, own_lines, 8'h02, 8'hFF);
    refill_frame(405, "the third frame after power-up");
    stalls_on   = 1'b0;
    read_stall  = 1'b0;
    write_stall = 1'b0;
  endtask

  // A core reset at a random pair and clock phase of a frame, while every
  // stream moves. The frame after it starts 64 us after the controller
  // offers the stored map again.
  task automatic core_reset_trial(input int trial);
    string what = $sformatf("the first frame after core reset %0d in mid-frame", trial + 1);
    int    salt = 430 + 2 * trial;
    int    at;
    int    kept;
    int    offers;
    int    closing_before;
    int    written;
    int    base;
    real   phase;

    at    = 100 + random_below(8 * own_spans * own_lines - 300);
    phase = random_below(1000) * pix_period / 1000.0;
    kept  = last_written;
    $display("resets: core_rst_n at pair %0d of a frame, trial %0d", at, trial + 1);
    drive_idle(int'(CUT_BLANK_NS / pix_period));
    closing_before = closing_beats;
    offers         = offers_started;
    fork
      send_frame(salt, PANEL_LINE_PAIRS - 8 * own_spans, 0);
    join_none
    wait (source_busy);
    while (source_pairs < at)
      @(posedge pix_clk);
    #(phase);
    pulse_core_reset(CORE_MIN);
    source_stop = 1'b1;
    wait (!source_busy);
    source_stop = 1'b0;
    wait_result(written, base, 20000.0, $sformatf("the frame cut by core reset %0d", trial + 1));
    if (written >= 0 || closing_beats != closing_before + 1)
      error($sformatf("core reset %0d in mid-frame: the write map was not closed by one aborted beat", trial + 1));

    // Configuration again, and the frame once the stored map is offered
    while ($realtime < last_rise + 8.0 * pix_period)
      drive_idle(1);
    send_config(8'h02, 8'hFF);
    wait_offer(offers, $sformatf("core reset %0d in mid-frame: the stored map was not offered", trial + 1));
    flush_results();
    refill_frame(salt + 1, what);
    if (last_base != kept)
      error($sformatf("%s did not read the map kept before the reset", what));
  endtask

  task automatic refill_after_resets();
    int  offers;

    stalls_after_power_up();

    $display("resets: read-ahead after core_rst_n in mid-frame");
    read_duty = REFILL_DUTY;
    for (int trial = 0; trial < CORE_TRIALS; trial++)
      core_reset_trial(trial);

    // Core reset in blanking, then the configuration again. The controller
    // offers the stored map again once the rest of the map it was offering
    // has been taken and discarded.
    $display("resets: read-ahead after core_rst_n");
    offers = offers_started;
    pulse_core_reset(CORE_MIN);
    while ($realtime < last_rise + 8.0 * pix_period)
      drive_idle(1);
    send_config(8'h02, 8'hFF);
    wait_offer(offers, "the map offered before a core reset was not taken");
    flush_results();
    refill_frame(401, "the first frame after a core reset");

    // Memory reset in line 1 of a frame, which completes inside the block
    $display("resets: read-ahead after mem_rst_n");
    drive_idle(int'(REFILL_NS / pix_period));
    fork
      send_frame(402, PANEL_LINE_PAIRS - 8 * own_spans, 0);
      begin
        while (source_pairs < 8 * own_spans + 100)
          @(posedge pix_clk);
        pulse_mem_reset(MEM_MIN);
      end
    join
    drive_idle(200);
    #2000.0;
    if (results.size() != 0)
      error("a write map ended after the memory reset that abandoned its frame");
    if (!stat_flags[6])
      error($sformatf("stream_abandoned not raised by a memory reset in line 1 (status %h)", stat_flags));
    flush_results();
    send_registers(own_spans, own_lines, 8'h02, 8'hFF);
    refill_frame(403, "the first frame after a memory reset");
  endtask

  // ==========================================================================
  // Memory reset in the last beats of a write map
  // ==========================================================================

  // A frame is in progress until its mwr_last, so a memory reset that cuts
  // the write map raises stream_abandoned however few beats are left. The
  // reset falls 1 ns after the edge that takes beat N - left of N, or after
  // the last beat has waited CUT_HOLD cycles for mwr_ready.
  localparam int CUT_BEATS = 8;
  localparam int CUT_HOLD  = 12;

  // Waits until the open write map has had the given count of beats taken
  task automatic wait_map_beats(input int taken);
    do begin
      @(posedge mem_clk);
      #1.0;
    end while (!(write_open && map_length[1] == taken));
  endtask

  task automatic cut_write_maps();
    int length;
    int kept;

    restart_geometry(3, 2, 1'b1);
    send_config(8'hFF, 8'hFF);
    drive_idle(20);
    send_clean_frame(410);
    expect_full_frame(410, "the frame before the cut write maps");
    kept   = last_written;
    length = beats_of_bits(219 * longint'(own_tiles));
    if (map_length[0] != length)
      fatal($sformatf("the twelve-bit write map has %0d beats, %0d expected", map_length[0], length));

    for (int left = 1; left <= CUT_BEATS; left++) begin
      string what = $sformatf("memory reset with %0d of %0d write beats left", left, length);
      send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
      drive_idle(20);
      fork
        send_frame(411 + left, 16, 0);
        begin
          wait_map_beats(length - left);
          pulse_mem_reset(MEM_MIN);
        end
      join
      drive_idle(40);
      #2000.0;
      if (results.size() != 0)
        error({what, ": the write map ended"});
      if (!stat_flags[6])
        error($sformatf("%s: stream_abandoned not raised, but the frame's write map was cut (status %h)", what,
                        stat_flags));
      flush_results();
    end

    // The last beat held at the port by mwr_ready, with the FIFO behind it
    // empty
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(20);
    fork
      send_frame(420, 16, 0);
      begin
        wait_map_beats(length - 2);
        write_stall = 1'b1;
        repeat (CUT_HOLD) @(posedge mem_clk);
        #1.0;
        pulse_mem_reset(MEM_MIN);
        write_stall = 1'b0;
      end
    join
    drive_idle(40);
    #2000.0;
    if (results.size() != 0)
      error("memory reset with the last write beat held at the port: the write map ended");
    if (!stat_flags[6])
      error($sformatf("memory reset with the last write beat held at the port: stream_abandoned not raised (status %h)",
                      stat_flags));
    flush_results();

    // The memory kept the map before the cut ones
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(20);
    send_clean_frame(421);
    expect_full_frame(421, "the frame after the cut write maps");
    if (last_base != kept)
      error("the frame after the cut write maps did not read the map kept before them");
  endtask

  // ==========================================================================
  // Core reset on a held last write beat
  // ==========================================================================

  // The last beat of a write map waits at the port for mwr_ready across a
  // core reset. It stays offered and is taken after the reset, with no
  // closing beat behind it, since it carries mwr_last, so its map is kept.
  // Once the controller offers that map, the next frame reads it and writes
  // a whole map of its own, from mwr_first to mwr_last.
  localparam real HELD_AFTER_NS = 1000.0;

  task automatic held_last_beat_core_reset();
    string what = "the map whose last beat was held across a core reset";
    int    length = map_length[0];
    int    written;
    int    base;
    int    closing_before;
    int    offers;
    real   deadline;

    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(20);
    fork
      send_frame(422, 16, 0);
      begin
        wait_map_beats(length - 2);
        write_stall = 1'b1;
      end
    join
    deadline = $realtime + 5000.0;
    while (!(mwr_valid && mwr_last)) begin
      if ($realtime > deadline)
        fatal("no last write beat offered while mwr_ready was low");
      @(posedge mem_clk);
    end
    if (map_length[1] != length - 1)
      fatal($sformatf("%0d of %0d write beats taken when the last one was held", map_length[1], length));

    closing_before = closing_beats;
    pulse_core_reset(CORE_MIN);
    #(HELD_AFTER_NS);
    if (!(mwr_valid && mwr_last))
      error("the last write beat held across a core reset was withdrawn");
    offers      = offers_started;
    write_stall = 1'b0;
    wait_result(written, base, 5000.0, what);
    if (written < 0)
      fatal({what, " was aborted"});
    classify(422, written, base);
    if (full_pairs != 8 * own_spans * own_lines)
      error($sformatf("%s: %0d of %0d pairs added their stress", what, full_pairs, 8 * own_spans * own_lines));
    if (closing_beats != closing_before)
      error("a closing beat followed the held last beat, which carried mwr_last");

    // Configuration again, and the frame once the stored map is offered
    send_config(8'hFF, 8'hFF);
    wait_offer(offers, {what, " was not offered"});
    drive_idle(20);
    send_clean_frame(423);
    expect_full_frame(423, "the frame after a core reset on a held last write beat");
    if (last_base != written)
      error("the frame after a core reset on a held last write beat did not read the map of that beat");
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic
  // ==========================================================================

  task automatic wait_write_beats(input int count, input real limit_ns, input string what);
    real deadline = $realtime + limit_ns;
    int  start    = write_beats;
    while (write_beats < start + count) begin
      if ($realtime > deadline)
        fatal({"no write traffic for ", what});
      @(posedge mem_clk);
    end
  endtask

  task automatic run_resets();
    int  written;
    int  base;
    int  frames_before;
    int  salt;
    int  total_pairs;
    int  closing_before;
    int  kept;
    real fall_at;

    refill_after_resets();
    cut_write_maps();
    held_last_beat_core_reset();
    restart_geometry(4, 2, 1'b0);
    total_pairs = 8 * own_spans * own_lines;

    // F0, normal
    send_config(8'hFF, 8'h00);
    drive_idle(20);
    send_clean_frame(10);
    expect_full_frame(10, "frame 0");
    kept = last_written;

    // F1, core reset once the write stream is moving. The pixel source goes
    // on through the reset and into the first cycle after it.
    $display("resets: core_rst_n in mid-frame");
    drive_idle(60);
    closing_before = closing_beats;
    fork
      send_frame(11, 16, 0);
    join_none
    wait_write_beats(2, 20000.0, "frame 1");
    pulse_core_reset(400.0);
    source_stop = 1'b1;
    wait (!source_busy);
    source_stop = 1'b0;
    drive_idle(10);
    wait_result(written, base, 20000.0, "frame 1");
    if (written >= 0)
      error("frame 1's write map ended without mwr_abort after a core reset");
    if (closing_beats != closing_before + 1)
      error("no closing beat after the core reset");
    flush_results();

    // F2 reads the map kept from F0.
    send_config(8'hFF, 8'hFF);
    drive_idle(40);
    send_clean_frame(12);
    expect_full_frame(12, "frame 2 after the core reset");
    if (last_base != kept)
      error("frame 2 did not read the map kept from frame 0");
    #2000.0;
    if (stat_flags != 8'h00)
      error($sformatf("status %h after the core reset and a clearing commit", stat_flags));

    // F3, pixel reset at pair 24, with pairs going on after it
    $display("resets: pix_rst_n in mid-frame");
    drive_idle(60);
    salt = 13;
    fork
      send_frame(salt, 16, 0);
      begin
        while (source_pairs < 24)
          @(posedge pix_clk);
        fall_at = $realtime;
        pulse_pix_reset(400.0);
      end
    join
    wait_result(written, base, 40000.0, "frame 3");
    if (written < 0)
      error("frame 3's write map was aborted after a pixel reset");
    else begin
      // Pairs still in the pixel FIFO when the core half stops taking
      // entries are flushed with it, so only pairs older than the FIFO's
      // depth and the request's crossing must have added their stress.
      classify(salt, written, base);
      for (int pair = 0; pair < total_pairs; pair++) begin
        real at = pair_time[pix_frame_number % 2][pair];
        if (pair < pix_frame_pairs && at < fall_at - 12.0 * pix_period && pair_state[pair] != PAIR_FULL)
          error($sformatf("frame 3 pair %0d before the pixel reset lost its stress", pair));
        if ((pair >= pix_frame_pairs || at > fall_at + 3.0 * pix_period) && pair_state[pair] != PAIR_BLANK)
          error($sformatf("frame 3 pair %0d after the pixel reset added stress", pair));
        if (pair > 0 && pair_state[pair] == PAIR_FULL && pair_state[pair - 1] != PAIR_FULL)
          error($sformatf("frame 3 pair %0d added stress after a blank pair", pair));
      end
    end
    #2000.0;
    if (!stat_flags[4])
      error($sformatf("ended_early not raised by the pixel reset (status %h)", stat_flags));
    if (stat_flags[5] || stat_flags[0])
      error($sformatf("overlong or packet_rejected raised by pairs after the pixel reset (status %h)", stat_flags));

    // F4 normal, with a status clear
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(20);
    send_clean_frame(14);
    expect_full_frame(14, "frame 4 after the pixel reset");
    kept = last_written;
    #1000.0;
    if (stat_flags != 8'h00)
      error($sformatf("status %h after a clean frame and a clear", stat_flags));

    // F5, memory reset once its write stream is moving
    $display("resets: mem_rst_n in mid-frame");
    drive_idle(60);
    frames_before = comp_frames;
    fork
      send_frame(15, 16, 0);
      begin
        wait_write_beats(3, 20000.0, "frame 5");
        pulse_mem_reset(300.0);
      end
    join
    drive_idle(80);
    wait_comp_frames(frames_before + 1, 20000.0, "frame 5");
    #2000.0;
    if (results.size() != 0)
      error("frame 5's write map ended after the memory reset");
    if (!stat_flags[6])
      error($sformatf("stream_abandoned not raised (status %h)", stat_flags));
    flush_results();

    // F6 reads the stored map again from its mrd_first.
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(20);
    send_clean_frame(16);
    expect_full_frame(16, "frame 6 after the memory reset");
    if (last_base != kept)
      error("frame 6 did not read the map kept from frame 4");
    kept = last_written;

    // F7, core reset while its read map is in flight, before any write beat
    $display("resets: core_rst_n during a read map");
    read_duty = 15;
    begin
      int taken = read_beats_taken;
      real deadline = $realtime + 20000.0;
      while (!(read_active && read_beats_taken >= taken + 3)) begin
        if ($realtime > deadline)
          fatal("no read map was offered after frame 6");
        @(posedge mem_clk);
      end
    end
    closing_before = closing_beats;
    pulse_core_reset(400.0);
    read_duty = 100;

    // Packets from the first cycle after the reset lose words to the closed
    // port, and a bad header skips every packet word until a pixel pair, so
    // a lone pair comes before the configuration is sent again.
    send_config(8'hFF, 8'hFF);
    drive(1'b1, 1'b0, 1'b0, own_pair(0, 0, 0));
    drive_idle(10);
    send_config(8'hFF, 8'hFF);
    drive_idle(40);
    wait_result(written, base, 20000.0, "the closing beat of frame 7's map");
    if (written >= 0 || closing_beats != closing_before + 1)
      error("the read map taken before the core reset was not closed by one aborted beat");
    send_clean_frame(17);
    expect_full_frame(17, "frame 7 after the core reset");
    if (last_base != kept)
      error("frame 7 did not read the map kept from frame 6");
  endtask

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  int  frame_salt = 20;

  // Pixel resets swept over 36 to 56 ns after a frame start
  localparam int START_RESETS = 17;

  task automatic clean_frame(input string what);
    send_config(8'hFF, 8'hFF);
    drive_idle(24);
    flush_results();
    send_frame(frame_salt, 4, 0);
    expect_full_frame(frame_salt, what);
    frame_salt++;
  endtask

  // Kinds of reset are 0 core, 1 pix, 2 mem on a read beat, 3 mem on a write
  // beat and 4 all three.
  task automatic disturbed_frame(input int kind, input int step);
    string names [5] = '{"core", "pix", "mem (read)", "mem (write)", "all"};
    real   offset;
    send_config(8'hFF, 8'hFF);
    drive_idle(4);
    fork
      begin
        send_frame(frame_salt, 4, 0);
        frame_salt++;
      end
      begin
        int start_reads  = read_beats_taken;
        int start_writes = write_beats;
        real deadline    = $realtime + 20000.0;
        while (!(kind == 2 ? read_beats_taken >= start_reads + 2 :
                 kind == 3 ? write_beats >= start_writes + 2 : source_pairs >= 5)) begin
          if ($realtime > deadline)
            fatal($sformatf("no transfer to place the %s reset on", names[kind]));
          @(posedge mem_clk or posedge pix_clk);
        end
        offset = (kind == 1 ? pix_period : kind >= 2 && kind <= 3 ? mem_period : core_period) * step + 0.37 * step;
        #(offset);
        case (kind)
          0: pulse_core_reset(CORE_MIN);
          1: pulse_pix_reset(PIX_MIN);
          2, 3: pulse_mem_reset(MEM_MIN);
          default: fork
            pulse_core_reset(CORE_MIN);
            pulse_pix_reset(PIX_MIN);
            pulse_mem_reset(MEM_MIN);
          join
        endcase
      end
    join

    // The next packet starts 8 pix_clk cycles after the last reset rose,
    // the earliest that the video source may send a frame start. The ports
    // of a pixel or memory reset that overlaps core_rst_n open last, at
    // most 157 ns after that rise.
    while ($realtime < last_rise + 8.0 * pix_period)
      drive_idle(1);
    clean_frame($sformatf("the frame after a %s reset at step %0d", names[kind], step));
  endtask

  task automatic run_reset_min();
    own_setup(1, 2);
    fork
      begin #(MEM_MIN);  mem_rst_n  = 1'b1; end
      begin #(PIX_MIN);  pix_rst_n  = 1'b1; end
      begin #(CORE_MIN); core_rst_n = 1'b1; end
    join
    wait_pix(12);
    clean_frame("the first frame from a random start");

    // The core regions take their reset copies one core_clk cycle after the
    // handshake, so the core reset takes one step more than the pixel reset.
    for (int step = 0; step < 6; step++)
      disturbed_frame(0, step);
    for (int step = 0; step < 4; step++)
      disturbed_frame(1, step);
    for (int step = 0; step < 3; step++)
      disturbed_frame(2, step);
    for (int step = 0; step < 3; step++)
      disturbed_frame(3, step);
    for (int step = 0; step < 2; step++)
      disturbed_frame(4, step);

    for (int trial = 0; trial < START_RESETS; trial++)
      reset_after_start(36.0 + 20.0 * trial / (START_RESETS - 1));
    resets_at_commit();
    for (int pairs = 1; pairs <= 4; pairs++)
      pairs_after_idle_reset(pairs);
    late_request_resets();
  endtask

  // ==========================================================================
  // Pixel reset just after a frame start
  // ==========================================================================

  // A pixel reset 36 to 56 ns after the edge that took a frame start flushes
  // that start with the FIFO, or ends its frame early. Either way the two
  // frames sent after the reset must each be processed whole, the first as
  // early as the port allows.

  task automatic reset_after_start(input real delay);
    string what = $sformatf("a pixel reset %0.2f ns after a frame start", delay);
    int    frames_before;
    int    started;
    int    written [3];
    int    base [3];
    int    salt = frame_salt;

    frame_salt += 3;
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(24);
    flush_results();
    frames_before = comp_frames;
    drive(1'b1, 1'b1, 1'b0, own_pair(salt, 0, 0));
    fork
      drive_idle(4);
      begin
        @(posedge pix_clk);
        #(delay);
        pulse_pix_reset(PIX_MIN);
      end
    join
    while ($realtime < last_rise + 126.0 + 8.0 * pix_period)
      drive_idle(1);
    started = comp_frames - frames_before;

    // Each frame follows once the one before has drained, since the pairs
    // behind a frame start that waits for a drain can fill the FIFO.
    if (started > 0)
      collect_results(1, 10000.0);
    send_frame(salt + 1, 4, 0);
    drive_idle(64);
    send_frame(salt + 2, 4, 0);
    collect_results(started + 2, 10000.0);
    if (results.size() != started + 2) begin
      error($sformatf("%s: %0d written maps, %0d expected from %0d interrupted and 2 sent after the reset", what,
                      results.size(), started + 2, started));
      wait_comp_frames(comp_frames, 20000.0, what);
      flush_results();
      return;
    end
    for (int map = 0; map < started + 2; map++) begin
      written[map] = results.pop_front();
      base[map]    = result_bases.pop_front();
      if (written[map] < 0)
        fatal({what, ": a write map was aborted"});
    end
    if (started > 0) begin
      classify(salt, written[0], base[0]);
      for (int pair = 1; pair < 8 * own_spans * own_lines; pair++)
        if (pair_state[pair] != PAIR_BLANK) begin
          error($sformatf("%s: pair %0d of the interrupted frame added stress", what, pair));
          break;
        end
    end
    for (int frame = 1; frame <= 2; frame++) begin
      classify(salt + frame, written[started + frame - 1], base[started + frame - 1]);
      if (full_pairs != 8 * own_spans * own_lines)
        error($sformatf("%s: frame %0d after the reset kept %0d of %0d pairs", what, frame, full_pairs,
                        8 * own_spans * own_lines));
    end
    wait_comp_frames(frames_before + started + 2, 20000.0, what);
    #1000.0;
    if (stat_flags[0] || stat_flags[5])
      error($sformatf("%s: status %h", what, stat_flags));
  endtask

  // ==========================================================================
  // Pixel reset at the commit of a waiting frame start
  // ==========================================================================

  // Frame A, then at once frame B's start and the given count of pairs
  // behind it, which wait at the head of the pixel FIFO for A's drain. A
  // pixel reset of the least length falls within the pix_clk period after
  // the last of them, at a random part of it. The count is swept so that
  // the reset crosses the cycle in which B commits. B is then flushed, or
  // committed and ended early, and frame C after the reset must be whole.
  // A reset between B's commit and the take of its first pair, a window
  // of about one core_clk cycle, is the hardest case. The drain time moves
  // by a cycle or so with the phase of the clocks, so where B first
  // commits, that count and the ones on either side are tried again at
  // COMMIT_PHASES parts of the period each.
  localparam int COMMIT_FIRST  = 14;
  localparam int COMMIT_LAST   = 60;
  localparam int COMMIT_PHASES = 8;

  int commit_flushed = 0;
  int commit_ended   = 0;
  int commit_whole   = 0;
  int commit_empty   = 0;

  task automatic resets_at_commit();
    bit committed;
    bit retried = 1'b0;
    change_geometry(2, 1);
    for (int behind = COMMIT_FIRST; behind <= COMMIT_LAST; behind++) begin
      reset_at_commit(behind, random_below(1000) / 1000.0, committed);
      if (committed && !retried) begin
        retried = 1'b1;
        for (int phase = 0; phase < 3 * COMMIT_PHASES; phase++)
          reset_at_commit(behind - 1 + phase / COMMIT_PHASES,
                          (phase % COMMIT_PHASES + random_below(1000) / 1000.0) / COMMIT_PHASES, committed);
      end
    end
    $display("reset_min: resets behind a waiting frame start: %0d flushed it, %0d ended its frame early %s, %0d %s",
             commit_flushed, commit_ended, $sformatf("(%0d before its first pair)", commit_empty), commit_whole,
             "came after its last pair");
    if (commit_flushed == 0 || commit_ended == 0)
      error($sformatf("resets %0d to %0d pairs behind a waiting frame start: %0d flushed it, %0d ended its frame early",
                      COMMIT_FIRST, COMMIT_LAST, commit_flushed, commit_ended));
    change_geometry(1, 2);
  endtask

  task automatic reset_at_commit(input int behind, input real phase, output bit committed);
    string what = $sformatf("a pixel reset %0d pairs behind a waiting frame start", behind);
    int    pairs = 8 * own_spans * own_lines;
    int    salt  = frame_salt;
    int    frames_before;
    int    count;
    int    kept  = 0;
    real   deadline;
    bit    ended;
    int    written [3];
    int    base [3];

    frame_salt += 3;
    send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
    drive_idle(24);
    flush_results();
    frames_before = comp_frames;

    // A, then B's start and the pairs behind it
    send_frame(salt, 0, 0);
    for (int pair = 0; pair <= behind; pair++)
      drive(1'b1, pair == 0, 1'b0, own_pair(salt + 1, pair / pairs, pair % pairs));
    fork
      drive_idle(4);
      begin
        #(phase * pix_period);
        pulse_pix_reset(PIX_MIN);
      end
    join
    while ($realtime < last_rise + 126.0 + 8.0 * pix_period)
      drive_idle(1);

    // A committed B has started at the compensation port by now, and has
    // raised ended_early if the reset cut it.
    committed = comp_frames - frames_before >= 2 || stat_flags[4];
    ended     = stat_flags[4];
    count     = committed ? 3 : 2;
    send_frame(salt + 2, 4, 0);
    deadline = $realtime + 10000.0;
    while (comp_frames < frames_before + count || frame_beat < 4 * own_tiles || results.size() < count) begin
      if ($realtime > deadline) begin
        error($sformatf("%s: %0d compensation frames and %0d written maps, %0d expected from A, %sC", what,
                        comp_frames - frames_before, results.size(), count, committed ? "B and " : ""));
        flush_results();
        return;
      end
      @(posedge mem_clk);
    end
    for (int map = 0; map < count; map++) begin
      written[map] = results.pop_front();
      base[map]    = result_bases.pop_front();
      if (written[map] < 0)
        fatal({what, ": a write map was aborted"});
    end

    // A whole, B ended after the pairs that it took, C whole
    classify(salt, written[0], base[0]);
    if (full_pairs != pairs)
      error($sformatf("%s: frame A kept %0d of %0d pairs", what, full_pairs, pairs));
    if (committed) begin
      classify(salt + 1, written[1], base[1]);
      kept = 0;
      while (kept < pairs && pair_state[kept] == PAIR_FULL)
        kept++;
      for (int pair = kept; pair < pairs; pair++)
        if (pair_state[pair] != PAIR_BLANK) begin
          error($sformatf("%s: frame B pair %0d added stress after the blank pair %0d", what, pair, kept));
          break;
        end
      if (kept < pairs && !ended)
        error($sformatf("%s: frame B kept %0d of %0d pairs, but ended_early is low", what, kept, pairs));
      if (kept == 0)
        commit_empty++;
      if (kept < pairs)
        commit_ended++;
      else
        commit_whole++;
    end else begin
      commit_flushed++;
    end
    classify(salt + 2, written[count - 1], base[count - 1]);
    if (full_pairs != pairs)
      error($sformatf("%s: frame C after the reset kept %0d of %0d pairs (%0d blank, %0d bad), B %s", what, full_pairs,
                      pairs, blank_pairs, bad_pairs, committed ? $sformatf("committed with %0d pairs", kept) : "flushed"));

    // Nothing more for B
    #500.0;
    if (results.size() != 0 || comp_frames != frames_before + count)
      error($sformatf("%s: %0d compensation frames and %0d written maps, %0d expected", what, comp_frames - frames_before,
                      count + results.size(), count));
    if (stat_flags[0] || stat_flags[2])
      error($sformatf("%s: status %h", what, stat_flags));
  endtask

  // ==========================================================================
  // Pairs before a frame start after an idle pixel reset
  // ==========================================================================

  // After a complete frame, its drain and a committed status clear, a pixel
  // reset in blanking and then pairs without pix_sof. Pairs before the first
  // frame start after a pixel reset are discarded without a flag.
  task automatic pairs_after_idle_reset(input int pairs);
    string what = $sformatf("%0d pairs without pix_sof after an idle pixel reset", pairs);
    send_config(8'hFF, 8'hFF);
    drive_idle(24);
    flush_results();
    send_frame(frame_salt, 4, 0);
    expect_full_frame(frame_salt, what);
    frame_salt++;
    #1000.0;
    if (stat_flags != 8'h00)
      error($sformatf("%s: status %h after a frame that committed a status clear", what, stat_flags));
    pulse_pix_reset(PIX_MIN);
    while ($realtime < last_rise + 126.0 + 8.0 * pix_period)
      drive_idle(1);
    for (int pair = 0; pair < pairs; pair++)
      drive(1'b1, 1'b0, 1'b0, own_pair(frame_salt, 0, pair));
    drive_idle(24);
    #1000.0;
    if (stat_flags != 8'h00)
      error($sformatf("%s: status %h, such pairs are discarded without a flag", what, stat_flags));
  endtask

  // ==========================================================================
  // Resets whose request reaches a far half late
  // ==========================================================================

  // A half must not clear its pointers while a far half still reads them.
  // Each reset falls 0.3 ns before an edge of its own clock, with an edge of
  // the far clock shortly after it and before the late request arrives, so
  // that a far half would see the cleared pointer first. The core resets
  // come after a frame, with the write FIFO's pointers away from zero, and
  // the pixel resets in a frame whose pairs have all left the pixel FIFO.
  localparam int LATE_RESETS = 10;

  task automatic late_request_resets();
    int salt;
    int sent;
    int beats_before;
    int closing_before;
    for (int trial = 0; trial < LATE_RESETS; trial++) begin
      real delay = 1.0 + 4.0 * trial / (LATE_RESETS - 1);

      // Core reset after a complete write map, far halves in mem_clk and
      // pix_clk. The closing beat is the only write beat that may follow.
      clean_frame($sformatf("the frame before a core reset with a request %0.2f ns late", delay));
      request_delay_ns = delay;
      align_reset(0, 2, 0.2, delay - 0.5);
      beats_before   = write_beats;
      closing_before = closing_beats;
      pulse_core_reset(CORE_MIN);
      while ($realtime < last_rise + 8.0 * pix_period)
        drive_idle(1);
      request_delay_ns = 0.0;
      if (write_beats - beats_before != closing_beats - closing_before)
        error($sformatf("a core reset with a request %0.2f ns late: %0d write beats besides the closing beat", delay,
                        write_beats - beats_before - closing_beats + closing_before));
      clean_frame($sformatf("the frame after a core reset with a request %0.2f ns late", delay));

      // Pixel reset in a frame, far half in core_clk. The count of pairs
      // before it varies, so that the pointers stand at several values.
      salt  = frame_salt;
      sent  = 9 + trial % 4;
      frame_salt++;
      send_registers(own_spans, own_lines, 8'hFF, 8'hFF);
      drive_idle(4);
      flush_results();
      for (int pair = 0; pair < sent; pair++)
        drive(1'b1, pair == 0, 1'b0, own_pair(salt, pair / (8 * own_spans), pair % (8 * own_spans)));
      drive_idle(6);
      request_delay_ns = delay;
      align_reset(1, 0, 0.2, delay - 0.5);
      pulse_pix_reset(PIX_MIN);
      while ($realtime < last_rise + 8.0 * pix_period)
        drive_idle(1);
      request_delay_ns = 0.0;
      begin
        int written;
        int base;
        wait_result(written, base, 20000.0, "the frame ended by a pixel reset with a late request");
        if (written < 0)
          fatal("the frame ended by a pixel reset with a late request: the write map was aborted");
        classify(salt, written, base);
        for (int pair = 0; pair < sent; pair++)
          if (pair_state[pair] != PAIR_FULL) begin
            error($sformatf("a pixel reset with a request %0.2f ns late: pair %0d before it was lost", delay, pair));
            break;
          end
        for (int pair = sent; pair < 8 * own_spans * own_lines; pair++)
          if (pair_state[pair] != PAIR_BLANK) begin
            error($sformatf("a pixel reset with a request %0.2f ns late: pair %0d after it is not blank, %s", delay,
                            pair, "so an entry was taken twice"));
            break;
          end
      end

      // Memory reset in blanking, far halves in core_clk
      if (trial % 2 == 0) begin
        clean_frame($sformatf("the frame before a memory reset with a request %0.2f ns late", delay));
        request_delay_ns = delay;
        align_reset(2, 0, 0.2, delay - 0.5);
        pulse_mem_reset(MEM_MIN);
        while ($realtime < last_rise + 8.0 * pix_period)
          drive_idle(1);
        request_delay_ns = 0.0;
      end
    end
    clean_frame("the frame after the resets with late requests");
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    drain_mode = $test$plusargs("drain_time");
    if (drain_mode)
      watchdog_ns = 60.0e6;
    else if (test_name == "fifo_full" || test_name == "resets" || test_name == "reset_min")
      watchdog_ns = 5.0e6;
    void'($value$plusargs("vblank_lines=%d", vblank_lines));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 1;

    if (test_name == "capacity" && !drain_mode)
      pix_period = 21.367 / 1.5;
    if (test_name == "stalls") begin
      comp_random = 1'b1;
      mem_random  = 1'b1;
      stretch     = 1'b1;
      if (case_name == "")
        case_name = "basic";
    end
    comp_ready_high = !comp_random;
    comp_ready      = !comp_random;
    start_clocks();

    fork
      begin
        #(watchdog_ns);
        fatal("watchdog: the run did not finish");
      end
    join_none

    case (test_name)
      "basic":      run_case("basic", 700.0);
      "workload":   run_case("workload", 400.0);
      "clamp":      run_case("clamp", 400.0);
      "packets":    run_case("packets", 400.0);
      "map_errors": run_case("map_errors", 400.0);
      "drops":      run_case("drops", 400.0);
      "stalls":     run_case(case_name, 400.0);
      "capacity":   if (drain_mode) run_drain_time(); else run_capacity();
      "fifo_full":  run_fifo_full();
      "resets":     run_resets();
      "reset_min":  run_reset_min();
      default:      fatal({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
