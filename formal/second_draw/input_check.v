// Input stage against a mutant

module input_check #(
  parameter RESET_EDGES = 8
) (
  input          clk,
  input          rst_core_n,
  input  [47:0]  ring_frame,
  input          ring_valid,
  input          run,
  input  [4:0]   bound,
  input          rate_clear,
  input          downstream_busy
);

  wire [1:0]       held, rate_err, out_valid, out_overflow;
  wire [335:0]     out_offsets;
  wire [47:0]      out_mask;
  wire             same_registers;

  input_pair pair (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .ring_frame      (ring_frame),
    .ring_valid      (ring_valid),
    .run             (run),
    .bound           (bound),
    .rate_clear      (rate_clear),
    .downstream_busy (downstream_busy),
    .held            (held),
    .rate_err        (rate_err),
    .out_valid       (out_valid),
    .out_offsets     (out_offsets),
    .out_mask        (out_mask),
    .out_overflow    (out_overflow),
    .same_registers  (same_registers)
  );

  // Start both copies in the same state, with the clock low and the reset
  // pin asserted
  always @* begin
    if ($initstate) begin
      assume (!clk && !rst_core_n);
      assume (same_registers);
    end
  end

  // Release the reset pin only after RESET_EDGES clock edges
  reg clk_last = 1'b0;
  reg rst_core_last = 1'b0;
  reg released = 1'b0;
  reg [3:0] reset_edges = 4'd0;
  wire edge_now = clk & ~clk_last;

  always @($global_clock) begin
    clk_last <= clk;
    rst_core_last <= rst_core_n;
    if (rst_core_n) released <= 1'b1;
    if (rst_core_n) begin
      reset_edges <= 4'd0;
    end else if (edge_now && reset_edges < RESET_EDGES) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always @* begin
    if (rst_core_n && !rst_core_last) begin
      assume (reset_edges >= RESET_EDGES);
    end
  end

  // Compare every output in every step once the first reset is through
  always @* begin
    if (released || rst_core_n) begin
      outputs_equal: assert (held[0] == held[1] && rate_err[0] == rate_err[1] &&
                             out_valid[0] == out_valid[1] &&
                             out_offsets[167:0] == out_offsets[335:168] &&
                             out_mask[23:0] == out_mask[47:24] &&
                             out_overflow[0] == out_overflow[1]);
    end
  end

endmodule
