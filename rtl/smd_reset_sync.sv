// Reset synchronizer

module smd_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert and release on clock edges alike, because no scan flop of the kit
  // has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
