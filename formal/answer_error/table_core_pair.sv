// Table path and input stage beside the mutant

module table_core_pair (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             pclk,
  input  logic             presetn,
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  input  logic [47:0]      ring_frame,
  input  logic             ring_valid,
  input  logic             downstream_busy,
  input  logic [7:0][41:0] bank_data,
  output logic [31:0]      gold_prdata,
  output logic             gold_pready,
  output logic             gold_pslverr,
  output logic             gold_run,
  output logic [4:0]       gold_bound,
  output logic             gold_rate_clear,
  output logic [7:0]       gold_table_enable,
  output logic             gold_table_write,
  output logic [7:0]       gold_table_word,
  output logic [41:0]      gold_table_write_data,
  output logic             gold_input_valid,
  output logic [31:0]      mutant_prdata,
  output logic             mutant_pready,
  output logic             mutant_pslverr,
  output logic             mutant_run,
  output logic [4:0]       mutant_bound,
  output logic             mutant_rate_clear,
  output logic [7:0]       mutant_table_enable,
  output logic             mutant_table_write,
  output logic [7:0]       mutant_table_word,
  output logic [41:0]      mutant_table_write_data,
  output logic             mutant_input_valid,
  output logic             same_registers,
  output logic             apb_reset,
  output logic             port_clk,
  output logic             core_reset
);

  table_core gold (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .scan_en          (1'b0),
    .ring_frame       (ring_frame),
    .ring_valid       (ring_valid),
    .downstream_busy  (downstream_busy),
    .bank_data        (bank_data),
    .prdata           (gold_prdata),
    .pready           (gold_pready),
    .pslverr          (gold_pslverr),
    .run              (gold_run),
    .bound            (gold_bound),
    .rate_clear       (gold_rate_clear),
    .table_enable     (gold_table_enable),
    .table_write      (gold_table_write),
    .table_word       (gold_table_word),
    .table_write_data (gold_table_write_data),
    .input_valid      (gold_input_valid)
  );

  table_core_mutant mutant (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .scan_en          (1'b0),
    .ring_frame       (ring_frame),
    .ring_valid       (ring_valid),
    .downstream_busy  (downstream_busy),
    .bank_data        (bank_data),
    .prdata           (mutant_prdata),
    .pready           (mutant_pready),
    .pslverr          (mutant_pslverr),
    .run              (mutant_run),
    .bound            (mutant_bound),
    .rate_clear       (mutant_rate_clear),
    .table_enable     (mutant_table_enable),
    .table_write      (mutant_table_write),
    .table_word       (mutant_table_word),
    .table_write_data (mutant_table_write_data),
    .input_valid      (mutant_input_valid)
  );

  // Every flop and latch of both copies that the outputs depend on, to
  // start them in the same state
  assign same_registers =
      gold.u_core_reset_sync.stage1 == mutant.u_core_reset_sync.stage1 &&
      gold.u_core_reset_sync.stage2 == mutant.u_core_reset_sync.stage2 &&
      gold.u_apb_reset_sync.stage1 == mutant.u_apb_reset_sync.stage1 &&
      gold.u_apb_reset_sync.stage2 == mutant.u_apb_reset_sync.stage2 &&
      gold.u_regs.u_held_sync.stage1 == mutant.u_regs.u_held_sync.stage1 &&
      gold.u_regs.u_held_sync.stage2 == mutant.u_regs.u_held_sync.stage2 &&
      gold.u_regs.u_rate_err_sync.stage1 == mutant.u_regs.u_rate_err_sync.stage1 &&
      gold.u_regs.u_rate_err_sync.stage2 == mutant.u_regs.u_rate_err_sync.stage2 &&
      gold.u_regs.u_core_reset_sync.stage1 == mutant.u_regs.u_core_reset_sync.stage1 &&
      gold.u_regs.u_core_reset_sync.stage2 == mutant.u_regs.u_core_reset_sync.stage2 &&
      gold.u_regs.u_ack_sync.stage1 == mutant.u_regs.u_ack_sync.stage1 &&
      gold.u_regs.u_ack_sync.stage2 == mutant.u_regs.u_ack_sync.stage2 &&
      gold.u_regs.open == mutant.u_regs.open && gold.u_regs.pending == mutant.u_regs.pending &&
      gold.u_regs.request == mutant.u_regs.request && gold.u_regs.pready == mutant.u_regs.pready &&
      gold.u_regs.command == mutant.u_regs.command && gold.u_regs.run == mutant.u_regs.run &&
      gold.u_regs.bound == mutant.u_regs.bound &&
      gold.u_table_port.u_request_sync.stage1 == mutant.u_table_port.u_request_sync.stage1 &&
      gold.u_table_port.u_request_sync.stage2 == mutant.u_table_port.u_request_sync.stage2 &&
      gold.u_table_port.step == mutant.u_table_port.step &&
      gold.u_table_port.ack == mutant.u_table_port.ack &&
      gold.u_table_port.answer_error == mutant.u_table_port.answer_error_register &&
      gold.u_table_port.command_core == mutant.u_table_port.command_core &&
      gold.u_table_port.address_core == mutant.u_table_port.address_core &&
      gold.u_table_port.data_core == mutant.u_table_port.data_core &&
      gold.u_table_port.u_clock_gate.u_icg.enable_latched ==
          mutant.u_table_port.u_clock_gate.u_icg.enable_latched &&
      gold.u_input.u_run_sync.stage1 == mutant.u_input.u_run_sync.stage1 &&
      gold.u_input.u_run_sync.stage2 == mutant.u_input.u_run_sync.stage2 &&
      gold.u_input.held == mutant.u_input.held && gold.u_input.draining == mutant.u_input.draining &&
      gold.u_input.cooldown == mutant.u_input.cooldown &&
      gold.u_input.rate_err == mutant.u_input.rate_err &&
      gold.u_input.frame_valid == mutant.u_input.frame_valid &&
      gold.u_input.sum_valid == mutant.u_input.sum_valid &&
      gold.u_input.out_valid == mutant.u_input.out_valid &&
      gold.u_input.bound_core == mutant.u_input.bound_core &&
      gold.u_regs.pslverr == mutant.u_regs.pslverr &&
      gold.u_regs.prdata == mutant.u_regs.prdata &&
      gold.u_regs.table_address == mutant.u_regs.table_address &&
      gold.u_regs.table_data == mutant.u_regs.table_data;

  assign apb_reset = !gold.u_regs.rst_n;
  assign port_clk = gold.u_table_port.port_clk;
  assign core_reset = !gold.u_table_port.rst_n;

endmodule
