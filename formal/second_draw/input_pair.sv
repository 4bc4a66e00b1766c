// Input stage beside its mutant

module input_pair (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic [47:0]      ring_frame,
  input  logic             ring_valid,
  input  logic             run,
  input  logic [4:0]       bound,
  input  logic             rate_clear,
  input  logic             downstream_busy,
  output logic [1:0]       held,
  output logic [1:0]       rate_err,
  output logic [1:0]       out_valid,
  output logic [1:0][167:0] out_offsets,
  output logic [1:0][23:0] out_mask,
  output logic [1:0]       out_overflow,
  output logic             same_registers
);

  logic rst_n;

  smd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_core_n),
    .rst_n       (rst_n)
  );

  smd_input gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_frame      (ring_frame),
    .ring_valid      (ring_valid),
    .run             (run),
    .bound           (bound),
    .rate_clear      (rate_clear),
    .downstream_busy (downstream_busy),
    .held            (held[0]),
    .rate_err        (rate_err[0]),
    .out_valid       (out_valid[0]),
    .out_offsets     (out_offsets[0]),
    .out_mask        (out_mask[0]),
    .out_overflow    (out_overflow[0])
  );

  smd_input_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_frame      (ring_frame),
    .ring_valid      (ring_valid),
    .run             (run),
    .bound           (bound),
    .rate_clear      (rate_clear),
    .downstream_busy (downstream_busy),
    .held            (held[1]),
    .rate_err        (rate_err[1]),
    .out_valid       (out_valid[1]),
    .out_offsets     (out_offsets[1]),
    .out_mask        (out_mask[1]),
    .out_overflow    (out_overflow[1])
  );

  // Start both copies in the same state
  assign same_registers =
      gold.u_run_sync.stage1 == mutant.u_run_sync.stage1 &&
      gold.u_run_sync.stage2 == mutant.u_run_sync.stage2 &&
      gold.held == mutant.held && gold.draining == mutant.draining &&
      gold.cooldown == mutant.cooldown && gold.rate_err == mutant.rate_err &&
      gold.bound_core == mutant.bound_core && gold.frame_valid == mutant.frame_valid &&
      gold.frame == mutant.frame && gold.sum_valid == mutant.sum_valid &&
      gold.sum_values == mutant.sum_values && gold.sum_before_two == mutant.sum_before_two &&
      gold.sum_before_short == mutant.sum_before_short && gold.sum_before == mutant.sum_before &&
      gold.sum_weight == mutant.sum_weight && gold.out_valid == mutant.out_valid &&
      gold.out_offsets == mutant.out_offsets && gold.out_overflow == mutant.out_overflow &&
      gold.out_mask == mutant.out_mask;

endmodule
