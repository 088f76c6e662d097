// ============================================================
// xcheck_tb.sv  Unknown control outputs after each reset
// ============================================================
`timescale 1ns / 1fs

`ifndef XCHECK_DUT
`define XCHECK_DUT aardwolf_jam
`endif

module tb;

  // ------------------------------------------------------------
  // Clocks and timing
  // ------------------------------------------------------------
  localparam realtime CORE_HALF = 0.444445;
  localparam realtime LINE_HALF = 0.588235;
  localparam realtime AHB_HALF  = 1.0;
  localparam realtime SLOW      = 2.0;
  localparam realtime ASSERT_AT = 0.010;

  localparam int      HOLD_CYCLES   = 16;
  localparam int      ENTER_CYCLES  = 4;
  localparam realtime SETTLE        = 200.0;
  localparam int      WINDOW_CYCLES = 256;

  // Outputs are sampled this long after each change, to skip zero-width
  // glitches of the cell models.
  localparam realtime FILTER = 0.001;

  localparam logic [31:0] IDLE = 32'hBC95B5B5;

  logic clk_core = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic tx_ref   = 1'b0;
  logic hclk     = 1'b0;

  // Line clocks offset to keep their edges apart
  initial forever #(CORE_HALF) clk_core = ~clk_core;
  initial forever #(AHB_HALF)  hclk     = ~hclk;
  initial begin
    #0.050;
    forever #(LINE_HALF) rx_clk_a = ~rx_clk_a;
  end
  initial begin
    #0.170;
    forever #(LINE_HALF) rx_clk_b = ~rx_clk_b;
  end
  initial begin
    #0.290;
    forever #(LINE_HALF) tx_ref = ~tx_ref;
  end

  // ------------------------------------------------------------
  // Inputs, all known from time 0
  // ------------------------------------------------------------
  logic        core_rst_n = 1'b1;
  logic        hresetn    = 1'b1;
  logic        rx_rst_a_n = 1'b1;
  logic        rx_rst_b_n = 1'b1;
  logic        tx_rst_n   = 1'b1;

  // Both links carry IDLE
  logic [63:0] a_rx_data  = {IDLE, IDLE};
  logic [1:0]  a_rx_ctrl  = 2'b11;
  logic        a_rx_valid = 1'b1;
  logic [63:0] b_rx_data  = {IDLE, IDLE};
  logic [1:0]  b_rx_ctrl  = 2'b11;
  logic        b_rx_valid = 1'b1;

  // Bus idle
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

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------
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

  `XCHECK_DUT dut (.*);

  // ------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------
  localparam int CONTROLS = 11;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "a_tx_valid", "b_tx_valid", "a_tx_ctrl", "b_tx_ctrl", "a_tx_clk", "b_tx_clk",
    "ahb_hreadyout", "ahb_hresp", "trig_ab", "trig_ba", "scan_out"
  };
  localparam int CONTROL_WIDTH [CONTROLS] = '{1, 1, 2, 2, 1, 1, 1, 1, 16, 16, 16};

  string   phase    = "";
  bit      checking = 1'b0;
  int      errors   = 0;
  int      notes    = 0;
  int      samples  = 0;
  bit      seen_error [string];
  bit      seen_note  [string];
  int      error_count [string];
  realtime error_last  [string];

  function automatic logic [15:0] control_value(int index);
    case (index)
      0:  return 16'(a_tx_valid);
      1:  return 16'(b_tx_valid);
      2:  return 16'(a_tx_ctrl);
      3:  return 16'(b_tx_ctrl);
      4:  return 16'(a_tx_clk);
      5:  return 16'(b_tx_clk);
      6:  return 16'(ahb_hreadyout);
      7:  return 16'(ahb_hresp);
      8:  return trig_ab;
      9:  return trig_ba;
      default: return scan_out;
    endcase
  endfunction

  function automatic void report_error(string name, string value);
    string key = {phase, " ", name};
    errors++;
    if (!seen_error.exists(key)) begin
      seen_error[key]  = 1'b1;
      error_count[key] = 0;
      $display("xcheck: ERROR %s: %s = %s at %0.3f ns", phase, name, value, $realtime);
    end
    error_count[key]++;
    error_last[key] = $realtime;
  endfunction

  function automatic void report_note(string name, string value);
    string key = {phase, " ", name};
    notes++;
    if (!seen_note.exists(key)) begin
      seen_note[key] = 1'b1;
      $display("xcheck: note %s: %s = %s while valid is 0 at %0.3f ns", phase, name, value, $realtime);
    end
  endfunction

  function automatic void check_outputs();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control_value(index))) begin
        string bits = $sformatf("%b", control_value(index));
        report_error(CONTROL_NAME[index], bits.substr(16 - CONTROL_WIDTH[index], 15));
      end
    end

    // Data is free while valid is 0
    if ($isunknown(a_tx_data)) begin
      if (a_tx_valid === 1'b1) report_error("a_tx_data", $sformatf("%h", a_tx_data));
      else if (a_tx_valid === 1'b0) report_note("a_tx_data", $sformatf("%h", a_tx_data));
    end
    if ($isunknown(b_tx_data)) begin
      if (b_tx_valid === 1'b1) report_error("b_tx_data", $sformatf("%h", b_tx_data));
      else if (b_tx_valid === 1'b0) report_note("b_tx_data", $sformatf("%h", b_tx_data));
    end
  endfunction

  // Every change of an output, once it has held for the filter time
  wire [185:0] watched = {a_tx_valid, b_tx_valid, a_tx_ctrl, b_tx_ctrl, a_tx_clk, b_tx_clk,
                          ahb_hreadyout, ahb_hresp, trig_ab, trig_ba, scan_out, a_tx_data, b_tx_data};

  always begin
    @(watched);
    #(FILTER);
    if (checking) check_outputs();
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  task automatic check_window(string name, int cycles);
    realtime start = $realtime;
    int      first = samples;
    phase    = name;
    checking = 1'b1;
    check_outputs();
    repeat (cycles) @(negedge clk_core);
    check_outputs();
    checking = 1'b0;
    $display("xcheck: window %s %0.3f to %0.3f ns, %0d samples, a_tx_valid %b b_tx_valid %b",
             name, start, $realtime, samples - first, a_tx_valid, b_tx_valid);
  endtask

  task automatic set_reset(string name, logic level);
    case (name)
      "core_rst_n": core_rst_n = level;
      "hresetn":    hresetn    = level;
      "rx_rst_a_n": rx_rst_a_n = level;
      "rx_rst_b_n": rx_rst_b_n = level;
      "tx_rst_n":   tx_rst_n   = level;
      default:      $fatal(1, "xcheck: no reset %s", name);
    endcase
  endtask

  localparam int RESETS = 5;
  localparam string RESET_NAME [RESETS] = '{"core_rst_n", "hresetn", "rx_rst_a_n", "rx_rst_b_n", "tx_rst_n"};

  initial begin
    // All resets together, before the first clock edge
    #(ASSERT_AT);
    foreach (RESET_NAME[index]) set_reset(RESET_NAME[index], 1'b0);
    #(HOLD_CYCLES * SLOW);
    foreach (RESET_NAME[index]) set_reset(RESET_NAME[index], 1'b1);
    #(SETTLE);
    check_window("all resets", WINDOW_CYCLES);

    // Each reset alone
    foreach (RESET_NAME[index]) begin
      set_reset(RESET_NAME[index], 1'b0);
      #(ENTER_CYCLES * SLOW);
      check_window({RESET_NAME[index], " held"}, int'((HOLD_CYCLES - ENTER_CYCLES) * SLOW / (2 * CORE_HALF)));
      set_reset(RESET_NAME[index], 1'b1);
      #(SETTLE);
      check_window({RESET_NAME[index], " released"}, WINDOW_CYCLES);
    end

    // Verdict
    foreach (error_count[key]) begin
      $display("xcheck: %s unknown in %0d samples, last at %0.3f ns", key, error_count[key], error_last[key]);
    end
    $display("xcheck: %0d samples, %0d errors, %0d notes", samples, errors, notes);
    if (errors == 0 && samples > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $error("xcheck: %0d unknown output samples", errors);
    $finish;
  end

  // Guard
  initial begin
    #(20000.0);
    $fatal(1, "xcheck: timeout at %0.3f ns", $realtime);
  end

endmodule
