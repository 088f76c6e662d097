// ============================================================
// xcheck_bad_outputs.sv  Top with two unknown control outputs
// ============================================================

module xcheck_bad_outputs (
  input  logic        rx_clk_a,
  input  logic        rx_rst_a_n,
  input  logic [63:0] a_rx_data,
  input  logic [1:0]  a_rx_ctrl,
  input  logic        a_rx_valid,
  input  logic        rx_clk_b,
  input  logic        rx_rst_b_n,
  input  logic [63:0] b_rx_data,
  input  logic [1:0]  b_rx_ctrl,
  input  logic        b_rx_valid,
  input  logic        tx_ref,
  input  logic        tx_rst_n,
  output logic [63:0] a_tx_data,
  output logic [1:0]  a_tx_ctrl,
  output logic        a_tx_valid,
  output logic        a_tx_clk,
  output logic [63:0] b_tx_data,
  output logic [1:0]  b_tx_ctrl,
  output wire         b_tx_valid,
  output logic        b_tx_clk,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [15:0] trig_ab,
  output logic [15:0] trig_ba,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic hresp_core;

  // b_tx_valid left undriven (Z)
  aardwolf_jam u_jam (
    .*,
    .b_tx_valid (),
    .ahb_hresp  (hresp_core)
  );

  // ahb_hresp through a register without reset (X)
  always_ff @(posedge hclk) begin
    ahb_hresp <= ahb_hresp | hresp_core;
  end

endmodule
