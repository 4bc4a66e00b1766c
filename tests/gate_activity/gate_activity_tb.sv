// Power test played on smd_slice

`timescale 1ps/1ps

module gate_activity_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [47:0] ring_frame = '0;
  logic        ring_valid = 1'b0;
  logic [41:0] idx_value;
  logic        idx_overflow;
  logic        idx_valid;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  smd_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ring_frame   (ring_frame),
    .ring_valid   (ring_valid),
    .idx_value    (idx_value),
    .idx_overflow (idx_overflow),
    .idx_valid    (idx_valid),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  longint core_edges = 0;
  longint indices = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (idx_valid === 1'b1) indices++;
  end

  always @(posedge rst_core_n) $display("power test: rst_core_n rises at %0t ps", $time);

  // Apply each change of the test's ports at its time
  initial begin : play
    string  events;
    string  port;
    longint at;
    logic [63:0] value;
    int     handle;
    int     count;
    longint changes;

    changes = 0;
    if (!$value$plusargs("events=%s", events)) $fatal(1, "power test: no +events=FILE given");
    handle = $fopen(events, "r");
    if (handle == 0) $fatal(1, "power test: cannot open %s", events);
    $display("power test: playing %s", events);

    forever begin
      count = $fscanf(handle, "%d %s %h", at, port, value);
      if (count != 3) $fatal(1, "power test: %s ends without its end line after %0d changes", events, changes);
      if (at > $time) #(at - $time);
      changes++;
      case (port)
        "clk_core":   clk_core = value[0];
        "rst_core_n": rst_core_n = value[0];
        "ring_frame": ring_frame = value[47:0];
        "ring_valid": ring_valid = value[0];
        "pclk":       pclk = value[0];
        "presetn":    presetn = value[0];
        "paddr":      paddr = value[11:0];
        "psel":       psel = value[0];
        "penable":    penable = value[0];
        "pwrite":     pwrite = value[0];
        "pwdata":     pwdata = value[31:0];
        "pstrb":      pstrb = value[3:0];
        "pprot":      pprot = value[2:0];
        "scan_en":    scan_en = value[0];
        "scan_in":    scan_in = value[8:0];
        "end": begin
          $display("power test: %0d changes, %0d indices out", changes - 1, indices);
          $display("POWER_TEST END at %0t ps, clk_core edges %0d of %0d", $time, core_edges, value);
          $fclose(handle);
          $finish;
        end
        default: $fatal(1, "power test: unknown port %s in %s", port, events);
      endcase
    end
  end

endmodule
