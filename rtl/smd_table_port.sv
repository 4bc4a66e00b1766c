// Table-load path, core side

module smd_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [1:0]       command,
  input  logic [10:0]      table_address,
  input  logic [41:0]      table_data,
  input  logic             held,
  input  logic [7:0][41:0] bank_data,
  output logic             ack,
  output logic             answer_error,
  output logic [41:0]      answer_data,
  output logic             rate_clear,
  output logic [7:0]       bank_enable,
  output logic             bank_write,
  output logic [7:0]       bank_word,
  output logic [41:0]      bank_write_data
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_ISSUE = 2'd1;
  localparam logic [1:0] STEP_WAIT = 2'd2;
  localparam logic [1:0] STEP_TAKE = 2'd3;

  logic        request_seen;
  logic        port_clk;
  logic [1:0]  step;
  logic [1:0]  command_core;
  logic [10:0] address_core;
  logic [41:0] data_core;
  logic        start;
  logic        issue;
  logic        table_access;

  smd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Keep the gate open until a started access has answered, even if the
  // request was withdrawn by an APB reset in the meantime
  smd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((request_seen ^ ack) | (step != STEP_IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  assign start = (step == STEP_IDLE) & request_seen & ~ack;
  assign issue = step == STEP_ISSUE;
  assign table_access = command_core != COMMAND_CLEAR;

  // Handshake steps
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      ack <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_ISSUE;
          end else if (!request_seen) begin
            ack <= 1'b0;
          end
        end
        STEP_ISSUE: begin
          if (table_access && held) begin
            step <= STEP_WAIT;
          end else begin
            step <= STEP_IDLE;
            ack <= 1'b1;
            answer_error <= table_access;
          end
        end
        STEP_WAIT: begin
          step <= STEP_TAKE;
        end
        default: begin
          step <= STEP_IDLE;
          ack <= 1'b1;
          answer_error <= 1'b0;
        end
      endcase
    end
  end

  // Capture the request when it is first seen, and the read word two cycles
  // after the SRAM access
  always_ff @(posedge port_clk) begin
    if (start) begin
      command_core <= command;
      address_core <= table_address;
      data_core <= table_data;
    end else if (step == STEP_TAKE && command_core == COMMAND_READ) begin
      data_core <= bank_data[address_core[10:8]];
    end
  end

  assign rate_clear = issue & (command_core == COMMAND_CLEAR);
  assign bank_write = command_core == COMMAND_WRITE;
  assign bank_word = address_core[7:0];
  assign answer_data = data_core;
  assign bank_write_data = data_core;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = issue & table_access & held & (address_core[10:8] == 3'(b));
    end
  end

endmodule
