// Behavioural model of the 128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Strict read output, +macro_strict
  // The kit's timing view lets rdata_out change at every rclk edge and says
  // nothing of what it holds, and the kit's own model gives x at an edge
  // without a read. Under +macro_strict the output takes x at such an edge,
  // and at a read of the row written at the same edge. A two-state simulator
  // turns x into 0, so it gets random data instead.
  logic strict;
  logic four_state;
  logic x_probe;

  initial begin
    strict     = $test$plusargs("macro_strict");
    x_probe    = 1'bx;
    four_state = $isunknown(x_probe);
  end

  function automatic logic [63:0] undefined_data();
    return four_state ? 64'bx : {$urandom, $urandom};
  endfunction

  // Read port, output holds while ren_in is low unless strict
  // Both clocks come from one net in this design, so a write enable seen at
  // rclk is a write at the same edge.
  always_ff @(posedge rclk) begin
    if (ren_in && !(strict && wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (strict) begin
      rdata_out <= undefined_data();
    end
  end

  // Write port, per-bit mask. A read of the same row at the same edge returns
  // the old row unless strict.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
