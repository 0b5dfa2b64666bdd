// ============================================================================
// xcheck_tb.sv   four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real PIX_PERIOD_NS  = 21.367;
  localparam real MEM_PERIOD_NS  = 14.992;
  localparam real SCAN_PERIOD_NS = 40.0;

  // Shortest reset of each domain: 16 cycles of the slowest clock it touches
  localparam real CORE_RESET_NS  = 342.0;
  localparam real PIX_RESET_NS   = 342.0;
  localparam real MEM_RESET_NS   = 240.0;

  localparam real WATCH_NS       = 2000.0;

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
  wire  [15:0] scan_out;

  // Functional mode with every source idle and every sink ready
  lifou_smc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .mem_clk    (mem_clk),
    .mem_rst_n  (mem_rst_n),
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
    .mwr_ready  (1'b1),
    .comp_valid (comp_valid),
    .comp_data  (comp_data),
    .comp_sof   (comp_sof),
    .comp_ready (1'b1),
    .stat_irq   (stat_irq),
    .stat_flags (stat_flags),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PIX_PERIOD_NS / 2)  pix_clk  = ~pix_clk;
  always #(MEM_PERIOD_NS / 2)  mem_clk  = ~mem_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  initial begin
    #(MEM_RESET_NS) mem_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS) core_rst_n = 1'b1;
  end

  initial begin
    #(PIX_RESET_NS) pix_rst_n = 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{"mrd_ready", "mwr_valid", "mwr_last", "mwr_abort", "mwr_first",
                             "comp_valid", "comp_sof", "stat_irq", "stat_flags", "scan_out"};

  function automatic logic output_unknown(int index);
    case (index)
      0:       return $isunknown(mrd_ready);
      1:       return $isunknown(mwr_valid);
      2:       return $isunknown(mwr_last);
      3:       return $isunknown(mwr_abort);
      4:       return $isunknown(mwr_first);
      5:       return $isunknown(comp_valid);
      6:       return $isunknown(comp_sof);
      7:       return $isunknown(stat_irq);
      8:       return $isunknown(stat_flags);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic string output_value(int index);
    case (index)
      0:       return $sformatf("%b", mrd_ready);
      1:       return $sformatf("%b", mwr_valid);
      2:       return $sformatf("%b", mwr_last);
      3:       return $sformatf("%b", mwr_abort);
      4:       return $sformatf("%b", mwr_first);
      5:       return $sformatf("%b", comp_valid);
      6:       return $sformatf("%b", comp_sof);
      7:       return $sformatf("%b", stat_irq);
      8:       return $sformatf("%b", stat_flags);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  // ==========================================================================
  // Watch
  // ==========================================================================

  // From X, every reset is held for its shortest length with the clocks
  // running. From the last release on, each output is read at every edge
  // of every clock, just before it.
  real released_ns;
  real known_ns    [OUTPUTS];
  real unknown_ns  [OUTPUTS];
  int  unknown_hits[OUTPUTS];
  string unknown_value [OUTPUTS];

  task automatic sample(real now);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown(index)) begin
        unknown_ns[index] = now;
        unknown_value[index] = output_value(index);
        known_ns[index] = -1.0;
        if (now >= released_ns) begin
          unknown_hits[index]++;
        end
      end else if (known_ns[index] < 0.0) begin
        known_ns[index] = now;
      end
    end
  endtask

  always @(posedge core_clk or posedge pix_clk or posedge mem_clk) begin
    sample($realtime);
  end

  initial begin
    int failed;
    released_ns = CORE_RESET_NS > PIX_RESET_NS ? CORE_RESET_NS : PIX_RESET_NS;
    released_ns = released_ns > MEM_RESET_NS ? released_ns : MEM_RESET_NS;
    for (int index = 0; index < OUTPUTS; index++) begin
      known_ns[index] = -1.0;
      unknown_ns[index] = -1.0;
      unknown_hits[index] = 0;
    end

    #(released_ns + WATCH_NS);
    sample($realtime);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_hits[index] > 0) begin
        failed++;
        $display("xcheck: FAIL %s unknown at %0d edges after the resets end, last at %.1f ns (%s)",
                 names[index], unknown_hits[index], unknown_ns[index], unknown_value[index]);
      end else begin
        $display("xcheck: PASS %s known from %.1f ns", names[index], known_ns[index]);
      end
    end

    if (failed > 0) begin
      $error("xcheck: FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $display("xcheck: FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("xcheck: PASS %0d control outputs known from %.1f ns to %.1f ns", OUTPUTS, released_ns,
               $realtime);
    end
    $finish;
  end

endmodule
