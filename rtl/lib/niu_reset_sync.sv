// Reset synchronizer: two stages without reset, so that the domain reset is asserted and
// released on clock edges. After the pin falls, the domain reset rises after the second
// rising edge that samples it low and is taken by every flop of the domain at the third; the
// release is taken the same way. It is a timed path from the second stage to every flop.
module niu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign reset = test_mode ? ~rst_n_in : ~stage2_n;

endmodule
