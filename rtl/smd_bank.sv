// Table bank

module smd_bank #(
  parameter int LANES = 20,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 request_valid,
  input  logic [7:0]           request_address,
  input  logic [LANE_BITS-1:0] request_tag,
  input  logic                 table_enable,
  input  logic                 table_write,
  input  logic [7:0]           table_word,
  input  logic [41:0]          table_data,
  output logic [41:0]          read_data,
  output logic [LANES-1:0]     read_select
);

  logic                 address_valid;
  logic [7:0]           address;
  logic [LANE_BITS-1:0] address_tag;
  logic                 sram_valid;
  logic [LANE_BITS-1:0] sram_tag;
  // Bits 63:42 of every word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          sram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bank address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    address <= request_address;
    address_tag <= request_tag;
  end

  // Table loads come only while the datapath is held, so they never meet a
  // lane request
  smd_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (address_valid | table_enable),
    .write_enable (table_enable & table_write),
    .address      (table_enable ? table_word : address),
    .write_data   ({22'd0, table_data}),
    .read_data    (sram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_tag <= address_tag;
  end

  // Bank read register, with the requesting lane decoded one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        read_select[l] <= sram_valid & (sram_tag == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= sram_data[41:0];
  end

endmodule
