// Register file and table port

module table_path (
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
  input  logic             scan_en,
  input  logic             held,
  input  logic             rate_err,
  input  logic [7:0][41:0] bank_data,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             run,
  output logic [4:0]       bound,
  output logic             rate_clear,
  output logic [7:0]       table_enable,
  output logic             table_write,
  output logic [7:0]       table_word,
  output logic [41:0]      table_write_data
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        table_request;
  logic [1:0]  table_command;
  logic [10:0] table_address;
  logic [41:0] table_data;
  logic        table_ack;
  logic        table_error;
  logic [41:0] table_answer;

  smd_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  smd_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .rst_n       (apb_rst_n)
  );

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

endmodule
