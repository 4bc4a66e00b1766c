// Clock and reset rules for clk_core and pclk

module two_clock_rules #(
  parameter CORE_EDGES = 11,
  parameter RESET_EDGES = 8,
  parameter CORE_RUNNING = 0
) (
  input  clk_core,
  input  pclk,
  input  rst_core_n,
  input  presetn
);

  reg clk_core_last = 1'b0;
  reg pclk_last = 1'b0;
  reg rst_core_last = 1'b0;
  reg presetn_last = 1'b0;

  wire core_edge = clk_core & ~clk_core_last;
  wire apb_edge = pclk & ~pclk_last;

  always @($global_clock) begin
    clk_core_last <= clk_core;
    pclk_last <= pclk;
    rst_core_last <= rst_core_n;
    presetn_last <= presetn;
  end

  // Start with both clocks low and both reset pins asserted
  always @* begin
    if ($initstate) begin
      assume (!clk_core && !pclk);
      assume (!rst_core_n && !presetn);
    end
  end

  // With CORE_RUNNING, toggle clk_core in every step. That is one of the
  // waveforms that the free clocks allow, and it shortens a search.
  always @* begin
    if (CORE_RUNNING && !$initstate) begin
      assume (clk_core != clk_core_last);
    end
  end

  // Require CORE_EDGES rising edges of clk_core in every pclk period. The
  // clocks are otherwise free, so any phase, any faster clk_core and edges
  // of both clocks in the same step are covered.
  reg [3:0] core_since = CORE_EDGES;
  wire [4:0] core_total = core_since + core_edge;

  always @($global_clock) begin
    if (apb_edge) begin
      core_since <= 4'd0;
    end else if (core_total < CORE_EDGES) begin
      core_since <= core_total;
    end else begin
      core_since <= CORE_EDGES;
    end
  end

  always @* begin
    if (apb_edge) begin
      assume (core_total >= CORE_EDGES);
    end
  end

  // Count the edges of each clock while each reset pin is low
  reg [3:0] core_reset_core = 4'd0;
  reg [3:0] core_reset_apb = 4'd0;
  reg [3:0] apb_reset_core = 4'd0;
  reg [3:0] apb_reset_apb = 4'd0;

  always @($global_clock) begin
    if (rst_core_n) begin
      core_reset_core <= 4'd0;
      core_reset_apb <= 4'd0;
    end else begin
      if (core_edge && core_reset_core < RESET_EDGES) core_reset_core <= core_reset_core + 4'd1;
      if (apb_edge && core_reset_apb < RESET_EDGES) core_reset_apb <= core_reset_apb + 4'd1;
    end
    if (presetn) begin
      apb_reset_core <= 4'd0;
      apb_reset_apb <= 4'd0;
    end else begin
      if (core_edge && apb_reset_core < RESET_EDGES) apb_reset_core <= apb_reset_core + 4'd1;
      if (apb_edge && apb_reset_apb < RESET_EDGES) apb_reset_apb <= apb_reset_apb + 4'd1;
    end
  end

  // Release a reset pin only after RESET_EDGES edges of both clocks
  always @* begin
    if (rst_core_n && !rst_core_last) begin
      assume (core_reset_core >= RESET_EDGES && core_reset_apb >= RESET_EDGES);
    end
    if (presetn && !presetn_last) begin
      assume (apb_reset_core >= RESET_EDGES && apb_reset_apb >= RESET_EDGES);
    end
  end

endmodule
