// Table path and one tracked table word against a mutant

module bank_check #(
  parameter CORE_EDGES = 1,
  parameter CORE_RUNNING = 0
) (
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
  input  [10:0]  tracked,
  input  [335:0] other_words
);

  wire started;

  draw_clock_rules #(.CORE_EDGES(CORE_EDGES), .CORE_RUNNING(CORE_RUNNING)) rules (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .presetn    (presetn),
    .started    (started)
  );

  wire [31:0]  gold_prdata, mutant_prdata;
  wire         gold_pready, mutant_pready;
  wire         gold_pslverr, mutant_pslverr;
  wire         gold_run, mutant_run;
  wire [4:0]   gold_bound, mutant_bound;
  wire         gold_rate_clear, mutant_rate_clear;
  wire [7:0]   gold_table_enable, mutant_table_enable;
  wire         gold_table_write, mutant_table_write;
  wire [7:0]   gold_table_word, mutant_table_word;
  wire [41:0]  gold_table_write_data, mutant_table_write_data;
  wire         gold_input_valid, mutant_input_valid;
  wire         same_registers;
  wire         port_quiet;
  wire [335:0] gold_bank_data, mutant_bank_data;

  bank_pair pair (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .pclk                    (pclk),
    .presetn                 (presetn),
    .paddr                   (paddr),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .pwdata                  (pwdata),
    .pstrb                   (pstrb),
    .ring_frame              (ring_frame),
    .ring_valid              (ring_valid),
    .downstream_busy         (downstream_busy),
    .gold_bank_data          (gold_bank_data),
    .mutant_bank_data        (mutant_bank_data),
    .gold_prdata             (gold_prdata),
    .gold_pready             (gold_pready),
    .gold_pslverr            (gold_pslverr),
    .gold_run                (gold_run),
    .gold_bound              (gold_bound),
    .gold_rate_clear         (gold_rate_clear),
    .gold_table_enable       (gold_table_enable),
    .gold_table_write        (gold_table_write),
    .gold_table_word         (gold_table_word),
    .gold_table_write_data   (gold_table_write_data),
    .gold_input_valid        (gold_input_valid),
    .mutant_prdata           (mutant_prdata),
    .mutant_pready           (mutant_pready),
    .mutant_pslverr          (mutant_pslverr),
    .mutant_run              (mutant_run),
    .mutant_bound            (mutant_bound),
    .mutant_rate_clear       (mutant_rate_clear),
    .mutant_table_enable     (mutant_table_enable),
    .mutant_table_write      (mutant_table_write),
    .mutant_table_word       (mutant_table_word),
    .mutant_table_write_data (mutant_table_write_data),
    .mutant_input_valid      (mutant_input_valid),
    .same_registers          (same_registers),
    .port_quiet              (port_quiet)
  );

  // Hold the tracked address for the whole trace
  reg [10:0] tracked_first;

  // Start with no table write stored in the port or on its way to it. From
  // any other state the mutant keeps writing a word of power-up data while
  // held, until the first table command, and that word is undefined in the
  // original as well.
  always @* begin
    if ($initstate) begin
      assume (same_registers);
      assume (port_quiet);
    end else begin
      assume (tracked == tracked_first);
    end
  end

  always @($global_clock) tracked_first <= tracked;

  // Banks of each copy. The tracked word is stored exactly, every other word
  // reads as other_words, shared by both copies. Like the SRAM, an enabled
  // access returns the word as it was before a write, on the next edge, and
  // the bank's read register passes it on one edge later.
  // The banks are frozen until the first reset is through. The SRAM holds
  // undefined words from power-up, so a word that either copy writes from
  // the unreset state of its registers is the same as another power-up
  // value, and both copies start with equal banks at the first release.
  reg [41:0]  gold_word, mutant_word;
  reg [335:0] gold_sram, mutant_sram;
  reg [335:0] gold_read, mutant_read;

  always @* begin
    if ($initstate) begin
      assume (gold_word == mutant_word);
      assume (gold_sram == mutant_sram && gold_read == mutant_read);
    end
  end

  integer b;

  always @(posedge clk_core) if (started) begin
    gold_read <= gold_sram;
    mutant_read <= mutant_sram;
    for (b = 0; b < 8; b = b + 1) begin
      if (gold_table_enable[b]) begin
        gold_sram[42*b +: 42] <= {b[2:0], gold_table_word} == tracked ? gold_word : other_words[42*b +: 42];
        if (gold_table_write && {b[2:0], gold_table_word} == tracked) gold_word <= gold_table_write_data;
      end
      if (mutant_table_enable[b]) begin
        mutant_sram[42*b +: 42] <= {b[2:0], mutant_table_word} == tracked ? mutant_word : other_words[42*b +: 42];
        if (mutant_table_write && {b[2:0], mutant_table_word} == tracked) mutant_word <= mutant_table_write_data;
      end
    end
  end

  assign gold_bank_data = gold_read;
  assign mutant_bank_data = mutant_read;

  // Compare the APB outputs and the tracked word in every step once the
  // first reset is through
  always @* begin
    if (started) begin
      apb_equal: assert (gold_prdata == mutant_prdata && gold_pready == mutant_pready &&
                         gold_pslverr == mutant_pslverr);
      word_equal: assert (gold_word == mutant_word);
    end
  end

endmodule
