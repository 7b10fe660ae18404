// Reset synchronizer, active-low port to active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;

  // Plain flops without a reset pin, since the scan flops have none
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n_in;
    reset       <= first_stage;
  end

endmodule
