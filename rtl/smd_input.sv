// Input stage

module smd_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [47:0]      ring_frame,
  input  logic             ring_valid,
  input  logic             run,
  input  logic [4:0]       bound,
  input  logic             rate_clear,
  input  logic             downstream_busy,
  output logic             held,
  output logic             rate_err,
  output logic             out_valid,
  output logic [23:0][6:0] out_offsets,
  output logic [23:0]      out_mask,
  output logic             out_overflow
);

  logic run_seen;

  // The core reset must not clear this synchronizer, so that a frame can be
  // accepted at the first edge after the reset ends
  smd_sync u_run_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (run),
    .data_out (run_seen)
  );

  logic       draining;
  logic [1:0] cooldown;
  logic [4:0] bound_core;
  logic       active;
  logic       accept;
  logic       drop;
  logic       empty;

  logic        frame_valid;
  logic [47:0] frame;

  logic             sum_valid;
  logic [23:0][1:0] sum_values;
  logic [2:0]       sum_before_two;
  logic [5:3][3:0]  sum_before_short;
  logic [23:6][4:0] sum_before;
  logic [6:0]       sum_weight;

  // Rate rule and run state
  assign active = run_seen & ~draining;
  assign accept = ring_valid & active & (cooldown == 2'd0);
  assign drop = ring_valid & active & (cooldown != 2'd0);
  assign empty = ~frame_valid & ~sum_valid & ~out_valid & ~downstream_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b1;
      draining <= 1'b0;
    end else if (held) begin
      if (run_seen) begin
        held <= 1'b0;
      end
    end else if (draining) begin
      if (empty) begin
        draining <= 1'b0;
        held <= 1'b1;
      end
    end else if (!run_seen) begin
      draining <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 2'd0;
    end else if (accept) begin
      cooldown <= 2'd3;
    end else if (cooldown != 2'd0) begin
      cooldown <= cooldown - 2'd1;
    end
  end

  // A drop in the same cycle as a clear leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_err <= 1'b0;
    end else if (drop) begin
      rate_err <= 1'b1;
    end else if (rate_clear) begin
      rate_err <= 1'b0;
    end
  end

  // Copy the bound only while held, so that it never changes under a frame
  always_ff @(posedge clk) begin
    if (held) begin
      bound_core <= bound;
    end
  end

  // Frame register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      frame <= ring_frame;
    end
  end

  // Prefix sums of ring values, Sklansky form
  logic [23:0][6:0] inclusive;

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      inclusive[p] = {5'd0, frame[2*p +: 2]};
    end
    for (int step = 1; step < 24; step = step * 2) begin
      for (int p = 0; p < 24; p++) begin
        if (((p / step) % 2) == 1) begin
          inclusive[p] = inclusive[p] + inclusive[(p / step) * step - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= frame_valid;
    end
  end

  // Keep each prefix at the width that its largest value needs, and at most
  // five bits, because only sums up to the bound are used. The sum before
  // ring 1 is the value of ring 0, so it is not stored twice.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 24; p++) begin
      sum_values[p] <= frame[2*p +: 2];
    end
    sum_before_two <= inclusive[1][2:0];
    for (int p = 3; p < 6; p++) begin
      sum_before_short[p] <= inclusive[p-1][3:0];
    end
    for (int p = 6; p < 24; p++) begin
      sum_before[p] <= inclusive[p-1][4:0];
    end
    sum_weight <= inclusive[23];
  end

  // Remaining weight, word offset and bound check
  logic             overflow;
  logic [23:0][4:0] remaining;
  logic [23:0][6:0] offsets;

  assign overflow = sum_weight > {2'd0, bound_core};

  always_comb begin
    remaining[0] = bound_core;
    remaining[1] = bound_core - {3'd0, sum_values[0]};
    remaining[2] = bound_core - {2'd0, sum_before_two};
    for (int p = 3; p < 6; p++) begin
      remaining[p] = bound_core - {1'd0, sum_before_short[p]};
    end
    for (int p = 6; p < 24; p++) begin
      remaining[p] = bound_core - sum_before[p];
    end
    for (int p = 0; p < 24; p++) begin
      offsets[p] = {2'd0, remaining[p]} + {1'd0, remaining[p], 1'd0} + {5'd0, sum_values[p]} - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_offsets <= offsets;
    out_overflow <= overflow;
    for (int p = 0; p < 24; p++) begin
      out_mask[p] <= (sum_values[p] != 2'd0) & ~overflow;
    end
  end

endmodule
