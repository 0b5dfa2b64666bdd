// ============================================================================
// smc_sync.v   two-stage synchronizer
// ============================================================================

module smc_sync #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = 1'b0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= {WIDTH{RESET_VALUE}};
      second_stage <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
