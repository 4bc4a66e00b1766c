// Bank arbiter

module smd_arbiter #(
  parameter int LANES = 20
) (
  input  logic [LANES-1:0][7:0] request_bank,
  input  logic [LANES-1:0]      older,
  output logic [7:0][LANES-1:0] grant,
  output logic [LANES-1:0]      granted
);

  // Grant by age, counting from the reorder buffer's head lane. Requests at
  // or above the head sit in the low half of the ordered vector, so they
  // win over the lanes below the head.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [LANES-1:0]   requests;
      logic [2*LANES-1:0] ordered;
      logic [2*LANES-1:0] lower;
      logic [2*LANES-1:0] first;

      for (int l = 0; l < LANES; l++) begin
        requests[l] = request_bank[l][b];
      end
      ordered = {requests, requests & older};

      lower = {ordered[2*LANES-2:0], 1'b0};
      for (int step = 1; step < 2 * LANES; step = step * 2) begin
        lower = lower | (lower << step);
      end
      first = ordered & ~lower;

      grant[b] = first[LANES-1:0] | first[2*LANES-1:LANES];
    end
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < 8; b++) begin
      granted = granted | grant[b];
    end
  end

endmodule
