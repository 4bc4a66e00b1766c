// Bank crossbar

module smd_xbar #(
  parameter int LANES = 20,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic [7:0][LANES-1:0]     grant,
  input  logic [LANES-1:0][7:0]     lane_address,
  input  logic [7:0][41:0]          bank_data,
  input  logic [7:0][LANES-1:0]     bank_select,
  output logic [7:0]                bank_valid,
  output logic [7:0][7:0]           bank_address,
  output logic [7:0][LANE_BITS-1:0] bank_tag,
  output logic [LANES-1:0][41:0]    lane_data
);

  // Select the granted address and lane number for each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = |grant[b];
      bank_address[b] = '0;
      bank_tag[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_address[b] = bank_address[b] | (lane_address[l] & {8{grant[b][l]}});
        bank_tag[b] = bank_tag[b] | (LANE_BITS'(l) & {LANE_BITS{grant[b][l]}});
      end
    end
  end

  // Return read data to the requesting lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = '0;
      for (int b = 0; b < 8; b++) begin
        lane_data[l] = lane_data[l] | (bank_data[b] & {42{bank_select[b][l]}});
      end
    end
  end

endmodule
