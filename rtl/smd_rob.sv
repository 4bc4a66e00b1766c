// Reorder buffer and output register

module smd_rob #(
  parameter int LANES = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_on,
  input  logic [LANES-1:0]       write,
  input  logic [LANES-1:0][41:0] write_value,
  input  logic [LANES-1:0]       write_overflow,
  output logic [LANES-1:0]       older,
  output logic                   busy,
  output logic                   idx_valid,
  output logic [41:0]            idx_value,
  output logic                   idx_overflow
);

  logic [LANES-1:0]       valid;
  logic [LANES-1:0][41:0] value;
  logic [LANES-1:0]       overflow;

  logic [LANES-1:0] head;
  logic [LANES-1:0] reading;
  logic [LANES-1:0] shifted;
  logic             read;
  logic [41:0]      read_value;
  logic             read_overflow;

  // Head lane from the older mask, which holds every lane at or above it
  assign shifted = {older[LANES-2:0], 1'b0};
  assign head = older & ~shifted;
  assign reading = head & valid;
  assign read = |reading;

  always_comb begin
    read_value = '0;
    read_overflow = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      read_value = read_value | (value[l] & {42{reading[l]}});
      read_overflow = read_overflow | (overflow[l] & reading[l]);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= write | (valid & ~reading);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (write[l]) begin
        value[l] <= write_value[l];
        overflow[l] <= write_overflow[l];
      end
    end
  end

  // Step the head on every read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '1;
    end else if (read) begin
      older <= (|shifted) ? shifted : '1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
      idx_value <= '0;
      idx_overflow <= 1'b0;
    end else begin
      idx_valid <= read;
      idx_value <= read_value;
      idx_overflow <= read_overflow;
    end
  end

  assign busy = (|valid) | idx_valid;

  // Check no entry is overwritten before it is read
  always @(posedge clk) begin
    if (checks_on) begin
      entry_read_before_write : assert ((write & valid & ~reading) == '0);
    end
  end

endmodule
