// Transfers of an APB4 master clocked by pclk

module apb_master_rules (
  input        pclk,
  input        pready,
  input        psel,
  input        penable,
  input        pwrite,
  input [11:0] paddr,
  input [31:0] pwdata,
  input [3:0]  pstrb
);

  reg        pclk_last = 1'b0;
  reg        pready_last = 1'b0;
  reg        psel_last = 1'b0;
  reg        penable_last = 1'b0;
  reg [48:0] request_last = 49'd0;

  wire [48:0] request = {pwrite, paddr, pwdata, pstrb};
  wire apb_edge = pclk & ~pclk_last;

  always @($global_clock) begin
    pclk_last <= pclk;
    pready_last <= pready;
    psel_last <= psel;
    penable_last <= penable;
    request_last <= request;
  end

  always @* begin
    if ($initstate) begin
      assume (!psel && !penable);
    end else if (!apb_edge) begin
      // Change the bus only at a rising edge of pclk
      assume (psel == psel_last && penable == penable_last && request == request_last);
    end else if (!psel_last) begin
      assume (!penable);
    end else if (!penable_last) begin
      // Follow the setup phase with the access phase of the same transfer
      assume (psel && penable && request == request_last);
    end else if (!pready_last) begin
      // Hold a waiting transfer
      assume (psel && penable && request == request_last);
    end else begin
      assume (!penable);
    end
  end

endmodule
