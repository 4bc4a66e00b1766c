// Port sequence for the error answer

module answer_error_scenario (
  input          clk_core,
  input          rst_core_n,
  input          pclk,
  input          presetn,
  input  [11:0]  paddr,
  input          psel,
  input          penable,
  input          pwrite,
  input  [31:0]  pwdata,
  input  [3:0]   pstrb,
  input  [47:0]  ring_frame,
  input          ring_valid,
  input          downstream_busy,
  input  [335:0] bank_data
);

  answer_error_check #(.CORE_RUNNING(1), .APB_MASTER(1)) check (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .ring_frame      (ring_frame),
    .ring_valid      (ring_valid),
    .downstream_busy (downstream_busy),
    .bank_data       (bank_data)
  );

  // Count steps, pclk phases and pclk edges
  reg [9:0] step = 10'd0;
  reg [4:0] phase = 5'd0;
  reg [5:0] period = 6'd0;
  reg       pclk_last = 1'b0;

  always @($global_clock) begin
    step <= step + 10'd1;
    phase <= (phase == 5'd21) ? 5'd0 : phase + 5'd1;
    pclk_last <= pclk;
    if (pclk && !pclk_last) period <= period + 6'd1;
  end

  wire [5:0] now = period + (pclk && !pclk_last);

  // Run clk_core in every step and pclk at 11 core periods, rising between
  // two core edges, and present a frame in every cycle
  always @* begin
    assume (clk_core == step[0]);
    assume (pclk == (phase >= 5'd12));
    assume (ring_valid);
  end

  // Hold both resets for 8 pclk periods. Then write CTRL.run 1, 0, 1 and 0
  // back to back, rest one period and write TABLE_CMD with a read, which the
  // master holds until pready. The solver is left the frames' time in the
  // rest of the core, which decides when the core becomes held.
  always @* begin
    if (now < 8) assume (!presetn && !rst_core_n);
    if (now >= 9) assume (presetn && rst_core_n);
    assume (pstrb == 4'hf);
    case (now)
      10, 12, 14, 16: assume (psel && !penable && pwrite && paddr == 12'h000 &&
                              pwdata == {31'd0, now == 10 || now == 14});
      11, 13, 15, 17: assume (psel && penable);
      18: assume (!psel);
      19: assume (psel && !penable && pwrite && paddr == 12'h018 && pwdata == 32'd2);
      default: if (now < 10) assume (!psel);
    endcase
  end

endmodule
