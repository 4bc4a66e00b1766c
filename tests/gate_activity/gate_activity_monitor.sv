// Clock gate activity monitor

module gate_activity_counter #(
  parameter string GATE = "",
  parameter int    INDEX = -1,
  parameter string REST = ""
) (
  input logic armed,
  input logic clk,
  input logic gated_clk,
  input logic loads
);

  longint edges = 0;
  longint loaded = 0;
  longint opens = 0;
  longint idle = 0;

  always @(posedge clk) begin
    if (armed) begin
      edges++;
      if (loads === 1'b1) loaded++;
    end
  end

  // Count an opening as idle when its load condition is low or unknown
  always @(posedge gated_clk) begin
    if (armed) begin
      opens++;
      if (loads !== 1'b1) idle++;
    end
  end

  final begin
    string name;
    name = (INDEX < 0) ? GATE : $sformatf("%s%0d%s", GATE, INDEX, REST);
    $display("GATE_ACTIVITY gate %s edges %0d loads %0d opens %0d idle %0d", name, edges, loaded, opens, idle);
  end

endmodule


module gate_activity_census;

  initial $display("GATE_ACTIVITY instance %m");

endmodule


module gate_activity_monitor #(
  parameter int LANES = 20
) (
  input logic                  clk_core,
  input logic                  core_rst_n,
  input logic [LANES-1:0]      dispatch_load,
  input logic [LANES-1:0]      result_valid,
  input logic [7:0][LANES-1:0] bank_select
);

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_WAIT = 2'd2;
  localparam logic [1:0] COMMAND_READ = 2'd2;

  logic             armed = 1'b0;
  logic [LANES-1:0] word_arrives;
  logic [LANES-1:0] word_arrived;
  logic [7:0]       table_read_wait;
  longint           core_edges = 0;

  initial $display("GATE_ACTIVITY monitor %m");

  // Count from the edge after the first one that the core reset acts on,
  // because no register is known before it
  always @(posedge clk_core) begin
    armed <= armed | (core_rst_n === 1'b0);
    if (armed) core_edges++;
  end

  final $display("GATE_ACTIVITY end core_edges %0d", core_edges);

  // Mark a word returned to each lane by the banks themselves
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word_arrives[l] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        word_arrives[l] = word_arrives[l] | bank_select[b][l];
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      word_arrived <= '0;
    end else begin
      word_arrived <= word_arrives;
    end
  end

  // Mark the table port's wait step of a read from each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      table_read_wait[b] = (u_table_port.step == STEP_WAIT) && (u_table_port.command_core == COMMAND_READ)
                           && (u_table_port.address_core[10:8] == 3'(b));
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane_count
    gate_activity_counter #(.GATE("g_lane["), .INDEX(l), .REST("].u_lane.u_clock_gate")) u_lane (
      .armed     (armed),
      .clk       (g_lane[l].u_lane.u_clock_gate.clk),
      .gated_clk (g_lane[l].u_lane.u_clock_gate.gated_clk),
      .loads     (~core_rst_n | dispatch_load[l] | g_lane[l].u_lane.busy)
    );

    gate_activity_counter #(.GATE("g_lane["), .INDEX(l), .REST("].u_lane.u_offsets_gate")) u_offsets (
      .armed     (armed),
      .clk       (g_lane[l].u_lane.u_offsets_gate.clk),
      .gated_clk (g_lane[l].u_lane.u_offsets_gate.gated_clk),
      .loads     (dispatch_load[l])
    );

    gate_activity_counter #(.GATE("g_lane["), .INDEX(l), .REST("].u_lane.u_request_gate")) u_request (
      .armed     (armed),
      .clk       (g_lane[l].u_lane.u_request_gate.clk),
      .gated_clk (g_lane[l].u_lane.u_request_gate.gated_clk),
      .loads     (~core_rst_n | dispatch_load[l] | g_lane[l].u_lane.advance)
    );

    gate_activity_counter #(.GATE("g_lane["), .INDEX(l), .REST("].u_lane.u_read_gate")) u_read (
      .armed     (armed),
      .clk       (g_lane[l].u_lane.u_read_gate.clk),
      .gated_clk (g_lane[l].u_lane.u_read_gate.gated_clk),
      .loads     (word_arrives[l])
    );

    gate_activity_counter #(.GATE("g_lane["), .INDEX(l), .REST("].u_lane.u_sum_gate")) u_sum (
      .armed     (armed),
      .clk       (g_lane[l].u_lane.u_sum_gate.clk),
      .gated_clk (g_lane[l].u_lane.u_sum_gate.gated_clk),
      .loads     (dispatch_load[l] | word_arrived[l])
    );

    gate_activity_counter #(.GATE("u_rob.g_entry["), .INDEX(l), .REST("].u_entry_gate")) u_entry (
      .armed     (armed),
      .clk       (u_rob.g_entry[l].u_entry_gate.clk),
      .gated_clk (u_rob.g_entry[l].u_entry_gate.gated_clk),
      .loads     (result_valid[l])
    );
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank_count
    gate_activity_counter #(.GATE("g_bank["), .INDEX(b), .REST("].u_bank.u_sram_clock_gate")) u_sram (
      .armed     (armed),
      .clk       (g_bank[b].u_bank.u_sram_clock_gate.clk),
      .gated_clk (g_bank[b].u_bank.u_sram_clock_gate.gated_clk),
      .loads     (g_bank[b].u_bank.u_sram.chip_enable)
    );

    gate_activity_counter #(.GATE("g_bank["), .INDEX(b), .REST("].u_bank.u_request_gate")) u_request (
      .armed     (armed),
      .clk       (g_bank[b].u_bank.u_request_gate.clk),
      .gated_clk (g_bank[b].u_bank.u_request_gate.gated_clk),
      .loads     (|u_arbiter.grant[b])
    );

    gate_activity_counter #(.GATE("g_bank["), .INDEX(b), .REST("].u_bank.u_tag_gate")) u_tag (
      .armed     (armed),
      .clk       (g_bank[b].u_bank.u_tag_gate.clk),
      .gated_clk (g_bank[b].u_bank.u_tag_gate.gated_clk),
      .loads     (g_bank[b].u_bank.address_valid)
    );

    gate_activity_counter #(.GATE("g_bank["), .INDEX(b), .REST("].u_bank.u_read_gate")) u_read (
      .armed     (armed),
      .clk       (g_bank[b].u_bank.u_read_gate.clk),
      .gated_clk (g_bank[b].u_bank.u_read_gate.gated_clk),
      .loads     (g_bank[b].u_bank.sram_valid | table_read_wait[b])
    );
  end

  // Reorder buffer output, input stage, dispatcher and table port
  gate_activity_counter #(.GATE("u_rob.u_output_gate")) u_rob_output (
    .armed     (armed),
    .clk       (u_rob.u_output_gate.clk),
    .gated_clk (u_rob.u_output_gate.gated_clk),
    .loads     (~core_rst_n | u_rob.read | u_rob.idx_valid)
  );

  gate_activity_counter #(.GATE("u_input.u_frame_gate")) u_input_frame (
    .armed     (armed),
    .clk       (u_input.u_frame_gate.clk),
    .gated_clk (u_input.u_frame_gate.gated_clk),
    .loads     (u_input.accept)
  );

  gate_activity_counter #(.GATE("u_input.u_sum_gate")) u_input_sum (
    .armed     (armed),
    .clk       (u_input.u_sum_gate.clk),
    .gated_clk (u_input.u_sum_gate.gated_clk),
    .loads     (u_input.frame_valid)
  );

  gate_activity_counter #(.GATE("u_input.u_out_gate")) u_input_out (
    .armed     (armed),
    .clk       (u_input.u_out_gate.clk),
    .gated_clk (u_input.u_out_gate.gated_clk),
    .loads     (u_input.sum_valid)
  );

  gate_activity_counter #(.GATE("u_dispatch.u_frame_gate")) u_dispatch_frame (
    .armed     (armed),
    .clk       (u_dispatch.u_frame_gate.clk),
    .gated_clk (u_dispatch.u_frame_gate.gated_clk),
    .loads     (u_dispatch.in_valid)
  );

  gate_activity_counter #(.GATE("u_table_port.u_clock_gate")) u_table_port_count (
    .armed     (armed),
    .clk       (u_table_port.u_clock_gate.clk),
    .gated_clk (u_table_port.u_clock_gate.gated_clk),
    .loads     (~core_rst_n | (u_table_port.step != STEP_IDLE) | u_table_port.start
                | (u_table_port.ack & ~u_table_port.request_seen))
  );

endmodule


bind smd_slice gate_activity_monitor #(.LANES(LANES)) u_gate_activity (
  .clk_core      (clk_core),
  .core_rst_n    (core_rst_n),
  .dispatch_load (dispatch_load),
  .result_valid  (result_valid),
  .bank_select   (bank_select)
);

bind smd_clock_gate gate_activity_census u_gate_census ();
