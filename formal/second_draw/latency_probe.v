// Table command latency of the register file against a mutant

module latency_probe #(
  parameter CORE_HALF = 1,
  parameter APB_HALF = 11,
  parameter RESET_EDGES = 9
);

  // Fixed clocks, 11 core periods in each pclk period, and both reset pins
  // released together after RESET_EDGES pclk edges
  reg [15:0] time_step = 16'd0;
  reg [7:0]  core_phase = 8'd0;
  reg [7:0]  apb_phase = 8'd0;
  reg [7:0]  apb_edges = 8'd0;
  reg        clk_core = 1'b0;
  reg        pclk = 1'b0;

  always @($global_clock) begin
    time_step <= time_step + 16'd1;
    core_phase <= core_phase == CORE_HALF - 1 ? 8'd0 : core_phase + 8'd1;
    if (core_phase == CORE_HALF - 1) clk_core <= ~clk_core;
    apb_phase <= apb_phase == APB_HALF - 1 ? 8'd0 : apb_phase + 8'd1;
    if (apb_phase == APB_HALF - 1) begin
      pclk <= ~pclk;
      if (!pclk) apb_edges <= apb_edges + 8'd1;
    end
  end

  wire resets_n = apb_edges >= RESET_EDGES;

  // One master for each copy
  wire        gold_psel, gold_penable, gold_pwrite, gold_pready, gold_finished;
  wire [11:0] gold_paddr;
  wire [31:0] gold_pwdata;
  wire [7:0]  gold_write_cycles, gold_read_cycles;
  wire        mutant_psel, mutant_penable, mutant_pwrite, mutant_pready, mutant_finished;
  wire [11:0] mutant_paddr;
  wire [31:0] mutant_pwdata;
  wire [7:0]  mutant_write_cycles, mutant_read_cycles;

  apb_script gold_master (
    .pclk         (pclk),
    .pready       (gold_pready),
    .psel         (gold_psel),
    .penable      (gold_penable),
    .pwrite       (gold_pwrite),
    .paddr        (gold_paddr),
    .pwdata       (gold_pwdata),
    .write_cycles (gold_write_cycles),
    .read_cycles  (gold_read_cycles),
    .finished     (gold_finished)
  );

  apb_script mutant_master (
    .pclk         (pclk),
    .pready       (mutant_pready),
    .psel         (mutant_psel),
    .penable      (mutant_penable),
    .pwrite       (mutant_pwrite),
    .paddr        (mutant_paddr),
    .pwdata       (mutant_pwdata),
    .write_cycles (mutant_write_cycles),
    .read_cycles  (mutant_read_cycles),
    .finished     (mutant_finished)
  );

  table_path gold (
    .clk_core (clk_core), .rst_core_n (resets_n), .pclk (pclk), .presetn (resets_n),
    .paddr (gold_paddr), .psel (gold_psel), .penable (gold_penable), .pwrite (gold_pwrite),
    .pwdata (gold_pwdata), .pstrb (4'hf), .scan_en (1'b0), .held (1'b1), .rate_err (1'b0),
    .bank_data (336'd0), .prdata (), .pready (gold_pready), .pslverr (), .run (), .bound (),
    .rate_clear (), .table_enable (), .table_write (), .table_word (), .table_write_data ()
  );

  table_path_mutant mutant (
    .clk_core (clk_core), .rst_core_n (resets_n), .pclk (pclk), .presetn (resets_n),
    .paddr (mutant_paddr), .psel (mutant_psel), .penable (mutant_penable), .pwrite (mutant_pwrite),
    .pwdata (mutant_pwdata), .pstrb (4'hf), .scan_en (1'b0), .held (1'b1), .rate_err (1'b0),
    .bank_data (336'd0), .prdata (), .pready (mutant_pready), .pslverr (), .run (), .bound (),
    .rate_clear (), .table_enable (), .table_write (), .table_word (), .table_write_data ()
  );

  // Stop the trace once both copies have finished both transfers
  always @* begin
    both_finished: assert (!(gold_finished && mutant_finished));
  end

endmodule
