// Table path and input stage against the answer_error mutant

module answer_error_check #(
  parameter CORE_EDGES = 11,
  parameter CORE_RUNNING = 0,
  parameter APB_MASTER = 0,
  parameter DOWNSTREAM_CYCLES = 64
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
  input  [47:0]  ring_frame,
  input          ring_valid,
  input          downstream_busy,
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
  wire        gold_input_valid, mutant_input_valid;
  wire        same_registers;
  wire        apb_reset;
  wire        port_clk;
  wire        core_reset;

  // Check once the register file and the table port have each taken their
  // reset on two edges in a row, which the reset synchronizers give only for
  // a reset pin held low. A single reset edge can come from the flops'
  // power-up state. A flop takes at an edge the reset level of the step
  // before.
  reg pclk_last = 1'b0;
  reg port_clk_last = 1'b0;
  reg apb_reset_last = 1'b0;
  reg core_reset_last = 1'b0;
  reg apb_reset_edge = 1'b0;
  reg core_reset_edge = 1'b0;
  reg apb_cleared = 1'b0;
  reg core_cleared = 1'b0;

  always @($global_clock) begin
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

  table_core_pair pair (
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
    .ring_frame              (ring_frame),
    .ring_valid              (ring_valid),
    .downstream_busy         (downstream_busy),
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
    .gold_input_valid        (gold_input_valid),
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
    .mutant_input_valid      (mutant_input_valid),
    .same_registers          (same_registers),
    .apb_reset               (apb_reset),
    .port_clk                (port_clk),
    .core_reset              (core_reset)
  );

  // Start both copies in the same state
  always @* begin
    if ($initstate) begin
      assume (same_registers);
    end
  end

  // With APB_MASTER, keep the bus to the transfers of a compliant master,
  // so that a counterexample is a sequence that a testbench can drive
  generate
    if (APB_MASTER) begin : g_master
      apb_master_rules master (
        .pclk    (pclk),
        .pready  (gold_pready),
        .psel    (psel),
        .penable (penable),
        .pwrite  (pwrite),
        .paddr   (paddr),
        .pwdata  (pwdata),
        .pstrb   (pstrb)
      );
    end
  endgenerate

  // Keep the rest of the core busy only after the input stage has handed
  // it a frame, for at most DOWNSTREAM_CYCLES edges of clk_core
  reg clk_core_last = 1'b0;
  reg [6:0] since_frame = 7'd127;

  always @($global_clock) begin
    clk_core_last <= clk_core;
    if (gold_input_valid) begin
      since_frame <= 7'd0;
    end else if (clk_core && !clk_core_last && since_frame != 7'd127) begin
      since_frame <= since_frame + 7'd1;
    end
  end

  always @* begin
    if (since_frame >= DOWNSTREAM_CYCLES) begin
      assume (!downstream_busy);
    end
  end

  // Compare the APB outputs and the controls to the core in every step, and
  // what the banks take while one is enabled
  always @* begin
    if (settled) begin
      apb_equal: assert (gold_prdata == mutant_prdata && gold_pready == mutant_pready &&
                         gold_pslverr == mutant_pslverr);
      core_equal: assert (gold_run == mutant_run && gold_bound == mutant_bound &&
                          gold_rate_clear == mutant_rate_clear &&
                          gold_table_enable == mutant_table_enable &&
                          gold_input_valid == mutant_input_valid);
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
