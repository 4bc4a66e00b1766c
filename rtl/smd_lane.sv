// Lane

module smd_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_on,
  input  logic             scan_en,
  input  logic             load,
  input  logic [23:1][6:0] load_offsets,
  input  logic [23:1]      load_mask,
  input  logic [7:0]       load_bank,
  input  logic [7:0]       load_address,
  input  logic             load_overflow,
  input  logic             granted,
  input  logic [41:0]      read_data,
  output logic [7:0]       request_bank,
  output logic [7:0]       request_address,
  output logic             busy,
  output logic             result_valid,
  output logic [41:0]      result_value,
  output logic             result_overflow
);

  logic lane_clk;

  // Open the gate from dispatch until the result is in the reorder buffer,
  // and during reset so that the synchronous reset reaches every flop
  smd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  logic [23:1][6:0] offsets;
  logic [23:1]      mask;
  logic [7:0]       next_bank;
  logic [7:0]       next_address;
  logic [4:0]       retire;
  logic [41:0]      read_value;
  logic [41:0]      accumulator;

  logic [23:1] found;
  logic [7:0]  search_bank;
  logic [7:0]  search_address;
  logic        advance;
  logic        last_grant;

  // Search one request ahead
  smd_ring_search #(.FIRST(1)) u_search (
    .mask    (mask),
    .offsets (offsets),
    .found   (found),
    .bank    (search_bank),
    .address (search_address)
  );

  // Request and next request
  assign advance = granted | (busy & ~|request_bank);
  assign last_grant = granted & ~|next_bank;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request_bank <= '0;
      next_bank <= '0;
      retire <= '0;
    end else if (load) begin
      busy <= 1'b1;
      request_bank <= '0;
      next_bank <= load_bank;
      retire <= {~|load_bank, 4'd0};
    end else begin
      if (advance) begin
        request_bank <= next_bank;
        next_bank <= search_bank;
      end
      retire <= {retire[3:0], last_grant};
      if (retire[4]) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (load) begin
      offsets <= load_offsets;
      mask <= load_mask;
      next_address <= load_address;
      result_overflow <= load_overflow;
    end else if (advance) begin
      request_address <= next_address;
      next_address <= search_address;
      mask <= mask & ~found;
    end
  end

  // Accumulator
  always_ff @(posedge lane_clk) begin
    read_value <= read_data;
    if (load) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + read_value;
    end
  end

  assign result_valid = retire[4];
  assign result_value = accumulator;

  // Check the lane is idle at dispatch
  always @(posedge clk) begin
    if (checks_on && load) begin
      lane_idle_at_dispatch : assert (!busy);
    end
  end

endmodule
