// Lane beside its mutant

module lane_pair (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             load,
  input  logic [23:1][6:0] load_offsets,
  input  logic [23:1]      load_mask,
  input  logic [7:0]       load_bank,
  input  logic [7:0]       load_address,
  input  logic             load_overflow,
  input  logic             granted,
  input  logic             read_hit,
  input  logic [41:0]      read_data,
  output logic [7:0]       gold_request_bank,
  output logic [7:0]       gold_request_address,
  output logic             gold_busy,
  output logic             gold_result_valid,
  output logic [41:0]      gold_result_value,
  output logic             gold_result_overflow,
  output logic [7:0]       mutant_request_bank,
  output logic [7:0]       mutant_request_address,
  output logic             mutant_busy,
  output logic             mutant_result_valid,
  output logic [41:0]      mutant_result_value,
  output logic             mutant_result_overflow,
  output logic             same_registers
);

  logic rst_n;

  smd_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_core_n),
    .rst_n       (rst_n)
  );

  smd_lane gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .scan_en         (1'b0),
    .load            (load),
    .load_offsets    (load_offsets),
    .load_mask       (load_mask),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_overflow   (load_overflow),
    .granted         (granted),
    .read_hit        (read_hit),
    .read_data       (read_data),
    .request_bank    (gold_request_bank),
    .request_address (gold_request_address),
    .busy            (gold_busy),
    .result_valid    (gold_result_valid),
    .result_value    (gold_result_value),
    .result_overflow (gold_result_overflow)
  );

  smd_lane_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .scan_en         (1'b0),
    .load            (load),
    .load_offsets    (load_offsets),
    .load_mask       (load_mask),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_overflow   (load_overflow),
    .granted         (granted),
    .read_hit        (read_hit),
    .read_data       (read_data),
    .request_bank    (mutant_request_bank),
    .request_address (mutant_request_address),
    .busy            (mutant_busy),
    .result_valid    (mutant_result_valid),
    .result_value    (mutant_result_value),
    .result_overflow (mutant_result_overflow)
  );

  // Every flop of the lane, to start both copies in the same state. The
  // latches of the clock gates need no entry, because they are open while
  // the clock is low.
  assign same_registers =
      gold.busy == mutant.busy && gold.retire == mutant.retire &&
      gold.request_bank == mutant.request_bank && gold.next_bank == mutant.next_bank &&
      gold.offsets == mutant.offsets && gold.result_overflow == mutant.result_overflow &&
      gold.mask == mutant.mask && gold.next_address == mutant.next_address &&
      gold.request_address == mutant.request_address && gold.read_taken == mutant.read_taken &&
      gold.read_value == mutant.read_value && gold.accumulator == mutant.accumulator;

endmodule
