// Table path against its step_take mutant

module step_take_check #(
  parameter CORE_EDGES = 7,
  parameter CORE_RUNNING = 0,
  parameter LEMMA = 0,
  parameter HELPERS = 1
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

  two_clock_rules #(.CORE_EDGES(CORE_EDGES), .CORE_RUNNING(CORE_RUNNING)) rules (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .presetn    (presetn)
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
  wire        same_control;
  wire        same_answer;
  wire        same_data;
  wire        differ;
  wire        answer_taken;
  wire        bank_written;
  wire        apb_reset;
  wire        port_clk;
  wire        core_reset;

  // Check once the register file and the table port have each taken their
  // reset on two edges in a row, which the reset synchronizers give only for
  // a reset pin held low. A single reset edge can come from the flops'
  // power-up state. A flop takes at an edge the values of the step before,
  // so the checks below read those.
  reg pclk_last = 1'b0;
  reg port_clk_last = 1'b0;
  reg apb_reset_last = 1'b0;
  reg core_reset_last = 1'b0;
  reg apb_reset_edge = 1'b0;
  reg core_reset_edge = 1'b0;
  reg apb_cleared = 1'b0;
  reg core_cleared = 1'b0;
  reg answer_taken_last = 1'b0;
  reg differ_last = 1'b0;

  always @($global_clock) begin
    answer_taken_last <= answer_taken;
    differ_last <= differ;
    pclk_last <= pclk;
    port_clk_last <= port_clk;
    apb_reset_last <= apb_reset;
    core_reset_last <= core_reset;
    if (pclk && !pclk_last) begin
      apb_reset_edge <= apb_reset_last;
      if (apb_reset_last && apb_reset_edge) apb_cleared <= 1'b1;
    end
    if (port_clk && !port_clk_last) begin
      core_reset_edge <= core_reset_last;
      if (core_reset_last && core_reset_edge) core_cleared <= 1'b1;
    end
  end

  wire settled = apb_cleared && core_cleared;
  wire answer_edge = pclk && !pclk_last && answer_taken_last;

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
    .apb_cleared             (apb_cleared),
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
    .same_registers          (same_registers),
    .same_control            (same_control),
    .same_answer             (same_answer),
    .same_data               (same_data),
    .differ                  (differ),
    .answer_taken            (answer_taken),
    .bank_written            (bank_written),
    .apb_reset               (apb_reset),
    .port_clk                (port_clk),
    .core_reset              (core_reset)
  );

  // Start both copies in the same state
  always @* begin
    if (!LEMMA && $initstate) begin
      assume (same_registers);
    end
  end

  // The lemma, on the design alone: the register file stays in reset until
  // the table port has taken its reset, and once both have, the register
  // file never takes the answer, nor is a bank written, while the data
  // registers may differ. The proof assumes it.
  always @* begin
    if (LEMMA) begin
      reset_order: assert (!apb_cleared || core_cleared || apb_reset);
    end else begin
      assume (!apb_cleared || core_cleared || apb_reset);
    end
    if (settled) begin
      if (LEMMA) begin
        answer_while_equal: assert (!(answer_edge && differ_last));
        write_while_equal: assert (!(bank_written && differ));
      end else begin
        assume (!(answer_edge && differ_last));
        assume (!(bank_written && differ));
      end
    end
  end

  // Hold the two copies equal flop by flop, but for the table port's data
  // register where it may differ and the register file's read word before
  // its first reset, so that the proof is inductive
  always @* begin
    if (!LEMMA && HELPERS) begin
      control_equal: assert (same_control);
      if (!differ) begin
        data_equal: assert (same_data);
      end
      if (apb_cleared) begin
        answer_equal: assert (same_answer);
      end
    end
  end

  // Compare the APB outputs and the controls to the core in every step, and
  // what the banks take while one is enabled
  always @* begin
    if (!LEMMA && settled) begin
      apb_equal: assert (gold_prdata == mutant_prdata && gold_pready == mutant_pready &&
                         gold_pslverr == mutant_pslverr);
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
