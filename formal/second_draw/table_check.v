// Table path against a mutant

module table_check #(
  parameter CORE_EDGES = 1,
  parameter CORE_RUNNING = 0,
  parameter COMPARE_CORE = 1
) (
  input          clk_core,
  input          rst_core_n,
  input          pclk,
  input          presetn,
  input  [11:0]  paddr,
  input          psel,
  input          penable,
  input          pwrite,
  input  [31:0]  pwdata,
  input  [3:0]   pstrb,
  input          held,
  input          rate_err,
  input  [335:0] bank_data
);

  wire started;

  draw_clock_rules #(.CORE_EDGES(CORE_EDGES), .CORE_RUNNING(CORE_RUNNING)) rules (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .presetn    (presetn),
    .started    (started)
  );

  wire [31:0] gold_prdata, mutant_prdata;
  wire        gold_pready, mutant_pready;
  wire        gold_pslverr, mutant_pslverr;
  wire        gold_run, mutant_run;
  wire [4:0]  gold_bound, mutant_bound;
  wire        gold_rate_clear, mutant_rate_clear;
  wire [7:0]  gold_table_enable, mutant_table_enable;
  wire        gold_table_write, mutant_table_write;
  wire [7:0]  gold_table_word, mutant_table_word;
  wire [41:0] gold_table_write_data, mutant_table_write_data;
  wire        same_registers;

  table_pair pair (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .pclk                    (pclk),
    .presetn                 (presetn),
    .paddr                   (paddr),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .pwdata                  (pwdata),
    .pstrb                   (pstrb),
    .held                    (held),
    .rate_err                (rate_err),
    .bank_data               (bank_data),
    .gold_prdata             (gold_prdata),
    .gold_pready             (gold_pready),
    .gold_pslverr            (gold_pslverr),
    .gold_run                (gold_run),
    .gold_bound              (gold_bound),
    .gold_rate_clear         (gold_rate_clear),
    .gold_table_enable       (gold_table_enable),
    .gold_table_write        (gold_table_write),
    .gold_table_word         (gold_table_word),
    .gold_table_write_data   (gold_table_write_data),
    .mutant_prdata           (mutant_prdata),
    .mutant_pready           (mutant_pready),
    .mutant_pslverr          (mutant_pslverr),
    .mutant_run              (mutant_run),
    .mutant_bound            (mutant_bound),
    .mutant_rate_clear       (mutant_rate_clear),
    .mutant_table_enable     (mutant_table_enable),
    .mutant_table_write      (mutant_table_write),
    .mutant_table_word       (mutant_table_word),
    .mutant_table_write_data (mutant_table_write_data),
    .same_registers          (same_registers)
  );

  // Start both copies in the same state
  always @* begin
    if ($initstate) begin
      assume (same_registers);
    end
  end

  // Compare the APB outputs and the controls to the core in every step once
  // the first reset is through, and what the banks take while one is enabled.
  // Without COMPARE_CORE only the APB outputs are compared, so that a
  // counterexample shows the first difference at the pins.
  always @* begin
    if (started) begin
      apb_equal: assert (gold_prdata == mutant_prdata && gold_pready == mutant_pready &&
                         gold_pslverr == mutant_pslverr);
    end
    if (started && COMPARE_CORE) begin
      core_equal: assert (gold_run == mutant_run && gold_bound == mutant_bound &&
                          gold_rate_clear == mutant_rate_clear &&
                          gold_table_enable == mutant_table_enable);
      if (gold_table_enable != 8'd0) begin
        bank_access_equal: assert (gold_table_write == mutant_table_write &&
                                   gold_table_word == mutant_table_word);
        if (gold_table_write) begin
          bank_write_equal: assert (gold_table_write_data == mutant_table_write_data);
        end
      end
    end
  end

endmodule
