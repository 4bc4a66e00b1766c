// APB register file

module smd_regs (
  input  logic        pclk,
  input  logic        rst_n,
  // Registers are word aligned, so the two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_held,
  input  logic        core_rate_err,
  input  logic        core_rst_n,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [41:0] core_data,
  output logic        run,
  output logic [4:0]  bound,
  output logic        request,
  output logic [1:0]  command,
  output logic [10:0] table_address,
  output logic [41:0] table_data
);

  localparam logic [9:0] WORD_CTRL = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_BOUND = 10'd2;
  localparam logic [9:0] WORD_TABLE_ADDR = 10'd3;
  localparam logic [9:0] WORD_TABLE_DATA_LO = 10'd4;
  localparam logic [9:0] WORD_TABLE_DATA_HI = 10'd5;
  localparam logic [9:0] WORD_TABLE_CMD = 10'd6;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  logic held_seen;
  logic rate_err_seen;
  logic core_rst_n_seen;
  logic ack_seen;
  logic core_reset_seen;

  // Status levels from the core
  smd_sync u_held_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_held),
    .data_out (held_seen)
  );

  smd_sync u_rate_err_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_rate_err),
    .data_out (rate_err_seen)
  );

  smd_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_seen)
  );

  smd_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  assign core_reset_seen = ~core_rst_n_seen;

  logic [9:0]  word;
  logic        open;
  logic        pending;
  logic        start;
  logic        finish;
  logic        answer;
  logic        abort;
  logic        table_allowed;
  logic        bound_legal;
  logic        command_legal;
  logic        refuse;
  logic        handshake;
  logic [1:0]  handshake_command;
  logic [31:0] read_value;
  logic [31:0] status;

  assign word = paddr[11:2];
  assign start = psel & ~open;
  assign finish = psel & penable & pready;
  // End a waiting transfer only while its access phase is still on the bus,
  // because a master may leave it when presetn falls
  assign answer = pending & request & ack_seen & psel & penable;
  assign abort = pending & core_reset_seen & psel & penable;

  assign table_allowed = ~run & held_seen & ~core_reset_seen;
  assign bound_legal = pwdata[4:0] <= 5'd23;
  assign command_legal = (pwdata[1:0] == COMMAND_WRITE) | (pwdata[1:0] == COMMAND_READ);
  assign status = {29'd0, core_reset_seen, rate_err_seen, held_seen};

  // Decide the transfer in its first cycle
  always_comb begin
    refuse = 1'b0;
    handshake = 1'b0;
    handshake_command = COMMAND_CLEAR;
    if (word > WORD_TABLE_CMD) begin
      refuse = 1'b1;
    end else if (pwrite) begin
      if (pstrb != 4'b1111) begin
        refuse = 1'b1;
      end else if (word == WORD_STATUS) begin
        if (pwdata[1]) begin
          refuse = core_reset_seen;
          handshake = ~core_reset_seen;
        end
      end else if (word == WORD_BOUND) begin
        refuse = ~table_allowed | ~bound_legal;
      end else if (word == WORD_TABLE_CMD) begin
        refuse = ~table_allowed | ~command_legal;
        handshake = table_allowed & command_legal;
        handshake_command = pwdata[1:0];
      end
    end
  end

  always_comb begin
    case (word)
      WORD_CTRL: read_value = {31'd0, run};
      WORD_STATUS: read_value = status;
      WORD_BOUND: read_value = {27'd0, bound};
      WORD_TABLE_ADDR: read_value = {21'd0, table_address};
      WORD_TABLE_DATA_LO: read_value = table_data[31:0];
      WORD_TABLE_DATA_HI: read_value = {22'd0, table_data[41:32]};
      default: read_value = '0;
    endcase
  end

  // Transfer state and APB outputs
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      open <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (start) begin
      open <= 1'b1;
      pending <= handshake;
      request <= handshake & ~ack_seen;
      pready <= ~handshake;
      pslverr <= refuse;
      prdata <= (pwrite | refuse) ? '0 : read_value;
    end else if (finish) begin
      open <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (abort) begin
      pending <= 1'b0;
      request <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (answer) begin
      pending <= 1'b0;
      request <= 1'b0;
      pready <= 1'b1;
      pslverr <= core_error;
    end else if (pending && !ack_seen) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start && handshake) begin
      command <= handshake_command;
    end
  end

  // Register writes take effect when the transfer completes
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      run <= 1'b0;
      bound <= 5'd23;
      table_address <= '0;
      table_data <= '0;
    end else if (finish && pwrite && !pslverr) begin
      case (word)
        WORD_CTRL: run <= pwdata[0];
        WORD_BOUND: bound <= pwdata[4:0];
        WORD_TABLE_ADDR: table_address <= pwdata[10:0];
        WORD_TABLE_DATA_LO: table_data[31:0] <= pwdata;
        WORD_TABLE_DATA_HI: table_data[41:32] <= pwdata[9:0];
        default: ;
      endcase
    end else if (answer && !abort && !core_error && command != COMMAND_CLEAR) begin
      table_address <= table_address + 11'd1;
      if (command == COMMAND_READ) begin
        table_data <= core_data;
      end
    end
  end

endmodule
