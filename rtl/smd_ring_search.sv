// Next non-zero ring

module smd_ring_search #(
  parameter int FIRST = 0
) (
  input  logic [23:FIRST]      mask,
  input  logic [23:FIRST][6:0] offsets,
  output logic [23:FIRST]      found,
  output logic [7:0]           bank,
  output logic [7:0]           address
);

  logic [23:0]      ring;
  logic [23:0]      lower;
  logic [23:0]      first;
  logic [6:0]       offset;
  logic [7:0]       slot_base;

  // Positions below FIRST are never searched
  assign ring = 24'(mask) << FIRST;

  // Mark every ring above a set mask bit, in five OR levels
  always_comb begin
    lower = {ring[22:0], 1'b0};
    for (int step = 1; step < 24; step = step * 2) begin
      lower = lower | (lower << step);
    end
  end

  assign first = ring & ~lower;
  assign found = first[23:FIRST];

  // Bank is the position mod 8, one-hot and zero when the mask is empty
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank[b] = first[b] | first[b+8] | first[b+16];
    end
  end

  always_comb begin
    offset = '0;
    for (int p = FIRST; p < 24; p++) begin
      offset = offset | (offsets[p] & {7{first[p]}});
    end
  end

  // Word is 72 * slot + offset, with the slot being the position div 8
  always_comb begin
    slot_base = 8'd0;
    if (|first[15:8]) begin
      slot_base = 8'd72;
    end
    if (|first[23:16]) begin
      slot_base = 8'd144;
    end
  end

  assign address = slot_base + {1'b0, offset};

endmodule
