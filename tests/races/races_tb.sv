// ============================================================
// races_tb.sv  Transmit path trace for RTL and netlist runs
// ============================================================
`timescale 1ns / 1ps

module tb;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  localparam realtime CORE_HALF = 0.444445;
  localparam realtime LINE_HALF = 0.588235;
  localparam realtime AHB_HALF  = 1.0;

  // Inputs change this long after the edge of their clock
  localparam realtime DRIVE = 0.2;

  localparam logic [31:0] IDLE     = 32'hBC95B5B5;
  localparam logic [31:0] SOF_I3   = 32'hBCB55656;
  localparam logic [31:0] EOF_N    = 32'hBC95D5D5;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] STATUS   = 12'h008;
  localparam logic [31:0] HOLD     = 32'h1;
  localparam logic [31:0] RATE     = 32'h2;

  logic    clk_core = 1'b0;
  logic    rx_clk_a = 1'b0;
  logic    rx_clk_b = 1'b0;
  logic    tx_ref   = 1'b0;
  logic    hclk     = 1'b0;
  realtime rx_half  = LINE_HALF;

  initial forever #(CORE_HALF) clk_core = ~clk_core;
  initial forever #(AHB_HALF)  hclk     = ~hclk;
  initial begin
    #0.050;
    forever #(rx_half) rx_clk_a = ~rx_clk_a;
  end
  initial begin
    #0.170;
    forever #(rx_half) rx_clk_b = ~rx_clk_b;
  end
  initial begin
    #0.290;
    forever #(LINE_HALF) tx_ref = ~tx_ref;
  end

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------
  logic        core_rst_n = 1'b1;
  logic        hresetn    = 1'b1;
  logic        rx_rst_a_n = 1'b1;
  logic        rx_rst_b_n = 1'b1;
  logic        tx_rst_n   = 1'b1;

  logic [63:0] a_rx_data  = {IDLE, IDLE};
  logic [1:0]  a_rx_ctrl  = 2'b11;
  logic        a_rx_valid = 1'b1;
  logic [63:0] b_rx_data  = {IDLE, IDLE};
  logic [1:0]  b_rx_ctrl  = 2'b11;
  logic        b_rx_valid = 1'b1;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;

  wire  [63:0] a_tx_data;
  wire  [1:0]  a_tx_ctrl;
  wire         a_tx_valid;
  wire         a_tx_clk;
  wire  [63:0] b_tx_data;
  wire  [1:0]  b_tx_ctrl;
  wire         b_tx_valid;
  wire         b_tx_clk;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] trig_ab;
  wire  [15:0] trig_ba;
  wire  [15:0] scan_out;

  aardwolf_jam dut (.*);

  // ------------------------------------------------------------
  // Frame source on both receive ports
  // ------------------------------------------------------------
  // Frames of 9 to 29 words with a gap of IDLE words, the same stream on both
  // ports with port B a few beats behind. The CRC word is not computed, so
  // each frame is forwarded and counted as a CRC error.
  logic [31:0] words_a [$];
  logic        kinds_a [$];
  logic [31:0] words_b [$];
  logic        kinds_b [$];
  int          frame_a = 0;
  int          frame_b = 7;

  task automatic add_frame(ref logic [31:0] words [$], ref logic kinds [$], input int number);
    int payload = (number * 7) % 21;
    words.push_back(SOF_I3);
    kinds.push_back(1'b1);
    for (int index = 0; index < 6 + payload + 1; index++) begin
      words.push_back({number[7:0], 8'(index), 16'(number * 131 + index)});
      kinds.push_back(1'b0);
    end
    words.push_back(EOF_N);
    kinds.push_back(1'b1);
    for (int index = 0; index < 3 + number % 4; index++) begin
      words.push_back(IDLE);
      kinds.push_back(1'b1);
    end
  endtask

  always @(posedge rx_clk_a) begin
    #(DRIVE);
    while (words_a.size() < 2) begin
      add_frame(words_a, kinds_a, frame_a);
      frame_a++;
    end
    a_rx_data = {words_a[1], words_a[0]};
    a_rx_ctrl = {kinds_a[1], kinds_a[0]};
    repeat (2) begin
      void'(words_a.pop_front());
      void'(kinds_a.pop_front());
    end
  end

  always @(posedge rx_clk_b) begin
    #(DRIVE);
    while (words_b.size() < 2) begin
      add_frame(words_b, kinds_b, frame_b);
      frame_b++;
    end
    b_rx_data = {words_b[1], words_b[0]};
    b_rx_ctrl = {kinds_b[1], kinds_b[0]};
    repeat (2) begin
      void'(words_b.pop_front());
      void'(kinds_b.pop_front());
    end
  end

  // ------------------------------------------------------------
  // AHB master
  // ------------------------------------------------------------
  // Every access takes a fixed number of hclk cycles whatever the slave
  // answers, so that both runs get the same stimulus at the same times.
  localparam int ACCESS_CYCLES = 64;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1 || waits == ACCESS_CYCLES - 2)
        break;
      waits++;
    end
    rdata = ahb_hrdata;
    repeat (ACCESS_CYCLES - 2 - waits) @(posedge hclk);
  endtask

  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, CTRL, value, unused);
  endtask

  task automatic log_status(string step);
    logic [31:0] value;
    ahb_access(1'b0, STATUS, '0, value);
    $fdisplay(trace, "# %0.3f ns %s status %h", $realtime, step, value);
  endtask

  // ------------------------------------------------------------
  // Trace
  // ------------------------------------------------------------
  // Ports are sampled 0.4 ns after each tx_ref edge, both phases, by then the
  // outputs of either run have settled.
  localparam realtime SAMPLE = 0.4;

  int   trace;
  int   lines = 0;
  bit   tracing = 1'b0;
  int   cycle = 0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "races.trace";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "races: cannot write %s", path);
  end

  always @(tx_ref) begin
    logic level;
    level = tx_ref;
    #(SAMPLE);
    if (tracing) begin
      $fdisplay(trace, "%0d %b  %b %b %b %h  %b %b %b %h", cycle, level,
                a_tx_clk, a_tx_valid, a_tx_ctrl, a_tx_data,
                b_tx_clk, b_tx_valid, b_tx_ctrl, b_tx_data);
      lines++;
    end
    if (!level)
      cycle++;
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  // Each rate change is moved by a fraction of a tx_ref period against the
  // last, so that the request reaches the generators in both phases of the
  // divider.
  localparam int CHANGES = 8;

  function automatic logic [31:0] rate_bit(bit half);
    return half ? RATE : 32'h0;
  endfunction

  task automatic change_rate(bit half, int step);
    write_ctrl(HOLD | rate_bit(!half));
    #(600.0);
    write_ctrl(HOLD | rate_bit(half));
    #(900.0 + 0.37 * step);
    log_status(half ? "to 32GFC" : "to 64GFC");
    rx_half = half ? 2 * LINE_HALF : LINE_HALF;
    #(200.0);
    write_ctrl(rate_bit(half));
    #(1500.0);
  endtask

  initial begin
    #0.010;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    rx_rst_a_n = 1'b0;
    rx_rst_b_n = 1'b0;
    tx_rst_n   = 1'b0;
    #(32.0);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    rx_rst_a_n = 1'b1;
    rx_rst_b_n = 1'b1;
    tx_rst_n   = 1'b1;
    #(200.0);
    tracing = 1'b1;
    $fdisplay(trace, "# %0.3f ns traffic at 64GFC", $realtime);
    #(1500.0);

    for (int step = 0; step < CHANGES; step++)
      change_rate(step % 2 == 0, step);

    // Transmit reset alone at 32GFC, in traffic; the generators return to 64GFC
    change_rate(1'b1, CHANGES);
    $fdisplay(trace, "# %0.3f ns tx_rst_n asserted", $realtime);
    #(0.53);
    tx_rst_n = 1'b0;
    #(40.0);
    tx_rst_n = 1'b1;
    $fdisplay(trace, "# %0.3f ns tx_rst_n released", $realtime);
    #(1500.0);
    log_status("after tx_rst_n");

    $fdisplay(trace, "# end, %0d lines", lines);
    $fclose(trace);
    $display("races: %0d trace lines", lines);
    $finish;
  end

  initial begin
    #(60000.0);
    $fatal(1, "races: timeout at %0.3f ns", $realtime);
  end

endmodule
