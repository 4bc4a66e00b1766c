// Shell-mapping dematcher slice

module smd_slice #(
  parameter int LANES = 20
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [47:0] ring_frame,
  input  logic        ring_valid,
  output logic [41:0] idx_value,
  output logic        idx_overflow,
  output logic        idx_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  // pprot is ignored, and scan_in is connected only when the chains are
  // stitched after placement
  input  logic [2:0]  pprot,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  output logic [8:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  smd_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  // Enable the assertions only once the reset has been through the
  // synchronizer, because the flops may start in any state
  logic checks_on;

  assign checks_on = rst_core_n & core_rst_n;

  smd_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .rst_n       (apb_rst_n)
  );

  // Registers and table handshake
  logic        run;
  logic [4:0]  bound;
  logic        table_request;
  logic [1:0]  table_command;
  logic [10:0] table_address;
  logic [41:0] table_data;
  logic        held;
  logic        rate_err;
  logic        table_ack;
  logic        table_error;
  logic [41:0] table_answer;
  logic        rate_clear;
  logic [7:0]  table_enable;
  logic        table_write;
  logic [7:0]  table_word;
  logic [41:0] table_write_data;

  logic [7:0][41:0] bank_data;
  logic [7:0][LANES-1:0] bank_select;

  smd_regs u_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_held     (held),
    .core_rate_err (rate_err),
    .core_rst_n    (core_rst_n),
    .core_ack      (table_ack),
    .core_error    (table_error),
    .core_data     (table_answer),
    .run           (run),
    .bound         (bound),
    .request       (table_request),
    .command       (table_command),
    .table_address (table_address),
    .table_data    (table_data)
  );

  smd_table_port u_table_port (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (table_request),
    .command         (table_command),
    .table_address   (table_address),
    .table_data      (table_data),
    .held            (held),
    .bank_data       (bank_data),
    .ack             (table_ack),
    .answer_error    (table_error),
    .answer_data     (table_answer),
    .rate_clear      (rate_clear),
    .bank_enable     (table_enable),
    .bank_write      (table_write),
    .bank_word       (table_word),
    .bank_write_data (table_write_data)
  );

  // Input stage and dispatcher
  logic             input_valid;
  logic [23:0][6:0] input_offsets;
  logic [23:0]      input_mask;
  logic             input_overflow;
  logic             downstream_busy;

  logic [LANES-1:0] dispatch_load;
  logic [23:1][6:0] dispatch_offsets;
  logic [23:1]      dispatch_mask;
  logic [7:0]       dispatch_bank;
  logic [7:0]       dispatch_address;
  logic             dispatch_overflow;
  logic             dispatch_busy;

  smd_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ring_frame      (ring_frame),
    .ring_valid      (ring_valid),
    .run             (run),
    .bound           (bound),
    .rate_clear      (rate_clear),
    .downstream_busy (downstream_busy),
    .held            (held),
    .rate_err        (rate_err),
    .out_valid       (input_valid),
    .out_offsets     (input_offsets),
    .out_mask        (input_mask),
    .out_overflow    (input_overflow)
  );

  smd_dispatch #(.LANES(LANES)) u_dispatch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid      (input_valid),
    .in_offsets    (input_offsets),
    .in_mask       (input_mask),
    .in_overflow   (input_overflow),
    .load          (dispatch_load),
    .offsets       (dispatch_offsets),
    .mask          (dispatch_mask),
    .first_bank    (dispatch_bank),
    .first_address (dispatch_address),
    .overflow      (dispatch_overflow),
    .busy          (dispatch_busy)
  );

  // Lanes
  logic [LANES-1:0][7:0]  request_bank;
  logic [LANES-1:0][7:0]  request_address;
  logic [LANES-1:0]       granted;
  logic [LANES-1:0][41:0] lane_data;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][41:0] result_value;
  logic [LANES-1:0]       result_overflow;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    smd_lane u_lane (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .checks_on       (checks_on),
      .scan_en         (scan_en),
      .load            (dispatch_load[l]),
      .load_offsets    (dispatch_offsets),
      .load_mask       (dispatch_mask),
      .load_bank       (dispatch_bank),
      .load_address    (dispatch_address),
      .load_overflow   (dispatch_overflow),
      .granted         (granted[l]),
      .read_data       (lane_data[l]),
      .request_bank    (request_bank[l]),
      .request_address (request_address[l]),
      .busy            (lane_busy[l]),
      .result_valid    (result_valid[l]),
      .result_value    (result_value[l]),
      .result_overflow (result_overflow[l])
    );
  end

  // Arbiter, crossbar and banks
  logic [LANES-1:0]            older;
  logic [7:0][LANES-1:0]       grant;
  logic [7:0]                  bank_valid;
  logic [7:0][7:0]             bank_address;
  logic [7:0][LANE_BITS-1:0]   bank_tag;

  smd_arbiter #(.LANES(LANES)) u_arbiter (
    .request_bank (request_bank),
    .older        (older),
    .grant        (grant),
    .granted      (granted)
  );

  smd_xbar #(.LANES(LANES)) u_xbar (
    .grant        (grant),
    .lane_address (request_address),
    .bank_data    (bank_data),
    .bank_select  (bank_select),
    .bank_valid   (bank_valid),
    .bank_address (bank_address),
    .bank_tag     (bank_tag),
    .lane_data    (lane_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    smd_bank #(.LANES(LANES)) u_bank (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .request_valid   (bank_valid[b]),
      .request_address (bank_address[b]),
      .request_tag     (bank_tag[b]),
      .table_enable    (table_enable[b]),
      .table_write     (table_write),
      .table_word      (table_word),
      .table_data      (table_write_data),
      .read_data       (bank_data[b]),
      .read_select     (bank_select[b])
    );
  end

  // Reorder buffer and output register
  logic rob_busy;

  smd_rob #(.LANES(LANES)) u_rob (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .checks_on      (checks_on),
    .write          (result_valid),
    .write_value    (result_value),
    .write_overflow (result_overflow),
    .older          (older),
    .busy           (rob_busy),
    .idx_valid      (idx_valid),
    .idx_value      (idx_value),
    .idx_overflow   (idx_overflow)
  );

  assign downstream_busy = dispatch_busy | (|lane_busy) | rob_busy;

endmodule
