// ============================================================================
// lifou_smc.v   Lifou-SMC stress map codec top level
// ============================================================================

module lifou_smc #(
  parameter LANES = 4
) (
  // Clocks and resets
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_clk,
  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire        mem_clk,
  input  wire        mem_rst_n,

  // Pixel input
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire        pix_cfg,
  input  wire [59:0] pix_data,

  // Memory read stream
  input  wire        mrd_valid,
  input  wire [63:0] mrd_data,
  input  wire        mrd_last,
  input  wire        mrd_first,
  output wire        mrd_ready,

  // Memory write stream
  output wire        mwr_valid,
  output wire [63:0] mwr_data,
  output wire        mwr_last,
  output wire        mwr_abort,
  output wire        mwr_first,
  input  wire        mwr_ready,

  // Compensation stream
  output wire        comp_valid,
  output wire [63:0] comp_data,
  output wire        comp_sof,
  input  wire        comp_ready,

  // Status
  output wire        stat_irq,
  output wire [7:0]  stat_flags,

  // Test
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  wire core_root;
  wire pix_root;
  wire mem_root;

  smc_clkmux u_core_clkmux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  smc_clkmux u_pix_clkmux (
    .func_clk  (pix_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pix_root)
  );

  smc_clkmux u_mem_clkmux (
    .func_clk  (mem_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_root)
  );

  // ==========================================================================
  // Reset control
  // ==========================================================================

  wire core_request;
  wire core_internal_rst_n;
  wire core_blocked;
  wire pix_request;
  wire pix_internal_rst_n;
  wire pix_blocked;
  wire mem_request;
  wire mem_internal_rst_n;
  wire mem_blocked;

  // Acknowledges of the far FIFO halves
  wire pix_fifo_wr_ack;
  wire pix_fifo_rd_ack;
  wire rd_fifo_wr_ack;
  wire rd_fifo_rd_ack;
  wire wr_fifo_wr_ack;
  wire wr_fifo_rd_ack;

  smc_rstctl #(
    .ACKS (3)
  ) u_core_reset (
    .clk            (core_root),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .ack            ({wr_fifo_rd_ack, rd_fifo_wr_ack, pix_fifo_wr_ack}),
    .request        (core_request),
    .internal_rst_n (core_internal_rst_n),
    .blocked        (core_blocked)
  );

  smc_rstctl #(
    .ACKS (1)
  ) u_pix_reset (
    .clk            (pix_root),
    .rst_n          (pix_rst_n),
    .scan_mode      (scan_mode),
    .ack            (pix_fifo_rd_ack),
    .request        (pix_request),
    .internal_rst_n (pix_internal_rst_n),
    .blocked        (pix_blocked)
  );

  smc_rstctl #(
    .ACKS (2)
  ) u_mem_reset (
    .clk            (mem_root),
    .rst_n          (mem_rst_n),
    .scan_mode      (scan_mode),
    .ack            ({wr_fifo_wr_ack, rd_fifo_rd_ack}),
    .request        (mem_request),
    .internal_rst_n (mem_internal_rst_n),
    .blocked        (mem_blocked)
  );

  // ==========================================================================
  // Core reset distribution
  // ==========================================================================

  // Each region takes its reset from a copy of the internal core reset, one
  // core_clk cycle later, so that no reset net spans the die. The copies take
  // no reset, like reset_active, because an asynchronous one would bring the
  // die-wide net back, and each copy settles one cycle after reset_active.
  // core_blocked covers the copies' extra cycle at release, since the
  // acknowledge synchronizer still shows acknowledges sampled before the
  // request fell.
  reg front_reset_n;
  reg comp_reset_n;
  reg packer_reset_n;
  reg inbank_reset_n;
  reg outbank_reset_n;
  reg root_reset_n;

  always @(posedge core_root) begin
    front_reset_n   <= core_internal_rst_n;
    comp_reset_n    <= core_internal_rst_n;
    packer_reset_n  <= core_internal_rst_n;
    inbank_reset_n  <= core_internal_rst_n;
    outbank_reset_n <= core_internal_rst_n;
    root_reset_n    <= core_internal_rst_n;
  end

  // Scan bypass
  wire front_rst_n   = front_reset_n | scan_mode;
  wire comp_rst_n    = comp_reset_n | scan_mode;
  wire packer_rst_n  = packer_reset_n | scan_mode;
  wire inbank_rst_n  = inbank_reset_n | scan_mode;
  wire outbank_rst_n = outbank_reset_n | scan_mode;
  wire root_rst_n    = root_reset_n | scan_mode;

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  wire front_request;
  wire frame_window;
  wire inbank_request;
  wire outbank_request;
  wire rf_valid;

  // Functional enables
  // Nothing but its gate uses a packer enable, so the packer has none.
  reg front_enable;
  reg inbank_enable;
  reg outbank_enable;

  wire front_enable_next   = front_request;
  wire inbank_enable_next  = frame_window | inbank_request | rf_valid;
  wire outbank_enable_next = frame_window | outbank_request;

  always @(posedge core_root or negedge root_rst_n) begin
    if (!root_rst_n) begin
      front_enable   <= 1'b0;
      inbank_enable  <= 1'b0;
      outbank_enable <= 1'b0;
    end else begin
      front_enable   <= front_enable_next;
      inbank_enable  <= inbank_enable_next;
      outbank_enable <= outbank_enable_next;
    end
  end

  // Gate enables
  // The gates are clocked at the trunk root, well before the flops, so each
  // gate pin is driven straight from a register placed beside the gate. The
  // gate is opened during reset so that each region is reset from the first
  // edge, because in simulation a reset low from the start has no falling
  // edge. These registers take no reset, which would close the gates.
  reg front_gate_enable;
  reg inbank_gate_enable;
  reg outbank_gate_enable;
  reg packer_gate_enable;

  // The reset term leads the regions' reset copies by a cycle, and the other
  // term is the next value of the region's enable register.
  wire core_in_reset = ~core_internal_rst_n;

  always @(posedge core_root) begin
    front_gate_enable   <= core_in_reset | (root_rst_n & front_enable_next);
    inbank_gate_enable  <= core_in_reset | (root_rst_n & inbank_enable_next);
    outbank_gate_enable <= core_in_reset | (root_rst_n & outbank_enable_next);
    packer_gate_enable  <= core_in_reset | (root_rst_n & frame_window);
  end

  wire front_clk;
  wire inbank_clk;
  wire outbank_clk;
  wire packer_clk;

  smc_icg u_gate_front (
    .clk         (core_root),
    .enable      (front_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  smc_icg u_gate_inbank (
    .clk         (core_root),
    .enable      (inbank_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (inbank_clk)
  );

  smc_icg u_gate_outbank (
    .clk         (core_root),
    .enable      (outbank_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (outbank_clk)
  );

  smc_icg u_gate_packer (
    .clk         (core_root),
    .enable      (packer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // ==========================================================================
  // Pixel port and pixel FIFO
  // ==========================================================================

  wire        pix_push_valid;
  wire [85:0] pix_push_data;
  wire        pix_push_ready;
  wire        pix_push_hold;
  wire        pf_valid;
  wire [85:0] pf_data;
  wire        pf_ready;
  wire        pix_down;
  wire        pix_dropping;
  wire        pix_dropping_synced;

  smc_pixin u_pixin (
    .clk        (pix_root),
    .rst_n      (pix_internal_rst_n),
    .blocked    (pix_blocked),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_cfg    (pix_cfg),
    .pix_data   (pix_data),
    .fifo_valid (pix_push_valid),
    .fifo_data  (pix_push_data),
    .fifo_ready (pix_push_ready),
    .fifo_hold  (pix_push_hold),
    .dropping   (pix_dropping)
  );

  smc_sync u_drop_sync (
    .clk      (core_root),
    .rst_n    (front_rst_n),
    .data_in  (pix_dropping),
    .data_out (pix_dropping_synced)
  );

  // The pixel FIFO's depth holds a compensation stall (specification 8.3)
  smc_afifo #(
    .WIDTH (86),
    .DEPTH (32)
  ) u_pix_fifo (
    .wr_clk         (pix_root),
    .wr_store_clk   (pix_root),
    .wr_rst_n       (pix_internal_rst_n),
    .wr_blocked     (pix_blocked),
    .wr_enable      (1'b1),
    .wr_valid       (pix_push_valid),
    .wr_data        (pix_push_data),
    .wr_ready       (pix_push_ready),
    .wr_far_request (core_request),
    .wr_own_request (pix_request),
    .wr_ack         (pix_fifo_wr_ack),
    .wr_hold        (pix_push_hold),
    .wr_empty       (),
    .rd_clk         (core_root),
    .rd_rst_n       (front_rst_n),
    .rd_blocked     (core_blocked),
    .rd_enable      (front_enable),
    .rd_valid       (pf_valid),
    .rd_data        (pf_data),
    .rd_ready       (pf_ready),
    .rd_far_request (pix_request),
    .rd_own_request (core_request),
    .rd_ack         (pix_fifo_rd_ack),
    .rd_hold        (pix_down)
  );

  // ==========================================================================
  // Memory ports, read FIFO and write FIFO
  // ==========================================================================

  wire        rd_push_valid;
  wire [64:0] rd_push_data;
  wire        rd_push_ready;
  wire        rd_push_hold;
  wire [64:0] rf_entry;
  wire        rf_ready;
  wire        rd_fifo_hold;

  wire        wf_valid;
  wire        wf_first;
  wire        wf_last;
  wire        wf_abort;
  wire [63:0] wf_data;
  wire        wf_ready;
  wire        wr_fifo_hold;
  wire        wr_pop_valid;
  wire [66:0] wr_pop_data;
  wire        wr_pop_ready;
  wire        wr_pop_hold;

  wire        wr_fifo_empty;
  wire        mem_down = rd_fifo_hold | wr_fifo_hold;

  smc_memport u_memport (
    .clk       (mem_root),
    .rst_n     (mem_internal_rst_n),
    .blocked   (mem_blocked),
    .mrd_valid (mrd_valid),
    .mrd_data  (mrd_data),
    .mrd_last  (mrd_last),
    .mrd_first (mrd_first),
    .mrd_ready (mrd_ready),
    .mwr_valid (mwr_valid),
    .mwr_data  (mwr_data),
    .mwr_last  (mwr_last),
    .mwr_abort (mwr_abort),
    .mwr_first (mwr_first),
    .mwr_ready (mwr_ready),
    .rf_valid  (rd_push_valid),
    .rf_data   (rd_push_data),
    .rf_ready  (rd_push_ready),
    .rf_hold   (rd_push_hold),
    .wf_valid  (wr_pop_valid),
    .wf_data   (wr_pop_data),
    .wf_ready  (wr_pop_ready),
    .wf_hold   (wr_pop_hold)
  );

  smc_afifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_rd_fifo (
    .wr_clk         (mem_root),
    .wr_store_clk   (mem_root),
    .wr_rst_n       (mem_internal_rst_n),
    .wr_blocked     (mem_blocked),
    .wr_enable      (1'b1),
    .wr_valid       (rd_push_valid),
    .wr_data        (rd_push_data),
    .wr_ready       (rd_push_ready),
    .wr_far_request (core_request),
    .wr_own_request (mem_request),
    .wr_ack         (rd_fifo_wr_ack),
    .wr_hold        (rd_push_hold),
    .wr_empty       (),
    .rd_clk         (core_root),
    .rd_rst_n       (inbank_rst_n),
    .rd_blocked     (core_blocked),
    .rd_enable      (inbank_enable),
    .rd_valid       (rf_valid),
    .rd_data        (rf_entry),
    .rd_ready       (rf_ready),
    .rd_far_request (mem_request),
    .rd_own_request (core_request),
    .rd_ack         (rd_fifo_rd_ack),
    .rd_hold        (rd_fifo_hold)
  );

  // The write FIFO's storage is written by the output-bank region clock
  smc_afifo #(
    .WIDTH (67),
    .DEPTH (8)
  ) u_wr_fifo (
    .wr_clk         (core_root),
    .wr_store_clk   (outbank_clk),
    .wr_rst_n       (outbank_rst_n),
    .wr_blocked     (core_blocked),
    .wr_enable      (outbank_enable),
    .wr_valid       (wf_valid),
    .wr_data        ({wf_first, wf_last, wf_abort, wf_data}),
    .wr_ready       (wf_ready),
    .wr_far_request (mem_request),
    .wr_own_request (core_request),
    .wr_ack         (wr_fifo_wr_ack),
    .wr_hold        (wr_fifo_hold),
    .wr_empty       (wr_fifo_empty),
    .rd_clk         (mem_root),
    .rd_rst_n       (mem_internal_rst_n),
    .rd_blocked     (mem_blocked),
    .rd_enable      (1'b1),
    .rd_valid       (wr_pop_valid),
    .rd_data        (wr_pop_data),
    .rd_ready       (wr_pop_ready),
    .rd_far_request (core_request),
    .rd_own_request (mem_request),
    .rd_ack         (wr_fifo_rd_ack),
    .rd_hold        (wr_pop_hold)
  );

  // ==========================================================================
  // Front
  // ==========================================================================

  wire [863:0]         cfg_table;
  wire [4:0]           cfg_bound;
  wire [4:0]           cfg_out_shift;
  wire                 frame_start;
  wire                 frame_map_clear;
  wire [18:0]          frame_tiles;
  wire [LANES-1:0]     tile_pixel_valid;
  wire [LANES-1:0]     tile_pixel_ready;
  wire [LANES-1:0]     lane_enable;
  wire [159:0]         tile_codes;
  wire [15:0]          tile_blank;
  wire [1:0]           tile_color;
  wire                 map_error;
  wire                 frame_error;
  wire [LANES-1:0]     tile_clamped;
  wire                 fetch_busy;
  wire [LANES-1:0]     lane_busy;
  wire                 pack_busy;
  wire                 writeback_busy;
  wire                 comp_busy;
  wire                 front_irq;
  wire [7:0]           front_flags;

  smc_front #(
    .LANES (LANES)
  ) u_front (
    .clk              (front_clk),
    .rst_n            (front_rst_n),
    .test_enable      (scan_en),
    .pf_valid         (pf_valid),
    .pf_data          (pf_data),
    .pf_ready         (pf_ready),
    .pix_down         (pix_down),
    .pix_dropping     (pix_dropping_synced),
    .mem_down         (mem_down),
    .write_fifo_empty (wr_fifo_empty),
    .cfg_table        (cfg_table),
    .cfg_bound        (cfg_bound),
    .cfg_out_shift    (cfg_out_shift),
    .frame_start      (frame_start),
    .frame_map_clear  (frame_map_clear),
    .frame_tiles      (frame_tiles),
    .frame_window     (frame_window),
    .tile_pixel_valid (tile_pixel_valid),
    .tile_pixel_ready (tile_pixel_ready & lane_enable),
    .tile_codes       (tile_codes),
    .tile_blank       (tile_blank),
    .tile_color       (tile_color),
    .map_error        (map_error),
    .tile_clamped     (tile_clamped),
    .fetch_busy       (fetch_busy),
    .lane_busy        (lane_busy),
    .pack_busy        (pack_busy),
    .writeback_busy   (writeback_busy),
    .comp_busy        (comp_busy),
    .stat_irq         (front_irq),
    .stat_flags       (front_flags),
    .clock_request    (front_request)
  );

  // Status reads as zero while the core reset closes the port
  assign stat_irq   = front_irq & ~core_blocked;
  assign stat_flags = front_flags & {8{~core_blocked}};

  // ==========================================================================
  // Input banks
  // ==========================================================================

  wire [127:0]     read_words;
  wire [LANES-1:0] read_first;
  wire [LANES-1:0] read_second;
  wire [4:0]       read_offset;
  wire [LANES-1:0] read_zero_late;
  wire [LANES-1:0] slot_release;
  wire             comp_reserve;
  wire             comp_room;

  smc_inbank #(
    .LANES (LANES)
  ) u_inbank (
    .clk             (inbank_clk),
    .rst_n           (inbank_rst_n),
    .frame_start     (frame_start),
    .frame_map_clear (frame_map_clear),
    .frame_tiles     (frame_tiles),
    .mem_down        (mem_down),
    .rf_valid        (rf_valid),
    .rf_data         (rf_entry[63:0]),
    .rf_last         (rf_entry[64]),
    .rf_ready        (rf_ready),
    .read_words      (read_words),
    .read_first      (read_first),
    .read_second     (read_second),
    .read_offset     (read_offset),
    .read_zero_late  (read_zero_late),
    .slot_release    (slot_release),
    .comp_reserve    (comp_reserve),
    .comp_room       (comp_room),
    .frame_error     (frame_error),
    .map_error       (map_error),
    .fetch_busy      (fetch_busy),
    .clock_request   (inbank_request)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [LANES-1:0]       value_valid;
  wire [LANES*128-1:0]   value_data;
  wire [LANES-1:0]       coded_valid;
  wire [LANES*219-1:0]   coded_bits;
  wire [LANES*2-1:0]     coded_mode;
  wire [LANES-1:0]       coded_ready;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      reg  reset_n;
      reg  enable;
      reg  gate_enable;
      wire rst_n;
      wire lane_clk;

      always @(posedge core_root) begin
        reset_n <= core_internal_rst_n;
      end

      assign rst_n = reset_n | scan_mode;

      always @(posedge core_root or negedge rst_n) begin
        if (!rst_n) begin
          enable <= 1'b0;
        end else begin
          enable <= frame_window;
        end
      end

      always @(posedge core_root) begin
        gate_enable <= core_in_reset | (rst_n & frame_window);
      end

      assign lane_enable[i] = enable;

      smc_icg u_gate (
        .clk         (core_root),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      smc_lane #(
        .LANE (i)
      ) u_lane (
        .clk              (lane_clk),
        .test_enable      (scan_en),
        .rst_n            (rst_n),
        .frame_start      (frame_start),
        .cfg_table        (cfg_table),
        .cfg_bound        (cfg_bound),
        .tile_pixel_valid (tile_pixel_valid[i] & front_enable),
        .tile_codes       (tile_codes),
        .tile_blank       (tile_blank),
        .tile_color       (tile_color),
        .tile_pixel_ready (tile_pixel_ready[i]),
        .read_words       (read_words),
        .read_first       (read_first[i]),
        .read_second      (read_second[i]),
        .read_offset      (read_offset),
        .read_zero_late   (read_zero_late[i]),
        .slot_release     (slot_release[i]),
        .value_valid      (value_valid[i]),
        .value_data       (value_data[128 * i +: 128]),
        .coded_valid      (coded_valid[i]),
        .coded_bits       (coded_bits[219 * i +: 219]),
        .coded_mode       (coded_mode[2 * i +: 2]),
        .coded_ready      (coded_ready[i]),
        .tile_clamped     (tile_clamped[i]),
        .lane_busy        (lane_busy[i])
      );
    end
  endgenerate

  // ==========================================================================
  // Compensation output
  // ==========================================================================

  wire comp_valid_out;
  wire comp_sof_out;
  wire comp_open = front_enable & ~core_blocked;

  smc_comp #(
    .LANES (LANES)
  ) u_comp (
    .clk           (front_clk),
    .rst_n         (comp_rst_n),
    .frame_start   (frame_start),
    .cfg_out_shift (cfg_out_shift),
    .value_valid   (value_valid),
    .value_data    (value_data),
    .comp_reserve  (comp_reserve),
    .comp_room     (comp_room),
    .comp_valid    (comp_valid_out),
    .comp_data     (comp_data),
    .comp_sof      (comp_sof_out),
    .comp_ready    (comp_ready & comp_open),
    .comp_busy     (comp_busy)
  );

  assign comp_valid = comp_valid_out & comp_open;
  assign comp_sof   = comp_sof_out & comp_open;

  // ==========================================================================
  // Packer and output banks
  // ==========================================================================

  wire [3:0]   bank_write;
  wire [35:0]  bank_row;
  wire [127:0] bank_data;
  wire [11:0]  words_committed;
  wire [11:0]  words_read;
  wire         map_end;
  wire         map_abort;

  smc_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (packer_clk),
    .rst_n           (packer_rst_n),
    .frame_start     (frame_start),
    .frame_tiles     (frame_tiles),
    .frame_error     (frame_error),
    .fetch_busy      (fetch_busy),
    .coded_valid     (coded_valid),
    .coded_bits      (coded_bits),
    .coded_mode      (coded_mode),
    .coded_ready     (coded_ready),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .words_committed (words_committed),
    .map_end         (map_end),
    .map_abort       (map_abort),
    .words_read      (words_read),
    .pack_busy       (pack_busy)
  );

  smc_outbank u_outbank (
    .clk             (outbank_clk),
    .rst_n           (outbank_rst_n),
    .frame_start     (frame_start),
    .mem_down        (mem_down),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .words_committed (words_committed),
    .map_end         (map_end),
    .map_abort       (map_abort),
    .words_read      (words_read),
    .wf_valid        (wf_valid),
    .wf_data         (wf_data),
    .wf_first        (wf_first),
    .wf_last         (wf_last),
    .wf_abort        (wf_abort),
    .wf_ready        (wf_ready),
    .writeback_busy  (writeback_busy),
    .clock_request   (outbank_request)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout, which drives scan_out and reads scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'd0;

endmodule
