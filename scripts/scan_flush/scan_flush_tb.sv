// ============================================================================
// scan_flush_tb.sv   scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int    CHAINS     = 16;
  localparam int    WINDOW     = 100;
  localparam int    MAX_LENGTH = 8192;
  localparam real   PERIOD_NS  = 40.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  // Shift mode: every clock root takes scan_clk, the functional clocks and
  // resets stand still.
  logic        scan_clk  = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  wire         mrd_ready;
  wire         mwr_valid;
  wire  [63:0] mwr_data;
  wire         mwr_last;
  wire         mwr_abort;
  wire         mwr_first;
  wire         comp_valid;
  wire  [63:0] comp_data;
  wire         comp_sof;
  wire         stat_irq;
  wire  [7:0]  stat_flags;

  lifou_smc dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .pix_clk    (1'b0),
    .pix_rst_n  (1'b1),
    .mem_clk    (1'b0),
    .mem_rst_n  (1'b1),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_cfg    (1'b0),
    .pix_data   (60'd0),
    .mrd_valid  (1'b0),
    .mrd_data   (64'd0),
    .mrd_last   (1'b0),
    .mrd_first  (1'b0),
    .mrd_ready  (mrd_ready),
    .mwr_valid  (mwr_valid),
    .mwr_data   (mwr_data),
    .mwr_last   (mwr_last),
    .mwr_abort  (mwr_abort),
    .mwr_first  (mwr_first),
    .mwr_ready  (1'b0),
    .comp_valid (comp_valid),
    .comp_data  (comp_data),
    .comp_sof   (comp_sof),
    .comp_ready (1'b0),
    .stat_irq   (stat_irq),
    .stat_flags (stat_flags),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("scan_flush: FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("scan_flush: FAIL chain %0d has length %0d", chain, lengths[chain]);
        $fatal(1);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit k of each chain's stream enters before rising edge k, and must leave
  // scan_out before edge k + length. Each chain has its own LFSR stream.
  logic       sent     [CHAINS][MAX_LENGTH + WINDOW];
  logic       received [CHAINS][MAX_LENGTH + WINDOW];
  logic [15:0] lfsr    [CHAINS];

  int failed_chains;
  int flops;

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Finds the shift count after which the stream leaves the chain, if any.
  function automatic int arrival_shift(int chain, int cycles);
    for (int delay = 0; delay < cycles - 32; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - delay]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    #1;
    cycles = longest + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end

    // Inputs change and outputs are read half a period from the edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS / 4);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
    end

    // Check
    failed_chains = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      mismatches = 0;
      first_bad = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - lengths[chain]]) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      flops += lengths[chain];
      if (mismatches == 0) begin
        $display("scan_flush: PASS chain %2d: %0d flops, %0d bits out as sent", chain, lengths[chain],
                 cycles - lengths[chain]);
      end else begin
        int shifts;
        failed_chains++;
        shifts = arrival_shift(chain, cycles);
        $display("scan_flush: FAIL chain %2d: %0d of %0d bits differ, first at shift %0d (got %b, sent %b)",
                 chain, mismatches, cycles - lengths[chain], first_bad, received[chain][first_bad],
                 sent[chain][first_bad - lengths[chain]]);
        if (shifts >= 0) begin
          $display("scan_flush: FAIL chain %2d: the stream leaves after %0d shifts, not %0d",
                   chain, shifts, lengths[chain]);
        end else begin
          $display("scan_flush: FAIL chain %2d: the stream never leaves the chain", chain);
        end
      end
    end

    if (failed_chains > 0) begin
      $error("scan_flush: FAIL %0d of %0d chains broken", failed_chains, CHAINS);
      $display("scan_flush: FAIL %0d of %0d chains broken", failed_chains, CHAINS);
    end else begin
      $display("scan_flush: PASS %0d chains, %0d flops, %0d shifts", CHAINS, flops, cycles);
    end
    $finish;
  end

endmodule
