// ============================================================
// jam_clk_mux_divided.sv  Clock mux with its input 1 side on clk1
// ============================================================

module jam_clk_mux (
  input  logic clk0,
  input  logic clk1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk1_low,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst0,
  input  logic rst1,
  input  logic select,
  input  logic test_mode,
  output logic clk_out,
  output logic active0,
  output logic active1
);

  logic enable0;
  logic enable1;
  logic enable1_seen;
  logic enable0_seen;
  logic select_seen;
  logic gate1_en;
  logic gated0;
  logic gated1;

  // select must hold until active0 or active1 shows the switch done, because an early return can open both gates.

  // Input 0 side
  jam_sync u_sync_enable1 (
    .clk (clk0),
    .d   (enable1),
    .q   (enable1_seen)
  );

  always_ff @(posedge clk0) begin
    if (rst0) begin
      enable0 <= 1'b1;
    end else begin
      enable0 <= !select && !enable1_seen;
    end
  end

  // Input 1 side
  jam_sync u_sync_enable0 (
    .clk (clk1),
    .d   (enable0),
    .q   (enable0_seen)
  );

  jam_sync u_sync_select (
    .clk (clk1),
    .d   (select),
    .q   (select_seen)
  );

  always_ff @(posedge clk1) begin
    if (rst1) begin
      enable1 <= 1'b0;
    end else begin
      enable1 <= select_seen && !enable0_seen;
    end
  end

  // Gates and merge
  // rst1 also blocks gate 1 directly, because clk1 can stop during reset and leave enable1 stale.
  assign gate1_en = enable1 && !rst1 && !test_mode;

  jam_icg u_gate0 (
    .clk     (clk0),
    .en      (enable0),
    .test_en (test_mode),
    .gclk    (gated0)
  );

  jam_icg u_gate1 (
    .clk     (clk1),
    .en      (gate1_en),
    .test_en (1'b0),
    .gclk    (gated1)
  );

  // Instantiated cell keeps synthesis from restructuring the merge
  OR2x2_ASAP7_75t_R u_merge (
    .A (gated0),
    .B (gated1),
    .Y (clk_out)
  );

  // Status on clk0
  assign active0 = enable0;
  assign active1 = enable1_seen;

endmodule
