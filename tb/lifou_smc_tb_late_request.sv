// ============================================================================
// lifou_smc_tb_late_request.sv   late reset request at the FIFOs' far halves
// ============================================================================

`timescale 1ns/1ps

// Bound into every FIFO of the design, so that a far half's synchronizer
// takes its reset request lifou_smc_tb.request_delay_ns later than the
// pointers beside it. A netlist has no FIFO module, and the bind then adds
// nothing.
module lifou_smc_tb_late_request (
  input wire rd_far_request,
  input wire wr_far_request
);

  logic rd_late = 1'b0;
  logic wr_late = 1'b0;

  always @(rd_far_request)
    rd_late <= #(lifou_smc_tb.request_delay_ns) rd_far_request;

  always @(wr_far_request)
    wr_late <= #(lifou_smc_tb.request_delay_ns) wr_far_request;

  // The force is made again at every change, since its value is a variable
  initial forever begin
    if (lifou_smc_tb.request_delay_ns > 0.0) begin
      force u_rd_request_sync.data_in = rd_late;
      force u_wr_request_sync.data_in = wr_late;
    end else begin
      release u_rd_request_sync.data_in;
      release u_wr_request_sync.data_in;
    end
    @(rd_late or wr_late or lifou_smc_tb.request_delay_ns);
  end

endmodule

bind smc_afifo lifou_smc_tb_late_request u_late_request (
  .rd_far_request (rd_far_request),
  .wr_far_request (wr_far_request)
);
