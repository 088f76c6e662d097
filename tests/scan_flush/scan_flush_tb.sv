// ============================================================
// scan_flush_tb.sv  Shift flush through every scan chain
// ============================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD   = 4.0;
  localparam int  PREAMBLE = 64;
  localparam int  FIXED    = 128;
  localparam int  WALKING  = 256;
  localparam int  RANDOM   = 2048;
  localparam int  STREAM   = PREAMBLE + FIXED + WALKING + RANDOM;

  logic        clock;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Every clock port in step at the tester period
  aardwolf_jam dut (
    .rx_clk_a      (clock),
    .rx_rst_a_n    (1'b1),
    .a_rx_data     (64'b0),
    .a_rx_ctrl     (2'b0),
    .a_rx_valid    (1'b0),
    .rx_clk_b      (clock),
    .rx_rst_b_n    (1'b1),
    .b_rx_data     (64'b0),
    .b_rx_ctrl     (2'b0),
    .b_rx_valid    (1'b0),
    .tx_ref        (clock),
    .tx_rst_n      (1'b1),
    .a_tx_data     (),
    .a_tx_ctrl     (),
    .a_tx_valid    (),
    .a_tx_clk      (),
    .b_tx_data     (),
    .b_tx_ctrl     (),
    .b_tx_valid    (),
    .b_tx_clk      (),
    .clk_core      (clock),
    .core_rst_n    (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .trig_ab       (),
    .trig_ba       (),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stream bits: preamble, 0011 0101, walking one and zero, random
  function automatic bit stream_bit(int chain, int cycle, ref bit [31:0] state);
    bit [7:0] fixed_pattern;
    int offset;
    fixed_pattern = 8'b0011_0101;
    if (cycle < PREAMBLE) begin
      return cycle % 4 >= 2;
    end
    offset = cycle - PREAMBLE;
    if (offset < FIXED) begin
      return fixed_pattern[7 - offset % 8];
    end
    offset -= FIXED;
    if (offset < WALKING / 2) begin
      return offset % 17 == chain;
    end
    if (offset < WALKING) begin
      return offset % 17 != chain;
    end
    if (cycle < STREAM) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[0];
    end
    return 1'b0;
  endfunction

  bit        sent   [CHAINS][$];
  bit [31:0] state  [CHAINS];
  int        checked[CHAINS];
  int        errors [CHAINS];
  int        gate_errors[CHAINS];
  int        first_error[CHAINS];

  int longest;
  int cycles;
  int failed;

  initial begin
    clock   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]       = 32'h9e3779b9 ^ (chain * 32'h01000193);
      checked[chain]     = 0;
      errors[chain]      = 0;
      gate_errors[chain] = 0;
      first_error[chain] = -1;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = STREAM + longest + 1;

    // Data changes at the falling edge; scan_out is strobed before each rising edge,
    // then again with scan_en low, where every scan output must read 0
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = stream_bit(chain, cycle, state[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD / 2 - 0.75);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - LENGTH[chain];
        if (source >= PREAMBLE && source < STREAM) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][source] ^ INVERSION[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end

      // No clock edge while scan_en is low, so the chains keep their contents
      scan_en = 1'b0;
      #0.25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - LENGTH[chain];
        if (source >= PREAMBLE && source < STREAM && scan_out[chain] !== 1'b0) begin
          gate_errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      scan_en = 1'b1;

      #0.5 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && gate_errors[chain] == 0 && checked[chain] == STREAM - PREAMBLE) begin
        $display("scan flush: chain %0d length %0d inversion %0d, %0d bits checked, 0 with scan_en low, passed",
                 chain, LENGTH[chain], INVERSION[chain], checked[chain]);
      end else begin
        failed++;
        $error("scan flush: chain %0d length %0d inversion %0d, %0d of %0d bits wrong, %0d not 0 with scan_en low, first at cycle %0d",
               chain, LENGTH[chain], INVERSION[chain], errors[chain], checked[chain], gate_errors[chain], first_error[chain]);
      end
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
