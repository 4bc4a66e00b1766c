// Lane against its lane_advance mutant

module lane_advance_check #(
  parameter RESET_EDGES = 8,
  parameter STRICT = 0
) (
  input          clk,
  input          rst_core_n,
  input          load,
  input  [160:0] load_offsets,
  input  [23:1]  load_mask,
  input  [7:0]   load_bank,
  input  [7:0]   load_address,
  input          load_overflow,
  input          granted,
  input          read_hit,
  input  [41:0]  read_data
);

  wire [7:0]  gold_request_bank, mutant_request_bank;
  wire [7:0]  gold_request_address, mutant_request_address;
  wire        gold_busy, mutant_busy;
  wire        gold_result_valid, mutant_result_valid;
  wire [41:0] gold_result_value, mutant_result_value;
  wire        gold_result_overflow, mutant_result_overflow;
  wire        same_registers;

  // The arbiter grants only a lane that requests a bank
  wire grant = STRICT ? granted : granted & (gold_request_bank != 8'd0);

  lane_pair pair (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .load                   (load),
    .load_offsets           (load_offsets),
    .load_mask              (load_mask),
    .load_bank              (load_bank),
    .load_address           (load_address),
    .load_overflow          (load_overflow),
    .granted                (grant),
    .read_hit               (read_hit),
    .read_data              (read_data),
    .gold_request_bank      (gold_request_bank),
    .gold_request_address   (gold_request_address),
    .gold_busy              (gold_busy),
    .gold_result_valid      (gold_result_valid),
    .gold_result_value      (gold_result_value),
    .gold_result_overflow   (gold_result_overflow),
    .mutant_request_bank    (mutant_request_bank),
    .mutant_request_address (mutant_request_address),
    .mutant_busy            (mutant_busy),
    .mutant_result_valid    (mutant_result_valid),
    .mutant_result_value    (mutant_result_value),
    .mutant_result_overflow (mutant_result_overflow),
    .same_registers         (same_registers)
  );

  // Start both copies in the same state, with the clock low and the reset
  // pin asserted
  always @* begin
    if ($initstate) begin
      assume (!clk && !rst_core_n);
      assume (same_registers);
    end
  end

  // Release the reset pin only after RESET_EDGES clock edges
  reg clk_last = 1'b0;
  reg rst_core_last = 1'b0;
  reg [3:0] reset_edges = 4'd0;
  wire edge_now = clk & ~clk_last;

  always @($global_clock) begin
    clk_last <= clk;
    rst_core_last <= rst_core_n;
    if (rst_core_n) begin
      reset_edges <= 4'd0;
    end else if (edge_now && reset_edges < RESET_EDGES) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always @* begin
    if (rst_core_n && !rst_core_last) begin
      assume (reset_edges >= RESET_EDGES);
    end
  end

  // Compare every output in every step. The crossbar reads the request
  // address only with a request, so it is compared then alone unless STRICT.
  always @* begin
    outputs_equal: assert (gold_request_bank == mutant_request_bank && gold_busy == mutant_busy &&
                           gold_result_valid == mutant_result_valid &&
                           gold_result_value == mutant_result_value &&
                           gold_result_overflow == mutant_result_overflow);
    if (STRICT || gold_request_bank != 8'd0) begin
      address_equal: assert (gold_request_address == mutant_request_address);
    end
  end

endmodule
