// Lane as the arbiter and crossbar see it

module lane_view (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [23:1][6:0] load_offsets,
  input  logic [23:1]      load_mask,
  input  logic [7:0]       load_bank,
  input  logic [7:0]       load_address,
  input  logic             load_overflow,
  input  logic             granted,
  input  logic             read_hit,
  input  logic [41:0]      read_data,
  output logic [7:0]       request_bank,
  output logic [7:0]       request_address,
  output logic             busy,
  output logic             result_valid,
  output logic [41:0]      result_value,
  output logic             result_overflow
);

  logic [7:0] lane_address;

  // Grant only a lane that requests a bank, as the arbiter does, and show
  // the address only with a request, as the crossbar reads it
  smd_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .scan_en         (scan_en),
    .load            (load),
    .load_offsets    (load_offsets),
    .load_mask       (load_mask),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_overflow   (load_overflow),
    .granted         (granted & |request_bank),
    .read_hit        (read_hit),
    .read_data       (read_data),
    .request_bank    (request_bank),
    .request_address (lane_address),
    .busy            (busy),
    .result_valid    (result_valid),
    .result_value    (result_value),
    .result_overflow (result_overflow)
  );

  assign request_address = |request_bank ? lane_address : 8'd0;

endmodule
