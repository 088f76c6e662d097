// ============================================================
// races_divider_flop.v  Divider flop model with short delay
// ============================================================
`timescale 1ns / 1ps

`ifndef RACES_DIVIDER_DELAY
`define RACES_DIVIDER_DELAY 0.010
`endif

module races_divider_flop (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= #(`RACES_DIVIDER_DELAY) ~D;
  end

endmodule
