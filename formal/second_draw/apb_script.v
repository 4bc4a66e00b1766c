// Scripted APB master for the latency probe

module apb_script #(
  parameter START_EDGE = 16
) (
  input             pclk,
  input             pready,
  output reg        psel = 1'b0,
  output reg        penable = 1'b0,
  output reg        pwrite = 1'b0,
  output reg [11:0] paddr = 12'd0,
  output reg [31:0] pwdata = 32'd0,
  output reg [7:0]  write_cycles = 8'd0,
  output reg [7:0]  read_cycles = 8'd0,
  output reg        finished = 1'b0
);

  reg       pclk_last = 1'b0;
  reg       pready_last = 1'b0;
  reg [7:0] edges = 8'd0;
  reg [7:0] cycles = 8'd0;
  reg [1:0] transfer = 2'd0;

  // Drive the bus one step after each rising edge of pclk, so the register
  // file samples the values of the cycle before. The register file's
  // outputs change in the step of the edge, so pready is taken from the
  // step before it.
  always @($global_clock) begin
    pclk_last <= pclk;
    pready_last <= pready;
    if (pclk && !pclk_last) begin
      edges <= edges + 8'd1;
      if (psel) cycles <= cycles + 8'd1;

      // Start a table write, then a table read, each with command word 0x18
      if (!psel && !finished && edges >= START_EDGE && transfer < 2'd2) begin
        psel <= 1'b1;
        pwrite <= 1'b1;
        paddr <= 12'h018;
        pwdata <= transfer == 2'd0 ? 32'd1 : 32'd2;
        cycles <= 8'd0;
      end else if (psel && !penable) begin
        penable <= 1'b1;
      end else if (psel && penable && pready_last) begin
        psel <= 1'b0;
        penable <= 1'b0;
        transfer <= transfer + 2'd1;
        if (transfer == 2'd0) write_cycles <= cycles + 8'd1;
        if (transfer == 2'd1) begin
          read_cycles <= cycles + 8'd1;
          finished <= 1'b1;
        end
      end
    end
  end

endmodule
