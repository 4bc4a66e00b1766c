// Dispatcher

module smd_dispatch #(
  parameter int LANES = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [23:0][6:0] in_offsets,
  input  logic [23:0]      in_mask,
  input  logic             in_overflow,
  output logic [LANES-1:0] load,
  output logic [23:1][6:0] offsets,
  output logic [23:1]      mask,
  output logic [7:0]       first_bank,
  output logic [7:0]       first_address,
  output logic             overflow,
  output logic             busy
);

  logic [LANES-1:0] pointer;
  // Ring 0 can only be the first request, so the lanes get rings 1 to 23
  // and the lowest found bit is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]      found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       bank;
  logic [7:0]       address;

  // Find the first request here, so that the lane can present it at once
  smd_ring_search u_first (
    .mask    (in_mask),
    .offsets (in_offsets),
    .found   (found),
    .bank    (bank),
    .address (address)
  );

  // Frame k goes to lane k mod LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= LANES'(1);
      load <= '0;
    end else begin
      load <= pointer & {LANES{in_valid}};
      if (in_valid) begin
        pointer <= {pointer[LANES-2:0], pointer[LANES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    offsets <= in_offsets[23:1];
    mask <= in_mask[23:1] & ~found[23:1];
    first_bank <= bank;
    first_address <= address;
    overflow <= in_overflow;
  end

  assign busy = |load;

endmodule
